full2: closing run from a clean checkout
========================================

Run full2 is the closing build of ``tical``. A fresh clone of commit ``e6d6327`` with an empty
``build/`` ran ``make signoff`` on 8 threads. That builds every stage from synthesis to the
hand-off views, then runs ``signoff run`` with ``--record``, our own checks with their bad-input
cases, and the scan and reset simulations on the final netlist. The RTL is the frozen RTL of commit
``92ab32b``. Against run full1 the flow changed in four places. The outline is placed as fixed
figures, each ``scan_out`` passes an AND with ``test_mode``, the clock stage places its leaf and
branch buffers by their loads and checks clock slew at global route, and the ECO stage runs a
round only on a real miss and then reroutes only the nets it touches.

The routed database met timing, so the ECO stage found nothing to repair and no ECO round ran.

=================================== ========== ==============================================================
Stage                               Time       Result
=================================== ========== ==============================================================
Synthesis                           3.5 min    49,769 cells (sign-off count), 43,513 without buffers and ties
Floorplan, scan swap                0.1 min    die 200.34 x 101.25 um, 48.0% at the floorplan
Global placement                    12.9 min
Stitching, detailed placement       1.4 min    12 chains, each ``scan_out`` gated by ``test_mode``
Clock tree and repair               9.8 min    1,573 hold buffers, slowest clock pin 57.0 ps at SS (global route)
Route                               56.5 min   0 overflow, 9 router passes to 0 violations, 44 hold buffers
ECO and hold ECO                    3.1 min    nothing to repair in either
Fill and GDS                        0.5 min
Views                               12.6 min   nine view sessions and three clock-report sessions
Sign-off command                    15.7 min   ``SIGNOFF PASS``
=================================== ========== ==============================================================

Routing
-------

Global routing left no overflow on any layer (usage 32.8% on M2, 24.5% on M3, 12.7% on M4, 2.5% on
M5, 7.3% on M6 and 0.1% on M7). The detailed router's violations by pass were 13,069, 1,781, 1,076,
51, 10, 4, 3, 3 and 0, for 222,869 um of wire and 471,376 vias, in 48 minutes.

============================================ ============ ============ ============
Figure (flow, ``func``)                      Clock tree   Global route Routed
============================================ ============ ============ ============
Setup, ``core_clk``, SS                      +20.6 ps     +14.7 ps     +42.9 ps
Hold, ``core_clk``, SS                       +33.5 ps     +41.6 ps     +38.7 ps
Hold, ``core_clk``, FF                       +14.8 ps     +15.0 ps     +1.0 ps
``core_clk`` insertion and skew, SS          310.3, 31.5  310.3, 31.5  293.7, 38.2
============================================ ============ ============ ============

The clock-tree column's slacks use placement parasitics and its tree figures the global route that
ends the stage. The global-route column uses global-route parasitics after the repair there. The
routed column uses OpenROAD's extraction with the platform's rules, which gave the same worst
slacks as sign-off.

Sign-off
--------

``signoff run`` judged the final database with every check and ``--record``::

  PASS  slack        42 of 42 items passed, 186 s
  PASS  clocks       28 of 28 items passed, 420 s
  PASS  ir           2 of 2 items passed, 840 s
  PASS  drc          3 of 3 items passed, 880 s
  PASS  mutants      2 of 2 items passed, 943 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tical: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rebuilt`` was not applicable because the views were committed after this run, from its build,
by ``make commit-views``. With the commit that adds them and their ``[[rebuilt]]`` entries checked
out over the same build, ``signoff run --only rebuilt`` gave ``PASS rebuilt 9 of 9 items passed``.
A release run from a clean checkout of that commit, which would rebuild them, has not yet run to
its end.

====================== ============ ============ ============ ============ ============ ============
Slack (sign-off)       func SS      func TT      func FF      shift SS     shift TT     shift FF
====================== ============ ============ ============ ============ ============ ============
Setup                  +42.9 ps     +305.4 ps    +352.4 ps    +544.6 ps    +636.3 ps    +683.3 ps
Hold                   +37.3 ps     +22.2 ps     +1.0 ps      +37.3 ps     +22.2 ps     +1.0 ps
====================== ============ ============ ============ ============ ============ ============

The five worst paths of each mode, from the command's reports (``scripts/worst_paths.py``)::

  func setup   42.9 ps SS  trim/lane[5] gain[1] -> fraction_carry
               56.8 ps SS  ctrl/state[0] -> trim/lane[2] difference[11]
               58.6 ps SS  ctrl/state[0] -> trim/lane[2] difference[12]
               60.3 ps SS  trim/lane[7] gain[3] -> fraction_carry
               61.0 ps SS  trim/lane[4] gain[0] -> fraction_carry
  func hold     1.0 ps FF  capture/macro_wdata[88] -> bank_word[5] ram wd_in[24]
                2.0 ps FF  capture/macro_wdata[75] -> bank_word[5] ram wd_in[11]
                2.1 ps FF  capture/macro_wdata[86] -> bank_word[5] ram wd_in[22]
                2.9 ps FF  capture/macro_wdata[64] -> bank_word[5] ram wd_in[0]
                3.3 ps FF  capture/macro_wdata[65] -> bank_word[5] ram wd_in[1]
  shift setup 544.6 ps SS  port_b/write_pointer_gray[5] -> write_pointer_sync_b/stage[5] (max delay)
              562.7 ps SS  apb/core_side/answer_error -> apb/pclk_side/prdata[3] (max delay)
              562.7 ps SS  apb/core_side/answer_error -> apb/pclk_side/prdata[4] (max delay)
              562.8 ps SS  apb/core_side/answer_error -> apb/pclk_side/prdata[31] (max delay)
              562.8 ps SS  apb/core_side/answer_error -> apb/pclk_side/prdata[5] (max delay)
  shift hold   the same five paths as func hold

The setup paths of ``func`` are the trim lanes' gain multiply into the fraction carry and the
controller's state into the offset subtraction, both register to register in R1. They are logic
depth at SS and meet with 43 ps to spare. The hold paths are the capture buffer's write data into
bank 5, launched in R4 and captured at a macro whose typical-only view asks for about 50 ps of
hold. They passed the clock stage with 21 to 26 ps and lost about 20 ps at routing (see below), so
these slacks are estimates on the macro's typical view. In ``shift`` the tightest setup paths are
the crossing bounds (``set_max_delay``), since every clock then has 10 ns.

Other figures of the run: static IR drop 1.61% (11.2 mV) on the busy window at TT, power 54.30 mW
(macros from their stated estimates), clock-pin slew 39.7 ps at TT, register clock skew 27.5 ps
at the ports, DRC 0 violations (16,525 markers in the stock blocks' classes), coverage 98.1% of
lines and 96.5% of branches, mutants 28 of 30 and 17 of 20, die area 20,284.4 um2 against the goal
of 20,290.

Own checks
----------

``make signoff`` ran each own check on the final database and then on its bad input, and every
step passed. The whole ``make signoff`` took 2 h 17 min (8,242 s) from the clean checkout.

.. list-table:: Own checks in run full2
   :header-rows: 1
   :widths: 24 46 30

   * - Script
     - Result on the final database
     - Bad input, result
   * - Clock report and trunk description
     - PASS: gates 30.7 to 93.7 ps (17.9 to 52.9 at FF), ``core_clk`` 293.7 / 38.2 ps, adc clocks 78.4 / 78.1 and 5.7 / 5.2 ps, enables at least 198.5 ps of setup at SS in ``func``, no exception on the 12 (``func``) and 6 (``shift``) enable register paths
     - R3 gate moved: 164.6 ps, FAIL. Multicycle path into an enable: FAIL
   * - Views check
     - PASS: ``func`` at SS, TT and FF, ``shift`` at SS and FF
     - abstract without ``acq_run``: FAIL. Model without ``out_valid`` arcs: FAIL
   * - Clock slew of the clock stage
     - PASS: 57.0 ps at most, no tree net over 60 ps
     - leaf moved 35 um: 7 pins and 1 tree net over, FAIL
   * - Pin map
     - PASS: 309 signal pins in 27 groups
     - pin inside the core: FAIL
   * - Idle-power ratio
     - PASS: 7.38% (1.60 of 21.68 mW)
     - idle window at 16% of the toggle rate: 17.58%, FAIL
   * - SLVT share
     - PASS: 0% of 49,164 cells
     - at 25.000%: PASS. At 25.002%: FAIL
   * - Utilization
     - PASS: 48.00% at the floorplan
     - cells added, 48.50%: FAIL
   * - Scan shift simulation
     - PASS: 12 chains, each exactly its length
     - open scan input, second clock, scan enable low: each FAIL
   * - Four-state reset simulation
     - PASS: every output known after reset, over 912 core cycles
     - in CI, see below

The reset simulation's bad inputs run in CI on the synthesized netlist, where the two netlist cases
(every gate enable without its reset term, and R1's alone) both fail as they should.

Clock stage
-----------

The tree builder leaves its buffers at the branch points of its H-tree, which may lie far from
what they drive. In full1 that cost a leaf net of R4 98 ps of slew at the capture write-data flops,
and the ECO that moved it opened hold misses that needed a second round. The clock stage now moves
every leaf buffer to the median of its sinks, then routes the design globally and moves the driver
of any tree net whose slowest load passes 60 ps at SS. After padding and sizing it repeats that
check, but sizes a driver up and moves it only where BUFx24 is not enough. The stage ends with a
global route and fails (FLW-0090) on any flop or macro clock pin, or load of a tree net, over
60 ps at SS. ``make clock-slew-selftest`` runs that check on the stage's database and on a copy
with the leaf of the 37 capture write-data flops moved 35 um away, where it fails with 19 pins over
60 ps.

In full2 the first branch pass moved one R0 branch (21 leaves, 105.2 ps at global route). After
balancing, two branches were sized up to BUFx16f, the R4 branch went on to BUFx24 and was then
moved, and the R4 root needed BUFx24. At global route no clock pin passed 57.0 ps and no tree net
60 ps. Routed, no clock net of more than one load passed 60 ps, so the ECO moved nothing.

Preview runs
~~~~~~~~~~~~

The clock-stage changes were judged on preview builds of the same placement, which is identical
to full2's. Every stage up to detailed placement repeats exactly at 8 threads, and full1's and the
first preview's global placement databases were byte-identical.

The first preview had only the leaf move. Its clock stage passed with the slowest flop clock pin at
57.0 ps, and routing gave +42.0 ps of setup and +6.7 ps of hold at FF. The ECO still found two
branch nets over 60 ps at SS, ``clknet_2_3__leaf_gclk_r0`` (21 leaves, 95.3 ps) and
``clknet_1_0_0_gclk_r4`` (8 branches, 64.3 ps), whose drivers stood 23 to 40 um from their loads.
It moved them, repaired hold on estimates and rerouted 992 nets, and hold came out at -2.7 ps at FF
once extracted, which started a second round, the same pattern as in full1. The preview was
stopped there. At global route the two nets read 117.9 and 73.3 ps, so a check at the clock stage
sees them. Three variants of the clock stage followed on the same placement:

========================================================= =========== ========= =============
Clock-stage variant (global-route estimates, SS)          Insertion   Skew      Hold buffers
========================================================= =========== ========= =============
Every tree buffer to the median of its loads (placement)  375.0 ps    48.8 ps   2,229
Slow branches moved before and after balancing            347.5 ps    68.6 ps   1,617
Moved before balancing, sized (moved if at BUFx24) after  310.3 ps    31.5 ps   1,573
========================================================= =========== ========= =============

Moving every buffer pushes the long wires up to the root nets and slows the whole tree. A move
after balancing shifts the region it feeds, and moving the R4 root took R4's spread from 27 to
50 ps. With three passes the last variant left the R4 root at 67.4 ps and the stage's check
stopped the flow, so it now has five.

Hold buffers
------------

The clock stage repairs hold to 15 ps at placement parasitics, and ``make hold-buffers`` sorts what
it added by the endpoint each buffer serves. In full2 the 1,573 buffers (all BUFx2, 114.7 um2)
sit as follows, with medians before repair at FF:

======================== ========= ========== =========== ============ ========= ==========
Endpoint class           Buffers   Endpoints  Slack       Worst slack  Skew      Drivers
======================== ========= ========== =========== ============ ========= ==========
Macro data and address   484       248        +0.9 ps     -9.3 ps      20.3 ps   300 flops, 184 logic
Scan paths (SI pins)     1,085     903        +7.6 ps     -27.7 ps     23.3 ps   1,067 flops, 12 ports
Region to region         4         4          +15.0 ps    +13.2 ps     21.5 ps   flops
Ports, gate enables      0
======================== ========= ========== =========== ============ ========= ==========

The macro buffers are there because the memories' typical-only views ask for about 50 ps of hold
at their data pins (the FIFO write data alone took 207 in full1). Most scan buffers sit on hops
between regions, where the chains, stitched by location, cross the boundary of two region trees
with 20 to 42 ps of skew. The SI hold checks are timed in both modes, and in ``shift`` they are
real.

The margin is set by the macro pins. From the clock stage to the routed database, flop endpoints
that stood below 20 ps after the clock stage, on paths that no later repair touched, lost at most
9.2 ps of hold (99th percentile 5.3 ps), which 8 ps of margin would nearly cover. The capture write-data pins of bank 5 lost 19.5 to 23.4 ps, because the
routed data path came out 15 to 19 ps faster than its placement estimate and the R4 launch clock
11 to 12 ps earlier while the macro clock came only 8 ps earlier. Those endpoints ended at +1.0 to
+3.3 ps, which is full2's worst hold slack, so the 15 ps margin is not more than the estimates
call for. A lower margin for the flops alone would need a margin per endpoint class, which the
repair command does not offer, and stitching chains region by region would remove most scan
buffers. Both are left as they are.

Forward wrap buses
------------------

Review finding 8 concerns the wrap buses of the skew matrix. At ``TAPS`` 3 there is one forward
bus, lane 0's trimmed sample (``trim_data[11:0]``) into lane 7's first tap, with 51 endpoints.
``make wrap-bus-timing`` times it on the routed database with the extracted parasitics:

=========== ============ ============ ===================================================
Check       Wrap bus     Block        Path of the wrap bus
=========== ============ ============ ===================================================
Setup, SS   +147.7 ps    +42.9 ps     ``trim_out[9]`` to ``product_sum[0][47]``, 134 um
Setup, FF   +545.1 ps    +353.7 ps
Hold, SS    +266.5 ps    +38.7 ps
Hold, FF    +120.6 ps    +1.0 ps      ``trim_out[0]`` to ``product_carry[0][28]``, 97 um
=========== ============ ============ ===================================================

The bus is 105 ps better than the block's worst setup path at SS, against +161.8 ps at placement
in run pl3. It runs 96 um east and 19 um south, not the plan's vertical run, because the lanes are
not placed in horizontal bands.

Mutants
-------

The five survivors of full1 survive again in full2 (28 of 30 and 17 of 20 caught, above the
limits). Each was worked through against the specification:

====== ============================================================== ==========================================
Mutant Change                                                         Outcome
====== ============================================================== ==========================================
11     ``test_mode`` stuck at 0 on the R0 gate's SE pin               caught by the scan shift simulation on a
                                                                      netlist with that pin tied low (906 errors
                                                                      on chains 3 to 5 and 7 to 10); the bench
                                                                      holds ``test_mode`` low, as functional
                                                                      use does
17     core-reset term dropped from R1's gate enable                  caught by the four-state reset simulation,
                                                                      which now arms the capture while the
                                                                      channel is stopped and reads STATUS; RTL
                                                                      simulation clocks a flop on an unknown
                                                                      edge, so only a netlist shows it
91     the drain count starts at 1                                    survives: the drain ends one edge sooner,
                                                                      which changes only ``out_data`` while
                                                                      ``out_valid`` is low, and the
                                                                      specification leaves the drain length
                                                                      open
106    ``drained`` ignores the swap flag                              survives, equivalent: the flag leaves
                                                                      ``SWAP_FLAGGED`` by the eighth edge of
                                                                      draining, before ``drain_count`` can
                                                                      reach 7 (zero margin)
107    ``standby_seen`` never set                                     survives, equivalent in functional use:
                                                                      ``core_standby`` and the answer cross into
                                                                      ``pclk`` through equal synchronizers, so
                                                                      another term always blocks first; with
                                                                      ``test_mode`` high the synchronizers are
                                                                      bypassed
====== ============================================================== ==========================================

The arguments for 106 and 107 rest on reasoning and on the bench runs with invariants, not on a
formal proof.

Against full1
-------------

============================================ ================ ================
Figure                                       full1            full2
============================================ ================ ================
ECO rounds                                   2 (74 + 46 min)  0
Setup slack, worst                           +42.3 ps         +42.9 ps
Hold slack, worst                            +7.1 ps          +1.0 ps
``core_clk`` insertion and skew, SS          291.9, 37.0 ps   293.7, 38.2 ps
Slowest clock pin, SS (flow)                 97.8 ps routed   57.0 ps at global route
Clock-stage hold buffers                     1,524            1,573
Static IR drop                               1.61%            1.61%
Power, busy window, TT                       54.36 mW         54.30 mW
Wire, vias                                   224,184 um,      222,869 um,
                                             471,739          471,376
Reset simulation                             ``scan_out`` X   every output known
============================================ ================ ================

Not run or not judged
---------------------

The DRC deck ran on the windows that the command draws, and the 16,525 markers in classes that
the stock blocks also break were not judged one by one. Hold at the SRAM pins rests on their
typical-only views. The ``shift`` bound on ``rst_n`` reaches the gate enables through the reset
bypass, which the trunk description lists as the one exception on an enable pin.
