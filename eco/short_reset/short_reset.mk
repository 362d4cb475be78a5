# Release 1.5: release 1.4 with the repair of short rst_n pulses
#
# The patches here go onto the over-range copy (eco/over_range/eco.mk), and
# the result is synthesized with the frozen synthesis script. The module
# that the RTL patch changes is then taken from that synthesis into release
# 1.2's synthesized netlist (splice_module.py), and release 1.4's flow
# places and routes the result (lowpower/lowpower.mk), while releases 1.2
# and 1.3 keep the unrepaired copy and their stage keys.

SR_SOURCE  := eco/short_reset
SR         := build/eco/short_reset
SR_COPY    := $(SR)/src
SR_SYNTH   := $(SR)/synth
SR_STAMPS  := $(SR)/stamps
SR_LOGS    := $(SR)/logs
SR_REPORTS := $(SR)/reports
SR_PATCHES := $(wildcard $(SR_SOURCE)/rtl.patch $(SR_SOURCE)/tb.patch)

# Content keys
SR_COPY_KEY  := $(call key,$(SR_PATCHES),$(ECO_COPY_KEY))
SR_RTL_KEY   := $(call key,$(wildcard $(SR_SOURCE)/rtl.patch),$(ECO_RTL_KEY))
SR_SYNTH_KEY := $(call key,flow/config.mk flow/sweep.tcl flow/unloaded.tcl flow/synth_count.tcl flow/clock_source.tcl \
  $(FUNC_SDC) $(SR_SOURCE)/splice_module.py,$(SR_RTL_KEY) $(ECO_SYNTH_KEY) $(FLOW_HOME) $(DONT_USE_CELLS))

$(shell mkdir -p $(SR_STAMPS))
sr_keep_if = $(shell test "`cat $(SR_STAMPS)/$(1) 2>/dev/null`" = "$(2)" && test -f $(3) || rm -f $(SR_STAMPS)/$(1))

$(call sr_keep_if,sr_copy,$(SR_COPY_KEY),$(SR_COPY)/tb/tical_tb.sv)
$(call sr_keep_if,sr_synth,$(SR_SYNTH_KEY),$(SR_SYNTH)/1_synth_flat.v)

.PHONY: sr-copy sr-synth

sr-copy: $(SR_STAMPS)/sr_copy
sr-synth: $(SR_STAMPS)/sr_synth

# Repaired copy
$(SR_STAMPS)/sr_copy: | $(ECO_STAMPS)/eco_copy
	rm -rf $(SR_COPY)
	mkdir -p $(SR_COPY)
	cp -r $(ECO_COPY)/. $(SR_COPY)/
	for patch in $(SR_PATCHES); do patch -d $(SR_COPY) -p1 --no-backup-if-mismatch < $$patch; done
	echo $(SR_COPY_KEY) > $@

# Synthesis of the copy, as for release 1.2
# Synthesis maps each module by names counted across the whole design, so
# the repaired copy's netlist differs from release 1.2's in 72 other modules whose
# RTL is the same (1,065 cells more in all, 34 of them the repair). Only the
# controller, the one module that the RTL patch changes, is taken from it:
# the 125 other modules are release 1.2's, and ORFS's netlist step then
# reads the spliced netlist into the database. Sign-off's equivalence check
# compares the result with the repaired RTL.
SR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(SR_SYNTH)/orfs \
  VERILOG_FILES="$$(ls $(CURDIR)/$(SR_COPY)/rtl/*.sv | sort | tr '\n' ' ')" \
  SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  NUM_CORES=$(NUM_CORES)
SR_ORFS_RESULTS := $(SR_SYNTH)/orfs/results/asap7/tical/base
SR_MODULE := \tical_ctrl$$tical.ctrl
SR_SPLICE = python3 $(SR_SOURCE)/splice_module.py --module '$(SR_MODULE)'

$(SR_STAMPS)/sr_synth: | $(SR_STAMPS)/sr_copy $(ECO_STAMPS)/eco_synth
	rm -rf $(SR_SYNTH)
	mkdir -p $(SR_SYNTH) $(SR_LOGS) $(SR_REPORTS)
	/usr/bin/time -f 'synth %e s, %M KB' -a -o $(SR_LOGS)/times.txt $(SR_ORFS) synth
	cp $(SR_ORFS_RESULTS)/1_2_yosys.v $(SR_SYNTH)/1_synth_repaired.v
	$(SR_SPLICE) --base $(ECO_SYNTH)/1_synth.v --repaired $(SR_SYNTH)/1_synth_repaired.v \
	  --patch $(SR_SOURCE)/rtl.patch --out $(SR_ORFS_RESULTS)/1_2_yosys.v | tee $(SR_LOGS)/1_splice.log
	/usr/bin/time -f 'netlist %e s, %M KB' -a -o $(SR_LOGS)/times.txt $(SR_ORFS) do-1_synth
	cp $(SR_ORFS_RESULTS)/1_synth.odb $(SR_SYNTH)/1_synth_kept.odb
	cp $(SR_ORFS_RESULTS)/1_2_yosys.v $(SR_SYNTH)/1_synth.v
	BUILD_DIR=$(SR_SYNTH) $(OPENROAD) flow/sweep.tcl | tee $(SR_LOGS)/1_sweep.log
	BUILD_DIR=$(SR_SYNTH) REPORT_DIR=$(SR_REPORTS) $(OPENROAD) flow/synth_count.tcl | tee $(SR_LOGS)/1_synth_count.log
	NETLIST_DB=$(SR_SYNTH)/1_synth.odb NETLIST=$(SR_SYNTH)/1_synth_flat.v $(OPENROAD) eco/over_range/write_netlist.tcl
	echo $(SR_SYNTH_KEY) > $@

# The splice's refusals, on the small netlists in tests/cases/splice: a
# repaired module with other ports, one that instantiates a design module,
# and a patch that changes another module's source must each stop it, and
# the good case must change only the named module.
SPLICE_CASES := tests/cases/splice
SPLICE_WORK   = $(SR)/splice_cases

.PHONY: sr-splice-selftest

sr-splice-selftest:
	rm -rf $(SPLICE_WORK)
	mkdir -p $(SPLICE_WORK)
	python3 $(SR_SOURCE)/splice_module.py --module '\lane$$top.lane' --base $(SPLICE_CASES)/base.v \
	  --repaired $(SPLICE_CASES)/repaired.v --patch $(SPLICE_CASES)/lane.patch --out $(SPLICE_WORK)/good.v
	cmp <(tail -n +2 $(SPLICE_WORK)/good.v) <(tail -n +2 $(SPLICE_CASES)/expected.v)
	for case in ports:repaired_ports.v:lane.patch inner:repaired_inner.v:lane.patch files:repaired.v:two_files.patch; do \
	  name=$${case%%:*}; rest=$${case#*:}; netlist=$${rest%%:*}; patch=$${rest#*:}; \
	  if python3 $(SR_SOURCE)/splice_module.py --module '\lane$$top.lane' --base $(SPLICE_CASES)/base.v \
	      --repaired $(SPLICE_CASES)/$$netlist --patch $(SPLICE_CASES)/$$patch --out $(SPLICE_WORK)/$$name.v \
	      > $(SPLICE_WORK)/$$name.log 2>&1; then \
	    echo "splice_module accepted the case $$name"; exit 1; \
	  fi; \
	  grep '^splice_module: FAIL' $(SPLICE_WORK)/$$name.log; \
	  test ! -e $(SPLICE_WORK)/$$name.v; \
	done
