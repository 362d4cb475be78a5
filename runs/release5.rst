Release 1.2: runs eco7 and release5
===================================

Run release4 (``runs/release4.rst``) failed sign-off's ``routing`` (114 corner-spacing markers on
M2 and M3) and ``drc`` (M2.S.6 and M3.S.6, 25), each marker between a net that the ECO routed
and a net whose wire it held. Run eco7 adds a repair stage after the route, and run release5 is
``make release`` in a clean clone with an empty ``build/`` under ``/var/cache``. Both ran on a new
machine whose ``/var/cache`` was empty, on 8 threads, from release 1.1's RTL and scripts.

Release 1.1's database, rebuilt
-------------------------------

The working build made release 1.1's database from nothing in 53 minutes on this machine
(synthesis 94 s, global placement 483 s, clock tree 285 s, route 1,419 s, ECO 829 s, hold ECO
48 s, final 8 s, GDS 9 s), against 120 minutes for the same stages in run release4.

Run eco7: the route
-------------------

Two changes to the held-net route (``eco/over_range/held_route.py``), whose check of held wires
against new cells had routed 144 held nets in run eco6:

- A new cell's supply pins no longer count: they lie on the rows' rails, which the grid's
  followpins drew before the cell came. On eco7's insertion these had made 70 held wires meet
  new cells, each through an M1 via pad 25 nm from a new cell's rail.
- A held via pad that lies inside its own cell's pin no longer counts (28 wires).

Of 143 held wires that the old check named on the same insertion, 45 remain (44 overlapping a
new cell's M2 pin, 1 end to end on M2); the hold step, which also looks at the restored wires,
routes 46. The insertion is run eco6's (336 cells added, 99
removed, 713 nets with changed pins). The route attempts:

.. list-table:: Run eco7's route attempts (8 threads)
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Violations after iteration 8
     - Held nets named
     - Time
   * - 1
     - 759
     - 16
     - 12
     - 10 min 32 s
   * - 2
     - 771
     - 0
     - 
     - 7 min 13 s

Run eco7: the repair
--------------------

``eco/over_range/repair_check.tcl`` runs the router's check (``drt::check_drc``) on the spliced
database, every net a plain net, in 60 tiles of 20 um that overlap by 1 um. Over the whole die at
once the check was killed for want of memory (more than 29 GB free beside a running build); a
tile took about 4 s and the whole die 4 to 4.5 minutes and 4 GB on 8 threads. The check finds
592 markers in the signed-off release 1.1 database itself, which sign-off's ``routing`` does not
count, so only markers whose place and sources the start's check lacks are kept (the rule's name
is left out: a change nearby turned one held net's ``Lef58EolKeepOut`` into
``Lef58SpacingEndOfLine`` at the same box).

We sorted those 592 markers by rule, layer and the shapes at each marker's box, from run eco7's
start report alone with each named net looked up in release 1.1's database (``make
eco-marker-classes``, whose table is ``runs/release5_start_markers.txt``). Run release5's clean
build wrote the same report byte for byte. Every marker names signal nets only, and no macro pin,
obstruction, port or supply shape meets any marker's box. Most are the router's check judging one
net against itself. In 536 the box is the gap between two of one net's via pads on one track,
and that net's own wire runs across it, so the merged metal has neither a gap nor a line end
there. Only 45 lie between separate pieces of metal, and the 33 corner-spacing markers among them
have the geometry of the ECO's own markers below (18 nm across the track and 8 nm along it in
the report). Release 1.1 was signed off with all of them.

.. list-table:: The start database's 592 markers by class (``make eco-marker-classes``, run eco7's start report)
   :header-rows: 1

   * - Markers
     - Rules
     - Layers
     - Named
     - Shapes at the box
   * - 536
     - end-of-line keep-out 397, metal spacing 105, end-of-line spacing 34
     - M2 to M5
     - one net
     - two via pads and the wire across them, box inside the metal
   * - 11
     - minimum width 9, metal spacing 2
     - M2, M3 and M1
     - one net
     - a patch over a via pad, or an M1 cell pin, box inside the metal
   * - 3
     - corner spacing 1, metal spacing 2
     - M2, M1
     - one net
     - two via pads and a wire, or a cell pin and a via pad, box outside the metal
   * - 33
     - corner spacing
     - M2 17, M3 16
     - two nets
     - via pads and patches on neighbouring tracks
   * - 9
     - end-of-line keep-out
     - M2 3, M3 6
     - two nets
     - a patch facing a patch or a via pad

After the splice the check kept 120 markers: 116 corner spacing, 3 end-of-line keep-out and 1
metal spacing. Every corner-spacing marker lies between two line ends on neighbouring tracks
(18 nm apart across the track, staggered along it by 0 to 8 nm), the one of a routed net, the
other of a held net; the router judges no corner spacing or end-of-line rule between its wires
and the held special wires of the scratch copy.

The first repair trials routed the named ECO nets again beside routing obstructions at the
markers' boxes. That converged slowly, since each new route made new markers against other held
wires: 120, 38, 19 and 13 markers after rounds 0 to 3, with 85, 49 and 24 nets routed again and
16 held nets routed as well where a route could not pass an obstruction. Those trials were
stopped.

The repair now extends the routed net's line end past the held one's by 1 nm, a rectangle of the
end's own width added to its wire (``route_repair.py patch``), so that the two ends run in
parallel at the track spacing, and routes again only the markers that this does not serve.
Tried by hand on the third-round database of the trial, it closed 12 of 13 markers and the
check found no new one. A marker that stands at the same place after its patch (two in the
second attempt, staggered by 8 and 14 nm) goes to a routing round.

The repair's rounds in run eco7 (third attempt, from the spliced database):

.. list-table:: Run eco7's repair rounds (8 threads)
   :header-rows: 1

   * - Round
     - Markers at its start
     - Closed by a patch
     - Routed again
   * - 1
     - 120 (116 corner spacing, 3 end-of-line keep-out, 1 metal spacing)
     - 115
     - 2 ECO nets (route 34 s)
   * - 2
     - 8
     - 1
     - 6 ECO nets and 1 held net whose pair stood again (route 63 s)
   * - 3
     - 3
     - 2
     - 1 ECO net, then 1 more that the router named (routes 34 s and 24 s)
   * - 4
     - 1
     - 1
     - none
   * - check after round 4
     - 0
     -
     -

The repair took 28 minutes, 26 of them in six whole-die checks (the start's and one after each
round, 4 to 5 minutes each). It routed one net that the route had not (772 routed in all), and
the flow's extraction after it gave setup +32.1 ps at SS and hold +15.7 ps at FF.

``make eco-signoff-command`` (``signoff run signoff/tical_over_range.toml -j 7 --record``) on run
eco7's database, beside the release clone's stages::

  PASS  frozen       8 of 8 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS tical_over_range: 30 passed; not applicable: antenna, levels, faults, record

Its figures: cells added 336, removed 99, moved 0, resized 0; nets rerouted 871 of the 961
allowed; router violations 0, DRC deck violations 0 (15,109 markers in the stock blocks'
classes); setup +32.1 ps at SS (``func``) and +572.4 ps (``shift``), hold +15.7 ps at FF in both
modes; IR drop 1.61%; power 54.4 mW; utilisation 49.38%; latency 12 cycles (14 at most), 8.0
samples per cycle; clock skew 33.1 ps and port skew 17.7 ps. The record's rows in
``runs/signoff.csv`` are this run's.

``make eco-own`` on the same database passed all seven steps: the frozen exceptions equal the
insertion's list, the netlist comparison's cases, the own checks (idle power 7.63% of full load,
SLVT share 0%, no cell without a load, clock report, views in use), the pin map with its self
test, the scan shift simulation (12 chains of 55 to 461 flops, each flushed in exactly its
length), the four-state reset simulation with ID version 2, and the hold buffer count.

.. image:: img/eco7_routed_area1.png
   :alt: Run eco7's routed database over 161 to 185 um by 81 to 95 um, the pclk side of the register port

Run release5
------------

``make release`` in a clean clone of ``6c83cd3`` with ``build/`` linked to an empty folder under
``/var/cache``, 8 threads. The clone's build started at ``b6a4ba9`` and took the later commits
with ``git pull`` between its stages, each time before the stage whose scripts had changed (the
repair stage ran at ``f584b74``, the sign-off at ``6c83cd3``, whose changes after ``f584b74``
are the committed views and record only); its stages' keys are content keys, so no stage ran on
older scripts than the ones it was stamped with.

- Release 1.1's database: 61.0 minutes of stages (route 1,436 s), final DEF equal to run
  release4's (sha256 ``9065b7040ea8fc17...``); ``signoff run signoff/tical.toml --only rebuilt``
  9 of 9.
- The ECO: 58.0 minutes (synthesis 110 s, comparison 20 s, insertion 142 s, route attempts
  683 s and 452 s with 759 and 771 nets, repair 31.4 minutes in the same four rounds as run
  eco7, route timing 73 s, final and GDS 37 s). Final DEF equal to run eco7's (sha256
  ``14785771e38da10b...``), and the nine ECO text views equal those committed.
- ``signoff run signoff/tical_over_range.toml -j 8 --release``::

    PASS  routing      5 of 5 items passed, 383 s
    PASS  drc          3 of 3 items passed, 479 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tical_over_range: 30 passed; not applicable: lock, antenna, levels, faults

  ``lock`` is not applicable in the clone, which has no locked limits beside it; it passed in run
  eco7's record run in the working checkout. All seven own steps passed beside it.
