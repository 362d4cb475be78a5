# Formal proofs behind the surviving over-range mutants of release 1.2
OVER_RANGE_PROOFS_WORK = $(OWN_WORK)/mutant_proofs_over_range
OVER_RANGE_PROVE = tests/mutant_proofs/prove.sh

# $(call over_range_copy,FOLDER,MUTANTS): the patched RTL with each mutant's patch applied
over_range_copy = rm -rf $(OVER_RANGE_PROOFS_WORK)/$(1) && mkdir -p $(OVER_RANGE_PROOFS_WORK)/$(1) \
  && cp -r $(ECO_COPY)/rtl $(OVER_RANGE_PROOFS_WORK)/$(1)/ \
  && for mutant in $(2); do \
    patch -s -F 0 -d $(OVER_RANGE_PROOFS_WORK)/$(1) -p1 --no-backup-if-mismatch \
      < tests/mutant_proofs/over_range_$$mutant.patch || exit 1; \
  done

# $(call over_range_prove,FOLDER,PROOFS): the proofs on that copy, logged beside it
over_range_prove = $(OVER_RANGE_PROVE) --rtl $(OVER_RANGE_PROOFS_WORK)/$(1)/rtl --out $(OVER_RANGE_PROOFS_WORK)/$(1) $(2) \
  > $(OVER_RANGE_PROOFS_WORK)/$(1).log

.PHONY: mutant-proofs-over-range mutant-proofs-over-range-selftest

# The trim flag proof holds the copy's TRIM_OVER_RANGE equal to the flag that the patched RTL's
# own detect makes, which proves the detect mutants equivalent at the ports (detect_reset and
# detect_load_all with test_mode free, detect_qualifier with test_mode low). The clear window
# proof lets clear_wins lose only a set on the clear's own edge, which lies after the pclk edge
# that takes the COMMAND write and before pready rises, where the specification accepts either
# value (test_mode low). Both proofs run on the patched copy as well.
# The clear_wins proof took 299 s and 364 s alone and was still undecided after
# 600 s beside a layout run's sign-off steps, so it gets a longer limit.
CLEAR_WINS_PDR_SECONDS := 1500

mutant-proofs-over-range: eco-copy
	mkdir -p $(OVER_RANGE_PROOFS_WORK)
	$(call over_range_copy,patched,)
	$(call over_range_copy,detect_reset,detect_reset)
	$(call over_range_copy,detect_load_all,detect_load_all)
	$(call over_range_copy,detect_qualifier,detect_qualifier)
	$(call over_range_copy,clear_wins,clear_wins)
	status=0; \
	$(call over_range_prove,patched,trim_flag clear_window) || status=1; \
	$(call over_range_prove,detect_reset,trim_flag trim_flag_test_mode) || status=1; \
	$(call over_range_prove,detect_load_all,trim_flag trim_flag_test_mode) || status=1; \
	$(call over_range_prove,detect_qualifier,trim_flag) || status=1; \
	PDR_SECONDS=$(CLEAR_WINS_PDR_SECONDS) $(call over_range_prove,clear_wins,clear_window) || status=1; \
	cat $(addprefix $(OVER_RANGE_PROOFS_WORK)/,patched.log detect_reset.log detect_load_all.log \
	  detect_qualifier.log clear_wins.log) | tee $(OVER_RANGE_PROOFS_WORK)/summary.log; \
	exit $$status

# Every bad input must end in a counterexample: detect_reset and detect_load_all each joined
# with detect_qualifier, detect_qualifier once test_mode may rise, and clear_wins with a clear
# that follows the held COMMAND decode in every cycle instead of the one that executes a write.
mutant-proofs-over-range-selftest: eco-copy
	mkdir -p $(OVER_RANGE_PROOFS_WORK)
	$(call over_range_copy,reset_and_qualifier,detect_reset detect_qualifier)
	$(call over_range_copy,load_all_and_qualifier,detect_load_all detect_qualifier)
	$(call over_range_copy,qualifier_test_mode,detect_qualifier)
	$(call over_range_copy,clear_wins_unqualified,clear_wins clear_unqualified)
	if $(call over_range_prove,reset_and_qualifier,trim_flag); then \
	  echo "the trim flag proof passed detect_reset with detect_qualifier"; exit 1; \
	fi
	grep '^FAILED trim_flag' $(OVER_RANGE_PROOFS_WORK)/reset_and_qualifier.log
	if $(call over_range_prove,load_all_and_qualifier,trim_flag); then \
	  echo "the trim flag proof passed detect_load_all with detect_qualifier"; exit 1; \
	fi
	grep '^FAILED trim_flag' $(OVER_RANGE_PROOFS_WORK)/load_all_and_qualifier.log
	if $(call over_range_prove,qualifier_test_mode,trim_flag_test_mode); then \
	  echo "the trim flag proof passed detect_qualifier with test_mode free"; exit 1; \
	fi
	grep '^FAILED trim_flag_test_mode' $(OVER_RANGE_PROOFS_WORK)/qualifier_test_mode.log
	if $(call over_range_prove,clear_wins_unqualified,clear_window); then \
	  echo "the clear window proof passed clear_wins with a clear outside its write"; exit 1; \
	fi
	grep '^FAILED clear_window' $(OVER_RANGE_PROOFS_WORK)/clear_wins_unqualified.log
