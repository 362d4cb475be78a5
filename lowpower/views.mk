# Hand-off views of release 1.4, in its own make

# The release 1.1 view recipes, with the SRAM clock offset added to the trunk
# description.
LP_VIEWS_KEY := $(call key,flow/views.mk flow/views.tcl flow/shift_case.tcl scripts/clock_report.tcl lowpower/views.mk \
  lowpower/macro_offset.mk lowpower/macro_offset.tcl constraints/tical_func.sdc constraints/tical_shift.sdc,$(FINAL_KEY) $(VIEWS_RUN))
$(call keep_if,grade_views,$(LP_VIEWS_KEY),$(VIEWS)/tical_clock_trunk.txt)

.PHONY: grade-views-stage

grade-views-stage: $(STAMPS)/grade_views

$(STAMPS)/grade_views: | $(STAMPS)/final
	$(MAKE) --no-print-directory write-views
	$(call macro_offset,$(VIEWS_DB),$(VIEWS)/tical_ss.spef,$(VIEWS_WORK)/macro_offset,$(VIEWS_WORK)/tical_macro_offset.txt,$(VIEWS_RUN),views) \
	  > $(LOGS)/11_views_macro_offset.log 2>&1 || true
	grep -E '^MACRO OFFSET (PASS|FAIL)' $(LOGS)/11_views_macro_offset.log
	test -s $(VIEWS_WORK)/tical_macro_offset.txt
	cat $(VIEWS_WORK)/tical_macro_offset.txt >> $(VIEWS)/tical_clock_trunk.txt
	echo $(LP_VIEWS_KEY) > $@
