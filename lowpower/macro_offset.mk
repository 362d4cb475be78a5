# SRAM clock offset of release 1.4 against the flops of each clock domain

MACRO_OFFSET_SPEF  ?= $(CHECK_SPEF)
MACRO_OFFSET_WORK  ?= $(OWN_WORK)/macro_offset
MACRO_OFFSET_FILE   = $(MACRO_OFFSET_WORK)/tical_macro_offset.txt
FLOP_SPREAD_LIMIT  := 40
MACRO_OFFSET_LIMIT := 40
MACRO_OFFSET_LIMIT_ADC := 55

# The report only times the clock network, so four threads are enough.
MACRO_OFFSET_OPENROAD = openroad -exit -no_init -threads 4

# One session for each corner
# The FF session leaves its figures in the work folder, and the SS session
# writes the section for the trunk description from both. An empty SPEF
# times the database on placement estimates, as for the clock stage's
# database. Every session prints its verdict, and the call fails if either
# one fails.
# $(call macro_offset,DATABASE,SPEF,WORK_DIR,OFFSET_FILE,RUN,MAKE_TARGET)
macro_offset_env = DATABASE=$(1) SPEF=$(2) WORK_DIR=$(3) OFFSET_FILE=$(4) VIEWS_RUN=$(5) REPORT_TARGET=$(6) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOP_SPREAD_LIMIT=$(FLOP_SPREAD_LIMIT) MACRO_OFFSET_LIMIT=$(MACRO_OFFSET_LIMIT) \
  MACRO_OFFSET_LIMIT_ADC=$(MACRO_OFFSET_LIMIT_ADC)
macro_offset = mkdir -p $(3) && rm -f $(3)/macro_offset_ff.tcl $(4) && status=0 && \
  for corner in FF SS; do \
    env $(call macro_offset_env,$(1),$(2),$(3),$(4),$(5),$(6)) CORNER=$$corner \
      $(MACRO_OFFSET_OPENROAD) lowpower/macro_offset.tcl > $(3)/macro_offset_$$corner.log 2>&1 || status=1; \
    grep -E '^(database|parasitics|corner|domain|macro |flop_spread|macro_offset|skew_with|offset_file|MACRO OFFSET)' \
      $(3)/macro_offset_$$corner.log || status=1; \
  done && \
  test $$status -eq 0

.PHONY: macro-offset macro-offset-selftest macro-offset-selftest-late macro-offset-selftest-unclocked

macro-offset:
	$(call macro_offset,$(CHECK_DB),$(MACRO_OFFSET_SPEF),$(MACRO_OFFSET_WORK),$(MACRO_OFFSET_FILE),$(VIEWS_RUN),macro-offset)

# Bad inputs
# Release 1.2's final database (run eco7), whose SRAM clocks the tree builder
# left at or after the median flop of their domain, must fail as late. A
# copy of it with FIFO b's write clock pin taken off its net must fail
# because that pin has no clock.
MACRO_OFFSET_LATE_DB   ?= build/eco/over_range/flow/final.odb
MACRO_OFFSET_LATE_SPEF ?= build/signoff/tical_over_range/parasitics/SS.spef
MACRO_OFFSET_CASES      = $(MACRO_OFFSET_WORK)/cases
LATE_SRAMS              = $(MACRO_OFFSET_CASES)/release_1.2
UNCLOCKED_SRAM          = $(MACRO_OFFSET_CASES)/unclocked_sram

macro-offset-selftest: macro-offset-selftest-late macro-offset-selftest-unclocked

macro-offset-selftest-late:
	mkdir -p $(MACRO_OFFSET_CASES)
	if ( $(call macro_offset,$(MACRO_OFFSET_LATE_DB),$(MACRO_OFFSET_LATE_SPEF),$(LATE_SRAMS),$(LATE_SRAMS)/offset.txt,eco7,macro-offset-selftest) ) \
	    > $(LATE_SRAMS).report 2>&1; then \
	  echo "macro_offset passed release 1.2's late SRAM clocks"; exit 1; \
	fi
	grep '^macro_offset_ps .* FAIL$$' $(LATE_SRAMS)/macro_offset_SS.log
	grep '^MACRO OFFSET FAIL: late SRAM clock at ' $(LATE_SRAMS)/macro_offset_SS.log

# The unclocked copy can be made from any database, release 1.4's own too.
MACRO_OFFSET_UNCLOCKED_DB   ?= $(MACRO_OFFSET_LATE_DB)
MACRO_OFFSET_UNCLOCKED_SPEF ?= $(MACRO_OFFSET_LATE_SPEF)

macro-offset-selftest-unclocked:
	mkdir -p $(MACRO_OFFSET_CASES)
	SOURCE_DB=$(MACRO_OFFSET_UNCLOCKED_DB) CASE_DB=$(UNCLOCKED_SRAM).odb $(MACRO_OFFSET_OPENROAD) tests/cases/unclocked_sram.tcl \
	  > $(UNCLOCKED_SRAM).log
	if ( $(call macro_offset,$(UNCLOCKED_SRAM).odb,$(MACRO_OFFSET_UNCLOCKED_SPEF),$(UNCLOCKED_SRAM),$(UNCLOCKED_SRAM)/offset.txt,$(VIEWS_RUN),macro-offset-selftest) ) \
	    > $(UNCLOCKED_SRAM).report 2>&1; then \
	  echo "macro_offset passed an SRAM clock pin without a clock"; exit 1; \
	fi
	grep '^MACRO OFFSET FAIL: no clock reaches SRAM clock pin fifo_b/regfile/wclk$$' $(UNCLOCKED_SRAM)/macro_offset_FF.log

# Nets without a wire: the check that the clock trim makes on its database,
# seen to pass on the final database and to fail once one net's wire is gone
.PHONY: routed-nets-selftest

routed-nets-selftest: $(STAMPS)/final
	mkdir -p $(OWN_WORK)
	DATABASE=$(FINAL_DB) $(OPENROAD) tests/cases/unrouted_net.tcl | tee $(OWN_WORK)/routed_nets_selftest.log
	grep -q '^routed nets self-test: the routed database passes and the damaged one fails on ' $(OWN_WORK)/routed_nets_selftest.log
