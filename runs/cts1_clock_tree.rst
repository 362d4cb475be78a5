cts1: clock trunk, region trees and repair
==========================================

The clock tree stage (``flow/cts.tcl``) ran on a detail-placed database of the Booth-multiplier RTL
(the placement of run pl3's recipe, built from the working tree shortly before commit ``4a8188f``,
with the same units and flop counts). It builds the ``core_clk`` trunk from the south pin to the six
region gates as wires and LVT buffers of its own, then lets the tree builder balance an LVT tree
below each gate to a common target, with clock wires estimated on M5. The SRAM clock pins are hung
on the register trees. After the tree the ``func`` constraints are read again with
``::clock_tree_built`` set, and setup and hold are repaired with the slow and fast corners loaded.
All figures use placement parasitics, so they are estimates until the routed database is
extracted.

Region gates, arrival at the gate's clock pin from the ``core_clk`` port (slow corner)::

  gate_r0/icg      56.6
  gate_r1/icg      75.2
  gate_r2/icg      31.2
  gate_r3/icg      56.4
  gate_r4/icg      94.6
  gate_r5/icg      75.3

====================== ======= =============== ========== =========
Tree                   Sinks   Insertion (ps)  Skew (ps)  Target
====================== ======= =============== ========== =========
``core_clk``           3,960   314.6           41.0       350 / 80
``adc_clk_a``          58      81.1            5.6        350 / 80
``adc_clk_b``          58      84.1            5.8        350 / 80
``pclk``               88      82.8            2.5
====================== ======= =============== ========== =========

The six gated trees land between 273.5 and 314.6 ps, the R5 tree (coefficient macro and pending
bank) being the latest. The registers on port paths sit within 14.1 ps of their clock's mean
arrival.

====================================== ============== ==============
Worst slack (ps)                       Before repair  After repair
====================================== ============== ==============
Setup, ``core_clk``, slow corner       55.9           54.9
Hold, ``core_clk``, slow corner        -29.7          30.6
Hold, ``core_clk``, fast corner        -24.6          14.7
====================================== ============== ==============

Repair found 1,127 endpoints with hold misses and inserted 1,619 hold buffers. The worst hold
endpoints in the repair log were scan inputs (SI pins) of the skew lanes. Utilization rose from 48% to
49%.

Not yet done: this database is not the one that ``make`` builds from the current commit, the tree
stage is not yet wired into the Makefile, and no figure here comes from extracted parasitics.
