Run lp7: release 1.5, the short-reset repair
============================================

Release 1.5 is release 1.4's flow (``lowpower/``) on release 1.2's function with the repair of
short ``rst_n`` pulses (``eco/short_reset/``). Run lp7 built it to GDS in the working build on 8
threads from an empty ``build/low_power``, beside run release7 (release 1.4 from a clean clone)
for its first 90 minutes, with the flow of ``28bb695``. It is not a release: sign-off's own checks
pass, but the cell power misses its target and the clock misses two of the project's own budgets
(see Results).

The fault
---------

After a ``rst_n`` pulse shorter than about 2.5 ns with ``acq_run`` high, releases 1.1 to 1.4 can
restart the channel on FIFO entries written before the reset. The write-pointer synchronizers in
``core_clk`` and the previous-pointer registers that the start check compares them with have no
reset, and the core leaves reset on the second ``core_clk`` edge after ``rst_n`` rises, so for a
short pulse they still hold pointers sampled before it. The start check took the drop from the
old pointer to the writer's reset value as the writer running, and the start loaded read pointers
``READ_OFFSET`` behind a pointer of 0 or 1, which wrapped to entries 62 and 63. A stale marker then
paired with a live one, and every valid vector carried two different input vectors in its two
halves (lane 0 = 441 with lane 4 = 440, and so on) with ``LOCKED`` set and ``SLIP`` clear.

The repair compares the synchronized pointers only from the sixth ``core_clk`` edge after ``rst_n``
rises. From the third edge on every sample shows the writer since its own reset, because each
ADC-side writer takes its reset value on its first edge after the rise, within one period, and
the pointer at an edge is the sample of two edges before and the previous one that of three. A
start then loads pointers of at least 2, so a read pointer at most two entries behind never
reaches an entry written before the reset. With ``acq_run`` held high ``STATUS.RUNNING`` now reads
1 from the sixth edge after ``rst_n`` rises (the third or fourth before the repair). The register
port's synchronizers needed no change: a short-pulse scenario with accesses in flight and in the
first cycles after either reset passes on both RTLs.

The bench's ``reset_core`` run now goes on into ``short_reset`` (720 pulses of 0.21 to 2.0 ns at
``READ_OFFSET`` 0 to 2, four ADC phase pairs and four pulse positions, every output checked
against the model and its latency), and ``reset_apb`` into ``short_reset_apb``. On release 1.2's
RTL the first of them fails::

    reset_core,short_reset FAIL  BENCH FAIL first valid vector launched at 9254.500 ns matches none
      of the 5 vectors that may follow a marker pair (first 9233: expected 543 521 -579 -1802 -22
      -471 125 2047, got -1717 1654 -293 -262 332 -2048 81 -138) (9254.750 ns, test short_reset)

On the repaired copy all twelve runs pass, and ``signoff run signoff/tical_low_power.toml --only
lock,design,bench,mutants`` passes, with 28 of 30 mutants and 18 of 20 control mutants caught (bars 26 and 14); the four survivors are those of release 1.4's sign-off in run release7.

The clock stage on the new netlist
----------------------------------

The repaired netlist has a few more cells in R0, and placement moved R0's flops into two groups
at the west and east ends of the die, 145 um apart, with its gate at the south edge in the
middle. The clock stage then failed its own slew check at global route (``[ERROR FLW-0090] 0
clock pins and 1 tree nets pass 60.0 ps of slew``): the branch passes moved R0's root buffer onto
the east group (the median of two loads was the upper one), split it, and hung the long wire on
the gate's driver, at 128.6 ps. Three changes in ``lowpower/cts.tcl`` cure it:

- the median of an even count of loads is the mean of the two middle ones, so a buffer of two far
  loads stands between them;
- a driver of at most four loads is sized up where it stands, and at the largest size each of its
  loads is fed through a repeater halfway along, all of them so that its branches stay equal;
- the first branch run takes up to eight passes, since only the padding after it balances the
  branches. With repeaters added in the second run R0 stood 15 ps later than the other regions
  and the ``core_clk`` skew was 89.1 ps at global route.

Power recovery after the clock stage then ended 0.03 ps under its start of +13.0 ps and stopped
(``FLW-0061``): a resize is judged by the slack through its own cell, but its pins also load other
nets. ``lowpower/recover.tcl`` now takes whole rounds back, the last first, until setup is at its
bound again; in run lp7 it took back round 3 (103 cells).

Results
-------

``signoff run signoff/tical_low_power.toml`` (without ``--record``, into
``build/low_power/signoff/lp7``) on run lp7's final database passed 28 checks. It failed
``rebuilt``, since no views of run lp7 were written, and ``record``, whose figures are run lp6's:
50,909 cells from synthesis against 49,844, 1,956 excepted endpoints against 1,952, and four new
bench figures not yet recorded. The project's own macro offset check failed on two budgets::

    macro_offset_ps coef/memory/ram/clk -15.1 min -5 max 45 FAIL        (FF)
    flop_spread_ps core_clk 48.5 max 40 FAIL                            (SS)

.. list-table:: Run lp7 against release 1.4 (run lp6 and run release7)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4
     - Run lp7
   * - cells from synthesis
     -
     - 49,844
     - 50,909
   * - floorplan utilization
     - 48%
     - 48.18%
     - 48.60%
   * - standard-cell power at full load (TT)
     - at most 19.642 mW
     - 19.609 mW
     - **19.902 mW, 91.2%, missed**
   * - total and macro power
     -
     - 52.202 and 32.593 mW
     - 52.491 and 32.589 mW
   * - setup at SS (``func``, ``shift``); hold at FF
     - at least 0; at least +8 ps
     - +27.4 and +565.0 ps; +13.8 ps
     - +46.6 and +560.2 ps; +12.6 ps
   * - ``core_clk`` flops at SS: spread; skew with the SRAMs
     - at most 40 ps; at most 80 ps
     - 37.5 ps; 56.5 ps
     - **48.5 ps, missed**; 72.0 ps
   * - SRAM clocks ahead of the median flop
     - -5 to 45 ps at SS and FF
     - 13.1 to 35.9 ps
     - coefficient SRAM -4.3 ps at SS, **-15.1 ps at FF, missed**; the others 2.0 to 30.9 ps
   * - static IR drop
     - at most 3%
     - 1.60%
     - 1.60%
   * - wire length
     -
     - 206,256 um
     - 209,187 um

``make lp-own`` passed 17 of its 18 steps and failed ``lp-macro-offset`` on the two budgets above.
Among the passed: 421 hold buffers (limit 430) with 115 on scan paths (limit 250), standby at
1.431 mW of standard cells (limit 1.663 mW) with an idle ratio of 7.20%, no SLVT cell, the scan
shift simulation of the 12 chains, the reset simulation, and the drop-in check on the final
database.

The cell power rises with the netlist. The repair itself adds 34 cells to the sequencer, but
synthesis of the repaired copy mapped the untouched skew lanes with about 130 more cells each and
the trim lanes with about 17 more, so the new netlist holds 82.6 um2 more of cells. A repair that
leaves the rest of release 1.2's netlist as it is, spliced in by register name as release 1.2's
ECO did, would avoid that.

The two clock misses come from routing. From global route to extraction the region trees got 25
to 28 ps faster, but R4's (the capture banks) only 8 ps, so its flops end up to 35 ps after the
median flop at SS. The coefficient SRAM is fed from R5's gate driver over 150 um of wire, and R5's
gate carries two padding buffers where release 1.4's carried one, so that SRAM ends after the
median flop at FF, where the wire's share of the delay is largest. The clock trim only delays
early SRAM clocks, and neither miss can be mended by it.

Not done
--------

- No views of run lp7 were written or committed, and ``views/low_power/`` still holds release
  1.4's of run lp6. Sign-off ran without ``--record``, and ``runs/signoff.csv`` still holds run
  lp6's figures.
- Release 1.5 is not made, and ``make release`` at this commit would fail on the power comparison
  and the macro offset step.
