# Hand-off views of tical and the project's own sign-off scripts

VIEWS      := build/views
VIEWS_WORK := $(BUILD)/views
FINAL_DB   := $(BUILD)/final.odb
MACRO_LIBS := $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)

# Liberty of one corner (SS, TT or FF), every threshold flavour, and the
# macros' typical views. The kit has a second, later SIMPLE_RVT_FF file, and
# the first release of each is taken, as in the rest of the flow.
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) $(MACRO_LIBS)

VIEW_ENV = VIEWS_DIR=$(VIEWS) FINAL_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_ENV_OWN = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES)

VIEWS_KEY := $(call key,flow/views.mk flow/views.tcl scripts/clock_report.tcl constraints/tical_func.sdc \
  constraints/tical_shift.sdc,$(FINAL_KEY))
$(call keep_if,views,$(VIEWS_KEY),$(VIEWS)/tical_ff.lib)

.PHONY: views clock-report idle-power slvt-share utilization own-checks own-checks-selftest \
  clock-report-selftest slvt-share-selftest utilization-selftest idle-power-selftest

views: $(STAMPS)/views

# Views
# ASAP7 has one set of extraction rules, so the slow and fast corners share
# one extraction. The timing models come from the functional constraints
# without set_driving_cell, because write_timing_model would count the clock
# port's driving cell into every arc. Each model has a session of its own,
# since a session with several corners gives the fast view slow arcs.
# The trunk description is written even when the clock report misses a
# target, and the report's verdict is kept in its log.
$(STAMPS)/views: | $(STAMPS)/final
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK) $(LOGS)
	cp $(BUILD)/final.gds $(VIEWS)/tical.gds
	$(VIEW_ENV) VIEW=abstract $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_abstract.log
	$(VIEW_ENV) VIEW=parasitics SPEF=$(VIEWS)/tical_ss.spef $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_spef.log
	cp $(VIEWS)/tical_ss.spef $(VIEWS)/tical_ff.spef
	$(VIEW_ENV) VIEW=constraints MODE=func SDC=constraints/tical_func.sdc SPEF=$(VIEWS)/tical_ss.spef \
	  CORNER_LIBS='$(call corner_libs,SS)' $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_func_sdc.log
	$(VIEW_ENV) VIEW=constraints MODE=shift SDC=constraints/tical_shift.sdc SPEF=$(VIEWS)/tical_ss.spef \
	  CORNER_LIBS='$(call corner_libs,SS)' $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_shift_sdc.log
	grep -q '^set_driving_cell' constraints/tical_func.sdc
	grep -v '^set_driving_cell' constraints/tical_func.sdc > $(VIEWS_WORK)/model.sdc
	$(VIEW_ENV) VIEW=model CORNER=ss SDC=$(VIEWS_WORK)/model.sdc SPEF=$(VIEWS)/tical_ss.spef \
	  CORNER_LIBS='$(call corner_libs,SS)' $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_ss_lib.log
	$(VIEW_ENV) VIEW=model CORNER=tt SDC=$(VIEWS_WORK)/model.sdc SPEF=$(VIEWS)/tical_ss.spef \
	  CORNER_LIBS='$(call corner_libs,TT)' $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_tt_lib.log
	$(VIEW_ENV) VIEW=model CORNER=ff SDC=$(VIEWS_WORK)/model.sdc SPEF=$(VIEWS)/tical_ff.spef \
	  CORNER_LIBS='$(call corner_libs,FF)' $(OPENROAD) flow/views.tcl > $(LOGS)/11_views_ff_lib.log
	DATABASE=$(FINAL_DB) TRUNK_FILE=$(VIEWS)/tical_clock_trunk.txt WORK_DIR=$(VIEWS_WORK) $(CHECK_ENV_OWN) \
	  $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/11_views_clock_report.log || true
	grep -E '^CLOCK REPORT (PASS|FAIL)' $(LOGS)/11_views_clock_report.log
	test -s $(VIEWS)/tical_clock_trunk.txt
	ls -l $(VIEWS)
	echo $(VIEWS_KEY) > $@

# Own checks
# These measure what the sign-off command does not, on the routed database
# unless CHECK_DB names another. Utilization is judged at the floorplan,
# where the specification sets it.
CHECK_DB       ?= $(FINAL_DB)
UTILIZATION_DB ?= $(BUILD)/2_floorplan.odb
OWN_WORK       ?= $(BUILD)/own_checks

clock-report:
	mkdir -p $(OWN_WORK)
	DATABASE=$(CHECK_DB) TRUNK_FILE=$(OWN_WORK)/tical_clock_trunk.txt WORK_DIR=$(OWN_WORK) $(CHECK_ENV_OWN) \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(OWN_WORK)/clock_report.log

IDLE_POWER_ENV = $(CHECK_ENV_OWN) FLOW_HOME=$(FLOW_HOME) WORK_DIR=$(OWN_WORK)/idle_power

idle-power:
	$(IDLE_POWER_ENV) scripts/idle_power.sh $(CHECK_DB)

slvt-share:
	mkdir -p $(OWN_WORK)
	DATABASE=$(CHECK_DB) $(OPENROAD) scripts/slvt_share.tcl | tee $(OWN_WORK)/slvt_share.log

utilization:
	mkdir -p $(OWN_WORK)
	DATABASE=$(UTILIZATION_DB) $(OPENROAD) scripts/utilization.tcl | tee $(OWN_WORK)/utilization.log

own-checks:
	status=0; \
	for check in clock-report idle-power slvt-share utilization; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Damaged copies that the own checks must reject
# Each check first passes on the database it is given, then fails on a copy
# of it: a region gate moved to a far corner of the core and wired again,
# SLVT cells one past the limit (exactly at it must still pass), cells added
# to the floorplan, and an idle window made from the busy one at 16% of its
# toggle rate.
CASES = $(OWN_WORK)/cases

clock-report-selftest: clock-report
	mkdir -p $(CASES)
	SOURCE_DB=$(CHECK_DB) CASE_DB=$(CASES)/moved_region_gate.odb $(OPENROAD) tests/cases/moved_region_gate.tcl \
	  > $(CASES)/moved_region_gate.log
	if DATABASE=$(CASES)/moved_region_gate.odb TRUNK_FILE=$(CASES)/moved_region_gate_trunk.txt WORK_DIR=$(CASES) \
	    $(CHECK_ENV_OWN) $(OPENROAD) scripts/clock_report.tcl > $(CASES)/moved_region_gate.report 2>&1; then \
	  echo "clock_report passed the moved region gate"; exit 1; \
	fi
	grep '^latency_ps gate_r3/icg .* FAIL$$' $(CASES)/moved_region_gate.report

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

idle-power-selftest: idle-power
	$(IDLE_POWER_ENV) scripts/idle_power.sh --selftest $(CHECK_DB)

own-checks-selftest:
	status=0; \
	for check in clock-report slvt-share utilization idle-power; do \
	  $(MAKE) --no-print-directory $$check-selftest || status=1; \
	done; \
	exit $$status

# Sign-off
# Every step runs even when an earlier one fails, and the target fails if any
# did. The command's misses that are understood stand in signoff/pending, so
# its verdict is then SIGNOFF OPEN and the step passes. Each own check runs
# once, ahead of its own bad-input case.
SIGNOFF_FULL  := $(SIGNOFF_OUT)/tical
SIGNOFF_STEPS := signoff-command own-checks-selftest scan-sim-final reset-sim-final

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
