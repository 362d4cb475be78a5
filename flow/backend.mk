# Clock tree, routing, ECO and final stages of tical

# Fast-corner Liberty, with the macros' typical views as at the slow corner
FAST_LIBS := \
  $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib.gz)) \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(macro).lib)

# Clock tree settings
CTS_SCRIPT   ?= flow/cts.tcl
TRUNK_BUFFER := BUFx12_ASAP7_75t_L
CTS_BUFFERS  := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
GATE_BUFFER  := BUFx16f_ASAP7_75t_L
GATE_BUFFER_SIZES := BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
LEAF_BUFFERS := BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
DELAY_BUFFER := BUFx2_ASAP7_75t_L
SETUP_MARGIN := 10
# Hold margins of the repairs at the clock stage and at global route, one for
# the flops and one for the SRAM data and address pins (flow/hold_repair.tcl).
# Both aim to leave every endpoint above the ECO stage's hold margin (11 ps)
# once routed and extracted, so that no ECO round is needed. In run full2 the
# repair at global route, at 15 ps for every endpoint, left each flop at
# 10 ps or more once extracted (a loss of at most 5 ps) and capture bank 5's
# write-data pins at +1.0 ps (a loss of 14 ps): 11 + 5 = 16 ps for the flops,
# and 11 + 14 = 25 ps, rounded up to 26, for the SRAM pins.
HOLD_MARGIN  := 16
MACRO_HOLD_MARGIN := 26

# Routing settings
# The global router keeps the clock layers for clock nets that drive no flop,
# so the trunk, the gated roots and the branches route on M5 and M6. The leaf
# nets, which reach the flops' M1 pins, take the signal layers.
TREE_LAYERS      := M5-M6
LAYER_ADJUSTMENT := 0.25

# ECO and fill settings
# The hold ECO round repairs whenever hold slack is under its margin, which is
# the 8 ps that the final database must keep at FF plus the largest loss from
# the repair's estimate to extraction on record: run full1's round repaired to
# 10 ps and ended at +7.1 ps, 2.9 ps less. 8 + 2.9 = 10.9, rounded up to 11.
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN  := 11
ECO_CLOCK_SLEW   := 60
ECO_MAX_SLEW     := 300
FILL_CELLS       := $(foreach vt,R L,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS settings
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_FILES := $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export FAST_LIBS TRUNK_BUFFER CTS_BUFFERS GATE_BUFFER GATE_BUFFER_SIZES LEAF_BUFFERS DELAY_BUFFER
export SETUP_MARGIN HOLD_MARGIN MACRO_HOLD_MARGIN TREE_LAYERS LAYER_ADJUSTMENT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_SLEW ECO_MAX_SLEW FILL_CELLS

CTS_KEY := $(call key,flow/cts.tcl flow/clock_slew.tcl flow/stage_reports.tcl flow/hold_repair.tcl flow/read_constraints.tcl $(FUNC_SDC)$(GRADE_CTS_FILES),$(DETAIL_KEY) \
  $(FAST_LIBS) $(TRUNK_BUFFER) $(CTS_BUFFERS) $(GATE_BUFFER) $(GATE_BUFFER_SIZES) $(LEAF_BUFFERS) $(DELAY_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(MACRO_HOLD_MARGIN) \
  $(SIGNAL_LAYERS) $(TREE_LAYERS) $(LAYER_ADJUSTMENT)$(GRADE_CTS_SETTINGS))

ROUTE_KEY := $(call key,flow/route.tcl flow/hold_repair.tcl$(GRADE_ROUTE_FILES),$(CTS_KEY) $(TREE_LAYERS) $(LAYER_ADJUSTMENT)$(GRADE_ROUTE_SETTINGS))
ECO_KEY   := $(call key,flow/eco.tcl$(GRADE_ECO_FILES),$(ROUTE_KEY) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_MAX_SLEW)$(GRADE_ECO_SETTINGS))
ECO_HOLD_KEY := $(call key,flow/eco_hold.tcl$(GRADE_ECO_HOLD_FILES),$(ECO_KEY) $(ECO_HOLD_MARGIN)$(GRADE_ECO_HOLD_SETTINGS))
FINAL_KEY := $(call key,flow/final.tcl $(KLAYOUT_TECH) $(STREAM_SCRIPT),$(ECO_HOLD_KEY) $(FILL_CELLS) $(GDS_FILES))

$(call keep_if,cts,$(CTS_KEY),$(BUILD)/7_cts.odb)
$(call keep_if,route,$(ROUTE_KEY),$(BUILD)/8_route.odb)
$(call keep_if,eco,$(ECO_KEY),$(BUILD)/9_eco.odb)
$(call keep_if,eco_hold,$(ECO_HOLD_KEY),$(BUILD)/9_eco_hold.odb)
$(call keep_if,final,$(FINAL_KEY),$(BUILD)/final.gds)

.PHONY: cts route eco eco_hold final

cts: $(STAMPS)/cts
route: $(STAMPS)/route
eco: $(STAMPS)/eco
eco_hold: $(STAMPS)/eco_hold
final: $(STAMPS)/final

# Clock tree and repair
$(STAMPS)/cts: | $(STAMPS)/detail_place
	$(call run,cts) $(OPENROAD) $(CTS_SCRIPT) | tee $(LOGS)/7_cts.log
	$(GRADE_CTS_STEP)
	echo $(CTS_KEY) > $@

# Routing
$(STAMPS)/route: | $(STAMPS)/cts
	$(call run,route) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl | tee $(LOGS)/8_route.log
	$(GRADE_ROUTE_STEP)
	echo $(ROUTE_KEY) > $@

# Timing ECO
ECO_SCRIPT ?= flow/eco.tcl
$(STAMPS)/eco: | $(STAMPS)/route
	$(call run,eco) $(OPENROAD) $(ECO_SCRIPT) | tee $(LOGS)/9_eco.log
	$(GRADE_ECO_STEP)
	echo $(ECO_KEY) > $@

# Hold ECO round, rerouting only the nets that it touches
ECO_HOLD_SCRIPT ?= flow/eco_hold.tcl
$(STAMPS)/eco_hold: | $(STAMPS)/eco
	$(call run,eco_hold) $(OPENROAD) $(ECO_HOLD_SCRIPT) | tee $(LOGS)/9_eco_hold.log
	$(GRADE_ECO_HOLD_STEP)
	echo $(ECO_HOLD_KEY) > $@

# Fill and GDS
# The KLayout technology names the LEF files relative to the DEF's folder,
# so it is written next to final.def. A DEF streamed with LEF paths that do
# not resolve loses its vias with only a warning.
# The fake memories ship no layout, so their cells stay empty in the GDS.
$(STAMPS)/final: | $(STAMPS)/eco_hold
	$(call run,final) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl | tee $(LOGS)/10_final.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/final.lyt --lef-files $(LEFS) --reference-dir $(BUILD)
	$(call run,gds) GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tical -rd in_def=$(BUILD)/final.def \
	  -rd in_files='$(GDS_FILES)' -rd seal_file= -rd layer_map= -rd out_file=$(BUILD)/final.gds \
	  -rd tech_file=$(BUILD)/final.lyt -rm $(STREAM_SCRIPT) | tee $(LOGS)/10_gds.log
	echo $(FINAL_KEY) > $@

# Clock slew check of the clock stage, on its database and on a damaged copy
# with the leaf buffer of the most flops moved 35 um from them
CLOCK_SLEW_DB ?= $(BUILD)/7_cts.odb
CLOCK_SLEW_WORK = $(BUILD)/own_checks/clock_slew

.PHONY: clock-slew-selftest

clock-slew-selftest:
	mkdir -p $(CLOCK_SLEW_WORK)
	DATABASE=$(CLOCK_SLEW_DB) WORK_DIR=$(CLOCK_SLEW_WORK) $(OPENROAD) scripts/check_clock_slew.tcl \
	  > $(CLOCK_SLEW_WORK)/base.log 2>&1 || { tail -n 5 $(CLOCK_SLEW_WORK)/base.log; exit 1; }
	grep '^Slowest clock pin' $(CLOCK_SLEW_WORK)/base.log
	SOURCE_DB=$(CLOCK_SLEW_DB) CASE_DB=$(CLOCK_SLEW_WORK)/far_leaf.odb $(OPENROAD) tests/cases/far_leaf.tcl \
	  > $(CLOCK_SLEW_WORK)/far_leaf_case.log
	if DATABASE=$(CLOCK_SLEW_WORK)/far_leaf.odb WORK_DIR=$(CLOCK_SLEW_WORK) $(OPENROAD) scripts/check_clock_slew.tcl \
	    > $(CLOCK_SLEW_WORK)/far_leaf.log 2>&1; then \
	  echo "the clock slew check passed the moved leaf"; exit 1; \
	fi
	grep 'FLW-0090' $(CLOCK_SLEW_WORK)/far_leaf.log
