Runs lp1 to lp3: trials of release 1.4 at placement and the clock stage
=======================================================================

Release 1.4 places and routes release 1.2's synthesized netlist anew at 1 GHz on release 1.1's
outline, pins and macros, to draw at least 10% less standard-cell power at full load
(``lowpower/``). Release 1.2's own sign-off puts its cells at 21.825 mW, so the target is
19.642 mW (``runs/power_release12.rst``). We judged each lever at placement or at the clock
stage with ``lowpower/power_estimate.tcl``, which times a stage database at TT on placement
parasitics and applies sign-off's activity from release 1.2's workload. On release 1.1's clock
stage it gives 21.879 mW for the cells, against 21.825 mW from sign-off on release 1.2's final
database, so it serves to compare trials. The trials ran in the working build, in folders of
their own, on 4 to 8 threads. None of their figures is a release figure.

Leaf clusters (run lp1)
-----------------------

Release 1.2's tree builder chose clusters of 10 sinks, which left 541 leaf buffers of BUFx8 to
BUFx16f for 4,174 sinks, about 8 each. The leaf buffers draw about 3 uW each whatever their size
between BUFx8 and BUFx12, so the saving comes from their number. With 24 sinks within 40 um the
leaf nets reached 70 to 97 ps at SS on BUFx24 and had to be split, and the branch repair then
tried to move a region gate (a script fault, since fixed: a gate now stays where the
floorplan put it). Two cluster settings were then compared on one placement:

.. list-table:: Clock stage of run lp1, estimates at TT
   :header-rows: 1

   * - Build
     - Leaf buffers
     - Clock cells
     - Flops
     - Logic
     - Cells
     - Hold buffers
   * - release 1.1's clock stage
     - 541
     - 4.237 mW
     - 5.829 mW
     - 11.783 mW
     - 21.879 mW
     - 847
   * - 20 sinks within 25 um
     - 242
     - 2.683 mW
     - 5.764 mW
     - 11.766 mW
     - 20.236 mW
     - 411
   * - 14 sinks within 20 um
     - 327
     - not split
     - not split
     - not split
     - 20.741 mW
     - 475

Clusters of 20 sinks within 25 um took 1.55 mW off the clock cells. The flops' clock pins draw
almost the same energy from 5 to 80 ps of slew in the kit's Liberty, so the slower leaf edges
cost nothing there.

Power recovery by slack (runs lp1 and lp2)
------------------------------------------

``lowpower/recover.tcl`` moves each logic cell whose paths keep the margin at SS to the next
lower drive of its family and flavour, and lists every resize with its worst path and slack
(``reports/recover_place.txt`` and ``recover_cts.txt``). The first version ordered the family by
cell width and so also moved XNOR2x1 to XNOR2x2, which is narrower. On 4,403 cells it saved
0.025 mW of 16.17 mW at placement: internal power rose by 0.27 mW, because the slower edges
raise the internal power of the cells that they drive, and switching fell by 0.30 mW. A trial
that kept a resize only where the cell and its neighbours then drew less power took 10 s a cell
in OpenSTA's activity propagation, which is far too slow for 40,000 cells. The second version
moves only to a lower drive that is no wider. It resizes about 1,600 cells at placement and 150
at the clock stage, and the estimate at the clock stage did not move (20.237 against 20.236
mW). Sizing by slack is therefore not a lever on this netlist, and no stage on the routed
database was built for it.

Two faults of the first version were found on the way. OpenSTA's running worst slack is not
brought back when a resize is taken back, and it read -620 ps on a design whose worst path had
+32.6 ps, so the stage now takes its worst slack from the path ends. A resize drops the
parasitics of the cell's nets, so they are estimated again after every change.

Placement density and cluster limits (run lp2)
----------------------------------------------

At a global placement density of 0.70 instead of 0.60, the clock stage drew 20.089 mW, 0.15 mW
less, with 541 hold buffers, since the shorter data nets are faster. Larger clusters did not
survive the clock stage's own check of 60 ps on every tree net at global route: 30 sinks within
30 um and 24 within 28 um at 0.60 failed it, and so did 18 within 25 um and 20 within 22 um
with the chains ordered by placement at 0.60. At 0.70 the 20 within 25 um passed.

SRAM clock offset and chain order (run lp3)
-------------------------------------------

Run lp3 orders each region's chain by placement (``lowpower/stitch.tcl``), which cut the scan
hops at global placement from 33,343 um to 7,385 um (``runs/scan_hop_wire.txt``), and clocks the
SRAMs early. Fed from the top of its region tree, a macro still came only 1 to 33 ps ahead of
the median flop at SS and -11 to +14 ps at FF, because each macro's clock runs through two
buffers and a long wire. The clock stage now delays the region tree's root instead, by delay
buffers behind the gate driver, until its latest SRAM lies the planned offset ahead of the
median flop, and the common insertion target then moves every region alike. The FIFO write
clocks hang on their ADC clock port by one buffer, and the ADC trees are delayed until the
flops lie 55 ps behind them, since those flops spread over only 4 to 8 ps.

.. list-table:: Clock stage of run lp3 (density 0.70, 20 sinks within 25 um), estimates
   :header-rows: 1

   * - Planned SRAM offset at SS
     - Cells
     - Hold buffers
     - SRAM offsets at SS
     - SRAM offsets at FF
     - Flop spread at SS
     - ``core_clk`` skew at SS
   * - 35 ps, SRAMs fed from the top of their tree
     - 19.856 mW
     - 477 (273 at SRAM pins)
     - 1 to 33 ps
     - -11 to +14 ps
     - 26.9 ps
     - 44.3 ps
   * - 40 ps, region roots delayed
     - 19.881 mW
     - 344
     - 34 to 52 ps
     - 8 to 29 ps
     - 29.2 ps
     - 66.5 ps
   * - 30 ps, region roots delayed
     - 19.858 mW
     - 395
     - 24 to 39 ps
     - 8 to 32 ps
     - 26.2 ps
     - 50.6 ps

We split the 80 ps budget at SS into 40 ps for the flops' spread and 40 ps for the SRAMs'
offset, each with 5 ps of tolerance in ``lowpower/macro_offset.tcl``. At a planned 40 ps the two
FIFO read clocks came 46 and 52 ps early, since the delay buffers at R1's root overshoot by up
to 11 ps, so the release takes the planned 30 ps (run lp4). The ADC trees' skew with their FIFO
write clock is 58 to 59 ps against 80.

Outlook
-------

The estimates at the clock stage end near 19.86 mW, 0.22 mW above the target. The levers left
in the plan are worth less than that: sizing gave nothing, and the hold buffers at the SRAM
pins draw about 0.18 mW in all in release 1.2. Run lp4 builds the chosen settings from an empty
folder on 8 threads for the record.
