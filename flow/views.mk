# Hand-off views of tical and the project's own sign-off scripts

VIEWS      ?= build/views
VIEWS_WORK ?= $(BUILD)/views
FINAL_DB   := $(BUILD)/final.odb
VIEWS_DB   ?= $(FINAL_DB)
VIEWS_GDS  ?= $(BUILD)/final.gds
MACRO_LIBS := $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)

# Run named in the header of every text view, with the first 12 digits of
# the final stage's content key
VIEWS_RUN ?= full3
ifndef VIEWS_FINAL_KEY
VIEWS_FINAL_KEY := $(shell printf %.12s $(FINAL_KEY))
endif

# Liberty of one corner (SS, TT or FF), every threshold flavour, and the
# macros' typical views. The kit has a second, later SIMPLE_RVT_FF file, and
# the first release of each is taken, as in the rest of the flow.
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) $(MACRO_LIBS)

VIEW_ENV = VIEWS_DIR=$(VIEWS) FINAL_DB=$(VIEWS_DB) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_RUN=$(VIEWS_RUN) \
  VIEWS_KEY=$(VIEWS_FINAL_KEY)
CHECK_ENV_OWN = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES)

# Session timer: $(call session_time,FOLDER,NAME) ahead of the tool command
session_time = /usr/bin/time -f '$(2) %e s, %M KB' -a -o $(1)/times.txt env

TEXT_VIEWS := tical.lef tical_func_ss.lib tical_func_tt.lib tical_func_ff.lib tical_shift_ss.lib tical_shift_ff.lib \
  tical_func.sdc tical_shift.sdc tical_clock_trunk.txt

VIEWS_KEY := $(call key,flow/views.mk flow/views.tcl flow/shift_case.tcl scripts/clock_report.tcl \
  constraints/tical_func.sdc constraints/tical_shift.sdc,$(FINAL_KEY) $(VIEWS_RUN))
$(call keep_if,views,$(VIEWS_KEY),$(VIEWS)/tical_clock_trunk.txt)

.PHONY: views write-views commit-views check-views check-views-selftest clock-report idle-power slvt-share \
  utilization unloaded-cells unloaded-cells-selftest own-checks own-checks-selftest clock-report-selftest slvt-share-selftest utilization-selftest \
  idle-power-selftest

views: $(STAMPS)/views

$(STAMPS)/views: | $(STAMPS)/final
	$(MAKE) --no-print-directory write-views
	echo $(VIEWS_KEY) > $@

# Clock report, one session for each corner and mode
# The fast corner and the shift mode leave their figures in the work folder,
# and the slow functional session judges the targets and writes the trunk
# description from all three. A part that fails leaves no figures, so the
# last session then fails too.
# $(call clock_report,DATABASE,TRUNK_FILE,WORK_DIR,LOG_STEM,MAKE_TARGET)
clock_report_env = DATABASE=$(1) TRUNK_FILE=$(2) WORK_DIR=$(3) REPORT_TARGET=$(5) VIEWS_RUN=$(VIEWS_RUN) \
  VIEWS_KEY=$(VIEWS_FINAL_KEY) $(CHECK_ENV_OWN)
clock_report = mkdir -p $(3) && rm -f $(3)/clock_report_*.tcl && \
  { $(call session_time,$(3),clock_report_ff_func) $(call clock_report_env,$(1),$(2),$(3),,$(5)) CORNER=FF MODE=func \
      $(OPENROAD) scripts/clock_report.tcl > $(4)_ff_func.log 2>&1 || true; } && \
  { $(call session_time,$(3),clock_report_ss_shift) $(call clock_report_env,$(1),$(2),$(3),,$(5)) CORNER=SS MODE=shift \
      $(OPENROAD) scripts/clock_report.tcl > $(4)_ss_shift.log 2>&1 || true; } && \
  $(call session_time,$(3),clock_report_ss_func) $(call clock_report_env,$(1),$(2),$(3),,$(5)) CORNER=SS MODE=func \
    $(OPENROAD) scripts/clock_report.tcl

# Views
# ASAP7 has one set of extraction rules, so the slow and fast corners share
# one extraction. The timing models come from each mode's constraints
# without set_driving_cell, because write_timing_model would count the clock
# port's driving cell into every arc. Each model has a session of its own,
# since a session with several corners gives the fast view slow arcs.
# The trunk description is written even when the clock report misses a
# target, and the report's verdict is kept in its log.
constraints_view = $(call session_time,$(VIEWS_WORK),views_$(1)_sdc) $(VIEW_ENV) VIEW=constraints MODE=$(1) \
  SDC=constraints/tical_$(1).sdc SPEF=$(VIEWS)/tical_ss.spef CORNER_LIBS='$(call corner_libs,SS)' \
  $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_$(1)_sdc.log && \
  grep -q '^set_driving_cell' constraints/tical_$(1).sdc && \
  grep -v '^set_driving_cell' constraints/tical_$(1).sdc > $(VIEWS_WORK)/$(1)_model.sdc
model_view = $(call session_time,$(VIEWS_WORK),views_$(1)_$(2)) $(VIEW_ENV) VIEW=model MODE=$(1) CORNER=$(2) \
  SDC=$(VIEWS_WORK)/$(1)_model.sdc SPEF=$(VIEWS)/tical_$(2:tt=ss).spef CORNER_LIBS='$(call corner_libs,$(3))' \
  $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_$(1)_$(2)_lib.log

write-views:
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK) $(LOGS)
	cp $(VIEWS_GDS) $(VIEWS)/tical.gds
	$(call session_time,$(VIEWS_WORK),views_abstract) $(VIEW_ENV) VIEW=abstract \
	  $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_abstract.log
	$(call session_time,$(VIEWS_WORK),views_spef) $(VIEW_ENV) VIEW=parasitics SPEF=$(VIEWS)/tical_ss.spef \
	  $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_spef.log
	cp $(VIEWS)/tical_ss.spef $(VIEWS)/tical_ff.spef
	$(call constraints_view,func)
	$(call constraints_view,shift)
	$(call model_view,func,ss,SS)
	$(call model_view,func,tt,TT)
	$(call model_view,func,ff,FF)
	$(call model_view,shift,ss,SS)
	$(call model_view,shift,ff,FF)
	$(call clock_report,$(VIEWS_DB),$(VIEWS)/tical_clock_trunk.txt,$(VIEWS_WORK),$(LOGS)/11_views_clock_report,views) \
	  > $(LOGS)/11_views_clock_report.log 2>&1 || true
	grep -E '^CLOCK REPORT (PASS|FAIL)' $(LOGS)/11_views_clock_report.log
	test -s $(VIEWS)/tical_clock_trunk.txt
	ls -l $(VIEWS)
	cat $(VIEWS_WORK)/times.txt

# Committed text views
# Only views that name the current run and final stage key are taken, so a
# stale build never replaces the committed ones.
COMMITTED_VIEWS ?= views

commit-views:
	for view in $(TEXT_VIEWS); do \
	  if ! grep -q "from run $(VIEWS_RUN), final stage key $(VIEWS_FINAL_KEY)" $(VIEWS)/$$view; then \
	    echo "$(VIEWS)/$$view is not from run $(VIEWS_RUN), final stage key $(VIEWS_FINAL_KEY)"; exit 1; \
	  fi; \
	done
	rm -rf $(COMMITTED_VIEWS)
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) $(COMMITTED_VIEWS)/

# Hand-off views in use
# Each timing model is read with the abstract under a one-instance top, in a
# session of its own, and its port paths are timed with the mode's budgets.
# CHECK_VIEWS names the views of another build. The damaged copies are an
# abstract without one pin and a model without the arcs of one pin.
CHECK_VIEWS      ?= $(VIEWS)
VIEWS_CHECK_WORK ?= $(BUILD)/views_check
VIEW_MODELS      := func_ss func_tt func_ff shift_ss shift_ff
VIEW_CASES        = $(VIEWS_CHECK_WORK)/cases
check_views_env   = VIEWS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(VIEWS_CHECK_WORK)

check-views:
	mkdir -p $(VIEWS_CHECK_WORK)
	rm -f $(VIEWS_CHECK_WORK)/times.txt
	status=0; \
	for model in $(VIEW_MODELS); do \
	  /usr/bin/time -f "check_views_$$model %e s, %M KB" -a -o $(VIEWS_CHECK_WORK)/times.txt \
	    env $(call check_views_env,$(CHECK_VIEWS)) MODE=$${model%_*} CORNER=$${model#*_} \
	    $(OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK_WORK)/$$model.log 2>&1 || status=1; \
	  grep -E '^(sdc_|ports|port_|hold not|no_arc|missing_pin|extra_pin|pin_direction|unconstrained|CHECK VIEWS)' \
	    $(VIEWS_CHECK_WORK)/$$model.log || status=1; \
	done; \
	cat $(VIEWS_CHECK_WORK)/times.txt; \
	exit $$status

check-views-selftest: check-views
	rm -rf $(VIEW_CASES)
	for name in lef_without_pin liberty_without_arc; do \
	  mkdir -p $(VIEW_CASES)/$$name; \
	  cp $(addprefix $(CHECK_VIEWS)/,tical.v tical.lef tical_func_ss.lib tical_func.sdc tical_clock_trunk.txt) \
	    $(VIEW_CASES)/$$name/; \
	done
	sed -f tests/cases/lef_without_pin.sed $(CHECK_VIEWS)/tical.lef > $(VIEW_CASES)/lef_without_pin/tical.lef
	python3 tests/cases/liberty_without_arc.py $(CHECK_VIEWS)/tical_func_ss.lib out_valid \
	  $(VIEW_CASES)/liberty_without_arc/tical_func_ss.lib
	for name in lef_without_pin liberty_without_arc; do \
	  if env $(call check_views_env,$(VIEW_CASES)/$$name) MODE=func CORNER=ss $(OPENROAD) scripts/check_views.tcl \
	      > $(VIEW_CASES)/$$name.log 2>&1; then \
	    echo "check_views passed the damaged views $$name"; exit 1; \
	  fi; \
	done
	grep '^missing_pin lef acq_run FAIL$$' $(VIEW_CASES)/lef_without_pin.log
	grep '^CHECK VIEWS' $(VIEW_CASES)/lef_without_pin.log
	grep '^no_arc tical_func_ss out_valid FAIL$$' $(VIEW_CASES)/liberty_without_arc.log
	grep '^CHECK VIEWS' $(VIEW_CASES)/liberty_without_arc.log

# Own checks
# These measure what the sign-off command does not, on the routed database
# unless CHECK_DB names another. Utilization is judged at the floorplan,
# where the specification sets it.
CHECK_DB       ?= $(FINAL_DB)
UTILIZATION_DB ?= $(BUILD)/2_floorplan.odb
OWN_WORK       ?= $(BUILD)/own_checks

clock-report:
	mkdir -p $(OWN_WORK)
	$(call clock_report,$(CHECK_DB),$(OWN_WORK)/tical_clock_trunk.txt,$(OWN_WORK),$(OWN_WORK)/clock_report,clock-report) \
	  | tee $(OWN_WORK)/clock_report.log

IDLE_POWER_ENV = $(CHECK_ENV_OWN) FLOW_HOME=$(FLOW_HOME) WORK_DIR=$(OWN_WORK)/idle_power

idle-power:
	$(IDLE_POWER_ENV) scripts/idle_power.sh $(CHECK_DB)

slvt-share:
	mkdir -p $(OWN_WORK)
	DATABASE=$(CHECK_DB) $(OPENROAD) scripts/slvt_share.tcl | tee $(OWN_WORK)/slvt_share.log

utilization:
	mkdir -p $(OWN_WORK)
	DATABASE=$(UTILIZATION_DB) $(OPENROAD) scripts/utilization.tcl | tee $(OWN_WORK)/utilization.log

unloaded-cells:
	mkdir -p $(OWN_WORK)
	DATABASE=$(CHECK_DB) $(OPENROAD) scripts/unloaded_cells.tcl | tee $(OWN_WORK)/unloaded_cells.log
own-checks:
	status=0; \
	for check in clock-report idle-power slvt-share utilization unloaded-cells check-views; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Damaged copies that the own checks must reject
# Each check first passes on the database it is given, then fails on a copy
# of it: a region gate moved to a far corner of the core and wired again, a
# multicycle path into a gate enable, SLVT cells one past the limit (exactly
# at it must still pass), cells added to the floorplan, an old scan_out buffer
# left in with no load, and an idle window
# made from the busy one at 16% of its toggle rate.
CASES      = $(OWN_WORK)/cases
MOVED_GATE = $(CASES)/moved_region_gate
MULTICYCLE = $(CASES)/enable_multicycle

clock-report-selftest: clock-report
	mkdir -p $(CASES)
	SOURCE_DB=$(CHECK_DB) CASE_DB=$(MOVED_GATE).odb $(OPENROAD) tests/cases/moved_region_gate.tcl > $(MOVED_GATE).log
	if $(call clock_report,$(MOVED_GATE).odb,$(MOVED_GATE)_trunk.txt,$(MOVED_GATE),$(MOVED_GATE),clock-report-selftest) \
	    > $(MOVED_GATE).report 2>&1; then \
	  echo "clock_report passed the moved region gate"; exit 1; \
	fi
	grep '^latency_ps gate_r3/icg .* FAIL$$' $(MOVED_GATE).report
	cat $(FUNC_SDC) tests/cases/enable_multicycle.sdc > $(MULTICYCLE).sdc
	if FUNC_SDC=$(MULTICYCLE).sdc $(call clock_report_env,$(CHECK_DB),$(MULTICYCLE)_trunk.txt,$(MULTICYCLE),,clock-report-selftest) \
	    $(OPENROAD) scripts/clock_report.tcl > $(MULTICYCLE).report 2>&1; then \
	  echo "clock_report passed a multicycle path into a gate enable"; exit 1; \
	fi
	grep '^enable_exception func .* FAIL$$' $(MULTICYCLE).report

slvt-share-selftest: slvt-share
	mkdir -p $(CASES)
	cells=$$(sed -n 's/^cells //p' $(OWN_WORK)/slvt_share.log); \
	test -n "$$cells"; \
	at_limit=$$((cells * 25 / 100)); \
	SOURCE_DB=$(CHECK_DB) CASE_DB=$(CASES)/slvt_at_limit.odb SLVT_COUNT=$$at_limit PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) tests/cases/slvt_count.tcl > $(CASES)/slvt_at_limit.log; \
	SOURCE_DB=$(CHECK_DB) CASE_DB=$(CASES)/slvt_past_limit.odb SLVT_COUNT=$$((at_limit + 1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) tests/cases/slvt_count.tcl > $(CASES)/slvt_past_limit.log
	DATABASE=$(CASES)/slvt_at_limit.odb $(OPENROAD) scripts/slvt_share.tcl > $(CASES)/slvt_at_limit.report
	grep '^slvt_share_pct .* PASS$$' $(CASES)/slvt_at_limit.report
	if DATABASE=$(CASES)/slvt_past_limit.odb $(OPENROAD) scripts/slvt_share.tcl > $(CASES)/slvt_past_limit.report; then \
	  echo "slvt_share passed SLVT one past the limit"; exit 1; \
	fi
	grep '^slvt_share_pct .* FAIL$$' $(CASES)/slvt_past_limit.report

utilization-selftest: utilization
	mkdir -p $(CASES)
	SOURCE_DB=$(UTILIZATION_DB) CASE_DB=$(CASES)/crowded_floorplan.odb $(OPENROAD) tests/cases/crowded_floorplan.tcl \
	  > $(CASES)/crowded_floorplan.log
	if DATABASE=$(CASES)/crowded_floorplan.odb $(OPENROAD) scripts/utilization.tcl > $(CASES)/crowded_floorplan.report; then \
	  echo "utilization passed the crowded floorplan"; exit 1; \
	fi
	grep '^utilization_pct .* FAIL$$' $(CASES)/crowded_floorplan.report

unloaded-cells-selftest: unloaded-cells
	mkdir -p $(CASES)
	SOURCE_DB=$(CHECK_DB) CASE_DB=$(CASES)/old_scan_out_buffer.odb $(OPENROAD) tests/cases/old_scan_out_buffer.tcl \
	  > $(CASES)/old_scan_out_buffer.log
	if DATABASE=$(CASES)/old_scan_out_buffer.odb $(OPENROAD) scripts/unloaded_cells.tcl > $(CASES)/old_scan_out_buffer.report; then \
	  echo "unloaded_cells passed a database with an old scan_out buffer"; exit 1; \
	fi
	grep -A1 '^unloaded BUFx2_ASAP7_75t_R 1$$' $(CASES)/old_scan_out_buffer.report | grep -q '^  old_scan_out_buffer$$'
	grep '^UNLOADED CELLS FAIL$$' $(CASES)/old_scan_out_buffer.report
idle-power-selftest: idle-power
	$(IDLE_POWER_ENV) scripts/idle_power.sh --selftest $(CHECK_DB)

own-checks-selftest:
	status=0; \
	for check in clock-report slvt-share utilization unloaded-cells idle-power check-views; do \
	  $(MAKE) --no-print-directory $$check-selftest || status=1; \
	done; \
	exit $$status

# Sign-off
# Every step runs even when an earlier one fails, and the target fails if any
# did. The command's misses that are understood stand in signoff/pending, so
# its verdict is then SIGNOFF OPEN and the step passes. Each own check runs
# once, ahead of its own bad-input case.
SIGNOFF_FULL  := $(SIGNOFF_OUT)/tical
SIGNOFF_STEPS := signoff-command own-checks-selftest clock-slew-selftest pin-map-selftest scan-sim-final \
  reset-sim-final hold-buffer-count

.PHONY: signoff signoff-command scan-sim-final reset-sim-final

signoff: $(STAMPS)/views
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff step $$step passed"; \
	  else status=1; echo "signoff step $$step failed"; fi; \
	done; \
	exit $$status

signoff-command:
	mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record --out $(SIGNOFF_FULL) | tee $(LOGS)/12_signoff.log

scan-sim-final:
	scripts/scan_shift_sim.sh $(FINAL_DB)
	scripts/scan_shift_sim.sh --selftest $(FINAL_DB)

reset-sim-final:
	scripts/reset_sim.sh gate $(FINAL_DB)
