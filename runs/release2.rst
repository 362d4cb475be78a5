Release 1.1: runs full3 and release2
====================================

Release 1.1 keeps the RTL of release 1.0 (frozen at ``92ab32b``) and every target, and changes the
flow in four places:

- Synthesis ends with a sweep of the flat database (``flow/sweep.tcl``). It removed 453 ``BUFx2``,
  8 ``XNOR2x2``, 8 ``NAND2x1`` and 90 tie cells that drove output bits that no parent reads.
  Stitching then removes the 12 buffers that drove ``scan_out`` from the RTL's tie, and that tie.
- The outline was derived again for the swept netlist at 48%: 366 rows by 3,660 sites, a core of
  197.64 x 98.82 um (48.06% at the floorplan) and a die of 199.80 x 100.98 um (20,175.8 um2).
- The ``core_clk`` chains are stitched by clock region. R1 and R2 make two chains each, R0 shares
  three with R3 and R5 two with R4, and the two chains that join regions cross once, from the
  region whose clock arrives later into the earlier one.
- Hold repair at the clock stage and at global route keeps 16 ps at the flops and 26 ps at the SRAM
  pins, and the ECO stage repairs hold under 11 ps and slew over 300 ps on the routed database.

Run full3 built the flow in the working build on 8 threads, stage by stage as the flow changed,
with every stage key taken from committed files. Its text views and sign-off record were committed
(``15b1338``, ``84e573f``).

Run release2 is ``make release`` on 8 threads from a fresh clone of ``84e573f`` with an empty
``build/``, the CI trial of ``584adb3`` running beside it for its first 22 minutes. It rebuilt
every stage, and each stage's log gave run full3's figures: the same region arrivals at the clock
stage, one split of an R2 branch driver, the same twelve chains, the same 847 hold buffers at the
clock stage and the same ECO round. The flow took 2 h 23 min
to GDS and the views 17 min. ``signoff run --record`` then gave ``SIGNOFF PASS`` (29 passed), with
``rebuilt`` 9 of 9, so every committed text view equalled the rebuilt one, and it left
``runs/signoff.csv`` as committed, so each of its 19 figures equalled full3's.

``make signoff`` then failed one own step, the clock report's bad input. The copy with region gate
R3 moved to a far corner of the core and wired on M6 and M5 made the clock report fail, but on
``core_clk`` insertion (396.9 ps) and skew (151.0 ps), not on the gate's own latency (62.8 ps
against 120), which the self-test expects. Release 1.0's trunk had its gates at 31 to 94 ps and
release 1.1's has them at 31 to 57 ps, and the same move no longer passes the limit. The case was
made harder, not the check: the moved gate's wire now takes a 393 um detour on M2 and M3, which
takes the gate to 211.7 ps (commit ``a92b8d2``). No stage's inputs changed, so ``make release`` was
run again in the same clone and build, fast-forwarded to ``a92b8d2``. Every stage key matched, so
no stage ran again, and only the sign-off steps and ``signoff run --release`` ran.
The second pass took 1 h 19 min: sign-off with ``--record`` 24 min, own checks and simulations
35 min, and ``signoff run --release`` 20 min. It gave ``SIGNOFF PASS`` (30 passed) with
``rebuilt`` 9 of 9 and ``record`` 21 of 21, ``signoff/pending`` empty, and left the clone's work
tree clean. The first pass took 3 h 32 min to its failed step.

Clock stage
-----------

The first clock stage on the swept netlist failed its own 60 ps check. One R2 branch net of 32
leaf buffers stayed at 65.9 ps at SS with global-route parasitics, because its driver was already
a ``BUFx24`` at the median of its loads, and the branch passes could only move it again. The stage
now splits such a driver: a twin of the same size takes the half of the loads on one side of their
longer spread. In run full3 one split (``clock_split_0``) left no net over 60 ps.

The clock stage reports each region tree's mean early arrival, the fast corner's, which decides
the direction of the two joined chains. Release 1.0's final database had R3 after R0 and R4 after
R5, but the swept netlist's clock stage gave the opposite order, so the chains now run from R0
into R3 and from R5 into R4::

  Region trees, mean early rising arrival (fast corner), ps   (7_clock_tree_global_route.rpt)
    gate_r0/icg       307  148.6
    gate_r1/icg       846  143.3
    gate_r2/icg       871  141.3
    gate_r3/icg      1072  139.6
    gate_r4/icg       166  143.5
    gate_r5/icg       698  144.0

The R5 to R4 difference is only 0.5 ps, so that hop gains little either way. The stage repaired
hold to its margins with 847 buffers, 105 of them on scan paths and 623 at SRAM pins. Chains were
55, 55, 84, 422, 422, 436, 435, 458 (R0 303 then R3), 459, 458, 429 and 428 (R5 268 then R4 160)
flops long.

Route and ECO
-------------

Global routing had no overflow. With global-route parasitics its repair took setup at SS from
-13.9 to +15.9 ps and left hold at +16.0 ps at FF. The router reached 0 violations in its fifth pass (60 min). Once
extracted, setup was +32.5 ps at SS (``trim/lane[0]``'s rounding carry) and hold +10.2 ps at FF on
capture bank 5's ``wd_in[17]``, which lost 15.8 ps of its 26 ps margin from global route to
extraction (14 ps in run full2).

The first sign-off of full3 (flow of ``7a377a1``) found hold under the ECO stage's 11 ps and ran
the hold round (one buffer, +13.5 ps), but failed its electrical check: the QN of
``capture/macro_wdata[64]``, which also feeds the scan input of ``capture/capture_rdata[12]``,
reached 323 to 325 ps at SS on three pins against the 320 ps limit. The repair at global route had
kept the kit's limits on estimates. The ECO stage now counts pins over 300 ps on the extracted
database and sends it through its round with ``repair_design``. That gave one round for slew and
hold together, and the hold round then had nothing to do::

  Routed database: worst setup slack 32.5 ps, worst hold slack 10.2 ps
  Pins over 300 ps of slew: 4
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  ECO: 2 new, resized or moved cells, 2 cells placed anew, 203 nets rerouted
  ECO database: worst setup slack 32.5 ps, worst hold slack 13.5 ps
  Nothing to repair: worst hold slack at or over the margin of 11 ps

The router again visited the whole die for 203 nets and took 32 min. After the round one pin is
still over 300 ps (``output3646/A``, 304.9 ps), inside sign-off's 320 ps.

Sign-off
--------

Run release2's ``make release``, first on ``84e573f``::

  signoff run --record    SIGNOFF PASS tical: 29 passed; not applicable: frozen, antenna, levels, faults, record
                          rebuilt 9 of 9 items passed; runs/signoff.csv unchanged
  signoff step own-checks-selftest failed   (clock report: moved region gate, see above)
  signoff step clock-slew-selftest passed
  signoff step pin-map-selftest passed
  signoff step scan-sim-final passed
  signoff step reset-sim-final passed
  signoff step hold-buffer-count passed

Then again in the same clone at ``a92b8d2`` (no stage ran again)::

  signoff run --record    SIGNOFF PASS tical: 29 passed; not applicable: frozen, antenna, levels, faults, record
  signoff step own-checks-selftest passed
  signoff step clock-slew-selftest passed
  signoff step pin-map-selftest passed
  signoff step scan-sim-final passed
  signoff step reset-sim-final passed
  signoff step hold-buffer-count passed
  signoff run --release   SIGNOFF PASS tical: 30 passed; not applicable: frozen, antenna, levels, faults
                          rebuilt 9 of 9, record 21 of 21

Own checks on the final database (release2)::

  CLOCK REPORT PASS      core_clk 270.4 / 36.0 ps, adc_clk_a 77.6 / 3.8 ps, adc_clk_b 77.2 / 4.7 ps (SS)
    bad inputs:          latency_ps gate_r3/icg 211.7 max 120 FAIL (moved region gate)
                         enable_exception func ctrl/region_enable[4]$_SDFF_PP0_/CLK to gate_r4/icg: ... FAIL
  IDLE POWER PASS        idle_ratio_pct 7.66 max 15 (standard cells 1.6579 of 21.6555 mW)
    bad input:           idle_ratio_pct 17.57 max 15 FAIL (idle window at 16% of the busy rate)
  SLVT SHARE PASS        slvt_share_pct 0.000 max 25 (47,518 cells; 24.999 passes, 25.001 fails)
  UTILIZATION PASS       utilization_pct 48.06 target 48 tolerance 0.13 (bad input: 48.56 FAIL)
  UNLOADED CELLS PASS    cells_without_load 0 of 47,170 (bad input with an old scan_out buffer: FAIL)
  CHECK VIEWS PASS       func SS, TT, FF and shift SS, FF (bad inputs: LEF without a pin, Liberty without an arc)
  CLOCK SLEW             40.9 ps slowest clock pin at SS at global route; a leaf moved 35 um: FLW-0090
  PIN MAP PASS           309 signal pins in 27 groups on the die edges (bad input: acq_run inside the core)
  SCAN SHIFT PASS        12 chains, each flushed after exactly its length; self-test cases all fail
  RESET SIM PASS (gate)  every output known after reset, latency 12 core cycles
  hold-buffer-count      858 in all, scan_path_hold_buffers 111 limit 250 PASS

Release 1.0 and 1.1
-------------------

Figures of release 1.0 are run release1's (equal to run full2's), and those of release 1.1 are run
release2's, whose sign-off record and text views equal run full3's. Sign-off figures come from each run's ``report.json``, clock figures from the clock report
on the final database at SS, hold buffers and cells without a load from ``make hold-buffer-count``
and ``make unloaded-cells`` on each final database, and stage times from ``build/flow/logs``.

================================================ ================== ==================
Figure                                           release 1.0        release 1.1
================================================ ================== ==================
Synthesized cells (after the sweep)              49,769             49,769 (49,210)
Placed instances (sign-off)                      49,164             47,518
Hold buffers, all stages                         1,617              858
  on scan paths (and mixed with scan)            1,111 + 58         108 + 3
  at SRAM pins                                   366                623
  at flop data pins                              4                  1
  mixed, no scan pin                             78                 123
Cells without a load                             473                0
Standard-cell area (sign-off)                    6,357.4 um2        6,248.3 um2
Utilization at the floorplan                     48.00%             48.06%
Die                                              20,284.4 um2       20,175.8 um2
Setup, ``func``, SS / TT / FF                    +42.9 / 305.4 /    +32.5 / 283.3 /
                                                 352.4 ps           337.1 ps
Setup, ``shift``, SS / TT / FF                   +544.6 / 636.3 /   +545.8 / 653.1 /
                                                 683.3 ps           694.1 ps
Hold, both modes, SS / TT / FF                   +37.3 / 22.2 /     +42.3 / 22.8 /
                                                 1.0 ps             13.5 ps
``core_clk`` insertion and skew, SS              293.7, 38.2 ps     270.4, 36.0 ps
ADC clocks insertion and skew, SS                78.4 / 78.1,       77.6 / 77.2,
                                                 5.7 / 5.2 ps       3.8 / 4.7 ps
Idle ratio (standard cells)                      7.38%              7.66%
Full-load power, standard cells (sign-off)       21.70 mW           21.68 mW
Full-load power with macros (sign-off)           54.30 mW           54.28 mW
IR drop, VDD / VSS                               1.61% / 1.51%      1.61% / 1.51%
Wire length                                      222,869 um         243,436 um
Vias                                             471,376            474,178
Synthesis                                        4.3 min            3.9 min
Global placement                                 17.0 min           15.3 min
Clock tree and repair                            11.5 min           10.0 min
Route                                            70.5 min           64.8 min
ECO round and hold round                         4.3 min            46.1 min
================================================ ================== ==================

Release 1.0's stage times are from its release run beside a CI trial and a probe, release 1.1's
from run release2, beside a CI trial for its first 22 minutes (its ECO round took 33.8 min in run
full3). Release 1.1 has 1,058 fewer hold buffers on scan paths and
257 more at the SRAM pins. Its wire length grew by 20,567 um (9%). We put that down to the chains,
since each region's flops are spread across the core, but it was not measured net by net. Its ECO
round adds 30 to 45 minutes to a build.

The layout picture of run release2's final database is ``runs/img/routed_release2.png``, and
excerpts of its logs are in ``runs/release2_excerpts.txt``.

What failed on the way, and what was not checked
------------------------------------------------

The clock stage's first attempt failed its slew check and the first sign-off its electrical check,
as above; both were mended in the flow, not waived. The release run's first pass failed the clock
report's bad input, which was made harder, as above. The release run's stages were built from a
clean checkout of ``84e573f``; ``a92b8d2`` was not itself built from an empty ``build/``, and rests on
its stage keys being equal to ``84e573f``'s, which ``make`` checked. The hold buffer count is a report, not a gate:
``make hold-buffer-count`` prints its verdict against 250 and fails only when it cannot run. The
direction of the joined chains is a setting read from one clock stage; the flow does not check that
a later run keeps the same order. The DRC deck ran on the windows that the command draws, and its
15,054 markers in classes that the stock blocks also break were not judged one by one. The SRAMs
are black boxes with typical-only timing views, so timing, power and IR figures that touch them are
estimates.
