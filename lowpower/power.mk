# Standard-cell power of sign-off runs
#
# The class table goes into the run's own breakdown/ folder, so that it stays
# with the sign-off run that it explains and goes when that folder is emptied.
#
# Release 1.2's power run is not rebuilt by a clean checkout, so the base is
# its committed summary. POWER_BASE and POWER_NEW each take a run folder or a
# summary JSON.

POWER_BASE_RUN     ?= build/signoff/r12_power
POWER_BASE_SUMMARY ?= runs/power_release12.json
POWER_BASE         ?= $(POWER_BASE_SUMMARY)
POWER_NEW          ?= build/low_power/signoff/power
POWER_RUN          ?= $(POWER_BASE_RUN)
POWER_CASES        ?= build/low_power/power_cases

# A summary is read as it is, and a run folder needs its class table.
power_input = $(if $(filter %.json,$(1)),$(1),$(1)/breakdown/classes.tsv)
POWER_REPORT ?= $(if $(filter %.json,$(POWER_NEW)),build/low_power/power_compare.txt,$(POWER_NEW)/breakdown/compare.txt)

.PHONY: power-breakdown power-base power-compare power-compare-listed power-compare-selftest

%/breakdown/classes.tsv: %/report.json scripts/power_breakdown.tcl
	mkdir -p $(@D)
	DATABASE=$*/layout/final.odb SPEF=$*/parasitics/TT.spef ACTIVITY=$*/activity/activity.tcl OUTPUT=$@.partial \
	  $(OPENROAD) scripts/power_breakdown.tcl > $(@D)/classes.log 2>&1 || { tail -5 $(@D)/classes.log; exit 1; }
	grep -v 'STA-1212' $(@D)/classes.log | tail -13
	mv $@.partial $@

power-breakdown: $(POWER_RUN)/breakdown/classes.tsv
	python3 scripts/power_breakdown.py $(POWER_RUN) | tee $(POWER_RUN)/breakdown/breakdown.txt

power-base: $(POWER_BASE_RUN)/breakdown/classes.tsv
	python3 scripts/power_breakdown.py $(POWER_BASE_RUN) --summary $(POWER_BASE_SUMMARY) --made-by 'make power-base' \
	  | tail -2

power-compare: $(call power_input,$(POWER_BASE)) $(call power_input,$(POWER_NEW))
	mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_compare.py $(POWER_BASE) $(POWER_NEW) | tee $(POWER_REPORT)

# A miss of the 90% target alone passes here, printed as listed. Every other
# failure still fails.
power-compare-listed: $(call power_input,$(POWER_BASE)) $(call power_input,$(POWER_NEW))
	mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_compare.py --listed-miss $(POWER_BASE) $(POWER_NEW) | tee $(POWER_REPORT)

# Damaged copies of the committed summary, and of release 1.2's power run
# when this build has it: each must fail with its message, a copy at 85% of
# the base's cell power must pass, and a miss of the target alone must be
# listed with --listed-miss. The summary's cases need no build.
POWER_SELFTEST_RUN := $(if $(wildcard $(POWER_BASE_RUN)/report.json),$(POWER_BASE_RUN))

power-compare-selftest: $(POWER_BASE_SUMMARY) $(if $(POWER_SELFTEST_RUN),$(POWER_SELFTEST_RUN)/breakdown/classes.tsv)
	rm -rf $(POWER_CASES)
	python3 tests/cases/power_cases.py $(POWER_BASE_SUMMARY) $(POWER_CASES) $(POWER_SELFTEST_RUN)
	test -s $(POWER_CASES)/cases.tsv
	while IFS=$$'\t' read -r name script options first second expected; do \
	  if [ "$$options" = - ]; then options=; fi; \
	  if [ "$$script" = breakdown ]; then command="python3 scripts/power_breakdown.py $$first"; \
	  else command="python3 scripts/power_compare.py $$options $$first $$second"; fi; \
	  if $$command > $(POWER_CASES)/$$name.log 2>&1; then passed=1; else passed=0; fi; \
	  if [ "$$expected" = PASS ] || [ "$$expected" = LISTED ]; then \
	    if [ "$$expected" = PASS ]; then verdict='^POWER COMPARE PASS'; \
	    else verdict='^POWER COMPARE MISSED (listed): '; fi; \
	    if [ $$passed = 0 ] || ! grep -q "$$verdict" $(POWER_CASES)/$$name.log; then \
	      echo "power case $$name: must exit 0 with '$$verdict'"; tail -3 $(POWER_CASES)/$$name.log; exit 1; fi; \
	    echo "power case $$name: exit 0 with '$$verdict'"; \
	  else \
	    if [ $$passed = 1 ]; then echo "power case $$name: passed, must fail with '$$expected'"; exit 1; fi; \
	    if ! grep -F -q -- "$$expected" $(POWER_CASES)/$$name.log; then \
	      echo "power case $$name: failed without '$$expected'"; tail -3 $(POWER_CASES)/$$name.log; exit 1; fi; \
	    echo "power case $$name: failed with '$$expected'"; \
	  fi; \
	done < $(POWER_CASES)/cases.tsv
	echo "power cases: $$(wc -l < $(POWER_CASES)/cases.tsv) as expected" \
	  "$(if $(POWER_SELFTEST_RUN),with the run folder $(POWER_SELFTEST_RUN),on the summary alone without a run folder)"
