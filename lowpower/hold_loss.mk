# Hold slack lost from the clock stage's estimate to extraction, at FF

HOLD_LOSS_CTS_DB    ?= $(BUILD)/7_cts.odb
HOLD_LOSS_ROUTED_DB ?= $(BUILD)/8_route.odb
HOLD_LOSS_SPEF      ?= $(BUILD)/8_route.spef
HOLD_LOSS_WORK      ?= $(OWN_WORK)/hold_loss
HOLD_LOSS_OPENROAD   = openroad -exit -no_init -threads 4

# $(call hold_loss,CLOCK_STAGE_DB,ROUTED_DB,SPEF,WORK_DIR)
hold_loss = CTS_DB=$(1) ROUTED_DB=$(2) ROUTED_SPEF=$(3) WORK_DIR=$(4) FUNC_SDC=$(FUNC_SDC) FAST_LIBS='$(FAST_LIBS)' \
  PLATFORM_DIR=$(PLATFORM_DIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) $(HOLD_LOSS_OPENROAD) lowpower/hold_loss.tcl

.PHONY: hold-loss hold-loss-selftest

hold-loss:
	mkdir -p $(HOLD_LOSS_WORK)
	$(call hold_loss,$(HOLD_LOSS_CTS_DB),$(HOLD_LOSS_ROUTED_DB),$(HOLD_LOSS_SPEF),$(HOLD_LOSS_WORK)) \
	  | grep -v 'STA-1212' | tee $(HOLD_LOSS_WORK)/hold_loss.log
	grep -q '^HOLD LOSS REPORT DONE$$' $(HOLD_LOSS_WORK)/hold_loss.log

# Bad inputs
# A SPEF that is not there and the routed database in place of the clock
# stage's must stop the sessions. The figures of the good run, with the gate
# enables taken out of the routed session or a fifth of the flop pins
# renamed, must fail the comparison.
HOLD_LOSS_CASES = $(HOLD_LOSS_WORK)/cases

hold-loss-selftest: hold-loss
	mkdir -p $(HOLD_LOSS_CASES)
	if $(call hold_loss,$(HOLD_LOSS_CTS_DB),$(HOLD_LOSS_ROUTED_DB),$(HOLD_LOSS_CASES)/missing.spef,$(HOLD_LOSS_CASES)/missing_spef) \
	    > $(HOLD_LOSS_CASES)/missing_spef.log 2>&1; then \
	  echo "hold_loss passed a missing SPEF"; exit 1; \
	fi
	grep '^HOLD LOSS FAIL: .*/missing.spef not found$$' $(HOLD_LOSS_CASES)/missing_spef.log
	if $(call hold_loss,$(HOLD_LOSS_ROUTED_DB),$(HOLD_LOSS_ROUTED_DB),$(HOLD_LOSS_SPEF),$(HOLD_LOSS_CASES)/routed_as_clock_stage) \
	    > $(HOLD_LOSS_CASES)/routed_as_clock_stage.log 2>&1; then \
	  echo "hold_loss timed a routed database as the clock stage's"; exit 1; \
	fi
	grep '^HOLD LOSS FAIL: the estimate session failed (.* is routed, .*)' $(HOLD_LOSS_CASES)/routed_as_clock_stage.log
	SOURCE_DIR=$(HOLD_LOSS_WORK) CASE_DIR=$(HOLD_LOSS_CASES) $(HOLD_LOSS_OPENROAD) tests/cases/hold_loss_figures.tcl \
	  > $(HOLD_LOSS_CASES)/figures.log
	for entry in 'no_gate_enables:no hold endpoint among the gate enables in the routed session' \
	    'renamed_flops:fewer than 90% of the endpoints match: flop pins '; do \
	  name=$${entry%%:*}; \
	  if HOLD_LOSS_STAGE=compare $(call hold_loss,$(HOLD_LOSS_CTS_DB),$(HOLD_LOSS_ROUTED_DB),$(HOLD_LOSS_SPEF),$(HOLD_LOSS_CASES)/$$name) \
	      > $(HOLD_LOSS_CASES)/$$name.log 2>&1; then \
	    echo "hold_loss passed the damaged figures $$name"; exit 1; \
	  fi; \
	  grep -F "HOLD LOSS FAIL: $${entry#*:}" $(HOLD_LOSS_CASES)/$$name.log; \
	done
