Trials and open items of releases 1.1 and 1.2
=============================================

Release 1.2 is release 1.1's routed database with register map version 2, made as a functional
ECO. It took seven ECO trials and three release clones to reach sign-off. Each run's own record
keeps its logs: eco1 to eco4 and release3 in ``runs/release3.rst``, eco5, eco6 and release4 in
``runs/release4.rst``, and eco7 and release5 in ``runs/release5.rst``. This record keeps the
summary of those trials, the state of release 1.1 when it was released, and the open items of
both releases. The README lists only the items that bind the current release.

ECO trials of release 1.2
-------------------------

.. list-table:: ECO trials on release 1.1's database
   :header-rows: 1
   :widths: 8 14 24 54

   * - Run
     - Cells added / removed
     - Nets rerouted
     - Result
   * - eco1
     - 236 / 15
     - 570 with changed pins
     - Routed clean, but setup was -38.0 ps at SS in the flow's extraction. The new gates had been
       repaired without wire, and the detect gates hung on the matrix's buffer tree.
   * - eco2
     - 372 / 15
     - 781 (sign-off ``frozen``)
     - 27 sign-off checks passed and timing met (+29.3 ps, hold +15.9 ps). ``equiv``, ``rtl`` and
       ``gatesim`` failed, because 38 ``pclk``-side registers kept the old ``COMMAND`` check,
       which random vectors never exercised.
   * - eco3
     - 338 / 107
     - 715 with changed pins
     - The comparison now proves roots by SAT. The detailed route stopped twice on DRT-1231 at
       scan pins of nets that kept their wires.
   * - eco4
     - 336 / 107
     - 713 with changed pins
     - New cells were given one clear site on either side. The route stopped again at the first
       of eco3's two pins.
   * - eco5
     - 336 / 107
     - 730 routed, 96 start wires restored
     - Unchanged nets were held as special wires in a scratch copy, and the route was clean after
       three attempts (53 min). Sign-off failed ``lvs`` (33 shorts where held M2 wires ran over
       new cells' M2 pins), ``electrical`` (``paddr`` input buffers removed) and ``parasitics``.
   * - eco6
     - 336 / 99
     - 866 routed, 95 start wires restored
     - Patch loads on input ports go on the port buffers' outputs, and held wires that meet new
       cells are routed. The final stage escapes the bare brackets of 88 cell and 112 net names,
       which had left 184 nets without parasitics. Run release4 repeated it on a new machine with
       the same counts, retries and slacks.
   * - eco7
     - 336 / 99
     - 772 routed, 95 start wires restored, 871 counted by sign-off
     - Held wires meet new cells only through signal pins and metal beyond their own pins (46
       routed, 144 before). A repair stage checks the spliced database, closes 119
       corner-spacing markers by extending routed line ends and routes 11 nets again in four
       rounds. ``signoff run --record`` gave SIGNOFF PASS. The 772 routed nets are 713 with changed
       pins, 46 held wires that met new cells, 12 named by the router and 1 by the repair.

The release clone of run release3 (a clean clone of ``2b0eac6``, with ``build/`` in a
``/var/cache`` folder of its own) rebuilt release 1.1's database with a DEF equal to run
release2's apart from its header, and its rebuilt text views passed ``signoff run
signoff/tical.toml --only rebuilt`` with 9 of 9 once ``flow/views.tcl`` ordered the SDC derates.
The clone then ran runs eco5 and eco6 beside the working build from the same commits. Both
builds gave the same retry nets, counts and slacks, a final DEF equal to the working build's for
eco5, and all nine text views equal for both.

Run release5 is ``make release`` in a clean clone with an empty ``build/`` under ``/var/cache``.
The clone started at ``b6a4ba9`` and pulled the later commits between its stages, each time before
the stage whose scripts had changed, so its repair stage ran at ``f584b74`` and its sign-off at
``6c83cd3``. It is therefore not a build of ``6c83cd3`` from its first stage, but its stage keys
are content keys, so no stage ran on older scripts than the ones it was stamped with.

ECO stage times
---------------

.. list-table:: Release 1.1's database to GDS through the ECO, 8 threads
   :header-rows: 1

   * - Run
     - ECO stages
     - Where the time went
   * - release2 (release 1.1's ECO round)
     - 46 min
     - one ECO round for slew and hold, 44 min (32 min in run full3), whose route visits the whole
       die for 203 nets
   * - eco6
     - 72 min 40 s
     - three detailed route attempts, 58 min 21 s
   * - eco7
     - not totalled
     - route attempts of 10 min 32 s and 7 min 13 s, repair 28 min
   * - release5
     - 58.0 min
     - route attempts of 11.4 and 7.5 min, repair 31.4 min with six whole-die checks of 4.3 to 5.0
       min each

Most of the repair's time goes to its check, which covers the whole die in every round and could
be limited to the tiles that a round changed.

Open items of release 1.2
-------------------------

Corner spacing against held wires
  The detailed router judges no corner spacing or end-of-line rule between its own wires and the
  held special wires of the scratch copy. Run release4 failed ``routing`` and ``drc`` on 114 such
  corner-spacing markers. The repair stage mends this after the fact with the router's own check
  (``drt::check_drc``) on the spliced database. That check also finds 592 markers in the
  signed-off release 1.1 database that sign-off's ``routing`` does not count. Those are set aside
  by place, so a new marker at the very place of an old one would be missed. The line-end patch
  adds 1 nm of parallel run. That this satisfies the rule was judged by the router's check and by
  sign-off's ``routing`` and ``drc`` on run eco7, not from the rule's text. The check over the
  whole die takes 4 to 5 minutes a round, and it ran six times in run eco7.

Files that release 1.1 also uses
  Release 1.2 changed four files that release 1.1 also uses, none of which feeds its database.
  ``flow/views.tcl`` puts the SRAM cells' derates of the SDC views in order of cell name, because
  ``write_sdc`` wrote them in memory order and the release clone's first SDC views differed from
  the committed ones in that order alone (with the fix they equal them byte for byte).
  ``scripts/idle_power.sh`` takes the bench from ``BENCH``, since release 1.1's bench expects
  register map version 1. ``scripts/reset_sim.sh`` and its bench take the ID version from
  ``ID_VERSION`` (1 by default). The Makefile's ``release`` target built release 1.2 then. It now
  builds release 1.3, and ``make release-1.2`` builds release 1.2.

Scope of the netlist comparison
  The comparison proves by SAT only the roots whose cones touch a module of a patched file. A
  patch that rewired the top between unchanged modules would escape it. This patch only adds
  wires, and sign-off's ``equiv`` proves the whole final netlist.

Loads on the trim and output nets
  Each trim output bit takes one XOR, connected to the flop's own output as an XOR or an XNOR,
  and each lane's sign bit takes one inverter that drives its eleven XORs. The ``out_data`` bits
  take the output detect's gates directly, and their new loads were not counted bit by bit.

Held wires that meet new cells
  Routing holds every unchanged net as special wires in a scratch copy made through DEF, because
  the router crashed in its last step on a copy written straight from the database. It routes
  the changed nets there for iterations 0 to 8, names the held nets that leftover violations or
  DRT-1231 point at for the next attempt, and splices the routed wires back, each compared with
  its source opcode by opcode. The router judges no violation between two fixed shapes, so held
  wires that meet a new cell are found by the ECO's own geometric check. A wire counts when it is
  nearer than the layer's minimum spacing on any side, or end to end along the layer nearer than
  twice it, against new cells' signal pins and obstructions only, and with a held wire's metal
  counted only where it lies beyond its own cell's pin. Sign-off's ``lvs``, ``routing`` and
  ``drc`` passed on run eco7's database, which holds as they were the 97 wires that the earlier
  check would have routed. The check itself was not compared with the kit's rules one by one.

Names with bare brackets
  The insertion names the copied cells and their new nets with bare brackets, and the final stage
  escapes them. The insertion itself should name them so. It was left as it is because a change
  there reroutes the whole ECO.

Mutants of the new logic
  Sign-off drew one mutant into the new logic, which ``flag_states`` catches. Of
  25 mutants written by hand into the new logic, 21 are caught. Four survive. Dropping any one of
  the trim detect's three protections (core reset, ``load_all``, the locked-or-draining
  qualifier) alone changes no port, and a clear that wins over a set at the same edge cannot be
  seen inside the specification's clear window. A set edge off by a few cycles can also pass,
  since a ``STATUS`` read samples somewhere in a 40 ns window. ``make mutant-proofs-over-range``
  proves three of the four equivalent at the ports: the dropped core reset and the dropped
  ``load_all`` with ``test_mode`` free, and the dropped locked-or-draining qualifier with
  ``test_mode`` low. It proves the fourth, the clear that wins over a set, different only inside
  the clear write's window, where the specification accepts either value (``test_mode`` low).

Lock in the release clone
  The release clone has no locked limits beside it, so sign-off's ``lock`` was not applicable in
  run release5. It passed in run eco7's record run in the working checkout.

Release 1.1 at its release
--------------------------

Release 1.1's figures are run release2's, ``make release`` in a clean clone of ``84e573f`` with
the RTL of ``92ab32b`` and the flow of ``477af88``. Its sign-off record and text views equal run
full3's (``runs/release2.rst``).

These were closed at release 1.1:

- The specification, the plan, the review table with every finding's covering run (findings 1
  to 20 at the time) and the integration notes with the new outline, pin map and chain order.
- The RTL frozen at ``92ab32b``, the Python reference model, and the ten-run bench with 98.1%
  line and 96.5% branch coverage and 28 of 30 and 18 of 20 mutants caught. ``TAPS`` 3, 4 and 5
  were counted again on the frozen RTL (run syn2), and the bench passes at each.
- The whole flow in ``make`` on content keys. The outline is placed as fixed figures, each
  ``scan_out`` is gated by ``test_mode``, and the clock stage places its leaf and branch buffers
  by their loads, splits a branch driver that is already at the largest size, and fails on any
  clock pin or tree net over 60 ps at SS at global route.
- Release 1.1's three changes (runs full3 and release2). No cell is left without a load, the
  ``core_clk`` chains are stitched by clock region (R0 into R3 and R5 into R4, each crossing
  once, from the clock stage's FF arrivals), and hold is at least +8 ps at FF with one ECO round
  for slew and hold together.
- Hand-off views for both modes, the text ones committed in ``views/`` from run full3 and
  compared by ``[[rebuilt]]`` in every sign-off run.
- Release 1.0 (commit ``e5c602d``) from a clean checkout, SIGNOFF PASS with ``--record`` and with
  ``--release``, ``rebuilt`` 9 of 9 (run release1).
- Own checks, each seen failing on a bad input: floorplan and scan rules (with the clock-region
  rule), clock report and trunk description, clock slew of the clock stage, views check, pin map,
  idle-power ratio, SLVT share, utilization, cells without a load, scan shift simulation and
  four-state reset simulation.

These stayed open at release 1.1:

- The release run's stages were built from a clean checkout of ``84e573f``, and its sign-off
  steps ran again at ``a92b8d2`` in the same build, since that commit changes only the clock
  report's bad input. ``a92b8d2`` itself was not built from an empty ``build/``, and its stage
  keys equal ``84e573f``'s.
- The hold buffer count is a report, not a gate. ``make hold-buffer-count`` prints its verdict
  against 250 and fails only when it cannot run. The direction of the two joined chains is a
  setting read from one clock stage (the R5 to R4 difference was 0.5 ps), and the flow does not
  check that a later run keeps the same order.
- The SRAM pins took 623 hold buffers (366 in release 1.0), because the clock stage now repairs
  them to 26 ps so that they end above 8 ps once routed. Wire length rose by 9% (243,436 um
  against 222,869 um), which we put down to the chains by region. That was not measured net by
  net.
- The ECO round reroutes on the whole die for a couple of hundred nets and took 44 minutes in run
  release2 (32 in run full3). One pin (``output3646/A``) is still at 304.9 ps of slew at SS after
  it, inside sign-off's 320 ps.
- ``flow/floorplan.tcl`` says in a comment that the old core holds the swept netlist at 47.82%,
  where the floorplan measured 47.80%. The comment was left, since the release build keys on that
  file.
- Sign-off counts mutants 106 and 107 as survivors. ``make mutant-proofs`` proves 106 equivalent
  with ``test_mode`` free and 107 with ``test_mode`` held low. With ``test_mode`` high, 107
  changes the register port's answers after an ``rst_n`` pulse that no ``pclk`` edge sees, a
  case that the specification leaves open. Mutants 11 and 17 are caught only by the scan and
  reset simulations on a netlist. The bench skips a drain while a swap is undecided, and
  ``STATUS.RUNNING`` during a restart while the channel drains is not checked.
- At ``TAPS`` 4 or 5 the ``core_clk`` flops would need more chains than the 12 scan ports allow.
- The placer does not form the plan's horizontal lane bands. Timing meets without them.
- The DRC deck ran on the windows that the command draws, and its 15,054 markers in the classes
  that the stock blocks also break were not judged one by one (15,109 in run eco7).

CI passed in 22 minutes (1,343 s) on a clean clone of ``584adb3`` with an empty HOME, niced beside
the release run (``ci: 6 passed, 0 failed``), and in 26 minutes on ``a92b8d2``, against an aim of
20. Global placement alone took 13 to 15 minutes then. On ``7be6f16`` CI passed in 12 min 1 s
(``ci: 8 passed, 0 failed``).

Release 1.1 build times
-----------------------

In run release2, ``make release`` of release 1.1 from a fresh clone took 2 h 23 min to GDS on 8
threads, the views 17 min, ``signoff run --record`` 22 to 24 min, the own checks 30 to 35 min and
``signoff run --release`` 20 min. On the newer machine of runs release4 and release5 the stages of
release 1.1's database took 120.4 and 61.0 minutes.
