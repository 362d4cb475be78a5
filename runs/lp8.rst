Run lp8: release 1.5 on the spliced netlist
===========================================

Run lp8 built release 1.5 to GDS in the working build on 8 threads: release 1.4's flow
(``lowpower/``) on release 1.2's synthesized netlist with the repaired controller spliced in
(``eco/short_reset/``). Synthesis and the stages to routing ran with the scripts of ``e748688``,
the ECO, hold ECO, clock trim and final stages with those of ``bc3b320``, and the views and the
sign-off record were committed in ``62fcaa0``. The fault and its repair are told in run lp7's
record (``runs/lp7.rst``); this run changes only how the repaired RTL becomes a netlist, and how
the ECO stages route.

The netlist
-----------

Run lp7 synthesized the repaired copy as a whole, and synthesis mapped 72 modules whose RTL is
unchanged differently from release 1.2 (the skew and trim lanes, the aligner and the capture
buffer among them), because it maps each module by names counted across the design: 50,909 cells
against 49,844, and 91.2% of release 1.2's cell power. ``eco/short_reset/splice_module.py`` now
takes only ``tical_ctrl``, the one module that the RTL patch changes, from that synthesis into
release 1.2's hierarchical netlist, after checking that both netlists hold the same modules in
the same order, that the controller's ports are the same, that it instantiates no design module,
and that the patch changes no other file. ORFS's netlist step then reads the spliced netlist.
``make sr-splice-selftest`` runs the splice on small netlists in ``tests/cases/splice``: the good
case changes only the named module, and a repaired module with another port, one that
instantiates a design module, and a patch that changes two files each stop it.

The netlist holds 49,264 cells after synthesis (49,878 in sign-off's count), 34 more than release
1.2's, and 6,136.9 um2 of cells, 4.0 um2 more; the floorplan starts at 48.20% (run lp7: 48.60%).
Sign-off's ``equiv`` compared the flat netlist with the repaired RTL and passed.

The flow
--------

Placement, the clock stage and routing ran as in run lp7 (global placement 556 s, clock stage
407 s, routing 1,450 s). The clock stage again found R0's flops at both ends of the die and fed
R0's four branches from its root through four BUFx24 repeaters (``Branch pass 7: clkbuf_0_gclk_r0
at the largest size feeds 4 of its 4 loads through repeaters``).

The ECO round then stopped 12 minutes into its detailed route::

    [ERROR DRT-1231] Pin coef/trim_pending\[174\]$_SDFFE_PP0P_/SI does not have access point

The round had added one slew buffer and two hold buffers, each more than 30 um from that flop,
and every net of the flop kept its wire. The ECO, hold ECO and clock trim scripts of the
low-power flow now stop at their placed database (``lowpower/eco_place.tcl``,
``lowpower/eco_hold_place.tcl``, ``lowpower/clock_trim.tcl``), and ``lowpower/stage_route.tcl``
routes it in a session of its own. A route that stops on a pin without an access point runs
again with the wires of every signal net of that pin's cell and of the cells within 2 um of it
taken off, at most four attempts. In run lp8 the second attempt took the wires of 135 more nets
and routed clean (827 s). The hold ECO round found nothing to repair (worst hold 11.8 ps at FF,
margin 11 ps). The clock trim put two delay buffers ahead of FIFO a's read clock (66.1 ps ahead of
the median flop at SS) and one ahead of FIFO b's (43.2 ps), and routed in one attempt. Releases
1.1 and 1.3 keep ``flow/eco.tcl`` and ``flow/eco_hold.tcl`` as they were, so their stage keys are
unchanged.

.. image:: img/lp8_routed.png
   :alt: Routed tical of run lp8, release 1.5

Placement after detailed placement is in ``runs/img/lp8_placed.png``.

Results
-------

``make lp-signoff`` (``signoff run signoff/tical_low_power.toml -j 8 --record`` and the own
checks) on run lp8's final database::

    SIGNOFF PASS tical_low_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

All 17 own steps passed. ``make power-compare`` on the same sign-off run failed::

    cells: new 19.710 mW, base 21.825 mW, ratio 90.3%, target at most 90% (19.642 mW)
    POWER COMPARE FAIL: cells of the new run draw 19.710 mW, 90.3% of the base's, above the target of at most 90% (19.642 mW)

.. list-table:: Run lp8 against release 1.4 (run lp6) and run lp7
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4 (lp6)
     - Run lp7
     - Run lp8
   * - cells from synthesis (sign-off's count)
     -
     - 49,844
     - 50,909
     - 49,878
   * - floorplan utilization
     - 48%
     - 48.18%
     - 48.60%
     - **48.20%, missed**
   * - standard-cell power at full load (TT)
     - at most 19.642 mW
     - 19.609 mW
     - 19.902 mW
     - **19.710 mW, 90.3%, missed**
   * - total and macro power
     -
     - 52.202 and 32.593 mW
     - 52.491 and 32.589 mW
     - 52.301 and 32.592 mW
   * - setup at SS (``func``); hold at FF
     - at least 0; at least +8 ps
     - +27.4 ps; +13.8 ps
     - +46.6 ps; +12.6 ps
     - +27.5 ps; +11.5 ps
   * - ``core_clk`` flops at SS: spread; skew with the SRAMs; insertion
     - at most 40 ps; at most 80 ps; at most 350 ps
     - 37.5 ps; 56.5 ps; 271.6 ps
     - 48.5 ps; 72.0 ps
     - 38.3 ps; 56.8 ps; 273.7 ps
   * - SRAM clocks ahead of the median flop, SS and FF
     - -5 to 45 ps (FIFO write clocks -5 to 60)
     - 13.1 to 35.9 ps
     - -15.1 ps at FF
     - 9.4 to 37.8 ps; FIFO write clocks 26.5 to 53.2 ps
   * - ADC clocks at SS: insertion; skew
     - at most 350 ps; at most 80 ps
     - 105.4 and 103.7 ps; 56.0 and 54.3 ps
     -
     - 103.6 and 116.9 ps; 54.5 and 46.5 ps
   * - region gates from the pin at SS; gate enables at SS
     - within 120 ps; met
     - 31.1 to 77.3 ps; 313.0 ps
     -
     - 31.6 to 77.6 ps; 278.9 ps
   * - static IR drop
     - at most 3%
     - 1.60%
     - 1.60%
     - 1.60% VDD, 1.51% VSS
   * - hold buffers; on scan paths
     - at most 430; at most 250
     - 410; 115
     - 421; 115
     - 408; 106
   * - standby standard-cell power; idle ratio
     - at most 1.663 mW; at most 15%
     - 1.356 mW; 6.92%
     - 1.431 mW; 7.20%
     - 1.473 mW; 7.48%
   * - wire length
     -
     - 206,256 um
     - 209,187 um
     - 205,502 um

The power is 68 uW over its target. By class (``runs/lp8_power.txt``, against run lp6's in
``runs/lp6_power.txt``) the clock tree's trunk and branches draw 0.632 mW against 0.532 mW in 87
cells against 82: R0's root and its four repeaters are BUFx24, which the clock stage picks at the
largest size whatever the load, although each repeater drives a single branch buffer. The logic
draws 9.941 mW against 9.956 mW and the flops 5.610 mW against 5.611 mW, so the spliced netlist
itself costs nothing measurable. The miss is listed, and ``make release`` compares the power with
``make power-compare-listed``, which passes that miss alone and fails on any other.

Not done
--------

- Run lp9, a trial in a copy of this build that was stopped after its clock stage, started the
  repeaters and R0's root at BUFx8 in place of BUFx24 and allowed the first branch run twelve
  passes; the passes then found no slow tree net, and R0 came 4 ps later at global route. On the
  clock stage's database with placement parasitics and sign-off's activity
  (``lowpower/power_estimate.tcl``, ``runs/lp9_power_estimate.txt``), the cells drew 19.877 mW against run lp8's 19.903 mW there,
  26 uW less, about a third of the miss. That change was not committed, and what else in the
  clock tree costs the remaining 0.08 mW against release 1.4 was not found.
- The own checks' standby figure rose from 1.356 mW (run lp6) to 1.473 mW, within its limit; its
  classes were not broken down.
