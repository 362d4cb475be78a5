Release 1.2: runs eco5, eco6 and release4
=========================================

The earlier trials (eco1 to eco4, and the clean clone release3) are recorded in
``runs/release3.rst``. Runs eco5 and eco6 start from release 1.1's ``build/flow/final.odb``: in
the working build the database of run release2, and in the release clone (``/var/cache`` folder
of run release3) the one that its clean build made, whose DEF equals run release2's. Both builds
ran each trial on 8 threads from the same commit. Run release4 ran on a machine of the same kind
whose ``/var/cache`` was empty, so it built both databases from nothing (section Run release4).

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

Run eco6
--------

Run eco6 reran the ECO from the insertion with both fixes. The insertion copied 328 cells and 4
flops and added 8 sign-bit inverters (336 cells, no repair or hold buffer), and removed 99 start
cells, each listed under the configuration's ``except``; the ``paddr`` buffers stay. Its own
placement check found no start cell moved, and the final database has no start cell moved or
resized (the only changed masters are fill cells that the final stage laid again). 713 nets
changed pins.

The hold step's first trial took twice the minimum spacing on every side and named 244 held
nets, which with the 713 came to 957 nets against the 961 allowed: every wire on the track
beside an M2 pin counted. That trial was stopped. The check now counts a wire nearer to a new
cell's shape than the layer's minimum spacing on any side, or facing it end to end along the
layer's direction nearer than twice that (M2's end-to-end rule is 31 nm), and named 144::

  held_route: 857 nets to route (713 listed, 144 whose wires meet new cells, 0 without a wire),
    95 wires restored from the start, 47418 nets held as special wires (895411 shapes), 11720 guides copied

.. list-table:: Run eco6's route attempts (8 threads; attempts 1 and 2 beside the release
   clone's same stage, 16 threads on 15 cores)
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Violations after iteration 8
     - Held nets named
     - Time
   * - 1
     - 857
     - 10
     - 8
     - 22 min 19 s
   * - 2
     - 865
     - 3
     - 1
     - 19 min 16 s
   * - 3
     - 866
     - 0
     - 
     - 16 min 46 s

The splice copied 866 routed wires (30,542 shapes) and 95 restored ones, and the flow's
extraction gave setup +32.0 ps at SS and hold +15.7 ps at FF.

Sign-off of this database (first pass) passed ``lvs`` and ``electrical`` and failed only
``parasitics``: the same 184 nets as in eco5, all of them on the new trim detect cells. The
timer's log names the cause::

  [WARNING STA-1648] .../parasitics/SS.spef line 548608, instance eco_trim_lane_range\[7\]_sign__08_:A not found.
  [WARNING STA-1650] .../parasitics/SS.spef line 548622, net eco_trim_lane_range\[7\]_sign__08_ not found.

The insertion had named the copied cells and their new nets as the patched netlist prints them,
with bare brackets, where every other name in the database escapes them. The final stage now
escapes those names (88 cells, 112 nets; port nets keep their ports' names), and the fill, GDS
and views were made again from the same routed database. That pass was stopped before its
``drc``, ``power`` and later checks.

.. list-table:: ECO stage times of run eco6, release 1.1's database to GDS, 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis of the patched copy (run eco3's, same key)
     - 3 min 59 s
   * - netlist comparison (run eco3's, same key)
     - 36 s
   * - insertion, repair, legalization
     - 4 min 33 s
   * - hold step, three attempts
     - 2 min 16 s
   * - detailed route, three attempts
     - 58 min 21 s
   * - splice and the flow's extraction and timing
     - 1 min 59 s
   * - fill, final database, GDS
     - 55 s
   * - total
     - 72 min 40 s

Release 1.1's ECO round took 46 minutes in run release2.

.. image:: img/eco6_placement_die.png
   :alt: Run eco6's final placement, added cells in red, removed start cells in blue

.. image:: img/eco6_placement_area1.png
   :alt: The busiest area of added cells, around (171.7, 87.8) um, by the pclk side of the register port

.. image:: img/eco6_routed_area1.png
   :alt: The routed database over 161 to 185 um by 81 to 95 um

Run release4
------------

``make release`` at ``48e5dd3`` on a new machine with an empty ``build/`` (8 threads): release
1.1's database to GDS in 120.4 minutes, ``signoff run signoff/tical.toml --only rebuilt`` 9 of 9,
and the ECO stages in 73.5 minutes (route attempts 21 min 16 s, 20 min 45 s and 18 min 2 s, with
857, 865 and 866 nets, the same retry nets as run eco6). The nine ECO text views equal those
committed from run eco6. The release step was stopped before ``--release``, and
``signoff run signoff/tical_over_range.toml --record`` ran with the own checks (all seven steps
passed)::

  FAIL  routing      4 of 6 items passed
        fail rules/Corner_Spacing/M2: 38 ...
        fail rules/Corner_Spacing/M3: 76 ...
  FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 10 ...
        fail rule/M3.S.6: 15 ...
  SIGNOFF FAIL tical_over_range (not signed off): 28 passed; failed: routing, drc

Each of the 114 router markers pairs a net routed by the ECO with a held net (or one restored
net). The router's own check on the scratch copy found no marker over 150 to 170 um by 60 to
90 um, where the spliced database has 25 corner-spacing markers, so the router does not judge
corner spacing against the held special wires. Sign-off counts 950 nets rerouted of the 961
allowed.
