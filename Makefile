# Tomtit-TICAL build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
MAKEFLAGS += --no-builtin-rules

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

BUILD   := build/flow
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL      := $(sort $(wildcard rtl/*.sv))
STITCH_SCRIPT ?= flow/stitch.tcl
FUNC_SDC ?= constraints/tical_func.sdc

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# Stage timer and log: $(call run,NAME) ahead of the tool command
run = mkdir -p $(LOGS) $(REPORTS) && /usr/bin/time -f '$(1) %e s, %M KB' -a -o $(LOGS)/times.txt env

# Content keys
# A stage runs again when its key changes. The key covers the content of its
# own files and settings and the key of the stage before it, never file dates.
key = $(firstword $(shell (echo '$(2)'; cat $(1)) 2>/dev/null | sha256sum))
keep_if = $(shell mkdir -p $(STAMPS); test "`cat $(STAMPS)/$(1) 2>/dev/null`" = "$(2)" && test -f $(3) || rm -f $(STAMPS)/$(1))

# Synthesis settings
# The platform resets DONT_USE_CELLS, so the whole list goes on ORFS's command
# line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_RESULTS := $(BUILD)/orfs/results/asap7/tical/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
  SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  NUM_CORES=$(NUM_CORES)

# Slow-corner Liberty for our own stages
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := \
  $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*))) \
  $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)

# Floorplan and placement settings
MACRO_HALO     := 2.0
PLACE_DENSITY  := 0.60
SIGNAL_LAYERS  := M2-M7
CLOCK_LAYERS   := M4-M7

export BUILD_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)
export PLATFORM_DIR FUNC_SDC SLOW_LIBS DONT_USE_CELLS
export MACRO_HALO PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS
export FLOORPLAN_DB := $(BUILD)/2_floorplan.odb

# Speed grades
# A grade's own make sets GRADE and builds in a folder of its own, from
# release 1.2's synthesized netlist (grade/grade.mk).
include grade/settings.mk
include lowpower/settings.mk

SYNTH_KEY     := $(call key,$(RTL) $(FUNC_SDC) flow/config.mk flow/sweep.tcl flow/unloaded.tcl flow/synth_count.tcl flow/clock_source.tcl,$(FLOW_HOME) $(DONT_USE_CELLS))
FLOORPLAN_KEY := $(call key,flow/floorplan.tcl,$(SYNTH_KEY) $(MACRO_HALO))
SCAN_KEY      := $(call key,flow/scan_swap.tcl,$(FLOORPLAN_KEY))
GLOBAL_KEY    := $(call key,flow/global_place.tcl flow/read_constraints.tcl $(FUNC_SDC),$(SCAN_KEY) $(PLACE_DENSITY) $(SLOW_LIBS))
STITCH_KEY    := $(call key,flow/stitch.tcl flow/clock_source.tcl flow/regions.tcl flow/unloaded.tcl$(GRADE_STITCH_FILES),$(GLOBAL_KEY))
DETAIL_KEY    := $(call key,flow/detail_place.tcl flow/report_place.tcl$(GRADE_PLACE_FILES),$(STITCH_KEY) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)$(GRADE_PLACE_SETTINGS))

$(call keep_if,synth,$(SYNTH_KEY),$(BUILD)/1_synth.odb)
$(call keep_if,floorplan,$(FLOORPLAN_KEY),$(BUILD)/2_floorplan.odb)
$(call keep_if,scan,$(SCAN_KEY),$(BUILD)/3_scan.odb)
$(call keep_if,global_place,$(GLOBAL_KEY),$(BUILD)/4_global_place.odb)
$(call keep_if,stitch,$(STITCH_KEY),$(BUILD)/5_stitched.odb)
$(call keep_if,detail_place,$(DETAIL_KEY),$(BUILD)/6_detail_place.odb)

.PHONY: synth floorplan scan global_place stitch place ci-flow check-floorplan check-cases clean-flow

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
scan: $(STAMPS)/scan
global_place: $(STAMPS)/global_place
stitch: $(STAMPS)/stitch
place: $(STAMPS)/detail_place

# Synthesis
# ORFS's own rules go by file dates, so its synthesis results are cleared first.
# A grade takes release 1.2's synthesized netlist as it is.
ifdef GRADE
$(STAMPS)/synth:
	mkdir -p $(BUILD) $(LOGS) $(REPORTS)
	cp $(addprefix $(GRADE_NETLIST)/,1_synth.odb 1_synth.v 1_synth_kept.odb) $(BUILD)/
	cmp $(GRADE_NETLIST)/1_synth.v $(BUILD)/1_synth.v
	sha256sum $(GRADE_NETLIST)/1_synth.v $(BUILD)/1_synth.v | tee $(LOGS)/1_synth_copy.log
	echo $(SYNTH_KEY) > $@
else
$(STAMPS)/synth:
	$(ORFS) clean_synth
	$(call run,synth) $(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth_kept.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(BUILD)/orfs/reports/asap7/tical/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	$(OPENROAD) flow/sweep.tcl | tee $(LOGS)/1_sweep.log
	$(OPENROAD) flow/synth_count.tcl | tee $(LOGS)/1_synth_count.log
	echo $(SYNTH_KEY) > $@
endif

# Floorplan, macros, pins, taps and power grid
$(STAMPS)/floorplan: | $(STAMPS)/synth
	$(call run,floorplan) $(OPENROAD) flow/floorplan.tcl | tee $(LOGS)/2_floorplan.log
	echo $(FLOORPLAN_KEY) > $@

# Scan flop swap
$(STAMPS)/scan: | $(STAMPS)/floorplan
	$(call run,scan) $(OPENROAD) flow/scan_swap.tcl | tee $(LOGS)/3_scan.log
	echo $(SCAN_KEY) > $@

# Placement
$(STAMPS)/global_place: | $(STAMPS)/scan
	$(call run,global_place) $(OPENROAD) flow/global_place.tcl | tee $(LOGS)/4_global_place.log
	echo $(GLOBAL_KEY) > $@

$(STAMPS)/stitch: | $(STAMPS)/global_place
	$(call run,stitch) $(OPENROAD) $(STITCH_SCRIPT) | tee $(LOGS)/5_stitch.log
	echo $(STITCH_KEY) > $@

$(STAMPS)/detail_place: | $(STAMPS)/stitch
	$(call run,detail_place) $(OPENROAD) flow/detail_place.tcl | tee $(LOGS)/6_detail_place.log
	$(GRADE_PLACE_STEP)
	$(call run,report_place) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_place.tcl \
	  | tee $(LOGS)/6_report_place.log
	echo $(DETAIL_KEY) > $@

# Floorplan and scan rules
check-floorplan: $(STAMPS)/detail_place
	PLACED_DB=$(BUILD)/6_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Damaged copies that the checks must reject
FLOORPLAN_CASES  := moved_macro wrong_edge_pin ungated_scan_out crossed_region
CONSTRAINT_CASES := unmatched_name:FLW-0030 unconstrained_output:FLW-0031

check-cases: $(STAMPS)/stitch
	mkdir -p $(BUILD)/cases
	for name in $(FLOORPLAN_CASES); do \
	  CASE_DB=$(BUILD)/cases/$$name.odb $(OPENROAD) tests/cases/$$name.tcl > $(BUILD)/cases/$$name.log; \
	  if PLACED_DB=$(BUILD)/cases/$$name.odb $(OPENROAD) scripts/check_floorplan.tcl >> $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "check_floorplan passed the damaged database $$name"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BUILD)/cases/$$name.log; \
	done
	for entry in $(CONSTRAINT_CASES); do \
	  name=$${entry%%:*}; \
	  if [ -f tests/cases/$$name.sed ]; then sed -f tests/cases/$$name.sed $(FUNC_SDC); \
	  else cat $(FUNC_SDC) tests/cases/$$name.sdc; fi > $(BUILD)/cases/$$name.sdc; \
	  if FUNC_SDC=$(BUILD)/cases/$$name.sdc $(OPENROAD) tests/cases/constraints_case.tcl > $(BUILD)/cases/$$name.log 2>&1; then \
	    echo "the flow accepted the damaged constraints $$name"; exit 1; \
	  fi; \
	  grep "$${entry##*:}" $(BUILD)/cases/$$name.log; \
	done

ci-flow: $(STAMPS)/stitch
	PLACED_DB=$(BUILD)/5_stitched.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-cases

clean-flow:
	rm -rf $(BUILD)

# Continuous integration
# The function checks need only the sources, so they run beside the flow.
SIGNOFF_CONFIG := signoff/tical.toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci ci-function ci-function-over-range ci-function-short-reset ci-early ci-own docs-check

ci-function:
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci-function

ci-function-over-range: eco-copy
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out $(SIGNOFF_OUT)/ci-function-over-range

ci-function-short-reset: sr-copy
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/tical_low_power.toml --only lock,design,bench,mutants -j 4 --out $(SIGNOFF_OUT)/ci-function-short-reset

ci-early: $(STAMPS)/stitch
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_stitched.odb --out $(SIGNOFF_OUT)/ci-early

ci-own: $(STAMPS)/synth
	python3 model/tical_model.py --self-test
	scripts/reset_sim.sh rtl
	scripts/reset_sim.sh gate $(BUILD)/1_synth.v
	scripts/reset_sim.sh --selftest $(BUILD)/1_synth.v
	$(MAKE) --no-print-directory power-compare-selftest

docs-check:
	for file in doc/*.rst runs/*.rst; do python3 -m docutils --report=2 --halt=2 $$file /dev/null; done

ci:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory eco-copy sr-copy > $(SIGNOFF_OUT)/ci-eco-copy.log 2>&1
	$(MAKE) --no-print-directory ci-grade CI_LOCK=$(SIGNOFF_OUT)/ci-synth.lock > $(SIGNOFF_OUT)/ci-grade.log 2>&1 & grade_job=$$!; \
	$(MAKE) --no-print-directory ci-lp CI_LOCK=$(SIGNOFF_OUT)/ci-synth.lock > $(SIGNOFF_OUT)/ci-lp.log 2>&1 & lp_job=$$!; \
	$(MAKE) --no-print-directory ci-function > $(SIGNOFF_OUT)/ci-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory mutant-proofs mutant-proofs-selftest mutant-proofs-over-range mutant-proofs-over-range-selftest \
	  > $(SIGNOFF_OUT)/ci-proofs.log 2>&1 & proofs_job=$$!; \
	$(MAKE) --no-print-directory ci-function-over-range > $(SIGNOFF_OUT)/ci-function-over-range.log 2>&1 & eco_function_job=$$!; \
	$(MAKE) --no-print-directory ci-function-short-reset > $(SIGNOFF_OUT)/ci-function-short-reset.log 2>&1 & repair_function_job=$$!; \
	  passed=0; failed=0; \
	  count() { if [ $$2 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step $$1 failed"; fi; }; \
	  if $(MAKE) --no-print-directory docs-check; then count docs-check 0; else count docs-check 1; fi; \
	  if $(MAKE) --no-print-directory synth; then \
	    $(MAKE) --no-print-directory ci-own > $(SIGNOFF_OUT)/ci-own.log 2>&1 & own_job=$$!; \
	    if $(MAKE) --no-print-directory stitch; then \
	      $(MAKE) --no-print-directory ci-early > $(SIGNOFF_OUT)/ci-early.log 2>&1 & early_job=$$!; \
	      if $(MAKE) --no-print-directory ci-flow; then count ci-flow 0; else count ci-flow 1; fi; \
	      if wait $$early_job; then count ci-early 0; else count ci-early 1; fi; \
	    else count ci-flow 1; count ci-early 1; fi; \
	    if wait $$own_job; then count ci-own 0; else count ci-own 1; fi; \
	  else count ci-flow 1; count ci-early 1; count ci-own 1; fi; \
	  if wait $$function_job; then count ci-function 0; else count ci-function 1; fi; \
	  if wait $$proofs_job; then count mutant-proofs 0; else count mutant-proofs 1; fi; \
	  if wait $$eco_function_job; then count ci-function-over-range 0; else count ci-function-over-range 1; fi; \
	  if wait $$repair_function_job; then count ci-function-short-reset 0; else count ci-function-short-reset 1; fi; \
	  if wait $$grade_job; then count ci-grade 0; else count ci-grade 1; fi; \
	  if wait $$lp_job; then count ci-lp 0; else count ci-lp 1; fi; \
	  for log in ci-own ci-early ci-function ci-proofs ci-function-over-range ci-function-short-reset ci-grade ci-lp; do \
	    if [ -f $(SIGNOFF_OUT)/$$log.log ]; then echo "== $$log"; cat $(SIGNOFF_OUT)/$$log.log; fi; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0
include flow/backend.mk
include flow/views.mk
ifndef GRADE
include eco/over_range/eco.mk
include eco/short_reset/short_reset.mk
include tests/mutant_proofs/over_range.mk
endif
include grade/grade.mk
include lowpower/lowpower.mk
include lowpower/macro_offset.mk
include lowpower/power.mk
include lowpower/hold_loss.mk

# Releases
# Release 1.5 is release 1.2's function with the short-reset repair, placed
# and routed anew for power at 1 GHz (lowpower/lowpower.mk), as release 1.4
# was without the repair. Its release builds it and its views, runs its own
# checks beside the command with its release bars on its configuration,
# compares the standard-cell power of that sign-off run with release 1.2's
# (at most 90%; run lp8 drew 90.3%, a listed miss, so a miss of that target
# alone is printed as listed and passes, while any other failure of the
# comparison fails the release), and first checks that the stage keys of releases 1.1 and
# 1.3, and of release 1.2's synthesis, are those recorded at their release,
# so that each still builds as it did. The record that the release bars
# compare with is made by make lp-signoff and committed.
#
# Release 1.3 is the 1,125 MHz speed grade (grade/grade.mk), released the
# same way on the grade's configuration.
#
# Release 1.2 is the over-range ECO on the release 1.1 database. Its stages
# and its release target are in eco/over_range/stages.mk, outside the
# build: they run at commit 2cb3e16 (tag v1.4). Releases 1.1 and 1.4 are
# built from their commits.
.PHONY: release release-1.3 release-keys release-keys-check release-keys-selftest

RELEASE_KEYS := runs/release_keys.txt
RELEASE_KEY_NAMES := SYNTH FLOORPLAN SCAN GLOBAL STITCH DETAIL CTS ROUTE ECO ECO_HOLD FINAL VIEWS ECO_SYNTH

release: release-keys-check
	$(MAKE) --no-print-directory lp-views
	$(MAKE) --no-print-directory lp-own > $(LP_DIR)/release_own.log 2>&1 & own_job=$$!; \
	signoff run signoff/tical_low_power.toml -j $(NUM_CORES) --release --out $(LP_DIR)/signoff/release \
	  | tee $(LP_DIR)/release.log; \
	own_status=0; wait $$own_job || own_status=$$?; \
	grep 'grade own step' $(LP_DIR)/release_own.log; \
	power_status=0; $(MAKE) --no-print-directory power-compare-listed POWER_NEW=$(LP_DIR)/signoff/release \
	  | tee $(LP_DIR)/release_power.log || power_status=1; \
	test $$own_status -eq 0 && test $$power_status -eq 0 && grep -q '^SIGNOFF PASS' $(LP_DIR)/release.log

release-1.3: release-keys-check
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory grade-own > $(GRADE_DIR)/release_own.log 2>&1 & own_job=$$!; \
	signoff run signoff/tical_1125.toml -j $(NUM_CORES) --release --out $(GRADE_DIR)/signoff/release \
	  | tee $(GRADE_DIR)/release.log; \
	own_status=0; wait $$own_job || own_status=$$?; \
	grep 'grade own step' $(GRADE_DIR)/release_own.log; \
	test $$own_status -eq 0 && grep -q '^SIGNOFF PASS' $(GRADE_DIR)/release.log

# Stage keys of releases 1.1 and 1.3 and of release 1.2's synthesis
# Generated by make release-keys, those of release 1.1 and release 1.2's
# synthesis from the checkout of release 1.2 and those of the grade from the
# checkout of release 1.3. The ECO's patched copy is left out: it holds
# tests/cases, which later checks add to, and its synthesis keys on the RTL
# alone. The keys of release 1.2's ECO stages are checked at commit 2cb3e16,
# where those stages are in the build.
write_release_keys = { echo "\# Stage keys of releases 1.1 and 1.3 and of release 1.2's synthesis, written by make release-keys"; \
  $(foreach name,$(RELEASE_KEY_NAMES),echo "$(name) $($(name)_KEY)";) \
  $(GRADE_MAKE) -s stage-keys GRADE_KEY_PREFIX=GRADE_1125_; }
release-keys:
	$(write_release_keys) > $(RELEASE_KEYS)

release-keys-check:
	mkdir -p $(BUILD)
	$(write_release_keys) > $(BUILD)/release_keys.txt
	if diff $(RELEASE_KEYS) $(BUILD)/release_keys.txt; then \
	  echo "release keys: $$(grep -vc '^#' $(RELEASE_KEYS)) stage keys of releases 1.1, 1.2 (synthesis) and 1.3 as recorded"; \
	else echo "release keys: a stage of release 1.1, 1.2 (synthesis) or 1.3 has changed"; exit 1; fi

# A key file with one key changed must fail the comparison.
release-keys-selftest: release-keys-check
	sed '0,/^CTS /s/^CTS ./CTS 0/' $(RELEASE_KEYS) > $(BUILD)/release_keys_damaged.txt
	! cmp -s $(RELEASE_KEYS) $(BUILD)/release_keys_damaged.txt
	if $(MAKE) --no-print-directory release-keys-check RELEASE_KEYS=$(BUILD)/release_keys_damaged.txt > $(BUILD)/release_keys_damaged.log 2>&1; then \
	  echo "release keys check passed a changed key"; exit 1; \
	fi
	grep 'a stage of release 1.1, 1.2 (synthesis) or 1.3 has changed' $(BUILD)/release_keys_damaged.log

# Pin map of the final database, and its check on a copy with a pin moved
# into the core
PIN_MAP_DB ?= $(BUILD)/final.odb
PIN_MAP_WORK = $(BUILD)/own_checks/pin_map

.PHONY: pin-map pin-map-selftest

pin-map:
	mkdir -p $(PIN_MAP_WORK)
	DATABASE=$(PIN_MAP_DB) $(OPENROAD) scripts/pin_map.tcl | tee $(PIN_MAP_WORK)/pin_map.log

pin-map-selftest: pin-map
	SOURCE_DB=$(PIN_MAP_DB) CASE_DB=$(PIN_MAP_WORK)/pin_inside_core.odb $(OPENROAD) tests/cases/pin_inside_core.tcl \
	  > $(PIN_MAP_WORK)/pin_inside_core.log
	if DATABASE=$(PIN_MAP_WORK)/pin_inside_core.odb $(OPENROAD) scripts/pin_map.tcl > $(PIN_MAP_WORK)/pin_inside_core.report; then \
	  echo "pin_map passed a pin inside the core"; exit 1; \
	fi
	grep 'lies on no edge' $(PIN_MAP_WORK)/pin_inside_core.report

# Reports on the routed database: hold buffers of every stage on the final
# database by endpoint class (at most 250 on scan paths), then the clock
# stage's hold buffers timed before and after its repair and the hold lost
# from the clock stage to routing; and the forward wrap buses of the skew
# matrix
CHECK_SPEF ?= $(BUILD)/9_eco_hold.spef
HOLD_STAGE_DBS = clock=$(BUILD)/7_cts.odb route=$(BUILD)/8_route.odb eco=$(BUILD)/9_eco.odb \
  eco_hold=$(BUILD)/9_eco_hold.odb

.PHONY: hold-buffer-count hold-buffers wrap-bus-timing wrap-bus-timing-selftest

hold-buffer-count:
	mkdir -p $(OWN_WORK)
	FINAL_DB=$(CHECK_DB) STAGE_DBS='$(HOLD_STAGE_DBS)' SCAN_LIMIT=250 $(OPENROAD) scripts/hold_buffer_count.tcl \
	  | tee $(OWN_WORK)/hold_buffer_count.log
	grep -q '^scan_path_hold_buffers ' $(OWN_WORK)/hold_buffer_count.log

hold-buffers: hold-buffer-count
	mkdir -p $(OWN_WORK)/hold_buffers
	TREE_DB=$(BUILD)/7_cts_tree.odb CTS_DB=$(BUILD)/7_cts.odb ROUTED_DB=$(CHECK_DB) ROUTED_SPEF=$(CHECK_SPEF) \
	  WORK_DIR=$(OWN_WORK)/hold_buffers HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) scripts/hold_buffers.tcl \
	  | tee $(OWN_WORK)/hold_buffers.log

wrap-bus-timing:
	mkdir -p $(OWN_WORK)
	DATABASE=$(CHECK_DB) SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/wrap_bus_timing.tcl | tee $(OWN_WORK)/wrap_bus_timing.log

wrap-bus-timing-selftest: wrap-bus-timing
	mkdir -p $(CASES)
	SOURCE_DB=$(CHECK_DB) CASE_DB=$(CASES)/renamed_trim_bus.odb $(OPENROAD) tests/cases/renamed_trim_bus.tcl \
	  > $(CASES)/renamed_trim_bus.log
	if DATABASE=$(CASES)/renamed_trim_bus.odb SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/wrap_bus_timing.tcl \
	    > $(CASES)/renamed_trim_bus.report 2>&1; then \
	  echo "wrap_bus_timing passed a database without trim_data"; exit 1; \
	fi
	grep '^WRAP BUS FAIL: no net trim_data' $(CASES)/renamed_trim_bus.report

# Formal proofs that the surviving control mutants change no port, and the
# drain proof on a copy of the RTL with mutant 91's shorter drain, which must
# fail, as must the standby proof once test_mode may rise
MUTANT_PROOFS_WORK = $(OWN_WORK)/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs:
	mkdir -p $(MUTANT_PROOFS_WORK)
	tests/mutant_proofs/prove.sh --out $(MUTANT_PROOFS_WORK) drain standby | tee $(MUTANT_PROOFS_WORK).log

mutant-proofs-selftest:
	rm -rf $(MUTANT_PROOFS_WORK)/short_drain
	mkdir -p $(MUTANT_PROOFS_WORK)/short_drain/rtl
	cp rtl/*.sv $(MUTANT_PROOFS_WORK)/short_drain/rtl
	sed -i "s/drain_count <= '0;/drain_count <= 4'd1;/" $(MUTANT_PROOFS_WORK)/short_drain/rtl/tical_ctrl.sv
	grep -q "drain_count <= 4'd1;" $(MUTANT_PROOFS_WORK)/short_drain/rtl/tical_ctrl.sv
	if tests/mutant_proofs/prove.sh --rtl $(MUTANT_PROOFS_WORK)/short_drain/rtl --out $(MUTANT_PROOFS_WORK)/short_drain drain \
	    > $(MUTANT_PROOFS_WORK)/short_drain.log; then \
	  echo "the drain proof passed mutant 91"; exit 1; \
	fi
	grep '^FAILED drain' $(MUTANT_PROOFS_WORK)/short_drain.log
	if tests/mutant_proofs/prove.sh --out $(MUTANT_PROOFS_WORK) standby_test_mode > $(MUTANT_PROOFS_WORK)/standby_test_mode.log; then \
	  echo "the standby proof passed with test_mode free"; exit 1; \
	fi
	grep '^FAILED standby_test_mode' $(MUTANT_PROOFS_WORK)/standby_test_mode.log
