Release 1.3: run release6
=========================

Run release6 is ``make release`` of commit ``7dc440d`` in a clean clone, with an empty ``build/``
linked to ``/var/cache``, on 8 threads, in a folder beside the locked limits so that sign-off's
``lock`` was judged. No commit was pulled in between its stages. It ran from 23:33:48 to 00:48:21
(74.5 min). A CI trial ran beside it from its third to its thirteenth minute, and the route ran alone.

The release target first compared the 19 stage keys of releases 1.1 and 1.2 with
``runs/release_keys.txt`` and found them as recorded. It then synthesized the patched copy,
built the grade from that netlist through its views, and ran the grade's own checks beside
``signoff run signoff/tical_1125.toml --release``.

.. list-table:: Run release6's stages on 8 threads (s)
   :header-rows: 1

   * - synthesis (patched copy)
     - global place
     - detail place and SLVT
     - clock tree and SLVT
     - route and SLVT
     - ECO
     - hold ECO
     - final and GDS
     - views
   * - 103
     - 437
     - 51
     - 250
     - 1,460
     - 781
     - 54
     - 19
     - 363

The final DEF equals run g1125a's byte for byte (SHA-256 ``ba35b679cfe45cbf...``), and so do the
text views, which sign-off's ``rebuilt`` compared with those committed (9 of 9). The record check
found every figure within its bar of run g1125a's record (21 of 21).

::

    release keys: 19 stage keys of releases 1.1 and 1.2 as recorded
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tical_1125: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed in all 13 steps: the clock report with its moved-gate and multicycle cases,
SLVT share 0.021% (the cases at the limit and one past it), utilization at its listed miss of
48.18% with the crowded case, no cell without a load, the idle ratio of 7.61% (a window at 16%
of the busy rate fails at 17.57%), the views in use, the clock slew, the pin map, the scan shift
simulation of the 12 chains, the reset simulation with register map version 2, 116 hold buffers
on scan paths, and the drop-in check on the final database.

Sign-off noted that the design's synthesis constraints are release 1.1's ``tical_func.sdc`` and
``tical_shift.sdc``, which the grade's modes do not list. That is the intent: the grade keeps
release 1.2's netlist, synthesized against the 1 GHz constraints.
