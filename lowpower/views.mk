# Hand-off views of release 1.4, in its own make

# The release 1.1 view recipes, with the SRAM clock offset added to the trunk
# description.
LP_VIEWS_KEY := $(call key,flow/views.mk flow/views.tcl flow/shift_case.tcl scripts/clock_report.tcl lowpower/views.mk \
  lowpower/macro_offset.mk lowpower/macro_offset.tcl constraints/tical_func.sdc constraints/tical_shift.sdc,$(FINAL_KEY) $(VIEWS_RUN))
$(call keep_if,grade_views,$(LP_VIEWS_KEY),$(VIEWS)/tical_clock_trunk.txt)

.PHONY: grade-views-stage

grade-views-stage: $(STAMPS)/grade_views

$(STAMPS)/grade_views: | $(STAMPS)/final
	$(MAKE) --no-print-directory write-views
	( $(call macro_offset,$(VIEWS_DB),$(VIEWS)/tical_ss.spef,$(VIEWS_WORK)/macro_offset,$(VIEWS_WORK)/tical_macro_offset.txt,$(VIEWS_RUN),views) ) \
	  > $(LOGS)/11_views_macro_offset.log 2>&1 || true
	grep -E '^MACRO OFFSET (PASS|FAIL)' $(LOGS)/11_views_macro_offset.log
	test -s $(VIEWS_WORK)/tical_macro_offset.txt
	cat $(VIEWS_WORK)/tical_macro_offset.txt >> $(VIEWS)/tical_clock_trunk.txt
	echo $(LP_VIEWS_KEY) > $@

# Release 1.4's own limits
# Standby is held to release 1.2's 1.663 mW of standard cells in the
# workload's idle stretch (scripts/idle_power.sh on its final database, run
# eco7: 0.635 sequential, 0.357 combinational and 0.671 clock). The damaged
# logs raise one figure over its limit.
LP_STANDBY_LIMIT_MW := 1.663
LP_HOLD_BUFFER_LIMIT := 430
LP_SCAN_HOLD_BUFFER_LIMIT := 250

.PHONY: lp-hold-buffer-limits lp-standby lp-macro-offset lp-slvt-none

lp-hold-buffer-limits: hold-buffer-count
	python3 lowpower/limit_check.py $(OWN_WORK)/hold_buffer_count.log \
	  hold_buffers_total $(LP_HOLD_BUFFER_LIMIT) scan_path_hold_buffers $(LP_SCAN_HOLD_BUFFER_LIMIT)
	mkdir -p $(CASES)
	sed 's/^hold_buffers_total .*/hold_buffers_total 431/' $(OWN_WORK)/hold_buffer_count.log > $(CASES)/hold_buffers_431.log
	if python3 lowpower/limit_check.py $(CASES)/hold_buffers_431.log hold_buffers_total $(LP_HOLD_BUFFER_LIMIT) \
	    > $(CASES)/hold_buffers_431.report; then echo "the limit check passed 431 hold buffers"; exit 1; fi
	grep '^hold_buffers_total 431 max $(LP_HOLD_BUFFER_LIMIT) FAIL' $(CASES)/hold_buffers_431.report

lp-standby:
	mkdir -p $(OWN_WORK) $(CASES)
	$(IDLE_POWER_ENV) scripts/idle_power.sh $(CHECK_DB) | tee $(OWN_WORK)/idle_power.log
	python3 lowpower/limit_check.py $(OWN_WORK)/idle_power.log "standard_cells_mw idle" $(LP_STANDBY_LIMIT_MW)
	sed 's/^standard_cells_mw idle .*/standard_cells_mw idle 1.700/' $(OWN_WORK)/idle_power.log > $(CASES)/standby_over.log
	if python3 lowpower/limit_check.py $(CASES)/standby_over.log "standard_cells_mw idle" $(LP_STANDBY_LIMIT_MW) \
	    > $(CASES)/standby_over.report; then echo "the limit check passed a standby of 1.700 mW"; exit 1; fi
	grep '^standard_cells_mw idle 1.7 max $(LP_STANDBY_LIMIT_MW) FAIL' $(CASES)/standby_over.report

lp-macro-offset:
	$(MAKE) --no-print-directory macro-offset
	$(MAKE) --no-print-directory macro-offset-selftest-unclocked MACRO_OFFSET_UNCLOCKED_DB=$(CHECK_DB) \
	  MACRO_OFFSET_UNCLOCKED_SPEF=$(CHECK_SPEF)

# No SLVT cell, from the share that slvt-share-selftest has just logged
lp-slvt-none:
	python3 lowpower/limit_check.py $(OWN_WORK)/slvt_share.log "vt SLVT" 0
