pl1 to pl3: placement timing at the slow corner
===============================================

Each run is the flow through detailed placement (``make place``) with the ``func`` constraints:
5% derates on cells and nets, 10% on the macros, 30 ps setup uncertainty, scan flops swapped in,
the six region gates placed beside the ``core_clk`` pin and ideal clocks. Timing is read after
detailed placement with placement parasitics at SS.

pl1, first placement
--------------------

At ``TAPS`` 4 with each 12x16 tap product split into two halves across the two multiply stages,
placement missed by 136 ps (TNS -33.2 ns). The failing endpoints were all first-stage products of
the skew lanes, with 17 to 27 logic levels and about 250 ps of wire and buffering to fan each
trimmed sample out to about 64 loads. The fix went into the RTL: each product is now a radix-4
Booth array reduced by carry-save stages, the first stage registers the carry-save pair, and the
carry out of the dropped fraction bits is registered apart from the integer sum.

pl2, Booth carry-save lanes
---------------------------

Timing met (+81 ps), but repair had added 8,366 tie cells, because constants tied at the ports of
the Booth and carry-save modules did not cross the kept module boundaries. ``SYNTH_OPT_HIER`` lets
synthesis push them through, and the tied loads in the skew lanes fell from 6,510 to 448.

pl3, current placement
----------------------

========================================== =================
Figure                                     pl3 (``4a8188f``)
========================================== =================
Instances at synthesis                     49,498
Core                                       197.64 x 98.82 um
Utilization at the floorplan               47.9%
Global placement overflow                  0.099
Worst setup slack, ``core_clk``            +70.1 ps
Worst forward wrap bus (lanes 0/1 to 6/7)  +161.8 ps
Region-gate enables                        +382 to +716 ps
Total negative slack                       0
========================================== =================

The worst ``core_clk`` path ends in trim lane 7, gain to ``fraction_carry`` through a six-cell
majority ripple. The report lines::

    tns max 0.00
    wns max 0.00
    Design area 9449 um^2 48% utilization.

.. image:: img/placed.png

Not yet met or not checked at placement: the region-gate enables are timed with ideal clocks, so
they will lose about 200 ps of gate insertion once the tree exists (the R0 enable arrives at
532 ps through the reset buffering). The placer spreads the lanes rather than keeping the plan's
horizontal lane bands, and no band guidance is implemented. Global placement takes about 21
minutes on 8 threads, most of it in the timing-driven rebuffering.
