Tomtit-TICAL design review
==========================

Before design work began, the plan was checked against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that could be shown with a failing
case are kept. Findings 1 to 11 came from that check and 12 to 15 from a second reading of the plan.
Findings 16 to 20 came from a review of the release 1.1 plan (chains by clock region, a sweep of
cells without a load, and hold margin at the memories), findings 21 to 24 from a review of the
release 1.2 plan (the over-range flags, made as a functional ECO on the release 1.1 database),
findings 25 and 26 from a review of the release 1.3 plan (the 1,125 MHz speed grade), and findings
27 to 30 from a review of the release 1.4 plan (power recovery at 1 GHz).
The plan (Tomtit-TICAL design plan) and the specification (Tomtit-TICAL interface) carry the fixes
below.

The last column gives the result of the covering run on the RTL of the current commit, or "not
run yet".

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 32 8 30 16 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - 1
     - R0's enable register sits behind R0's own gate. If it powers up at 0, nothing clocks it
       again and ``rst_n`` cannot set it. A reset during a load closes R5 after one edge. The region
       then misses its synchronous reset, and the loader later resumes at word 6 of a new set.
     - high
     - Each gate's enable is its register ORed with the core reset, which asserts without a clock.
       The enable registers reset to R0 open and the rest closed. R0 closes only in standby, which
       only ``rst_n`` ends.
     - four-state reset simulation, ``reset_core``
     - held: four-state reset simulation passes on the synthesized netlist, and its broken copy without the reset term fails (RTL simulation cannot show this finding). Sign-off's gate simulation passes on the synthesized and final netlists from three random starts and from all ones (run full1)
   * - 2
     - ``rst_n`` alone clears the core's acknowledge while the request toggle is set, and the last
       transfer is replayed. ``presetn`` alone clears the request while the acknowledge is set, and
       a phantom access to address 0 runs. A long ``rst_n`` holds ``pready`` low throughout.
     - high
     - Each reset is seen in the other domain. While the core is in reset or standby, core-side
       accesses end with ``pslverr`` at once. Both toggles restart equal after either release.
     - ``reset_core``, ``reset_apb``
     - held: ``reset_core`` and ``reset_apb`` pass
   * - 3
     - ``x = 2047``, ``offset = -3``, ``gain = 2048``. The difference 2050 needs 13 bits and wraps
       to -2046 in a 12x12 multiply, and a signed 12-bit gain reads unity as -2048. Truncation in
       one place and rounding in another give 1 LSB mismatches against the model.
     - high
     - The 13-bit difference is multiplied by the zero-extended gain as a 13x13 signed product,
       then 1024 is added, the sum shifted right by 11 and saturated. Model and RTL use this one
       rule.
     - ``trim``
     - held: ``trim`` passes bit for bit against the model's cases
   * - 4
     - With RVT clock cells the path to R0's north-east sinks is about 370 ps at SS (trunk 100,
       gate 41 to 51, two 80 um M5 segments 120, branch 47, leaf 67), over the 350 ps limit.
     - high
     - Trunk, gates and tree buffers are LVT (about 310 ps on that path), the clock routes on M5
       and M6, and every tree is balanced to a common target near 300 ps.
     - routed clock report
     - held: ``core_clk`` insertion 293.7 ps and skew 38.2 ps at SS after routing, gates 31 to 94 ps from the pin (run full2, clock report)
   * - 5
     - Stop with the write pointer at 10 and stay idle for 1,000 cycles. At restart the
       synchronized pointer still reads 10, the read side starts about 40 entries behind and the
       latency passes 40 cycles. After 1,022 idle cycles the read overtakes the write. Near the
       synchronizer's capture window the distance alternates between ``D`` and ``D+1``, and a
       window of ``D`` alone flags a slip in a quiet run.
     - medium
     - The write-pointer synchronizers and the slip monitor sit in R0, which stays clocked while
       the channel is stopped. A slip is flagged only outside ``D-1`` to ``D+1``.
     - ``startstop``, ``phase``
     - held: ``startstop`` and ``phase`` pass, slip flag clear
   * - 6
     - At ``TAPS`` 4, with ``V`` the first vector trimmed with a new set, output ``V`` lane 1 uses
       lane 7 of ``V-1`` (old trim), and output ``V-1`` lanes 6 and 7 use lanes 0 and 1 of ``V``
       (new trim) under old taps. A model that swaps all at once differs by about 2 LSB. Offset
       and gain used a cycle apart also straddle a single copy.
     - medium
     - The swap is defined per sample. Each value is copied at the stage that uses it, outputs
       ``V-1`` and ``V`` are named as transitional, and the model follows the same rule.
     - ``swap``
     - held: ``swap`` passes bit for bit across the swap
   * - 7
     - Firmware arms capture, capture is done after 512 cycles, firmware clears the arm and reads.
       R4 is closed and the reads are never clocked. Arming while stopped fills all 512 entries
       with one frozen vector.
     - medium
     - R4 stays open while capture is armed and not done, or while an APB capture access is in
       flight. Capture writes only valid aligned vectors.
     - ``capture``
     - held: ``capture`` passes, 1,536 words
   * - 8
     - Output ``k`` needs lanes 0 and 1 of vector ``k+1``, which in that cycle exist only in the
       trim output register. A register on the forward buses would add a cycle to every lane and
       take the worst latency past 15 at the offset cap.
     - medium
     - One look-ahead cycle is kept. The forward buses are budgeted inside the first multiply
       stage (about 200 ps of some 800 ps), and the backward taps come from a copy registered in
       the receiving band.
     - placed timing run record, wrap-bus paths at SS; closing run record, wrap-bus slack routed
     - held: wrap buses +162 ps at SS at placement (run pl3), and +147.7 ps setup at SS and
       +120.6 ps hold at FF on the routed database, 105 ps above the block's worst setup path
       (run full2)
   * - 9
     - 10,000 busy cycles and 5,000 idle cycles at the 15% limit average to 72% of full load, so a
       true static drop of 3.5% reads as about 2.5%.
     - medium
     - The workload marks its busy window with FIGURE lines. Power and IR at sign-off use that
       window, and the idle ratio keeps its own.
     - ``workload``, sign-off IR on the busy window, idle-power ratio script
     - held: sign-off power and IR use the busy window 2,092.5 to 7,101.5 ns (54.4 mW, IR 1.61% on VDD), and the idle ratio is 7.58% from its own windows (run full1)
   * - 10
     - The FIFOs block M1 to M4 over 28 um of the west edge each, and M5 and M7 run vertically.
       A default M4 pin in front of a FIFO lands on its obstruction, and only M6 can run east over
       it.
     - low
     - ADC pins go on M4 where the edge is free and on M6 in front of a FIFO.
     - floorplan rule check in CI, global route overflow at the west edge
     - held: floorplan check passes in CI, global route of run full1 has no overflow on any layer, and sign-off's routing check passes
   * - 11
     - If 4 taps synthesize to 26,000 instances and 5 taps to 32,500, the count rule picks 5 and
       the taps drop from Q0.15 to Q0.11.
     - medium
     - None as proposed. Fixing ``TAPS`` at 4 was not taken, because the requirements accept 3 to
       5 taps and set the matrix size, which leaves the choice to the count. The Q0.11 trade at
       ``TAPS`` 5 is stated in the specification, and model, bench and documents take ``TAPS`` as
       a parameter.
     - first synthesis run record (count and ``TAPS``), every bench run at the chosen ``TAPS``
     - held: run syn1 chose ``TAPS`` 3 and the bench passes at it
   * - 12
     - The channel starts after half-bank A's marker of a frame has been read but before B's. With
       the earlier half-bank held until the markers coincided, A waited for the next frame and the
       half-banks were paired a full marker period apart.
     - high
     - Both sides run while the markers are compared. A marker is paired only with a marker on
       the other side within one cycle and is otherwise discarded. The marker period is at least
       4 vectors.
     - ``phase``
     - held: ``startstop`` start sweep passes
   * - 13
     - The first valid output's lane 1 needs lane 7 of the vector before it, and the last valid
       output's lanes 6 and 7 need lanes 0 and 1 of the vector after it. Neither vector was
       defined, and model and RTL could disagree at every start and stop.
     - high
     - The alignment vector before the first valid vector and the vectors after the last are real
       samples, used only as tap inputs.
     - ``startstop``
     - held: ``startstop`` passes with real neighbours checked
   * - 14
     - An ``rst_n`` pulse shorter than a ``pclk`` period clears the core side of the handshake but
       is never seen in ``pclk``. A waiting access gets no answer and ``pready`` stays low.
     - high
     - ``rst_n`` is captured asynchronously in ``pclk``. A waiting access ends with ``pslverr``,
       and core registers answer ``pslverr`` until the ``pclk`` side has seen the core out of
       reset.
     - ``reset_core``
     - held: ``reset_core`` 5 ns pulse case passes
   * - 15
     - ``CONFIG`` was held in ``pclk`` and treated as static in ``core_clk``. A ``presetn`` or a
       write close to a start changes ``READ_OFFSET`` while the core samples it, and the two read
       sides can take different offsets.
     - medium
     - ``CONFIG`` is held in core registers, written through the handshake and only while the
       channel is stopped. ``READ_OFFSET`` is copied at the start, and ``presetn`` cannot disturb
       a running channel.
     - ``apb``, ``reset_apb``
     - a fault found and fixed: a ``CONFIG`` write on the very edge that started the channel was accepted while the start copied the old offset. The channel now counts as running from that edge. The ``apb`` sweep of 364 write and start timings and ``reset_apb`` pass
   * - 16
     - Synthesis ties the 12 ``scan_out`` bits to one tie net and buffers each port, so each
       buffer has a load at synthesis. Stitching moved each port to its ``test_mode`` gate and
       deleted only tie cells on the old net, and the tie sits before the buffer, so every build
       ended with 12 ``BUFx2`` cells driving nothing.
     - high
     - Stitching also removes the old driver of each ``scan_out``, and its tie once that has no
       load.
     - unloaded-cell report on the final database, with a database that keeps one such buffer
       as its bad input
     - held: in run full3 stitching removed the 12 ``BUFx2`` and their ``TIELOx1``, and the unloaded-cell report finds no cell without a load among 47,170 on the final database. It fails on the copy with one old ``scan_out`` buffer left in (``make unloaded-cells-selftest``). On release 1.0's final database it lists the 473 known cells
   * - 17
     - The sweep takes the fixed outline below 48%. Release 1.0's core, 198.18 x 99.09 um, holds
       the swept netlist at 47.80%, outside the half row that the utilization check allows, so
       ``make signoff`` would fail.
     - high
     - The outline is derived again at 48% from the swept netlist, in the same 2:1 shape, with
       the die-area goal still met. The new abstract and pin map go to the chip team with the
       release.
     - utilization check at the floorplan, floorplan rules in CI
     - held: the swept netlist (6,109.5 um2 of cells) sits on a 197.64 x 98.82 um core at 48.06% at the floorplan, within the 0.13% that half a row allows. The die is 20,175.8 um2 against the 20,290 um2 goal, and the floorplan rules pass in CI (run full3)
   * - 18
     - A hold target of +8 ps at FF in one ECO round can fail at the round's own margin. Full1's
       round repaired to 10 ps on estimates and ended at +7.1 ps once extracted, and a setup or
       slew repair in the ECO stage followed by the hold round is full1's two-round path again.
     - high
     - The hold round's margin is 8 ps plus the largest loss from estimate to extraction on
       record, with its reason. The target is judged after the ECO stages, and any second round
       gets its reason.
     - sign-off hold at FF in both modes on the release run, the run record's ECO log
     - held: the ECO stage's hold margin is 11 ps (8 ps plus full1's 2.9 ps, rounded up). In run full3 the route left +10.2 ps at FF on capture bank 5's write data. One ECO round ran, for slew as well as hold, and ended at +13.5 ps in the flow's extraction, so the hold round found nothing to do. Sign-off hold at FF in run full3: +13.5 ps in both modes
   * - 19
     - Chains of at most 500 flops inside one region need 1 + 2 + 2 + 3 + 1 + 2 = 11 ``core_clk``
       chains (R0 303, R1 844, R2 871, R3 1,072, R4 160, R5 697 flops), and only chains 3 to 11
       carry ``core_clk``.
     - high
     - Exactly two chains join two regions, each crossing once from the region whose clock
       arrives later into the one whose clock arrives earlier, chosen from the clock stage's
       figures. Repair buffers what remains.
     - scan shift simulation, hold buffers on scan paths counted on the final database by
       endpoint class
     - held: in run full3 chain 7 runs from R0 into R3 and chain 11 from R5 into R4, each crossing once (clock stage at FF: R0 148.6 ps after R3 139.6 ps, R5 144.0 ps after R4 143.5 ps). In run release2 the scan shift simulation flushed each of the 12 chains in exactly its length. The final database has 111 hold buffers on scan paths, against 1,169 in release 1.0
   * - 20
     - ``make hold-buffers`` compared the databases before and after the clock stage's repair
       only. If the flop margin falls there, scan-hop repair moves to the route and ECO stages,
       which the count never saw.
     - medium
     - Hold buffers of every stage are counted on the final database, by endpoint class.
     - ``make hold-buffer-count`` on the release run's final database
     - held: ``make hold-buffer-count`` files the hold buffers of the clock, route, ECO and hold ECO stages on the final database by endpoint class. Run full3: 858 in all, 111 on scan paths (105 from the clock stage, 6 from the route stage)
   * - 21
     - Full-scale input, channel running, ``rst_n`` low for 0.5 ns: R1 gets two edges in reset.
       ``raw_valid`` resets, but the trim stage's valid pipeline has no reset and still shows 1
       when R1 closes. A trim detect register would capture 1 at the second edge and hold it, so
       ``TRIM_OVER_RANGE`` would be set from the third edge on, after the reset cleared it, and a
       clear could not remove it. A detect register with only a reset samples the frozen valid
       again at the next start, before lock.
     - high
     - The trim detect register is reset by the core reset and cleared by ``load_all`` like the
       trim stage's flags, and R0 takes it only while the channel is locked or draining.
     - ``flag_states`` (patched bench): 0.5 ns ``rst_n`` at full scale across a core edge and
       between edges, flags read after the reset and across the next start
     - held: ``flag_states`` passes on the patched RTL, with both flags 0 after each short reset and after the next start and lock, and set by the first full-scale valid vector (sign-off's ``bench`` of the ECO configuration, 18 of 18, and its ``gatesim`` on the final netlist, 24 of 24, in runs eco7 and release5)
   * - 22
     - The ``COMMAND`` check in the ``pclk`` side now tests ``pwdata[5]``, so the gates of the
       old check, and the old cones of the core's read data bits 7:6, are removed. The frozen
       check's placement kind fails on any start cell moved or removed, and an exception list of
       new flops and fill alone misses them.
     - medium
     - The ECO script writes the name of every start cell that it removes, and each is listed
       under ``except`` with the reason that the patch replaced it.
     - the ECO configuration's ``frozen`` check in the release run, and ``make eco-frozen-except``
     - held in runs eco7 and release5: the insertion removed 99 start cells and listed them, and ``make eco-frozen-except`` and sign-off's ``frozen`` check (8 of 8) passed with exactly those and the 4 new flops excepted, with no start cell moved or resized
   * - 23
     - Release 1.1's ECO stage destroys every net of every cell within 2 um of a placed cell to
       avoid DRT-1231: 203 nets for 2 cells in run release2, 1,221 for 31 cells in probe hold1.
       100 to 200 new cells over R1, R0 and the ``pclk`` logic would pass 950 nets, 2% of the
       start database's.
     - medium
     - Only nets whose pins changed lose their wires. Nets that DRT-1231 names are destroyed on a
       retry and count against the 2%.
     - ``nets_rerouted`` of the ECO configuration's ``frozen`` check, and the ECO route log's
       retries
     - held in runs eco7 and release5: 713 nets with changed pins, 46 held wires that met new cells and 12 nets that the router named were routed, the repair stage routed one more, and sign-off counts 871 nets rerouted against the 961 that 2% allows
   * - 24
     - R0 holds 13 two-stage synchronizers, each stitched first stage then second stage. A new
       flop inserted at the nearest hop may land between the two stages, so that the first stage
       feeds two flops and the crossings check fails.
     - medium
     - New flops join only between the stitch's chain units, never between a flop and the second
       stage behind it.
     - sign-off ``crossings`` on the ECO database in both modes, scan shift simulation with the
       new chain order
     - held in runs eco7 and release5: the four new flops joined chains between units (none next to a synchronizer), sign-off's ``crossings`` passed (9 of 9), and the scan shift simulation flushed each of the 12 chains (55 to 461 flops) in exactly its length
   * - 25
     - The floorplan rule allows 48% within half a row (47.87 to 48.13% on the 19,530.8 um2
       core). Synthesis maps against the SDC's period, so a netlist mapped again for 888.9 ps
       moves its area by more than the few um2 that the fixed outline leaves, and either the rule
       or the drop-in outline fails.
     - medium
     - The grade starts from release 1.2's synthesized netlist (the frozen script at the 1 GHz
       mapping target), and every timing lever acts after synthesis. A change of synthesis
       setting becomes a job of its own.
     - the floorplan rule check and the drop-in check on the grade's floorplan in CI, and the
       grade's netlist equal to release 1.2's synthesis output
     - partly held in run g1125a: the grade's netlist is release 1.2's (equal SHA-256 in the
       synthesis copy's log), and the outline, pins, pin order, layers and macros equal release
       1.1's (drop-in check, CI). The utilization misses: release 1.2's netlist has 6,132.9 um2
       of cells, 23.4 um2 more than release 1.1's rather than the review's 10 um2, so the
       floorplan starts at 48.18%, 0.05 points over the window. It stands as a listed miss
   * - 26
     - At placement the enable registers and the region gates are clocked at the same ideal edge.
       Once the tree is built the registers are clocked at about 270 ps and the gates at 31 to
       57 ps, so every enable path loses 213 to 239 ps, and a placement trial that counts them
       misjudges the grade.
     - low
     - Gate enables are left out of the placement trial's failing-endpoint count and judged at
       the clock stage.
     - the grade's clock report (gate-enable slack at SS, no exception) on the clock stage and on
       the final database
     - held in run g1125a: the SLVT stage after placement leaves gate enables out of its count
       (none failed there in any case), and the clock report on the final database passes every
       gate enable with no exception (worst 268.6 ps at SS in ``func``, and 239.4 ps in the clock report on the clock stage's database)
   * - 27
     - A leakage target of half of release 1.2's cannot be met, and a swap from LVT to RVT saves
       nothing. Each of the nine macro views leaks 128.9 uW, 1.16 mW in all at every corner,
       while the standard cells leak about 10 to 20 uW at TT, so the swap saves about 0.01 mW,
       under 1% of the 1.66 mW standby figure.
     - high
     - Leakage is not a lever at TT: release 1.4 makes no Vt swap, and the cells' leakage from
       sign-off's per-instance power, macros left out, is reported at TT and SS beside release
       1.2's.
     - the breakdown of both releases' per-instance power (``make power-breakdown``), and
       ``make power-compare-selftest`` with a bad input that counts a macro as a cell
     - held in run lp6: no Vt swap and no SLVT cell; the cells leak 0.0260 mW at TT and 0.2642 mW at SS against release 1.2's 0.0270 and 0.2762 mW (``runs/lp6_power.txt``), and ``make power-compare-selftest`` fails on a macro counted as a cell (CI)
   * - 28
     - The full-load baseline was wrong and release 1.2's split was not on record. Taking 54.42 mW
       less the 19 mW that the limits add for the macros leaves 35.4 mW for the cells, whose 90%
       release 1.2 already meets; sign-off's own split for release 1.1 was 21.68 of 54.28 mW.
     - medium
     - One sign-off power run on release 1.2's final database, its figures committed, and every
       power target stated as a number from it.
     - ``make power-compare`` of the two sign-off reports, which fails when a figure is missing
       (``make power-compare-selftest``)
     - held: run r12_power put release 1.2's cells at 21.825 mW, so the target is 19.642 mW, and run lp6 drew 19.609 mW (89.8%); the comparison fails on a missing figure (``make power-compare-selftest``, CI)
   * - 29
     - Power recovery on the routed database is bounded by setup slack alone. An RVT or smaller
       driver is about 22% slower at SS, so a net near 262 ps passes 320 ps of slew while its
       path has hundreds of picoseconds of setup, with the ECO stage's setup margin at 0 ps and
       an estimate-to-extraction loss of 2.9 ps on record.
     - medium
     - A routed power stage keeps every slew under 300 ps and every capacitance within its limit,
       keeps setup above the 2.9 ps loss, leaves clock cells and gates alone, and is extracted
       and timed before the ECO stage.
     - sign-off's electrical and setup checks on the final database; the stage seen to refuse a
       resize that breaks slew
     - not held: no routed sizing stage was built, since sizing by slack saved about 0.03 mW at placement (runs lp1 to lp3), so the refusal test does not exist; sign-off's ``electrical`` and ``slack`` checks pass on run lp6's final database
   * - 30
     - The leaf lever and the SRAM clock offset share one 80 ps skew budget. Paying the 26 ps
       hold margin at the SRAM pins by clock alone needs about 35 ps at FF and 59 ps at SS, and
       with a flop spread of 60 ps the skew is about 85 ps.
     - medium
     - The budget at SS is split between the flops' spread and the SRAMs' offset, derived at FF
       and checked at SS; port registers keep sign-off's 30 ps from the mean arrival.
     - the clock report at SS and FF on the final database with each SRAM's offset from the median
       flop and the flops' spread (``make macro-offset``)
     - held in run lp6: at SS the flops spread over 37.5 ps (budget 40) and the SRAMs lie 23.4 to 35.9 ps ahead of the median flop (budget 40), skew 56.5 ps; at FF 26.1 ps and 13.1 to 21.8 ps, skew 37.0 ps (``views/low_power/tical_clock_trunk.txt``). Routing had moved FIFO a's read clock to 63.5 ps, and the clock trim after the hold round brought it to 27.7 ps
