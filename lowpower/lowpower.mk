# Releases 1.4 and 1.5: power recovery of the 1 GHz block
#
# Release 1.2's function with the short-reset repair (eco/short_reset),
# placed, clocked and routed anew at 1 GHz on release 1.1's floorplan, with a
# clock stage of its own and power recovery by slack. Release 1.4 is the same
# flow on release 1.2's netlist, at its own commit. Each target lp-NAME runs target NAME of this Makefile in
# release 1.4's own make (lowpower/settings.mk), as the speed grade does.

LP_DIR       := build/low_power
LP_VIEWS     := views/low_power
LP_VIEWS_RUN ?= lp8

ifndef GRADE

LP_SYNTH_KEY := $(firstword $(shell echo '$(SR_SYNTH_KEY) low power' | sha256sum))

# The routed database's worst slew is 314.5 ps on extracted parasitics, on
# 199 pins of the multiplier and coefficient buses, all under sign-off's
# 320 ps. Release 1.1's ECO round at 300 ps buffered eight of those nets, and
# its reroute stopped on a pin without access (DRT-1231) and, with a wider
# reroute, left 411 markers (run lp4). Release 1.4's ECO stage repairs only
# past sign-off's own limit, so that the routed database passes it unchanged
# to the hold round. The setting goes on the command line because
# flow/backend.mk sets it after lowpower/settings.mk.
LP_MAKE = $(MAKE) --no-print-directory GRADE=lp ECO_MAX_SLEW=320 GRADE_NETLIST=$(SR_SYNTH) BUILD=$(LP_DIR)/flow \
  SYNTH_KEY=$(LP_SYNTH_KEY) SIGNOFF_CONFIG=signoff/tical_low_power.toml SIGNOFF_OUT=$(LP_DIR)/signoff \
  VIEWS=$(LP_DIR)/views COMMITTED_VIEWS=$(LP_VIEWS) VIEWS_RUN=$(LP_VIEWS_RUN) \
  BENCH=$(SR_COPY)/tb/tical_tb.sv ID_VERSION=2

lp-%: $(SR_STAMPS)/sr_synth
	$(LP_MAKE) $*

endif

ifndef GRADE

.PHONY: lp lp-views lp-signoff lp-own ci-lp

lp: lp-final

lp-views: $(SR_STAMPS)/sr_synth
	$(LP_MAKE) grade-views-stage

lp-signoff: $(SR_STAMPS)/sr_synth $(STAMPS)/floorplan
	$(LP_MAKE) grade-signoff-steps REFERENCE_FLOORPLAN=$(BUILD)/2_floorplan.odb

lp-own: $(SR_STAMPS)/sr_synth $(STAMPS)/floorplan
	$(LP_MAKE) grade-own-steps REFERENCE_FLOORPLAN=$(BUILD)/2_floorplan.odb

# The flow through global placement and stitching, with the floorplan
# rules, the utilization's listed miss, the drop-in check and the command's
# early checks, as for the speed grade
ci-lp:
	$(ci_synth)
	$(MAKE) --no-print-directory $(SR_STAMPS)/sr_synth
	$(MAKE) --no-print-directory sr-splice-selftest
	$(LP_MAKE) ci-grade-flow REFERENCE_FLOORPLAN=$(BUILD)/2_floorplan.odb

endif
