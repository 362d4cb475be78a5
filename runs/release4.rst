Release 1.2: runs eco5, eco6 and release4
=========================================

The earlier trials (eco1 to eco4, and the clean clone release3) are recorded in
``runs/release3.rst``. Every run here starts from release 1.1's ``build/flow/final.odb``: in the
working build the database of run release2, and in the release clone (``/var/cache`` folder of
run release3) the one that its clean build made, whose DEF equals run release2's. Both builds
ran each trial on 8 threads from the same commit.

Run eco5: the held-net route
----------------------------

Runs eco3 and eco4 had stopped on DRT-1231 at pins of nets that kept their wires, each attempt a
whole detailed route of 33 to 36 minutes. Run eco4's inserted database shows no new cell within
3 um of the first such flop, ``trim/lane[2].trim_lane/integer_sum[10]``, so the stop did not come
from a new neighbour. The router had ripped up part of a kept wire near a violation in its third
iteration, and then found no access point for the kept wire's pin.

Run eco5 keeps eco4's insertion and routes differently (``eco/over_range/held_route.py``):

- In a scratch copy of the inserted database, every net that is not to be routed gets its wire as
  special wires of the same shapes, so the router can neither rip it up nor need its pins.
- 96 trim output nets had lost their wires in the insertion although their pins end as they
  began (the insertion connects the new loads to them before it moves them to the flops' own
  outputs, and the incremental global route then drops the wires). They get the start's wires
  back.
- The router runs iterations 0 to 8 on the changed nets. Held nets that its leftover violations
  name are routed too in the next attempt.
- The routed wires are copied back into the inserted database opcode by opcode, and each copy is
  compared with its source.

The first attempt on a scratch copy written straight from the inserted database ended with 17
violations and then crashed in the router's last step::

  2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
  3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The scratch copy now passes through DEF into a fresh database read from the LEF files, with the
routed nets' guides copied over. The attempts then ran:

.. list-table:: Run eco5's route attempts (8 threads)
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Violations after iteration 8
     - Held nets named
     - Time
   * - 1
     - 713
     - 23
     - 16
     - 18 min 57 s
   * - 2
     - 729
     - 3
     - 1
     - 16 min 30 s
   * - 3
     - 730
     - 0
     - 
     - 17 min 54 s

The splice copied 730 routed wires (21,955 shapes) and 96 restored ones, and the flow's
extraction gave setup +32.1 ps at SS and hold +15.7 ps at FF. The release clone ran the same
commit beside the working build: the same retry nets, the same counts and slacks, a final DEF
equal to the working build's and all nine text views equal.

Its sign-off, in the release clone, failed three checks before it was stopped::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 184 of 48267 loaded nets have no or partial parasitics (unrouted or open?): eco_trim_tap_7_net, ...
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 8 ports meet logic with no buffer or pad between: paddr[0], paddr[10], paddr[11], paddr[1], paddr[6] and 3 more
  FAIL  lvs          6 of 7 items passed
        fail shorts: 33 shorts: capture/_0487_ to clknet_leaf_22_gclk_r3 to coef/net1958 to eco_trim_tap_0_net, ...

while ``frozen`` (107 placement and 4 clock-tree exceptions), ``slack``, ``equiv``, ``bench``,
``crossings``, ``corners`` and the rest that had run by then passed. The shorts come from held
wires: ``clknet_leaf_22_gclk_r3`` runs on M2 from x = 76.968 to 80.550 um at y = 35.28 um, over
the M2 pins of two new XNOR cells. The router takes a special wire and a cell's pin both as fixed
and judges no violation between them. The ``paddr`` failure comes from the comparison, which hung
the new ``pclk`` cones on the port nets, so that the port buffers of ``paddr`` 1:0 and 11:6 lost
their loads and were removed. Whether the 184 nets without full parasitics all sit on the shorts
was not checked; ``eco_trim_tap_0_net``, the first named, reaches all twelve of its pins in the
extraction and is one of the shorted nets.

Two fixes went into run eco6: a patch load on an input port's net goes on the port buffer's
output, and the hold step routes every held net whose wire comes within twice the layer's
minimum spacing of a new cell's pin or obstruction. A trial of that check on eco5's insertion, at
once the minimum spacing, named 45 nets, among them the three shorted with ``eco_trim_tap_0_net``.
