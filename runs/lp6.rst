Runs lp5 and lp6: release 1.4 built for the record
====================================================

Release 1.4 places and routes release 1.2's synthesized netlist anew at 1 GHz on release 1.1's
outline, pins and macros for the chip's power budget (``lowpower/``), with the settings chosen
in runs lp1 to lp4 (``runs/lp_trials.rst``): a placement density of 0.70, scan chains ordered
by placement within each region, leaf clusters of 20 sinks within 25 um, SRAM clocks early by a
planned offset of their region trees, and power recovery by slack after placement and after the
clock stage. Both runs are in the working build on 8 threads. None of their databases is the
release: release 1.4 is made by one ``make release`` in a clean clone, which this record does
not contain (see "Not done" below).

Run lp5: from an empty folder
-----------------------------

Run lp5 is ``make lp-final NUM_CORES=8`` from an empty ``build/`` on a new machine, at commit
``4727223``. CI ran beside it during global placement, which took 1,132 s against 835 s in the
same build alone the session before.

.. list-table:: Stage times of run lp5 on 8 threads (s, ``build/low_power/flow/logs/times.txt``)
   :header-rows: 1

   * - global place
     - stitch
     - detail place
     - recovery
     - clock tree
     - recovery
     - route
     - ECO
     - hold ECO
     - clock trim
     - final and GDS
   * - 1,132
     - 65
     - 38
     - 323
     - 753
     - 166
     - 2,712
     - 80
     - 1,537
     - 1,530
     - 30

Power recovery after placement resized 1,438 cells (37 refused for slack and 37 for slew), with
setup at SS unchanged at +24.8 ps on ideal clocks. After the clock tree it resized 150 cells (77
refused for slack and 120 for slew) and setup went from +26.7 to +29.6 ps, with hold at FF at
+16.0 ps before and after. The clock stage inserted 395 hold buffers, the route stage 12 and the
hold ECO 3.

The clock trim then delayed the SRAM clocks that routing had left more than 38 ps ahead of the
median ``core_clk`` flop at SS. It counted on the timer's figure after each delay buffer, and
put in 7 buffers (2 at capture bank 0, 4 at FIFO a's read clock, 1 at FIFO b's). Once routed and
extracted, FIFO a's read clock lay 9.8 ps behind the median flop at SS and 5.3 ps behind at FF,
outside the offset check's 5 ps tolerance, and bank 0 only 6.5 ps ahead at SS: the views stage
failed ``MACRO OFFSET FAIL: late SRAM clock at fifo_a/regfile/rclk``. A probe on the database
before the trim found the cause: estimating the new buffer's input net throws away that net's
extracted wire, so the first buffer made the clock 13 ps earlier in the timer's eyes where it
made it 18 ps later once routed. From the three SRAMs, one BUFx2 in the chain costs 18.2 to
19.6 ps at SS and 9.1 to 10.8 ps at FF once extracted.

Sign-off's power check alone on run lp5's final database (``signoff run
signoff/tical_low_power.toml --only power``) gave ``power_mw=52.205`` and 19.611 mW of cells,
89.9% of release 1.2's 21.825 mW.

Run lp6: the trim planned from extracted offsets
------------------------------------------------

Run lp6 keeps run lp5's databases up to the hold ECO, whose scripts and inputs did not change,
and runs the clock trim again on the hold ECO's output (``9_eco_hold_before_trim.odb``) with the
recipe of the hold ECO stage's last step, then the final stage and the views through make. The
trim now counts its buffers from the offsets on extracted parasitics before any edit, with
18 ps a buffer at SS and at most 11 ps at FF, and keeps at least 0 ps of offset at FF
(``lowpower/clock_trim.tcl``, ``lowpower/settings.mk``). Its first attempt at ``32b12b6`` left
the net from the new delay buffer to bank 0's clock buffer without a wire: the buffers went in
before the incremental global route began, and neither cell moved afterwards, so that net got no
guide. The views stage's offset check stopped on it (``clock cells without parasitics``), and
the project's own check of nets without a wire (``lowpower/routed_nets.tcl``) fails on that
database::

    routed nets self-test: the routed database already has 1 nets without a wire: clock_trim_0_out

At ``cbc9bed`` the incremental route starts before the buffers go in, and the trim stage stops
on any net of two or more pins without a wire. Its second attempt put in 4 buffers, as
planned:

.. list-table:: SRAM clocks before and after the trim of run lp6 (ps ahead of the median flop)
   :header-rows: 1

   * - SRAM clock
     - buffers
     - SS before
     - SS planned
     - SS after
     - FF before
     - FF after
   * - capture bank 0
     - 1
     - 42.8
     - 24.8
     - 25.3
     - 23.3
     - 15.5
   * - FIFO a read
     - 2
     - 63.5
     - 27.5
     - 27.7
     - 33.4
     - 15.5
   * - FIFO b read
     - 1
     - 45.1
     - 27.1
     - 25.5
     - 28.6
     - 17.8

The other six ``core_clk`` SRAMs kept their offsets (23.4 to 35.9 ps at SS, 13.1 to 21.8 ps at
FF). The trim's hold repair found no violation, 4 cells were placed anew and 61 nets routed
again with no violation, and every net has a wire. The extracted database then had +27.4 ps of
setup in ``core_clk`` at SS and +12.7 ps of hold at FF.

Clock figures on the final database (views stage, ``views/low_power/tical_clock_trunk.txt``):

- ``core_clk`` at SS: insertion 271.6 ps, skew 56.5 ps with the SRAMs in it; the flops spread
  over 37.5 ps (budget 40) and the SRAMs lie 23.4 to 35.9 ps ahead of the median flop (budget 40,
  with 5 ps of tolerance either way). At FF: skew 37.0 ps, flop spread 26.1 ps, SRAM offsets
  13.1 to 21.8 ps.
- The FIFO write clocks lie 53.8 and 53.1 ps ahead of their ADC flops at SS, and the ADC clocks
  have 105.4 and 103.7 ps of insertion and 56.0 and 54.3 ps of skew with them.
- The region gates see the clock 31.1 to 77.3 ps after the pin, and the gate enables have 313.0 ps
  of setup slack at SS or more in ``func``, with no exception.

Sign-off
--------

``make lp-signoff`` at ``64f8bb4`` ran ``signoff run signoff/tical_low_power.toml --record`` with
the committed views and gave ``SIGNOFF PASS tical_low_power: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, with setup +27.4 ps at SS, hold +13.8 ps at FF, IR drop 1.60%
(VDD) and 1.51% (VSS), 206,256 um of wire and 6,083.5 um2 of cells. ``make power-compare`` on
that run (``runs/lp6_power.txt``):

.. list-table:: Standard-cell power, sign-off at TT in ``func`` over the busy window (mW)
   :header-rows: 1

   * - Figure
     - release 1.2 (r12_power)
     - run lp6
     - ratio
   * - ``power_mw`` less ``macro_power_mw``
     - 21.825
     - 19.609
     - 89.8%
   * - clock network
     - 4.110
     - 2.467
     - 60.0%
   * - sequential
     - 5.874
     - 5.611
     - 95.5%
   * - combinational
     - 11.840
     - 11.531
     - 97.4%
   * - hold buffers (858 and 410)
     - 0.205
     - 0.038
     - 18.5%
   * - leakage at TT and SS
     - 0.0270, 0.2762
     - 0.0260, 0.2642
     - 96%

The target of 19.642 mW is met by 0.033 mW: the clock network gives almost all of the saving.
The hold buffers number 410, 232 of them at SRAM pins (623 in release 1.2) and 115 on scan paths
or mixed with scan (``make hold-buffer-count``).

Of the 18 own steps, 17 passed, among them ``lp-standby`` (standard cells 1.356 mW in the idle
stretch against release 1.2's 1.663 mW, and 19.584 mW busy: an idle ratio of 6.92%),
``lp-macro-offset``, ``lp-hold-buffer-limits``, ``lp-slvt-none``, the scan flush of the 12
chains and ``routed-nets-selftest``. ``clock-slew-selftest`` failed: moving the leaf buffer of the most flops by 35 um left release 1.4's larger leaves under
the 60 ps limit, so the bad input did not fail. The case now moves it 70 um, and the check then
fails with 24 clock pins over the limit (``make lp-clock-slew-selftest``, run once after the
record); the record's own steps have not run again as a whole since.

The five worst paths of each mode are in ``runs/lp6_worst_paths.txt``. The worst in ``func`` at
SS run from the register port's index into the coefficient staging registers (+27.4 to +28.9 ps),
and the worst hold at FF is a scan input in the aligner (+13.8 ps)::

      27.4 ps  SS  core_clk  apb/core_side/index[1]$_DFFE_PP_ -> apb/core_side/coef_staged[27]$_SDFFE_PP0P_/D
      13.8 ps  FF  core_clk  align/hold_b[7]$_DFF_P_ -> align/hold_b[14]$_DFF_P_/SI (hold)

.. image:: img/lp6_placed.png
   :alt: Run lp6's placed layout

.. image:: img/lp6_routed.png
   :alt: Run lp6's routed layout

Not done
--------

- Release 1.4 is not made: the clean-clone ``make release`` of one commit on 8 threads beside the
  locked limits has not run, so there is no ``--release`` verdict, no tag and no release commit.
- Run lp6 took run lp5's hold ECO output rather than rebuilding it, with the stage's own recipe
  for the trim. A clean build runs the hold ECO and the trim in one stage, and only the release
  run shows that it reproduces run lp6.
- No routed sizing stage was built, because sizing by slack saved about nothing at placement
  (``runs/lp_trials.rst``), so the refusal test that the plan's review asks of such a stage does
  not exist.
