release1: release 1.0 from a clean checkout
===========================================

Run release1 is release 1.0 of ``tical``. A fresh clone of commit ``e5c602d`` (tag ``v1.0``) with
an empty ``build/`` ran ``make release`` on 8 threads. That is everything ``make signoff`` does
(every stage from synthesis to the hand-off views, ``signoff run`` with ``--record``, our own
checks with their bad inputs, the scan and reset simulations on the final netlist), followed by
``signoff run --release``, under which nothing may stand open. The commit holds the text views of
run full2 in ``views/``, so this is the first run that rebuilt them from nothing and compared them.
The flow and RTL are those of run full2 (flow of ``e6d6327``, RTL of ``92ab32b``).

Both sign-off runs passed::

  signoff run --record   SIGNOFF PASS tical: 29 passed; not applicable: frozen, antenna, levels, faults, record
  signoff run --release  SIGNOFF PASS tical: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed 9 of 9 items in both: the abstract, both SDC files and the trunk description
equal the ones rebuilt, and no entry of the five Liberty models differs. In the release run
``record`` compared the 19 figures of ``runs/signoff.csv`` with the ones just measured, and its 21
items passed. Every step of ``make signoff`` passed, each own check on the final database and on its bad
input (``runs/release1_excerpts.txt``).

Reproducibility
---------------

The run repeats run full2 exactly. The global placement, clock tree, routed and final databases
are byte for byte the same as full2's, and so is the netlist view. The synthesized netlist differs
only in the source paths that Yosys writes into its attributes. The ``--record`` run left
``runs/signoff.csv`` unchanged, and the ECO stages again found nothing to repair (setup +42.9 ps,
hold +1.0 ps). Every figure of run full2 (``runs/full2_closing.rst``) therefore holds for release
1.0, and the layout picture of full2 (``runs/img/routed_full2.png``) is this run's final database.

============================ ============ ============
Stage                        full2        release1
============================ ============ ============
Synthesis                    3.5 min      4.3 min
Global placement             12.9 min     17.0 min
Clock tree and repair        9.8 min      11.5 min
Route                        56.5 min     70.5 min
ECO, hold ECO, fill, GDS     3.6 min      4.9 min
Views                        12.6 min     17.0 min
``signoff run --record``     15.7 min     24.1 min
``signoff run --release``                 20.9 min
Whole ``make``               2 h 17 min   3 h 26 min
============================ ============ ============

The release run shared the machine with a CI trial and a 4-thread probe for part of its time,
which accounts for the longer stages. The thread count stayed at 8 in every stage.

What was not checked
--------------------

The command's notes stand as in run full2. The DRC deck ran on 47 of the die's 231 windows, and
16,525 markers in 17 rules that the stock blocks also break were not judged. The SRAMs are black
boxes with typical-only timing views, so timing, power and IR figures that touch them are
estimates, and the worst hold slack (+1.0 ps at FF, capture bank 5 write data) rests on such a
view. The kit has no LVS deck and no antenna rules. The mutant draw of this commit is 28 of 30 and
17 of 20, and the bench checks added after the release (commit ``4a2e95f``) are not part of it.
