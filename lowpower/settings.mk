# Settings of the low-power flow's own make (GRADE = lp)

ifeq ($(GRADE),lp)

empty :=
space := $(empty) $(empty)

# Utilization at the floorplan
# Release 1.5's netlist holds 6,136.9 um2 of cells, 4.0 um2 more than
# release 1.2's: release 1.2's netlist with the repaired controller, whose
# repair adds 34 cells. On release 1.1's outline the floorplan starts at
# 48.20%, and the miss is listed.
GRADE_UTILIZATION_MISS := 48.20

# Placement
# A denser placement shortens the data nets. At the clock stage of the third
# trial it drew 0.15 mW less than the plain density of 0.60, and the tree met
# its slew check where two trials at 0.60 did not.
PLACE_DENSITY := 0.70

# Scan chains
# Each region's chain follows the placement, which cuts the scan hops on the
# flops' output nets by about 78% (runs/scan_hop_wire.txt).
STITCH_SCRIPT      := lowpower/stitch.tcl
GRADE_STITCH_FILES := $(space)lowpower/stitch.tcl

# Clock stage
# Leaves are clustered for the flops' share of the skew and for the clock
# slew, not for the tree builder's best balance, which chose clusters of 10
# sinks and left 541 leaf buffers of BUFx8 to BUFx12 in release 1.2. The
# macros are clocked early by a planned offset at SS (lowpower/cts.tcl).
CTS_SCRIPT            := lowpower/cts.tcl
LEAF_CLUSTER_SIZE     := 20
LEAF_CLUSTER_DIAMETER := 25
MACRO_CLOCK_OFFSET    := 30
MACRO_CLOCK_OFFSET_ADC := 55

# Power recovery by slack
# At placement the margin keeps room for what the tree and routing take from
# the worst paths, after the clock stage for what routing takes.
RECOVER_PLACE_MARGIN := 60
RECOVER_CTS_MARGIN   := 40
RECOVER_SLEW_LIMIT   := 300

recover_step = $(call run,recover_$(1)) RECOVER_STAGE=$(1) IN_DB=$(BUILD)/$(2)_before_recovery.odb \
  OUT_DB=$(BUILD)/$(2).odb RECOVER_MARGIN=$(3) RECOVER_SLEW_LIMIT=$(RECOVER_SLEW_LIMIT) RECOVER_REPORT=$(REPORTS)/recover_$(1).txt SPEF=$(4) \
  $(OPENROAD) lowpower/recover.tcl | tee $(LOGS)/$(2)_recover.log

export LEAF_CLUSTER_SIZE LEAF_CLUSTER_DIAMETER MACRO_CLOCK_OFFSET MACRO_CLOCK_OFFSET_ADC

GRADE_PLACE_FILES    := $(space)lowpower/recover.tcl
GRADE_PLACE_SETTINGS := $(space)recover $(RECOVER_PLACE_MARGIN) $(RECOVER_SLEW_LIMIT)
GRADE_PLACE_STEP = mv $(BUILD)/6_detail_place.odb $(BUILD)/6_detail_place_before_recovery.odb && \
  $(call recover_step,place,6_detail_place,$(RECOVER_PLACE_MARGIN),)

GRADE_CTS_FILES    := $(space)lowpower/cts.tcl lowpower/recover.tcl
GRADE_CTS_SETTINGS := $(space)$(LEAF_CLUSTER_SIZE) $(LEAF_CLUSTER_DIAMETER) $(MACRO_CLOCK_OFFSET) $(MACRO_CLOCK_OFFSET_ADC) recover $(RECOVER_CTS_MARGIN) $(RECOVER_SLEW_LIMIT)
GRADE_CTS_STEP = mv $(BUILD)/7_cts.odb $(BUILD)/7_cts_before_recovery.odb && \
  $(call recover_step,cts,7_cts,$(RECOVER_CTS_MARGIN),)

# SRAM clock trim after the hold round
# Routing moved FIFO a's read clock to 63.5 ps ahead of the median flop at SS
# in run lp4 (39.4 ps at the clock stage). Each core_clk SRAM that lies more
# than TRIM_OFFSET ps ahead gets delay buffers ahead of its own clock buffer
# (lowpower/clock_trim.tcl), and hold is repaired again after it.
TRIM_OFFSET := 38
# Delay of one BUFx2 in the chain once routed and extracted, at SS and the
# most at FF (run lp5), and the least offset that the trim leaves at FF, so
# that the offset check's 5 ps tolerance stays free
TRIM_STEP_SS  := 18
TRIM_STEP_FF  := 11
TRIM_FF_FLOOR := 0

# Routes of the ECO stages
# The ECO, hold ECO and clock trim scripts of this flow stop at their placed
# database, and lowpower/stage_route.tcl routes it. Where the router stops on
# a pin without an access point (DRT-1231; run lp8's ECO round, on the scan
# input of a coefficient flop), the pin is listed and the route runs again,
# with the wires around that pin taken off too, at most STAGE_ROUTE_ATTEMPTS
# times. Any other failure stops the stage.
STAGE_ROUTE_ATTEMPTS := 4
# $(call stage_route,STAGE,PLACED_DB,OUT_DB,OUT_SPEF,TITLE,CLOCK_REPORT,CHECK_NETS)
stage_route = rm -f $(LOGS)/$(1)_route_*.log && : > $(BUILD)/$(1)_retry_pins.txt && \
  for attempt in $$(seq 1 $(STAGE_ROUTE_ATTEMPTS)); do \
    status=0; \
    /usr/bin/time -f "$(1)_route_$$attempt %e s, %M KB" -a -o $(LOGS)/times.txt env \
      ROUTE_IN_DB=$(2) ROUTE_OUT_DB=$(3) ROUTE_OUT_SPEF=$(4) ROUTE_STAGE=$(1) ROUTE_TITLE='$(5)' \
      ROUTE_CLOCK_REPORT=$(6) ROUTE_CHECK_NETS=$(7) ROUTE_RETRY_PINS=$(BUILD)/$(1)_retry_pins.txt \
      $(OPENROAD) lowpower/stage_route.tcl > $(LOGS)/$(1)_route_$$attempt.log 2>&1 || status=$$?; \
    grep '^Stage route\|^ROUTED NETS\|^\[ERROR' $(LOGS)/$(1)_route_$$attempt.log || true; \
    if [ $$status -eq 0 ]; then break; fi; \
    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOGS)/$(1)_route_$$attempt.log); \
    if [ -z "$$pins" ]; then echo "$(1): route attempt $$attempt failed"; tail -n 20 $(LOGS)/$(1)_route_$$attempt.log; exit 1; fi; \
    if [ $$attempt -eq $(STAGE_ROUTE_ATTEMPTS) ]; then echo "$(1): $(STAGE_ROUTE_ATTEMPTS) route attempts failed"; exit 1; fi; \
    echo "$$pins" >> $(BUILD)/$(1)_retry_pins.txt; \
    echo "$(1): route attempt $$attempt stopped on a pin without an access point: $$pins"; \
  done

ECO_SCRIPT         := lowpower/eco_place.tcl
ECO_HOLD_SCRIPT    := lowpower/eco_hold_place.tcl
GRADE_ECO_FILES    := $(space)lowpower/eco_place.tcl lowpower/stage_route.tcl
GRADE_ECO_SETTINGS := $(space)route $(STAGE_ROUTE_ATTEMPTS)
GRADE_ECO_STEP = if [ -f $(BUILD)/9_eco_placed.odb ]; then \
  $(call stage_route,9_eco,$(BUILD)/9_eco_placed.odb,$(BUILD)/9_eco.odb,$(BUILD)/9_eco.spef,the ECO round,9_clock_tree.rpt,0); fi

GRADE_ECO_HOLD_FILES    := $(space)lowpower/eco_hold_place.tcl lowpower/clock_trim.tcl lowpower/routed_nets.tcl lowpower/stage_route.tcl
GRADE_ECO_HOLD_SETTINGS := $(space)trim $(TRIM_OFFSET) $(TRIM_STEP_SS) $(TRIM_STEP_FF) $(TRIM_FF_FLOOR) route $(STAGE_ROUTE_ATTEMPTS)
GRADE_ECO_HOLD_STEP = if [ -f $(BUILD)/9_eco_hold_placed.odb ]; then \
  $(call stage_route,9_eco_hold,$(BUILD)/9_eco_hold_placed.odb,$(BUILD)/9_eco_hold.odb,$(BUILD)/9_eco_hold.spef,the hold ECO round,9_eco_hold_clock_tree.rpt,0); fi && \
  mv $(BUILD)/9_eco_hold.odb $(BUILD)/9_eco_hold_before_trim.odb && \
  mv $(BUILD)/9_eco_hold.spef $(BUILD)/9_eco_hold_before_trim.spef && \
  $(call run,clock_trim) IN_DB=$(BUILD)/9_eco_hold_before_trim.odb IN_SPEF=$(BUILD)/9_eco_hold_before_trim.spef \
  TRIM_PLACED_DB=$(BUILD)/9_clock_trim_placed.odb TRIM_OFFSET=$(TRIM_OFFSET) \
  TRIM_STEP_SS=$(TRIM_STEP_SS) TRIM_STEP_FF=$(TRIM_STEP_FF) TRIM_FF_FLOOR=$(TRIM_FF_FLOOR) \
  $(OPENROAD) lowpower/clock_trim.tcl | tee $(LOGS)/9_clock_trim.log && \
  $(call stage_route,9_clock_trim,$(BUILD)/9_clock_trim_placed.odb,$(BUILD)/9_eco_hold.odb,$(BUILD)/9_eco_hold.spef,the SRAM clock trim,9_clock_trim_clock_tree.rpt,1)

endif
