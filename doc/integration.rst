Tomtit-TICAL integration notes
==============================

These notes are for the chip team that places four ``tical`` blocks, one per channel. The ports,
registers and behaviour are in the specification (Tomtit-TICAL interface). The floorplan, clock
and power plans are in the plan (Tomtit-TICAL design plan).

Block outline and pins
----------------------

The block is a rectangle about 200 um wide and 101 um tall (run full1: die 200.34 x 101.25 um, core
198.18 x 99.09 um). The ADC array must abut the west edge, where the ADC buses and the two
forwarded clocks enter, on M4 where the edge is free and on M6 in front of the two FIFO macros. The
corrected output leaves on the east edge, lane 0 at the north and lane 7 at the south. APB,
``pclk``, ``presetn`` and ``acq_run`` are on the north edge. ``core_clk`` enters at the middle of
the south edge, beside ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports.

Signals route on M2 to M7 inside the block. The block's supply pins are its M7 straps (VDD and
VSS), which the chip's M8 mesh should reach from above wherever it crosses them. Fed ideally at
those straps, the block's own static drop on the busy window is 1.61% on VDD and 1.51% on VSS
(run full1, worst at the FIFO macros), so the chip's grid must keep its own drop to the straps
within the rest of the 3% budget.

Clocks
------

============================== =========== ===============================================================
Clock                          Period      Note
============================== =========== ===============================================================
``core_clk``                   1.00 ns     one trunk from the south pin to six region gates
``adc_clk_a``, ``adc_clk_b``   1.00 ns     any phase, and the ADC inputs are timed from the clock at the pin
``pclk``                       10.0 ns     asynchronous to the others
============================== =========== ===============================================================

The four clocks are unrelated, and the block carries its own synchronizers and bounds on every
crossing. The ``core_clk`` trunk description (``tical_clock_trunk.txt``) gives the pin, the trunk
buffers in order of arrival, the six region gates with their latencies, and the sinks and macro
clock pins of each region, at SS with extracted parasitics. In run full1 the gates sit 31 to 94 ps
from the pin and every ``core_clk`` sink 255 to 292 ps from it, so the chip's clock owner should
balance the block's ``core_clk`` pin against about 290 ps of internal insertion.

Port budgets
------------

Input budgets are taken from the outside, so the chip must deliver each signal this long after the
clock edge at the most. Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 10 fF load.

=============================== ================================================================
Ports                           Budget in ``func``
=============================== ================================================================
``adc_a_*``, ``adc_b_*``        400 ps after the forwarded clock at the pin (setup and hold)
``acq_run``                     450 ps after ``core_clk``
``out_data``, ``out_valid``     500 ps of the period for the outside path
APB inputs and outputs          4.5 ns each way on ``pclk``
``rst_n``, ``presetn``          asynchronous, asserted at any time
=============================== ================================================================

In the ``shift`` mode all four clocks run at 100 MHz with ``test_mode`` and ``scan_en`` high.
The 12 chains are scan chain 0 on ``adc_clk_a``, 1 on ``adc_clk_b``, 2 on ``pclk`` and 3 to 11 on
``core_clk``. Each scan port keeps 2 ns of the 10 ns period inside the block, so 8 ns are left for
the chip's wiring and the neighbouring block.

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed database into ``build/views``.

========================== ==================================================================
File                       Content
========================== ==================================================================
``tical.gds``              the layout, with the SRAM macros as empty cells of their LEF names
``tical.lef``              abstract with pins and obstructions, occupied layers bloated
``tical_ss.lib`` and so on timing models at SS, TT and FF, each written in a session of its own
``tical.v``                the final netlist without fill and taps
``tical_ss.spef``          parasitics from OpenROAD's extraction (one rule set serves SS and FF)
``tical_func.sdc``         the ``func`` constraints as read on the final database
``tical_shift.sdc``        the ``shift`` constraints
``tical_clock_trunk.txt``  the ``core_clk`` trunk description
========================== ==================================================================

The timing models come from the ``func`` constraints without ``set_driving_cell``, because the
model writer would otherwise count the clock port's driving cell into every arc. A session with
several corners loaded would give the fast model the slow corner's clock-to-output delays and
hide hold misses at the top, so each corner is written alone. Figures that rest on the SRAM
macros' typical-only views are estimates.
