route1: first detailed route
============================

The routing stage (``flow/route.tcl``) ran on the clock-tree database of run cts1, with signals on
M2 to M7 (the platform's lowest routing layer is M2) and the upper clock nets kept to M5 and M6.
Global routing finished with no overflow on any layer, and the detailed router reached zero
violations in its eighth pass. The design was then extracted with OpenROAD's own rules and timed
with the ``func`` constraints at the slow and fast corners.

============ ========== ========== =========== ========== ==========
Layer        M2         M3         M4          M5         M6
============ ========== ========== =========== ========== ==========
Usage        32.9%      24.3%      12.7%       2.5%       6.3%
============ ========== ========== =========== ========== ==========

Router violations by pass: 12,174, 1,574, 959, 35, 5, 4, 4, 0. Antenna check: 0 net and 0 pin
violations. Wire length 219,002 um and 465,319 vias.

======================================== ============ =============
Figure (extracted, ``func``)             cts1         route1
======================================== ============ =============
Setup, ``core_clk``, slow corner         +54.9 ps     +56.6 ps
Hold, ``core_clk``, slow corner          +30.6 ps     +16.4 ps
Hold, ``core_clk``, fast corner          +14.7 ps     +7.9 ps
``core_clk`` insertion and skew          314.6, 41.0  283.0, 48.1
ADC clocks insertion (a, b)              81.1, 84.1   76.9, 78.6
Region gates from the pin                31 to 95 ps  30 to 91 ps
Registers on port paths, from the mean   14.1 ps      20.0 ps
======================================== ============ =============

Every path group meets at both corners, so the ECO stage has nothing to fix on this database.

.. image:: img/routed.png

Caveats and what was not run: the extraction warned that some pins named in the SPEF (such as
``clock_pad_573:8``) were not found, so a part of the clock nets may be timed without parasitics,
and the figures above are this flow's own, not sign-off's. The routing script stopped on a typing
error after its reports, so the stage did not finish inside ``make``. The database is not built
from the current commit, and fill, GDS, the hand-off views and the sign-off run have not been run
on it. The IR drop, power, DRC and LVS of this layout are not known yet.
