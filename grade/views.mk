# Hand-off views of the grade, in the grade's own make

# The release 1.1 view recipes, with the grade's constraints.
constraints_view = $(call session_time,$(VIEWS_WORK),views_$(1)_sdc) $(VIEW_ENV) VIEW=constraints MODE=$(1) \
  SDC=constraints/tical_1125_$(1).sdc SPEF=$(VIEWS)/tical_ss.spef CORNER_LIBS='$(call corner_libs,SS)' \
  $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_$(1)_sdc.log && \
  grep -q '^set_driving_cell' constraints/tical_1125_$(1).sdc && \
  grep -v '^set_driving_cell' constraints/tical_1125_$(1).sdc > $(VIEWS_WORK)/$(1)_model.sdc

GRADE_VIEWS_KEY := $(call key,flow/views.mk flow/views.tcl flow/shift_case.tcl scripts/clock_report.tcl grade/views.mk \
  constraints/tical_1125_func.sdc constraints/tical_1125_shift.sdc,$(FINAL_KEY) $(VIEWS_RUN))
$(call keep_if,grade_views,$(GRADE_VIEWS_KEY),$(VIEWS)/tical_clock_trunk.txt)

.PHONY: grade-views-stage

grade-views-stage: $(STAMPS)/grade_views

$(STAMPS)/grade_views: | $(STAMPS)/final
	$(MAKE) --no-print-directory write-views
	echo $(GRADE_VIEWS_KEY) > $@
