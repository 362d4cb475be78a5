full1: first full pass to GDS and sign-off
==========================================

Run full1 is the first build of ``tical`` from synthesis to GDS by ``make`` alone, on the RTL of
commit ``92ab32b`` (the frozen RTL) and the flow scripts of this commit, on 8 threads. The stages
are synthesis, floorplan, scan swap, global placement, chain stitching, detailed placement, clock
tree and repair (``flow/cts.tcl``), global and detailed route with repair at global route
(``flow/route.tcl``), the timing ECO (``flow/eco.tcl``), fill and GDS (``flow/final.tcl`` and
KLayout).

======================== ========== ===============================================================
Stage                    Time       Result
======================== ========== ===============================================================
Synthesis                3.1 min    49,778 cells, 9,426 um2 with the macros
Global placement         13.5 min   48% utilization
Clock tree and repair    6.2 min    1,524 hold buffers, utilization 49%
Route                    56.3 min   0 overflow, 8 router passes to 0 violations, 0 antenna
======================== ========== ===============================================================

Routing
-------

Global routing left no overflow on any layer. Usage was 33.1% on M2, 24.7% on M3, 12.6% on M4,
2.2% on M5, 7.0% on M6 and 0.1% on M7. The detailed router's violations by pass were 13,144,
1,666, 1,012, 42, 6, 2, 2 and 0, for 224,184 um of wire and 471,739 vias.

============================================ ============ ============ ============
Figure (flow, ``func``)                      Clock tree   Global route Routed
============================================ ============ ============ ============
Setup, ``core_clk``, SS                      +31.7 ps     +16.2 ps     +40.7 ps
Hold, ``core_clk``, SS                       +31.5 ps     +36.8 ps     +11.2 ps
Hold, ``core_clk``, FF                       +14.9 ps     +15.0 ps     +0.4 ps
``core_clk`` insertion and skew              307.6, 32.7  325.3, 45.5  295.6, 40.8
Region gates from the pin                    31 to 95 ps  32 to 98 ps  31 to 94 ps
============================================ ============ ============ ============

The clock tree and global-route columns use placement and global-route parasitics. The routed
column uses OpenROAD's own extraction with the platform's rules. Note that the flow's slack summary
(``report_checks -format slack_only`` with ``min_max``) lists the hold groups ahead of the setup
groups. The records of runs cts1 and route1 may have read the two the other way round, and their
databases no longer exist to check.

Sign-off on the routed database, before the ECO
-----------------------------------------------

The routed database was filled and streamed to GDS in a scratch folder, and ``signoff run`` judged
it with every check. All passed except two::

  FAIL  clocks       26 of 28 items passed, 727 s
          fail slew/func/TT: 94.945 ps (at most 60), capture/macro_wdata[52]$_DFFE_PP_/CLK; 37 of 4153 pins over
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tical: run once with --record, and commit it

Setup slack was +40.7 ps and hold slack +0.4 ps (at a fakeram address pin, an estimate on its
typical-only view). Static IR drop was 1.61% on VDD and 1.51% on VSS, and DRC, LVS, routing,
equivalence, crossings, gate simulation and mutants passed.

The 37 flops are the capture buffer's write-data register, driven by one leaf buffer of the R4
tree. The tree builder had left that buffer at (52, 62) um while its flops lie between (32, 76) and
(38, 86), so the leaf net ran some 35 um on the signal layers and gave 98 ps of slew at SS. A second
leaf net of R0, which drives 21 padding buffers, reached 93 ps at SS for the same reason but passes
at TT.

The fix went into the ECO stage. Every clock net with more than one load whose worst load slew at
SS exceeds 60 ps has its driver moved to the median of its loads before timing repair. The record
error needs only the first ``--record`` run.

ECO rounds
----------

The first ECO round found the two slow leaf nets, moved their drivers, repaired hold to a 10 ps
margin with 14 buffers on global-route estimates, and rerouted every signal net (router passes
13,224, 1,652, 1,091, 35, 1, 1 and 0; 0 antenna; 74 min beside other jobs). Extracted again, six
write-data pins of two capture macros missed hold at FF by up to 4.0 ps. The moved R4 leaf now
clocks the capture write-data flops earlier, and the estimates for the rerouted nets had not shown
it. A sign-off run on that database (``slack`` and ``clocks`` reached) confirmed the picture::

  PASS  clocks       28 of 28 items passed, 872 s
  FAIL  slack        40 of 42 items passed, 238 s
          fail hold/func/FF: -0.003994 ns (at least 0), capture/macro_wdata[73]$_DFFE_PP_/QN to capture/bank_word[2].memory/ram/wd_in[9]; 13 of 8726 endpoints miss, by 0.01438 ns in all

A second round (``flow/eco_hold.tcl``) starts from the extracted database, repairs hold only, and
reroutes the nets of the 48 cells it adds and of every cell within 2 um of them (1,907 nets).
The router still swept the whole die in its first pass (passes 1,302, 112, 67, 1, 1 and 0), so
the round took 46 minutes.

============================================ ============ ============ ============
Figure (flow, extracted, ``func``)           Routed       First ECO    Hold ECO
============================================ ============ ============ ============
Setup, ``core_clk``, SS                      +40.7 ps     +42.4 ps     +42.3 ps
Hold, ``core_clk``, SS                       +11.2 ps     +24.6 ps     +35.2 ps
Hold, ``core_clk``, FF                       +0.4 ps      -4.0 ps      +7.1 ps
``core_clk`` insertion and skew              295.6, 40.8  291.8, 36.6  291.9, 37.0
Slowest clock pin slew, SS                   97.8 ps
============================================ ============ ============ ============

Open after these rounds: the tree builder's leaf placement is the cause of the slow leaves, and
the clock stage does not yet check the leaf nets' slew with routed wires. The ECO catches them
for now, at the price of a second round.

Sign-off of the final database
------------------------------

The hold-ECO database was filled (293,764 filler cells) and streamed to GDS by ``make final``, and
``make signoff-command`` ran ``signoff run`` with every check and ``--record``::

  PASS  slack        42 of 42 items passed, 223 s
  PASS  clocks       28 of 28 items passed, 600 s
  PASS  ir           2 of 2 items passed, 864 s
  PASS  drc          3 of 3 items passed, 983 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tical: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================ ================================================
Figure (sign-off)                            full1 final
============================================ ================================================
Setup slack, worst over modes and corners    +42.3 ps
Hold slack, worst over modes and corners     +7.1 ps
Static IR drop                               1.61% VDD, 1.51% VSS, at the FIFO macros
Power on the busy window, TT                 54.36 mW (macros from their stated estimates)
Coverage, lines and branches                 98.1%, 96.5%
Mutants caught                               28 of 30, 17 of 20
============================================ ================================================

The own scripts ran on the same database, beside the command:

============================================ ================================================
Script                                       Result
============================================ ================================================
Clock report                                 PASS: gates 30.6 to 93.7 ps, ``core_clk`` 291.9 /
                                             37.0 ps, ``adc_clk_a`` 78.3 / 5.8 ps,
                                             ``adc_clk_b`` 77.9 / 6.2 ps
Idle-power ratio                             PASS: 7.58% (1.648 of 21.741 mW, standard cells)
SLVT share                                   PASS: 0% of 49,237 cells
Utilization                                  PASS: 48.00% at the floorplan
Scan shift simulation                        PASS: 12 chains, each exactly its length
Four-state reset simulation                  FAIL: ``scan_out[3]`` to ``scan_out[11]`` unknown
                                             for 171 core cycles after release
============================================ ================================================

Their output lines and the ``core_clk`` trunk description are kept in
``runs/full1_own_checks.txt``. Each of the first five also failed its bad-input case, as it must. The reset simulation's miss
stands in ``signoff/pending``. Every control output is known from the release on, and the miss
comes from the chains ending on data flops that have no reset. Gating each ``scan_out`` with
``test_mode`` where the chains are stitched would remove it, at the cost of a new run from
stitching.

Not checked in this run: the DRC deck ran on 47 of the die's 231 windows, as the command draws
them, and 16,262 markers in 17 rules that stock blocks also break were not judged. The steps of
``make signoff`` first ran by hand in parallel on the database that ``make final`` had just built.
``make signoff`` then ran as one command on the same, up-to-date tree: ``SIGNOFF PASS`` again with
the same recorded figures, own checks and scan simulation passed, and the target failed on the
reset simulation alone. It has not run from a clean checkout.
