# Release 1.2: over-range flags
#
# The RTL and bench of release 1.1 stay as they are. The patches here are
# applied to a copy, and the copy is synthesized with the frozen synthesis
# script. The speed grade (release 1.3) places and routes that netlist, and
# releases 1.4 and 1.5 start from it (eco/short_reset).
#
# Release 1.2 itself is a functional ECO on the release 1.1 database. Its
# stages (eco/over_range/stages.mk and the scripts beside it) stay in the
# tree outside the build and CI, since no later layout needs them: they are
# in the build at commit 2cb3e16 (tag v1.4), where make release-1.2 builds
# and signs off release 1.2.

ECO_SOURCE  := eco/over_range
ECO         := build/eco/over_range
ECO_COPY    := $(ECO)/src
ECO_SYNTH   := $(ECO)/synth
ECO_BUILD   := $(ECO)/flow
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCHES := $(wildcard $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/tb.patch)

eco_run = mkdir -p $(ECO_LOGS) $(ECO_REPORTS) && /usr/bin/time -f '$(1) %e s, %M KB' -a -o $(ECO_LOGS)/times.txt env

# Sign-off configuration of release 1.2, whose function checks CI runs on
# the copy
ECO_SIGNOFF_CONFIG := signoff/tical_over_range.toml
ECO_SIGNOFF_OUT    := $(SIGNOFF_OUT)/tical_over_range

# Content keys, as for the release 1.1 stages
# Synthesis keys on the RTL patch and the RTL alone, so that a change to the
# bench patch rebuilds the copy but not the ECO.
ECO_COPY_KEY  := $(call key,$(ECO_PATCHES) $(RTL) $(wildcard tb/* macros/* tests/cases/*),copy)
ECO_RTL_KEY   := $(call key,$(wildcard $(ECO_SOURCE)/rtl.patch) $(RTL) $(wildcard macros/*),rtl)
ECO_SYNTH_KEY := $(call key,flow/config.mk flow/sweep.tcl flow/unloaded.tcl flow/synth_count.tcl flow/clock_source.tcl \
  $(FUNC_SDC),$(ECO_RTL_KEY) $(FLOW_HOME) $(DONT_USE_CELLS))

$(shell mkdir -p $(ECO_STAMPS))
eco_keep_if = $(shell test "`cat $(ECO_STAMPS)/$(1) 2>/dev/null`" = "$(2)" && test -f $(3) || rm -f $(ECO_STAMPS)/$(1))

$(call eco_keep_if,eco_copy,$(ECO_COPY_KEY),$(ECO_COPY)/tb/tical_tb.sv)
$(call eco_keep_if,eco_synth,$(ECO_SYNTH_KEY),$(ECO_SYNTH)/1_synth_flat.v)

.PHONY: eco-copy eco-synth

eco-copy: $(ECO_STAMPS)/eco_copy
eco-synth: $(ECO_STAMPS)/eco_synth

# Patched copy
$(ECO_STAMPS)/eco_copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb macros tests $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch < $$patch; done
	echo $(ECO_COPY_KEY) > $@

# Synthesis of the copy with the release's settings, then the sweep
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_SYNTH)/orfs \
  VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_COPY)/rtl/*.sv | sort | tr '\n' ' ')" \
  SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  NUM_CORES=$(NUM_CORES)
ECO_ORFS_RESULTS := $(ECO_SYNTH)/orfs/results/asap7/tical/base

$(ECO_STAMPS)/eco_synth: | $(ECO_STAMPS)/eco_copy
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH) $(ECO_LOGS)
	$(call eco_run,synth) $(ECO_ORFS) synth
	cp $(ECO_ORFS_RESULTS)/1_synth.odb $(ECO_SYNTH)/1_synth_kept.odb
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_SYNTH)/1_synth.v
	BUILD_DIR=$(ECO_SYNTH) $(OPENROAD) flow/sweep.tcl | tee $(ECO_LOGS)/1_sweep.log
	BUILD_DIR=$(ECO_SYNTH) REPORT_DIR=$(ECO_REPORTS) $(OPENROAD) flow/synth_count.tcl | tee $(ECO_LOGS)/1_synth_count.log
	NETLIST_DB=$(ECO_SYNTH)/1_synth.odb NETLIST=$(ECO_SYNTH)/1_synth_flat.v $(OPENROAD) $(ECO_SOURCE)/write_netlist.tcl
	echo $(ECO_SYNTH_KEY) > $@

