Run r12_power: release 1.2's power, measured for release 1.4
============================================================

Release 1.4 must draw at most 90% of release 1.2's standard-cell power at full load, and release
1.2's split of that power was not on record. Run r12_power is one sign-off power check on
release 1.2's final database, and its per-instance power is broken down here by our own scripts
so that each lever of release 1.4 gets an expected saving before its trial.

The run was ``signoff run signoff/tical_over_range.toml --only power --out build/signoff/r12_power``
in the checkout at ``882af60``, on ``build/eco/over_range/flow/final.odb`` (SHA-256
``061e9ca9...``, which sign-off copies unchanged to its ``layout/final.odb``) with its own TT
extraction. Power is taken at TT in ``func`` over the sustained workload's busy window. The
breakdown is ``make power-breakdown`` (``lowpower/power.mk``), which runs
``scripts/power_breakdown.tcl`` on the run's database, extraction and activity and then
``scripts/power_breakdown.py`` on the result. From the run's log::

    PASS  power        6 of 6 items passed, 142 s
            note: activity is counted from 2092.5 to 7101.5 ns of the run's 12183.5
            note: the power of fakeram7_256x32, fakeram_256x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=54.421
    SIGNOFF PARTIAL tical_over_range (not signed off): 1 passed; not run: lock, design, bench, ...

Its figures and its ``instances.tsv`` are identical to those of the earlier full sign-off run of
the same configuration in ``build/signoff/tical_over_range``, and ``power_mw`` equals the
54.4209 mW that sign-off recorded for release 1.2. The macro figures rest on typical-only SRAM
views and are estimates.

Sign-off figures
----------------

============================ ======
Figure                       mW
============================ ======
``power_mw``                 54.421
``macro_power_mw``           32.596
``leakage_power_mw``         1.187
``clock_power_mw``           4.110
``sequential_power_mw``      5.874
``combinational_power_mw``   11.840
``internal_power_mw``        25.532
``switching_power_mw``       8.702
``pad_power_mw``             0.000
============================ ======

Sign-off's ``power/instances.tsv`` lists all 343,333 leaf instances (47,755 standard cells, nine
macros, and taps and fill at 0 W). The figures are sums of its rows, as follows, and the
breakdown checks each of them to 1 uW:

- ``internal_``, ``switching_`` and ``leakage_power_mw`` are the sums of their columns over every
  row, macros included. Together they make 35.421 mW.
- ``power_mw`` is the sum of every row's total plus 19.000 mW, the limits' ``power.macro_mw``
  (3 mW for the 256x64 macro and 2 mW for each of the other eight). That add-on is in no row and
  in none of the three component figures.
- ``macro_power_mw`` is the macros' rows (13.596 mW) plus the same 19.000 mW.
- The standard cells are therefore the other rows, and ``power_mw - macro_power_mw`` =
  ``clock_`` + ``sequential_`` + ``combinational_power_mw`` = **21.825 mW**.

Release 1.4's target is then at most **19.642 mW** of standard-cell power, 2.183 mW below release
1.2's. The plan's section "Power recovery at 1 GHz (release 1.4)" had put it at about 19.5 mW from
release 1.1's 21.68 mW.

Where the power goes
--------------------

Our class table puts each cell into one class: tree buffers (every cell that drives a clock net
or carries a clock tree name), region gates, flops, hold buffers by endpoint class (the walk of
``scripts/hold_buffer_count.tcl``), repair buffers, and logic by unit. The clock network's 743
cells are exactly sign-off's clock group, and the groups below agree with sign-off's figures to
1 uW. The wire share is the part of each cell's switching power that its output net's wire
capacitance takes, beside the pin capacitance of its loads (the output ports' 10 fF included).

================ ====== ======== ========= ======= =====
Group            mW     internal switching leakage wire
================ ====== ======== ========= ======= =====
clock network    4.110  2.436    1.672     0.0023  33.6%
sequential       5.874  5.086    0.787     0.0011  46.2%
combinational    11.840 5.615    6.202     0.0235  25.7%
cells            21.825 13.137   8.661     0.0270  29.1%
================ ====== ======== ========= ======= =====

Internal power is 60.2% of the cells' power and switching 39.7%, of which the wire takes 2.516 mW
and the pins 6.145 mW. Leakage is 0.1%.

=================================== ====== ====== ======== ========= =====
Class                               Cells  mW     internal switching wire
=================================== ====== ====== ======== ========= =====
tree buffers                        737    4.100  2.430    1.668     33.6%
tree: trunk and branches            131    1.060  0.565    0.494     44.0%
tree: macro feeds                   22     0.130  0.062    0.068     10.9%
tree: leaves                        486    2.772  1.714    1.057     31.6%
tree: delay pads                    98     0.138  0.090    0.049     3.7%
region gates                        6      0.010  0.006    0.004     10.4%
flops                               4,157  5.874  5.086    0.787     46.2%
hold buffers                        858    0.205  0.102    0.102     21.2%
hold: macro pins                    623    0.180  0.085    0.095     20.4%
hold: scan paths                    108    0.018  0.013    0.006     36.2%
hold: mixed with scan               3      0.000  0.000    0.000     21.6%
hold: registers                     1      0.000  0.000    0.000     6.5%
hold: mixed                         123    0.006  0.004    0.002     12.1%
repair buffers                      2,065  1.661  0.258    1.402     40.2%
repair: placement (``place``)       1,549  1.469  0.208    1.260     43.2%
repair: ``input``, ``output``       304    0.188  0.048    0.140     12.3%
repair: others                      212    0.004  0.001    0.003     76.1%
logic                               39,932 9.975  5.255    4.697     21.4%
logic: ``skew``                     26,793 7.345  3.853    3.476     20.4%
logic: ``trim``                     7,810  2.411  1.328    1.079     20.5%
logic: ``align``                    414    0.118  0.031    0.087     61.3%
logic: ``ctrl``                     416    0.045  0.024    0.021     28.5%
logic: ``port_a``, ``port_b``       166    0.037  0.012    0.024     39.2%
logic: ``capture``                  804    0.012  0.005    0.007     55.3%
logic: ``apb``, ``coef``            3,284  0.002  0.000    0.001     84.8%
logic: FIFOs, synchronizers, top    245    0.004  0.002    0.002     29.7%
cells                               47,755 21.825 13.137   8.661     29.1%
=================================== ====== ====== ======== ========= =====

The other repair buffers are those named ``wire``, ``load_slew``, ``max_length`` and
``rebuffer``. ``make power-breakdown`` lists every repair kind and unit on its own.

Two units carry the power: the skew matrix and the trim stage hold 9.76 of the logic's 9.98 mW.
The coefficient store and the APB logic are almost still in the busy window, since the
coefficients and registers do not change there.

Leakage
-------

Sign-off reports leakage at TT only. We computed the cells' leakage at SS (0.63 V, 100 C) with
OpenSTA from the kit's SS Liberty of RVT and LVT, on the same database and with sign-off's own
activity from the run, so that the cells' states are the workload's. The same script at TT gives
sign-off's 0.0270 mW exactly. The SS figure is our own, not sign-off's.

=============================== ========== ==========
Leakage                         TT         SS
=============================== ========== ==========
standard cells                  0.0270 mW  0.276 mW
macros (typical-only views)     1.160 mW   1.160 mW
=============================== ========== ==========

The cells' leakage is 0.12% of their power at TT, so it is reported beside release 1.4's figure
and is not a lever.

Expected savings by lever
-------------------------

Each figure below is estimated from the tables above and from ``instances.tsv`` of this run.
Together they come to about 2.0 mW, short of the 2.183 mW that the target asks, so the trials must
do better than these estimates or a fifth lever is needed. The placement repair buffers (1.469
mW, 43% of their switching in wire) and the delay pads are the next candidates.

============================================ ================
Lever                                        Expected saving
============================================ ================
hold at the SRAM pins by an earlier clock    0.11 to 0.16 mW
leaf buffers and their clusters              about 0.9 mW
sizing by slack on logic                     about 0.8 mW
scan hop wire on flop outputs                about 0.18 mW
============================================ ================

**Hold at the SRAM pins.** The 623 hold buffers at SRAM data and address pins draw 0.180 mW
(0.085 mW internal and leakage, 0.075 mW pin and 0.019 mW wire switching), about 0.29 uW each.
Removing one saves its own power and its input pin, while the wire to the SRAM pin stays. The
hold-buffer target of at most 430 takes away at least 428, which gives about 0.11 mW, and all 623
would give about 0.16 mW.

**Leaf buffers and their clusters.** Release 1.2 has 486 leaf buffers (255 ``BUFx8``, 215
``BUFx10``, 16 ``BUFx12``) driving 3,795 sinks, 7.8 each, for 2.772 mW, of which 1.714 mW is
internal. A clock buffer's internal power grows about linearly with its size, about 0.47 uW per unit
of drive at full clock in this run (``BUFx12`` 5.7 uW, ``BUFx16f`` 7.6 uW, ``BUFx24`` 11.4 uW), so
the leaf level's internal power follows its total drive, x4,382 today. At 24 sinks per leaf the same
sinks need 158 leaves, which as ``BUFx16f`` are x2,528 and about 0.99 mW, a saving of about 0.7 mW
(only 0.2 mW as ``BUFx24``, so the leaves must stay at the smallest size that holds the slew). The
leaf nets' own switching stays. The 90 region-tree buffers above the leaves (0.764 mW) then drive
158 larger inputs instead of 486, a quarter less pin capacitance (385 fF against 515 fF) over
shorter branches and with fewer buffers, which we put at about 0.25 mW more. A slower clock edge
raises the flops' internal power, which we have not estimated.

**Sizing by slack on logic.** 18,727 of the 39,932 logic cells have a smaller size of the same
flavour in the kit, and they draw 5.431 mW (2.525 mW internal, 2.220 mW on the pins that they
drive). One size down roughly halves a cell's internal power and its input capacitance. If a third
of them have the setup slack at SS for it, the saving is about a sixth of their internal power and
of the pin switching on the nets into them (taken to be about the 2.220 mW on their outputs), about
0.8 mW. Most of these cells are in the skew matrix and the trim stage, whose slack distribution at
SS was not looked at, so this is the least certain figure.

**Scan hop wire on flop outputs.** The flops' output nets switch 0.787 mW, 0.364 mW of it in
wire. The next flop's SI pin adds 24,925 um to the 37,896 um half-perimeter of those nets, so
in proportion the hops take about 0.230 mW of that wire. The routed trace in "Scan hop wire on
the flops' output nets, release 1.2" finds 0.233 mW, and an order by placement inside each
region there saves about 0.18 mW, which we take.

Committed summary
-----------------

A clean checkout has no ``build/signoff/r12_power``, so this run is also kept as
``runs/power_release12.json``, which ``make power-base`` writes from the run folder with
``scripts/power_breakdown.py --summary``. It holds the nine sign-off figures above, the cells'
21.825 mW, the group, component and class sums with their cell counts and wire share, the cells'
leakage at TT and SS, the nine macro rows with their masters and classes, and the database's
SHA-256 (``061e9ca9...``). ``make power-compare`` takes it as release 1.2's side by default. The
comparison checks it again when it reads it, as it checks a run folder: every figure present, no
macro in a cell class, the macro rows plus 19.000 mW equal to ``macro_power_mw``, and the cells
equal to ``power_mw - macro_power_mw``, to the sum of the classes and to sign-off's groups, each
within 1 uW. Only the join of ``instances.tsv`` with the class table cannot be checked again
without the run folder.

Release 1.4's power is compared with ``make power-compare``, which fails on a miss of the 90%
target, or with ``make power-compare-listed``, which prints a miss of the target alone as
``POWER COMPARE MISSED (listed)`` and passes, while any other failure still fails.

What was not checked
--------------------

- Release 1.4's clock settings quote 541 leaf buffers for release 1.2. The final database holds
  486 cells named as leaves, with 3,795 sinks, and the 54 ``clkbuf_*_*_*_gclk_*`` buffers
  between them and the region gates (540 with the leaves) are counted here as branches.
- The wire share splits switching by capacitance on each output net, and the scan hop's share by
  half-perimeter, not by routed length.
- No timing was run for this record, so the sizing estimate has no slack histogram behind it.
- ``runs/signoff.csv`` was not changed. It is sign-off's own record, written by ``--record`` and
  compared by its ``record`` check, and of the power figures it records ``power_mw`` alone, which
  is already there as 54.4209 mW.
- ``make power-compare`` waits for release 1.4's power run. ``make power-compare-selftest`` ran on
  damaged copies of the committed summary, which need no build: a copy at 85% of the cells' power
  passes, the summary against itself misses the target and passes as a listed miss with
  ``--listed-miss``, and a missing figure on either side, the coefficient macro moved into the
  logic, ``cells_mw`` 0.1 mW off, the classes 0.1 mW off and one macro row 0.5 mW lower each fail
  with their own message, with ``--listed-miss`` as well. With this run folder present it also ran
  on damaged copies of the run: a copy at 85% passes against the run and against the summary, and
  the run against itself, a missing ``macro_power_mw`` or ``power_mw``, a missing
  ``instances.tsv``, a macro counted as logic, an instance with no class row or a class row with
  no instance, one cell 0.1 mW higher and one macro 0.5 mW lower each fail with their own
  message. All 31 cases gave their expected result, and the 14 cases on the summary alone did so
  in a copy of the checkout without ``build/``.
