Run g1125a: the 1,125 MHz grade, first trial
============================================

Run g1125a builds release 1.2's synthesized netlist anew at a ``core_clk`` and ADC clock period
of 888.9 ps, on release 1.1's outline, pins and macros, with the release 1.1 stage scripts and
the grade's own steps (``grade/grade.mk``). It ran in the working build on 8 threads, from the
scripts of commit ``a7241fb`` for the stages up to routing and of ``5f2b58a`` for the sign-off
record (the later commits changed the fill list, the views' recipe file and the simulation
precision, and no stage before the final one). It met the period in its first trial, so no
second trial was run.

Netlist and floorplan
---------------------

The synthesis stage copies release 1.2's netlist, and the two files have one SHA-256
(``86eee0a1...``). The drop-in check finds the die (199.80 x 100.98 um), core, 311 pins with
their layers, shapes and order, and the nine macros equal to release 1.1's floorplan.

The floorplan starts at 48.18%, outside the half-row window of 47.87 to 48.13%. Release 1.2's
netlist holds 6,132.9 um2 of cells, 23.4 um2 more than release 1.1's 6,109.5 um2, where the
plan expected about 10 um2. On release 1.1's outline no choice after synthesis can move the
figure, so it stands as a listed miss (``make grade-utilization`` must report exactly 48.18%).
The nearest 2:1 outline in whole rows for this netlist would be 367 rows by 3,670 sites
(47.92%), release 1.0's outline, which is not a drop-in for release 1.1's floorplan.

Placement
---------

Timing-driven global placement with the grade's constraints took 593 s (483 s at 1 GHz). The
placed database, with ideal clocks at SS, had no failing endpoint, gate enables included: the
worst was +5.5 ps, on trim lane 0's gain multiply into its rounding carry. The plan had expected
about 79 ps to find here, and the timing-driven placer found it without help. The SLVT stage
(``grade/slvt.tcl``) then took every endpoint under its 20 ps target and swapped the slowest cells
on its worst path until the estimated gain covered the deficit.

.. list-table:: SLVT stages of run g1125a
   :header-rows: 1

   * - Stage
     - Target
     - Worst slack before
     - Endpoints under target
     - Cells swapped
     - Worst slack after
   * - placement (ideal clocks)
     - 20 ps
     - +5.5 ps
     - 3 (trim)
     - 3 (RVT)
     - +20.4 ps
   * - clock tree (placement parasitics)
     - 15 ps
     - -7.7 ps
     - 22 (skew, trim, apb)
     - 8 (6 RVT, 2 LVT)
     - +16.1 ps
   * - routing (extracted)
     - 5 ps
     - +19.3 ps
     - 0
     - 0
     - +19.3 ps

The clock stage's pass estimated the clock wires with the platform's default resistance, while
``flow/cts.tcl`` sets M5's, so it read the four matrix endpoints at -7.7 ps where the clock stage's
own report gave +11.0 ps. Its eight swaps are therefore more than that stage needed. Each swap is
listed with its endpoint and slack in ``build/grade_1125/flow/reports/slvt_*.txt``. One of the 11
SLVT cells was later resized out of SLVT by a repair, so the final database holds 10 (0.02% of
47,896 cells, ``make grade-slvt-share``).

Clock tree and routing
----------------------

The clock stage built the same trunk and six region gates as release 1.1, in LVT. Its repair
left +11.0 ps and inserted 825 hold buffers. Global routing had no overflow, and its repair left
+10.8 ps. Detailed routing ended with no violation after 1,372 s. The extracted routed database
had +19.3 ps of setup and +11.4 ps of hold, so the ECO round repaired one slew violation (two
buffers) and no hold, and the hold round found nothing to repair.

.. list-table:: Stage times on 8 threads (s)
   :header-rows: 1

   * - global place
     - detail place and SLVT
     - clock tree and SLVT
     - route and SLVT
     - ECO
     - hold ECO
     - final and GDS
   * - 593
     - 58
     - 278
     - 1,404
     - 791
     - 53
     - 17

The final stage first stopped with DPL-0050 (no SLVT fillers). The grade's fill list now names
the SLVT fillers too.

Sign-off
--------

The first record run failed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on two bench
tests. The bench ran at 1 ps resolution, where the grade's half period of 444.45 ps rounds, so
its own check of a 1,000-cycle idle stretch (``startstop``) and a planned flag edge
(``over_range``) missed by fractions of a picosecond. Run at 10 fs, every one of the twelve
tests passes at 888.9 ps. The grade's bench and its idle-power simulation now run at 10 fs.

The second record run, with the committed views, gave ``SIGNOFF PASS tical_1125: 29 passed``.

.. list-table:: Run g1125a at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, ``func`` and ``shift``
     - +19.2 ps and +478.9 ps
   * - hold at FF, both modes
     - +10.5 ps
   * - ``core_clk`` insertion and skew at SS
     - 272.9 ps and 39.5 ps (clock report), gates 31.5 to 57.3 ps from the pin
   * - ADC clocks insertion and skew at SS
     - 78.5 and 77.8 ps, 6.5 and 5.4 ps
   * - gate enables at SS, ``func``
     - 268.6 ps worst (R4), no exception, 239.4 ps at the clock stage
   * - static IR drop
     - 1.81% (12.6 mV), macros at 3.375 and 2.25 mW
   * - idle standard-cell power
     - 7.61% of full load (1.85 of 24.27 mW)
   * - hold buffers
     - 841, of which 109 on scan paths and 7 on paths mixed with scan (limit 250)
   * - scan chains
     - 12 chains of 55 to 460 flops, each flushed in exactly its length
   * - cells
     - 47,896 placed, 49,844 from synthesis, none without a load
   * - wire length
     - 246,845 um

The worst ``func`` paths at SS run from the matrix lanes' tap and look-ahead registers into
their product sums (+19.2 to +27.3 ps for the five worst), and the worst hold at FF is the scan
input of ``port_a`` (+10.5 ps). The five worst of each mode are in
``runs/g1125a_worst_paths.txt``::

      19.2 ps  SS  core_clk  skew/lane[2].north.skew_lane/taps[3]$_DFFE_PP_ -> skew/lane[2].north.skew_lane/product_sum[0][13]$_DFF_P_/D
      20.8 ps  SS  core_clk  skew/lane[2].north.skew_lane/ahead[0]$_DFF_P_ -> skew/lane[4].south.skew_lane/product_sum[0][63]$_DFF_P_/D
      10.5 ps  FF  adc_clk_a scan_in[0] -> port_a/data[43]$_DFF_P_/SI (hold)

The trim multiply, which bound the period at 1 GHz, and the control path into the trim
difference no longer come among the five worst.

.. image:: img/g1125a_routed.png
   :alt: Run g1125a's routed layout

What was not checked
--------------------

The clock report's shift session reads release 1.1's shift constraints, since
``scripts/clock_report.tcl`` names that file and is part of release 1.1's view key. The shift
constraints differ only in the bounds of the crossings, which the clock figures do not use. The
SLVT stage at the clock tree did not use the clock stage's wire setting (see above).
