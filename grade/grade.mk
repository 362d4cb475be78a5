# The 1,125 MHz speed grade (release 1.3)
#
# Release 1.2's synthesized netlist, placed, clocked and routed anew at a
# core period of 888.9 ps on release 1.1's floorplan. Each target grade-NAME
# runs target NAME of this Makefile in the grade's own make, which keeps the
# release 1.1 stage scripts and swaps in the grade's folder, constraints,
# libraries and steps (grade/settings.mk).

GRADE_DIR      := build/grade_1125
GRADE_VIEWS    := views/tical_1125
GRADE_VIEWS_RUN ?= g1125a

ifndef GRADE

# SLVT Liberty of one corner
grade_slvt_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_$(1)_nldm_*.lib*))))

# The grade's synthesis stage copies release 1.2's netlist, so its key is
# that synthesis stage's key.
GRADE_SYNTH_KEY := $(firstword $(shell echo '$(ECO_SYNTH_KEY) grade 1125' | sha256sum))

# SLVT is kept out of every repair, so that only grade/slvt.tcl assigns it.
# The filler placement wants fillers of every threshold flavour in use. The
# grade's half period of 444.45 ps falls between picoseconds, so its
# simulations run at 10 fs, as its bench does (designs/tical_1125.json).
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1125 GRADE_NETLIST=$(ECO_SYNTH) BUILD=$(GRADE_DIR)/flow \
  FUNC_SDC=constraints/tical_1125_func.sdc SYNTH_KEY=$(GRADE_SYNTH_KEY) \
  SLOW_LIBS='$(SLOW_LIBS) $(call grade_slvt_libs,SS)' FAST_LIBS='$(FAST_LIBS) $(call grade_slvt_libs,FF)' \
  DONT_USE_CELLS='$(DONT_USE_CELLS) *_ASAP7_75t_SL' \
  LEFS='$(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
  GDS_FILES='$(GDS_FILES) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds' \
  FILL_CELLS='$(FILL_CELLS) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL' \
  SIGNOFF_CONFIG=signoff/tical_1125.toml SIGNOFF_OUT=$(GRADE_DIR)/signoff \
  VIEWS=$(GRADE_DIR)/views COMMITTED_VIEWS=$(GRADE_VIEWS) VIEWS_RUN=$(GRADE_VIEWS_RUN) \
  BENCH=$(ECO_COPY)/tb/tical_tb.sv ID_VERSION=2 PERIOD_NS=0.8889 SIM_PRECISION=10fs

grade-%: $(ECO_STAMPS)/eco_synth
	$(GRADE_MAKE) $*

.PHONY: grade grade-views

grade: grade-final

grade-views: $(ECO_STAMPS)/eco_synth
	$(GRADE_MAKE) grade-views-stage

# Sign-off of the grade: the command with its record, then the own checks
# as at release 1.2, each on the grade's final database
.PHONY: grade-signoff grade-own

grade-signoff: $(ECO_STAMPS)/eco_synth $(STAMPS)/floorplan
	$(GRADE_MAKE) grade-signoff-steps REFERENCE_FLOORPLAN=$(BUILD)/2_floorplan.odb

grade-own: $(ECO_STAMPS)/eco_synth $(STAMPS)/floorplan
	$(GRADE_MAKE) grade-own-steps REFERENCE_FLOORPLAN=$(BUILD)/2_floorplan.odb

# Release 1.2's synthesis, which the grade and release 1.4 share. CI builds
# both beside each other, so each takes it under one lock.
CI_LOCK ?= build/ci-synth.lock
ci_synth = mkdir -p $(dir $(CI_LOCK)) && flock $(CI_LOCK) $(MAKE) --no-print-directory $(ECO_STAMPS)/eco_synth

# The grade's flow through stitching, its floorplan rules, the drop-in check
# against release 1.1's floorplan and the command's early checks. Release
# 1.1's floorplan is not a prerequisite, so that make ci can build it beside
# this target: run make floorplan first when this runs alone.
.PHONY: ci-grade

ci-grade:
	$(ci_synth)
	$(GRADE_MAKE) ci-grade-flow REFERENCE_FLOORPLAN=$(BUILD)/2_floorplan.odb

else

ifeq ($(GRADE),1125)
include grade/views.mk
else
include lowpower/views.mk
endif

# Drop-in check
# Outline, pins, pin order and layers, and macro placement must equal
# release 1.1's. The damaged copies move one pin by a track along its edge
# and one FIFO off the west edge.
.PHONY: drop-in-check drop-in-check-selftest ci-grade-flow

REFERENCE_FLOORPLAN ?= build/flow/2_floorplan.odb
DROP_IN_CASES := shifted_pin moved_macro

drop-in-check: $(STAMPS)/stitch
	mkdir -p $(BUILD)/cases
	DATABASE=$(BUILD)/5_stitched.odb REFERENCE_DB=$(REFERENCE_FLOORPLAN) $(OPENROAD) scripts/drop_in_check.tcl \
	  | tee $(BUILD)/cases/drop_in_check.log
	grep -q '^DROP-IN CHECK PASS' $(BUILD)/cases/drop_in_check.log

drop-in-check-selftest: drop-in-check
	for name in $(DROP_IN_CASES); do \
	  CASE_DB=$(BUILD)/cases/$$name.odb $(OPENROAD) tests/cases/$$name.tcl > $(BUILD)/cases/drop_in_$$name.log; \
	  if DATABASE=$(BUILD)/cases/$$name.odb REFERENCE_DB=$(REFERENCE_FLOORPLAN) $(OPENROAD) scripts/drop_in_check.tcl \
	      >> $(BUILD)/cases/drop_in_$$name.log 2>&1; then \
	    echo "the drop-in check passed the damaged database $$name"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BUILD)/cases/drop_in_$$name.log; \
	done

# Utilization at the floorplan
# Release 1.2's netlist holds 6,132.9 um2 of cells, 23.4 um2 more than
# release 1.1's, so on release 1.1's fixed outline the floorplan starts at
# 48.18%, 0.05 points over the half-row window. The outline stays, because
# the grade is a drop-in, and the miss is listed. The check must report
# exactly that figure: any other result, a pass included, stops the build so
# that the listing is revisited.
GRADE_UTILIZATION_MISS ?= 48.18

.PHONY: grade-utilization grade-utilization-selftest

grade-utilization: $(STAMPS)/floorplan
	mkdir -p $(OWN_WORK)
	DATABASE=$(UTILIZATION_DB) $(OPENROAD) scripts/utilization.tcl > $(OWN_WORK)/utilization.log 2>&1 || true
	cat $(OWN_WORK)/utilization.log
	grep -q '^utilization_pct $(GRADE_UTILIZATION_MISS) target 48 tolerance 0.13 FAIL$$' $(OWN_WORK)/utilization.log
	echo "utilization: listed miss, $(GRADE_UTILIZATION_MISS)% against 48% within 0.13 points on release 1.1's outline"

# The crowded case repeats utilization-selftest's, since that target starts
# with the plain check, which fails here on the listed miss.
grade-utilization-selftest: grade-utilization
	mkdir -p $(CASES)
	SOURCE_DB=$(UTILIZATION_DB) CASE_DB=$(CASES)/crowded_floorplan.odb $(OPENROAD) tests/cases/crowded_floorplan.tcl \
	  > $(CASES)/crowded_floorplan.log
	if DATABASE=$(CASES)/crowded_floorplan.odb $(OPENROAD) scripts/utilization.tcl > $(CASES)/crowded_floorplan.report; then \
	  echo "utilization passed the crowded floorplan"; exit 1; \
	fi
	grep '^utilization_pct .* FAIL$$' $(CASES)/crowded_floorplan.report

# Stage keys of this make, for the release keys check
STAGE_KEY_NAMES := SYNTH FLOORPLAN SCAN GLOBAL STITCH DETAIL CTS ROUTE ECO ECO_HOLD FINAL

.PHONY: stage-keys

stage-keys:
	@$(foreach name,$(STAGE_KEY_NAMES),echo "$(GRADE_KEY_PREFIX)$(name) $($(name)_KEY)";)
ifeq ($(GRADE),1125)
	@echo "$(GRADE_KEY_PREFIX)VIEWS $(GRADE_VIEWS_KEY)"
endif

ci-grade-flow: $(STAMPS)/stitch
	status=0; \
	for step in check-floorplan-stitched grade-utilization-selftest drop-in-check-selftest ci-early; do \
	  if $(MAKE) --no-print-directory $$step UTILIZATION_DB=$(BUILD)/2_floorplan.odb; then echo "ci grade step $$step passed"; \
	  else status=1; echo "ci grade step $$step failed"; fi; \
	done; \
	exit $$status

check-floorplan-stitched: $(STAMPS)/stitch
	PLACED_DB=$(BUILD)/5_stitched.odb $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off steps
# Release 1.1's own checks, with the utilization's listed miss
.PHONY: grade-signoff-steps grade-own-steps drop-in-final

GRADE_OWN_STEPS := clock-report-selftest slvt-share-selftest grade-utilization-selftest unloaded-cells-selftest \
  idle-power-selftest check-views-selftest clock-slew-selftest pin-map-selftest scan-sim-final reset-sim-final \
  hold-buffer-count drop-in-final
ifeq ($(GRADE),lp)
GRADE_OWN_STEPS += lp-slvt-none lp-hold-buffer-limits lp-standby lp-macro-offset routed-nets-selftest
endif

grade-signoff-steps: $(STAMPS)/grade_views
	status=0; \
	for step in signoff-command grade-own-steps; do \
	  if $(MAKE) --no-print-directory $$step; then echo "grade signoff step $$step passed"; \
	  else status=1; echo "grade signoff step $$step failed"; fi; \
	done; \
	exit $$status

grade-own-steps: $(STAMPS)/grade_views
	status=0; \
	for step in $(GRADE_OWN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "grade own step $$step passed"; \
	  else status=1; echo "grade own step $$step failed"; fi; \
	done; \
	exit $$status

drop-in-final: $(STAMPS)/final
	mkdir -p $(OWN_WORK)
	DATABASE=$(FINAL_DB) REFERENCE_DB=$(REFERENCE_FLOORPLAN) $(OPENROAD) scripts/drop_in_check.tcl \
	  | tee $(OWN_WORK)/drop_in_check.log
	grep -q '^DROP-IN CHECK PASS' $(OWN_WORK)/drop_in_check.log

endif
