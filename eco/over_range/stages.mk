# Release 1.2's ECO stages on the release 1.1 database
#
# The Makefile does not include this file: no later layout needs these
# stages, so they stay outside the build and CI. They are in the build at
# commit 2cb3e16 (tag v1.4), whose eco/over_range/eco.mk holds this text
# after the copy and synthesis, and where make release-1.2 builds and signs
# off release 1.2 and make release-keys-check compares their stage keys
# with those recorded at release 1.2.

# ECO stages on the release 1.1 database
# New routes stay on M2 to M6, so that M7 keeps the release's wires.
START_DB          := $(BUILD)/final.odb
START_SPEF        := $(BUILD)/9_eco_hold.spef
ECO_SIGNAL_LAYERS := M2-M6
ECO_ROUTE_ATTEMPTS := 6
# The router's last iteration in each attempt (-droute_end_iter): iterations
# 0 to 8, the last of them the first stubborn-tile pass, which took 11
# minutes on 6 threads in a trial. Its later stubborn-tile passes took as
# long each and cleared few violations, which naming the held nets clears.
ECO_ROUTE_ITERATIONS := 8
# Repair rounds after the route (see the repair stage below)
ECO_REPAIR_ROUNDS := 8
ECO_REPAIR_RETRIES := 3
# The repair's check runs in tiles of 20 um that overlap by 1 um (see
# repair_check.tcl)
ECO_REPAIR_TILE := 20
ECO_REPAIR_OVERLAP := 1
# The new paths are repaired on global-route estimates, which in this flow
# have read 20 to 45 ps worse than extraction after detailed routing. 10 ps
# covers a new net whose route comes out longer than its estimate.
ECO_REPAIR_SETUP_MARGIN := 10
ECO_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
ECO_ENV = START_DB=$(START_DB) START_SPEF=$(START_SPEF) ECO_BUILD=$(ECO_BUILD) ECO_REPORTS=$(ECO_REPORTS) \
  ECO_PLAN=$(ECO_BUILD)/plan.json ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_SOURCE=$(ECO_SOURCE) \
  ECO_REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN)

ECO_PLAN_KEY   := $(call key,$(ECO_SOURCE)/netlist_patch.py $(ECO_SOURCE)/write_netlist.tcl $(ECO_SOURCE)/rtl.patch,$(ECO_SYNTH_KEY) $(FINAL_KEY) $(ECO_LIBERTY))
ECO_INSERT_KEY := $(call key,$(ECO_SOURCE)/insert.tcl $(ECO_SOURCE)/spef_filter.py flow/clock_source.tcl flow/regions.tcl \
  flow/unloaded.tcl flow/stage_reports.tcl flow/read_constraints.tcl $(FUNC_SDC),$(ECO_PLAN_KEY) $(ECO_SIGNAL_LAYERS) \
  $(TREE_LAYERS) $(LAYER_ADJUSTMENT) $(ECO_REPAIR_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SLOW_LIBS) $(FAST_LIBS))
ECO_ROUTE_KEY  := $(call key,$(ECO_SOURCE)/route.tcl $(ECO_SOURCE)/held_route.py,$(ECO_INSERT_KEY) $(ECO_ROUTE_ATTEMPTS) \
  $(ECO_ROUTE_ITERATIONS) $(LEFS))
ECO_REPAIR_KEY := $(call key,$(ECO_SOURCE)/repair_check.tcl $(ECO_SOURCE)/route_repair.py $(ECO_SOURCE)/route_timing.tcl \
  flow/stage_reports.tcl flow/read_constraints.tcl,$(ECO_ROUTE_KEY) $(ECO_REPAIR_RETRIES) \
  $(ECO_REPAIR_TILE) $(ECO_REPAIR_OVERLAP))
ECO_FINAL_KEY  := $(call key,$(ECO_SOURCE)/final.tcl $(KLAYOUT_TECH) $(STREAM_SCRIPT),$(ECO_REPAIR_KEY) $(FILL_CELLS) $(GDS_FILES))

$(call eco_keep_if,eco_plan,$(ECO_PLAN_KEY),$(ECO_BUILD)/plan.json)
$(call eco_keep_if,eco_insert,$(ECO_INSERT_KEY),$(ECO_BUILD)/1_insert.odb)
$(call eco_keep_if,eco_route,$(ECO_ROUTE_KEY),$(ECO_BUILD)/2_route_spliced.odb)
$(call eco_keep_if,eco_repair,$(ECO_REPAIR_KEY),$(ECO_BUILD)/2_route.odb)
$(call eco_keep_if,eco_final,$(ECO_FINAL_KEY),$(ECO_BUILD)/final.gds)

.PHONY: eco-plan eco-insert eco-route eco-repair eco-final

eco-plan: $(ECO_STAMPS)/eco_plan
eco-insert: $(ECO_STAMPS)/eco_insert
eco-route: $(ECO_STAMPS)/eco_route
eco-repair: $(ECO_STAMPS)/eco_repair
eco-final: $(ECO_STAMPS)/eco_final

# Netlist comparison by register name
$(ECO_STAMPS)/eco_plan: | $(ECO_STAMPS)/eco_synth $(STAMPS)/final
	mkdir -p $(ECO_BUILD)
	NETLIST_DB=$(START_DB) NETLIST=$(ECO_BUILD)/start.v $(OPENROAD) $(ECO_SOURCE)/write_netlist.tcl > $(ECO_LOGS)/0_start_netlist.log
	$(call eco_run,plan) python3 $(ECO_SOURCE)/netlist_patch.py --old $(ECO_BUILD)/start.v --new $(ECO_SYNTH)/1_synth_flat.v \
	  --new-synth $(ECO_SYNTH)/1_synth.v --patch $(ECO_SOURCE)/rtl.patch \
	  --liberty $(ECO_LIBERTY) $(MACRO_LIBS) --out $(ECO_BUILD)/plan.json --report $(ECO_REPORTS)/plan.txt \
	  | tee $(ECO_LOGS)/0_plan.log
	echo $(ECO_PLAN_KEY) > $@

# Patch, clock and scan joins, repair of the new paths, placement
$(ECO_STAMPS)/eco_insert: | $(ECO_STAMPS)/eco_plan
	rm -f $(ECO_LOGS)/2_route_*.log $(ECO_LOGS)/2_hold_*.log
	$(call eco_run,insert) $(ECO_ENV) $(OPENROAD) $(ECO_SOURCE)/insert.tcl | tee $(ECO_LOGS)/1_insert.log
	echo $(ECO_INSERT_KEY) > $@

# Incremental routing
# held_route.py writes a scratch copy of the inserted database in which only
# the nets to be routed are plain nets: those whose pins changed, those that
# an earlier attempt named, and any other net that lost its wire. A net
# whose pins equal the start's gets the start's wire back, and every other
# net holds its wire as special wires, so the router can neither rip up nor
# need an unchanged net. The routed wires are then spliced into the
# inserted database, whose other nets keep their wires untouched.
# An attempt that stops on a pin without an access point (DRT-1231), or
# whose violations after ECO_ROUTE_ITERATIONS iterations name held nets,
# prints those nets as "Retry net:" lines, and the next attempt routes them
# too. The insertion stage clears the route logs, and so does a change of
# the route stage's key, so the logs found here all belong to the current
# insertion and scripts, and a make that is run again after a failure
# resumes with the nets that the earlier attempts named.
ECO_RETRY_LIST = $(ECO_REPORTS)/eco_retry_nets.txt
OPENROAD_PYTHON = openroad -python -no_init
ECO_HELD = $(OPENROAD_PYTHON) $(ECO_SOURCE)/held_route.py

$(ECO_STAMPS)/eco_route: | $(ECO_STAMPS)/eco_insert
	rm -f $(ECO_BUILD)/2_route_spliced.odb $(ECO_BUILD)/2_route_scratch*.odb
	mkdir -p $(ECO_LOGS)
	if [ "$$(cat $(ECO_LOGS)/2_route.key 2>/dev/null || true)" != "$(ECO_ROUTE_KEY)" ]; then \
	  rm -f $(ECO_LOGS)/2_route_*.log $(ECO_LOGS)/2_hold_*.log; echo $(ECO_ROUTE_KEY) > $(ECO_LOGS)/2_route.key; \
	fi
	logs=$$(ls $(ECO_LOGS)/2_route_*.log 2>/dev/null | wc -l || true); \
	first=$$(( logs + 1 )); \
	for attempt in $$(seq $$first $(ECO_ROUTE_ATTEMPTS)); do \
	  { cat $(ECO_LOGS)/2_route_*.log 2>/dev/null || true; } | sed -n 's/^Retry net: //p' | sort -u > $(ECO_RETRY_LIST); \
	  sort -u $(ECO_REPORTS)/eco_nets.txt $(ECO_RETRY_LIST) | sed '/^$$/d' > $(ECO_REPORTS)/eco_route_request.txt; \
	  /usr/bin/time -f "hold_$$attempt %e s, %M KB" -a -o $(ECO_LOGS)/times.txt \
	    $(ECO_HELD) hold $(ECO_BUILD)/1_insert.odb $(START_DB) $(ECO_REPORTS)/eco_route_request.txt \
	    $(ECO_BUILD)/2_route_scratch.odb $(ECO_REPORTS)/eco_routed_nets.txt $(ECO_REPORTS)/eco_restored_nets.txt $(LEFS) \
	    > $(ECO_LOGS)/2_hold_$$attempt.log 2>&1 || { tail -n 20 $(ECO_LOGS)/2_hold_$$attempt.log; exit 1; }; \
	  grep '^held_route:' $(ECO_LOGS)/2_hold_$$attempt.log; \
	  status=0; \
	  /usr/bin/time -f "route_$$attempt %e s, %M KB" -a -o $(ECO_LOGS)/times.txt env $(ECO_ENV) \
	    ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $(OPENROAD) $(ECO_SOURCE)/route.tcl \
	    > $(ECO_LOGS)/2_route_$$attempt.log 2>&1 || status=$$?; \
	  grep '^ECO route:\|^Detailed route stopped' $(ECO_LOGS)/2_route_$$attempt.log || true; \
	  tail -n 2 $(ECO_LOGS)/2_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then echo "ECO route attempt $$attempt failed"; exit 1; fi; \
	  echo "ECO route attempt $$attempt: $$(grep -c '^Retry net: ' $(ECO_LOGS)/2_route_$$attempt.log) held nets to route as well"; \
	done; \
	test -f $(ECO_BUILD)/2_route_scratch_routed.odb
	$(call eco_run,splice) $(ECO_HELD) splice $(ECO_BUILD)/1_insert.odb $(START_DB) $(ECO_REPORTS)/eco_routed_nets.txt \
	  $(ECO_REPORTS)/eco_restored_nets.txt $(ECO_BUILD)/2_route_scratch_routed.odb $(ECO_BUILD)/2_route_spliced.odb \
	  > $(ECO_LOGS)/2_splice.log 2>&1 || { tail -n 20 $(ECO_LOGS)/2_splice.log; exit 1; }
	grep '^held_route:' $(ECO_LOGS)/2_splice.log
	wc -l < $(ECO_REPORTS)/eco_routed_nets.txt > $(ECO_REPORTS)/eco_rerouted.txt
	rm -f $(ECO_BUILD)/2_route_scratch.odb
	echo $(ECO_ROUTE_KEY) > $@

# Repair of the spliced database (see route_repair.py)
# In each round, corner-spacing markers between staggered line ends are
# closed first by extending the routed net's end (route_repair.py patch);
# only the markers that this does not serve are routed again.
# The start database is checked first, and each round checks the whole
# spliced database with the router's check, every net a plain net, and
# keeps the markers that the start's check lacks. With none left it is
# the routed database. Else the
# routed ECO nets that the markers name are routed again, held as before,
# with each marker's box of this round and every earlier one as a routing
# obstruction, and spliced in. Where that route fails on an obstruction,
# or names held nets, those held nets are routed as well, their
# obstructions are taken away, and the route runs again, up to
# ECO_REPAIR_RETRIES times a round; they join the list of routed nets, so
# that they count against the 2%. A marker that names no routed ECO net,
# a failed route that names no held net, or markers left after
# ECO_REPAIR_ROUNDS rounds stop the stage. Each round keeps its database,
# its list of routed nets and its obstructions, and a make that is run
# again with the same key resumes after the last round that it finds
# (the number of rounds, which only bounds the loop, is not in the key).
ECO_OBSTRUCTIONS = $(ECO_REPORTS)/eco_repair_obstructions.txt
ECO_REPAIR_ROUTED = $(ECO_REPORTS)/eco_repair_routed_nets.txt
ECO_PATCHED = $(ECO_REPORTS)/eco_repair_patched.txt
ECO_REPAIR = $(OPENROAD_PYTHON) $(ECO_SOURCE)/route_repair.py
ECO_REPAIR_CHECK_ENV = REPAIR_TILE=$(ECO_REPAIR_TILE) REPAIR_OVERLAP=$(ECO_REPAIR_OVERLAP)

$(ECO_STAMPS)/eco_repair: | $(ECO_STAMPS)/eco_route
	rm -f $(ECO_BUILD)/2_route.odb $(ECO_BUILD)/2_route_scratch*.odb
	if [ "$$(cat $(ECO_LOGS)/2_repair.key 2>/dev/null || true)" != "$(ECO_REPAIR_KEY)" ] \
	  || [ ! -f $(ECO_REPORTS)/eco_repair_drc_start.rpt ]; then \
	  rm -f $(ECO_BUILD)/2_repair_*.odb $(ECO_REPORTS)/eco_repair_* $(ECO_LOGS)/2_repair_*.log; \
	  cp $(ECO_BUILD)/2_route_spliced.odb $(ECO_BUILD)/2_repair_0.odb; \
	  cp $(ECO_REPORTS)/eco_routed_nets.txt $(ECO_REPORTS)/eco_repair_routed_nets_0.txt; \
	  : > $(ECO_REPORTS)/eco_repair_obstructions_0.txt; \
	  : > $(ECO_REPORTS)/eco_repair_patched_0.txt; \
	  /usr/bin/time -f "repair_check_start %e s, %M KB" -a -o $(ECO_LOGS)/times.txt env $(ECO_ENV) $(ECO_REPAIR_CHECK_ENV) \
	    REPAIR_DB=$(START_DB) REPAIR_REPORT=$(ECO_REPORTS)/eco_repair_drc_start.rpt.part $(OPENROAD) $(ECO_SOURCE)/repair_check.tcl \
	    > $(ECO_LOGS)/2_repair_check_start.log 2>&1 || { tail -n 20 $(ECO_LOGS)/2_repair_check_start.log; exit 1; }; \
	  mv $(ECO_REPORTS)/eco_repair_drc_start.rpt.part $(ECO_REPORTS)/eco_repair_drc_start.rpt; \
	  echo $(ECO_REPAIR_KEY) > $(ECO_LOGS)/2_repair.key; \
	fi
	grep '^ECO repair check:' $(ECO_LOGS)/2_repair_check_start.log
	: > $(ECO_REPORTS)/eco_repair_none.txt
	kept=0; \
	while [ -f $(ECO_BUILD)/2_repair_$$(( kept + 1 )).odb ]; do kept=$$(( kept + 1 )); done; \
	if [ $$kept -gt 0 ]; then echo "ECO repair: resumed after round $$kept"; fi; \
	cp $(ECO_REPORTS)/eco_repair_routed_nets_$$kept.txt $(ECO_REPAIR_ROUTED); \
	cp $(ECO_REPORTS)/eco_repair_obstructions_$$kept.txt $(ECO_OBSTRUCTIONS); \
	cp $(ECO_REPORTS)/eco_repair_patched_$$kept.txt $(ECO_PATCHED); \
	for round in $$(seq $$(( kept + 1 )) $$(( $(ECO_REPAIR_ROUNDS) + 1 ))); do \
	  last=$$(( round - 1 )); \
	  /usr/bin/time -f "repair_check_$$last %e s, %M KB" -a -o $(ECO_LOGS)/times.txt env $(ECO_ENV) $(ECO_REPAIR_CHECK_ENV) \
	    REPAIR_BASELINE=$(ECO_REPORTS)/eco_repair_drc_start.rpt REPAIR_DB=$(ECO_BUILD)/2_repair_$$last.odb REPAIR_REPORT=$(ECO_REPORTS)/eco_repair_drc_$$last.rpt \
	    $(OPENROAD) $(ECO_SOURCE)/repair_check.tcl > $(ECO_LOGS)/2_repair_check_$$last.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/2_repair_check_$$last.log; exit 1; }; \
	  grep '^ECO repair check:' $(ECO_LOGS)/2_repair_check_$$last.log; \
	  if grep -q '^ECO repair check: 0 markers' $(ECO_LOGS)/2_repair_check_$$last.log; then \
	    cp $(ECO_BUILD)/2_repair_$$last.odb $(ECO_BUILD)/2_route.odb; break; \
	  fi; \
	  if [ $$round -gt $(ECO_REPAIR_ROUNDS) ]; then echo "ECO repair: markers left after $(ECO_REPAIR_ROUNDS) rounds"; exit 1; fi; \
	  /usr/bin/time -f "repair_patch_$$round %e s, %M KB" -a -o $(ECO_LOGS)/times.txt \
	    $(ECO_REPAIR) patch $(ECO_BUILD)/2_repair_$$last.odb $(ECO_REPAIR_ROUTED) $(ECO_REPORTS)/eco_repair_drc_$$last.rpt \
	    $(ECO_BUILD)/2_repair_patched.odb $(ECO_REPORTS)/eco_repair_left_$$round.rpt $(ECO_PATCHED) \
	    > $(ECO_LOGS)/2_repair_patch_$$round.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/2_repair_patch_$$round.log; exit 1; }; \
	  grep '^route_repair:' $(ECO_LOGS)/2_repair_patch_$$round.log; \
	  if [ ! -s $(ECO_REPORTS)/eco_repair_left_$$round.rpt ]; then \
	    cp $(ECO_REPAIR_ROUTED) $(ECO_REPORTS)/eco_repair_routed_nets_$$round.txt; \
	    cp $(ECO_OBSTRUCTIONS) $(ECO_REPORTS)/eco_repair_obstructions_$$round.txt; \
	    cp $(ECO_PATCHED) $(ECO_REPORTS)/eco_repair_patched_$$round.txt; \
	    mv $(ECO_BUILD)/2_repair_patched.odb $(ECO_BUILD)/2_repair_$$round.odb; \
	    continue; \
	  fi; \
	  /usr/bin/time -f "repair_hold_$$round %e s, %M KB" -a -o $(ECO_LOGS)/times.txt \
	    $(ECO_REPAIR) scratch $(ECO_BUILD)/2_repair_patched.odb $(ECO_REPAIR_ROUTED) \
	    $(ECO_REPORTS)/eco_repair_left_$$round.rpt $(ECO_OBSTRUCTIONS) $(ECO_REPORTS)/eco_repair_nets_$$round.txt \
	    $(ECO_BUILD)/2_route_scratch.odb $(LEFS) > $(ECO_LOGS)/2_repair_hold_$$round.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/2_repair_hold_$$round.log; exit 1; }; \
	  grep '^route_repair:' $(ECO_LOGS)/2_repair_hold_$$round.log; \
	  for try in $$(seq 0 $(ECO_REPAIR_RETRIES)); do \
	    status=0; \
	    /usr/bin/time -f "repair_route_$$round.$$try %e s, %M KB" -a -o $(ECO_LOGS)/times.txt env $(ECO_ENV) \
	      ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $(OPENROAD) $(ECO_SOURCE)/route.tcl \
	      > $(ECO_LOGS)/2_repair_route_$$round.$$try.log 2>&1 || status=$$?; \
	    grep '^ECO route:\|^Detailed route stopped' $(ECO_LOGS)/2_repair_route_$$round.$$try.log || true; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ $$try -eq $(ECO_REPAIR_RETRIES) ]; then echo "ECO repair round $$round: route failed $$(( try + 1 )) times"; exit 1; fi; \
	    cp $(ECO_REPORTS)/2_route_drc.rpt $(ECO_REPORTS)/eco_repair_route_drc_$$round.$$try.rpt 2>/dev/null || true; \
	    /usr/bin/time -f "repair_release_$$round.$$try %e s, %M KB" -a -o $(ECO_LOGS)/times.txt \
	      $(ECO_REPAIR) release $(ECO_BUILD)/2_repair_patched.odb $(ECO_LOGS)/2_repair_route_$$round.$$try.log \
	      $(ECO_REPORTS)/2_route_drc.rpt $(ECO_OBSTRUCTIONS) $(ECO_REPAIR_ROUTED) $(ECO_REPORTS)/eco_repair_nets_$$round.txt \
	      $(ECO_BUILD)/2_route_scratch.odb $(LEFS) > $(ECO_LOGS)/2_repair_release_$$round.$$try.log 2>&1 \
	      || { tail -n 20 $(ECO_LOGS)/2_repair_release_$$round.$$try.log; exit 1; }; \
	    grep '^route_repair:' $(ECO_LOGS)/2_repair_release_$$round.$$try.log; \
	  done; \
	  /usr/bin/time -f "repair_splice_$$round %e s, %M KB" -a -o $(ECO_LOGS)/times.txt \
	    $(ECO_HELD) splice $(ECO_BUILD)/2_repair_patched.odb $(START_DB) $(ECO_REPORTS)/eco_repair_nets_$$round.txt \
	    $(ECO_REPORTS)/eco_repair_none.txt $(ECO_BUILD)/2_route_scratch_routed.odb $(ECO_BUILD)/2_repair_part.odb \
	    > $(ECO_LOGS)/2_repair_splice_$$round.log 2>&1 || { tail -n 20 $(ECO_LOGS)/2_repair_splice_$$round.log; exit 1; }; \
	  grep '^held_route:' $(ECO_LOGS)/2_repair_splice_$$round.log; \
	  cp $(ECO_REPAIR_ROUTED) $(ECO_REPORTS)/eco_repair_routed_nets_$$round.txt; \
	  cp $(ECO_OBSTRUCTIONS) $(ECO_REPORTS)/eco_repair_obstructions_$$round.txt; \
	  cp $(ECO_PATCHED) $(ECO_REPORTS)/eco_repair_patched_$$round.txt; \
	  mv $(ECO_BUILD)/2_repair_part.odb $(ECO_BUILD)/2_repair_$$round.odb; \
	  rm -f $(ECO_BUILD)/2_route_scratch*.odb $(ECO_BUILD)/2_repair_patched.odb; \
	done; \
	test -f $(ECO_BUILD)/2_route.odb
	$(call eco_run,route_timing) $(ECO_ENV) $(OPENROAD) $(ECO_SOURCE)/route_timing.tcl > $(ECO_LOGS)/2_route_timing.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/2_route_timing.log; exit 1; }
	grep '^ECO route:' $(ECO_LOGS)/2_route_timing.log
	wc -l < $(ECO_REPAIR_ROUTED) > $(ECO_REPORTS)/eco_rerouted.txt
	echo "ECO repair: $$(cat $(ECO_REPORTS)/eco_rerouted.txt) nets routed in all, $$(LC_ALL=C comm -13 $(ECO_REPORTS)/eco_routed_nets.txt $(ECO_REPAIR_ROUTED) | wc -l) of them added by the repair"
	echo $(ECO_REPAIR_KEY) > $@

# Fill and GDS, as at release 1.1
$(ECO_STAMPS)/eco_final: | $(ECO_STAMPS)/eco_repair
	$(call eco_run,final) QT_QPA_PLATFORM=offscreen $(ECO_ENV) FILL_CELLS='$(FILL_CELLS)' $(OPENROAD) $(ECO_SOURCE)/final.tcl \
	  | tee $(ECO_LOGS)/3_final.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_BUILD)/final.lyt --lef-files $(LEFS) --reference-dir $(ECO_BUILD)
	$(call eco_run,gds) GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tical -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files='$(GDS_FILES)' -rd seal_file= -rd layer_map= -rd out_file=$(ECO_BUILD)/final.gds \
	  -rd tech_file=$(ECO_BUILD)/final.lyt -rm $(STREAM_SCRIPT) | tee $(ECO_LOGS)/3_gds.log
	echo $(ECO_FINAL_KEY) > $@

# Views of release 1.2
# The views' sub-make writes its logs under this folder, and its stamps in a
# folder of their own, since every make clears a release 1.1 stamp whose key
# it finds stale. The run that the committed views name is the ECO trial
# whose views were committed.
ECO_VIEWS     := $(ECO)/views
ECO_VIEWS_RUN := eco7
ECO_VIEWS_KEY := $(call key,flow/views.mk flow/views.tcl flow/shift_case.tcl scripts/clock_report.tcl \
  constraints/tical_func.sdc constraints/tical_shift.sdc,$(ECO_FINAL_KEY) $(ECO_VIEWS_RUN))
$(call eco_keep_if,eco_views,$(ECO_VIEWS_KEY),$(ECO_VIEWS)/tical_clock_trunk.txt)
ECO_VIEW_SETTINGS = STAMPS=$(ECO_BUILD)/views_stamps LOGS=$(ECO_LOGS) VIEWS=$(ECO_VIEWS) VIEWS_WORK=$(ECO_BUILD)/views VIEWS_DB=$(ECO_BUILD)/final.odb \
  VIEWS_GDS=$(ECO_BUILD)/final.gds VIEWS_RUN=$(ECO_VIEWS_RUN) VIEWS_FINAL_KEY=$(shell printf %.12s $(ECO_FINAL_KEY))

.PHONY: eco-views eco-commit-views

eco-views: $(ECO_STAMPS)/eco_views

$(ECO_STAMPS)/eco_views: | $(ECO_STAMPS)/eco_final
	$(MAKE) --no-print-directory write-views $(ECO_VIEW_SETTINGS)
	echo $(ECO_VIEWS_KEY) > $@

eco-commit-views:
	$(MAKE) --no-print-directory commit-views $(ECO_VIEW_SETTINGS) COMMITTED_VIEWS=views/over_range

# Sign-off of release 1.2
# The command with the ECO's configuration, then the project's own checks on
# the ECO database, each as at release 1.1. The clock stage's slew check is
# not run again, since the ECO keeps the clock stage's database. The
# idle-power ratio simulates the routed netlist with the patched bench,
# since the release 1.1 bench expects register map version 1.
ECO_CHECKS = CHECK_DB=$(ECO_BUILD)/final.odb OWN_WORK=$(ECO_BUILD)/own_checks CHECK_VIEWS=$(ECO_VIEWS) \
  BENCH=$(ECO_COPY)/tb/tical_tb.sv \
  VIEWS_CHECK_WORK=$(ECO_BUILD)/views_check CHECK_SPEF=$(ECO_BUILD)/2_route.spef
ECO_OWN_STEPS := eco-frozen-except eco-patch-cases eco-own-checks eco-pin-map eco-scan-sim eco-reset-sim \
  eco-hold-buffer-count

.PHONY: eco-signoff eco-own eco-patch-cases eco-frozen-except eco-write-except eco-signoff-command eco-own-checks eco-pin-map eco-scan-sim eco-reset-sim eco-hold-buffer-count

eco-signoff: $(ECO_STAMPS)/eco_views $(STAMPS)/views
	status=0; \
	for step in eco-signoff-command $(ECO_OWN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "eco signoff step $$step passed"; \
	  else status=1; echo "eco signoff step $$step failed"; fi; \
	done; \
	exit $$status

eco-own: $(ECO_STAMPS)/eco_views
	status=0; \
	for step in $(ECO_OWN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "eco own step $$step passed"; \
	  else status=1; echo "eco own step $$step failed"; fi; \
	done; \
	exit $$status

# The configuration's frozen exceptions against the insertion stage's list
eco-frozen-except: $(ECO_STAMPS)/eco_insert
	python3 $(ECO_SOURCE)/frozen_except.py $(ECO_REPORTS)/eco_cells.txt $(ECO_SIGNOFF_CONFIG)

# The netlist comparison's cases on the release 1.1 database
eco-patch-cases: $(ECO_STAMPS)/eco_plan
	mkdir -p $(ECO_BUILD)/patch_cases
	NETLIST_DB=$(BUILD)/1_synth.odb NETLIST=$(ECO_BUILD)/patch_cases/synth.v $(OPENROAD) $(ECO_SOURCE)/write_netlist.tcl \
	  > $(ECO_BUILD)/patch_cases/netlist.log
	tests/cases/eco_patch_cases.sh $(ECO_BUILD)/start.v $(ECO_BUILD)/patch_cases/synth.v $(ECO_BUILD)/patch_cases

eco-write-except: $(ECO_STAMPS)/eco_insert
	python3 $(ECO_SOURCE)/frozen_except.py $(ECO_REPORTS)/eco_cells.txt $(ECO_SIGNOFF_CONFIG) --write

eco-signoff-command:
	mkdir -p $(ECO_LOGS)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) --record --out $(ECO_SIGNOFF_OUT) | tee $(ECO_LOGS)/4_signoff.log

eco-own-checks:
	$(MAKE) --no-print-directory own-checks-selftest $(ECO_CHECKS)

eco-pin-map:
	$(MAKE) --no-print-directory pin-map-selftest PIN_MAP_DB=$(ECO_BUILD)/final.odb PIN_MAP_WORK=$(ECO_BUILD)/own_checks/pin_map

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim-final FINAL_DB=$(ECO_BUILD)/final.odb

eco-reset-sim:
	$(MAKE) --no-print-directory reset-sim-final FINAL_DB=$(ECO_BUILD)/final.odb ID_VERSION=2

eco-hold-buffer-count:
	$(MAKE) --no-print-directory hold-buffer-count $(ECO_CHECKS) \
	  HOLD_STAGE_DBS='$(HOLD_STAGE_DBS) over_range=$(ECO_BUILD)/final.odb'

# Placement pictures for the run record: the die and the two busiest areas
# of added cells
.PHONY: eco-picture eco-route-picture

eco-picture:
	$(PYTHON_EXE) $(ECO_SOURCE)/picture.py $(ECO_BUILD)/final.def $(BUILD)/final.def $(ECO_REPORTS)/eco_cells.txt \
	  $(ECO_REPORTS)/eco_placement $(LEFS)

# Routed picture of the busiest area of added cells (area 1 of eco-picture),
# 24 x 14 um around its centre
ECO_ROUTE_PICTURE_AREA ?= 161 81 185 95

eco-route-picture:
	$(PYTHON_EXE) $(ECO_SOURCE)/route_picture.py --def $(ECO_BUILD)/final.def --cells $(ECO_REPORTS)/eco_cells.txt \
	  --nets $(ECO_REPORTS)/eco_routed_nets.txt $(ECO_REPORTS)/eco_repair_routed_nets.txt \
	  --area $(ECO_ROUTE_PICTURE_AREA) --out $(ECO_REPORTS)/eco_routed_area1.png $(LEFS)

# Classes of the router-check markers that the repair stage's check found in
# release 1.1's database (eco_repair_drc_start.rpt). The total must equal the
# count that the check printed in its log.
.PHONY: eco-marker-classes eco-marker-classes-selftest

ECO_MARKER_REPORT := $(ECO_REPORTS)/eco_repair_drc_start.rpt
ECO_MARKER_CLASSES ?= $(ECO_REPORTS)/eco_repair_drc_start_classes.txt

eco-marker-classes:
	expected=$$(sed -n 's/^ECO repair check: \([0-9]*\) markers in .*/\1/p' $(ECO_LOGS)/2_repair_check_start.log); \
	test -n "$$expected" || { echo "no marker count in $(ECO_LOGS)/2_repair_check_start.log"; exit 1; }; \
	$(OPENROAD_PYTHON) $(ECO_SOURCE)/marker_classes.py $(ECO_MARKER_REPORT) $(START_DB) $(ECO_MARKER_CLASSES) $$expected \
	  > $(ECO_LOGS)/marker_classes.log 2>&1 || { cat $(ECO_LOGS)/marker_classes.log; exit 1; }
	grep '^marker_classes:' $(ECO_LOGS)/marker_classes.log

# A report cut off in its last line stops the classifier. Completed, its five
# markers are classified, and a count that differs from them stops it.
ECO_MARKER_CASES := $(BUILD)/cases/eco_marker_classes

eco-marker-classes-selftest:
	mkdir -p $(ECO_MARKER_CASES)
	if $(OPENROAD_PYTHON) $(ECO_SOURCE)/marker_classes.py tests/cases/eco_marker_classes_damaged.rpt $(START_DB) \
	  $(ECO_MARKER_CASES)/damaged.txt > $(ECO_MARKER_CASES)/damaged.log 2>&1; then echo "damaged marker report was classified"; exit 1; fi
	grep 'line not read' $(ECO_MARKER_CASES)/damaged.log
	sed '$$s/ on Layer$$/ on Layer M1/' tests/cases/eco_marker_classes_damaged.rpt > $(ECO_MARKER_CASES)/completed.rpt
	$(OPENROAD_PYTHON) $(ECO_SOURCE)/marker_classes.py $(ECO_MARKER_CASES)/completed.rpt $(START_DB) \
	  $(ECO_MARKER_CASES)/completed.txt 5 > $(ECO_MARKER_CASES)/completed.log 2>&1 || { cat $(ECO_MARKER_CASES)/completed.log; exit 1; }
	grep '^marker_classes: 5 markers classified, 5 in the report' $(ECO_MARKER_CASES)/completed.log
	if $(OPENROAD_PYTHON) $(ECO_SOURCE)/marker_classes.py $(ECO_MARKER_CASES)/completed.rpt $(START_DB) \
	  $(ECO_MARKER_CASES)/miscounted.txt 6 > $(ECO_MARKER_CASES)/miscounted.log 2>&1; then echo "a wrong marker count was accepted"; exit 1; fi
	grep 'but its check counted 6' $(ECO_MARKER_CASES)/miscounted.log
	echo "eco marker classes selftest: cut report stopped the classifier, completed report classified as 5 markers, wrong count stopped it"

# The repair's reader of the router's marker report: a report written for
# the test reads as its three markers, and the same report with one source
# line damaged stops the reader.
.PHONY: eco-repair-markers-selftest

eco-repair-markers-selftest:
	mkdir -p $(BUILD)/cases/eco_repair
	$(OPENROAD_PYTHON) $(ECO_SOURCE)/route_repair.py markers tests/cases/eco_repair_markers.rpt \
	  > $(BUILD)/cases/eco_repair/good.log 2>&1 || { cat $(BUILD)/cases/eco_repair/good.log; exit 1; }
	grep -q '^route_repair: 3 markers read$$' $(BUILD)/cases/eco_repair/good.log
	sed '5s/srcs:/srcs/' tests/cases/eco_repair_markers.rpt > $(BUILD)/cases/eco_repair/damaged.rpt
	if $(OPENROAD_PYTHON) $(ECO_SOURCE)/route_repair.py markers $(BUILD)/cases/eco_repair/damaged.rpt \
	  > $(BUILD)/cases/eco_repair/damaged.log 2>&1; then echo "damaged marker report was read"; exit 1; fi
	grep -q 'line not read' $(BUILD)/cases/eco_repair/damaged.log
	echo "eco repair markers selftest: good report read as 3 markers, damaged report stopped the reader"

# Release 1.2
# Builds both databases and their views, compares the rebuilt release 1.1
# views with those committed for it, and runs the ECO's own checks beside the
# command with its release bars on the ECO's configuration.
.PHONY: release-1.2 ci-eco-patch

release-1.2: $(ECO_STAMPS)/eco_views $(STAMPS)/views
	signoff run $(SIGNOFF_CONFIG) --only rebuilt --out $(SIGNOFF_OUT)/release_1.1_views | tee $(LOGS)/13_release_1.1_views.log
	grep -q '^PASS  rebuilt' $(LOGS)/13_release_1.1_views.log
	$(MAKE) --no-print-directory eco-own > $(ECO_LOGS)/5_release_own.log 2>&1 & own_job=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) --release --out $(ECO_SIGNOFF_OUT)_release | tee $(ECO_LOGS)/5_release.log; \
	own_status=0; wait $$own_job || own_status=$$?; \
	grep 'eco own step' $(ECO_LOGS)/5_release_own.log; \
	test $$own_status -eq 0 && grep -q '^SIGNOFF PASS' $(ECO_LOGS)/5_release.log

# The ECO's netlist comparison on the stitched database: the unchanged
# netlist must give an empty patch, and a damaged copy its known one. The
# case with a new register runs in the ECO's sign-off steps, on the routed
# database, whose outputs have their own buffers.
ECO_CASES_WORK = $(BUILD)/cases/eco_patch

ci-eco-patch: $(STAMPS)/stitch
	mkdir -p $(ECO_CASES_WORK)
	NETLIST_DB=$(BUILD)/5_stitched.odb NETLIST=$(ECO_CASES_WORK)/stitched.v $(OPENROAD) eco/over_range/write_netlist.tcl \
	  > $(ECO_CASES_WORK)/netlists.log
	NETLIST_DB=$(BUILD)/1_synth.odb NETLIST=$(ECO_CASES_WORK)/synth.v $(OPENROAD) eco/over_range/write_netlist.tcl \
	  >> $(ECO_CASES_WORK)/netlists.log
	tests/cases/eco_patch_cases.sh $(ECO_CASES_WORK)/stitched.v $(ECO_CASES_WORK)/synth.v $(ECO_CASES_WORK) placed
