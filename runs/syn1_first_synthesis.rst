syn1 and syn2: synthesis counts and the choice of TAPS
======================================================

syn1, first synthesis
---------------------

The first synthesis ran the whole RTL at ``TAPS`` 4 through ORFS (slang front end, slow corner,
RVT then LVT, empty adder map, ``-noabc``, hierarchical). The RTL was the first complete version,
not yet committed, which became commit ``b13db69`` with only the default of ``TAPS`` changed. It
gave 66,883 instances, 46,395 of them in the matrix, well above the specification's 34,000 for the
matrix at 4 taps.

The same recipe was then run at ``TAPS`` 3 and 5 by setting the top's parameter:

====== ================ ================= ================ ===============
TAPS   Matrix instances Block instances   core_clk flops   Scan chains N
====== ================ ================= ================ ===============
3      35,055           55,524            3,734            12
4      46,395           66,883            4,126            13
5      43,038           63,509            4,250            13
====== ================ ================= ================ ===============

``TAPS`` 3 comes nearest 34,000 and is the default from here on. It keeps Q0.15 coefficients.
The chain count follows from about 450 flops a chain on each clock: one chain each for
``adc_clk_a`` (60 flops), ``adc_clk_b`` (60) and ``pclk`` (85), and nine for ``core_clk``, so
``N`` is 12.

syn2, recount on the frozen RTL
-------------------------------

We counted the three values again on commit ``523f67e``, whose RTL is the frozen ``92ab32b``, with
the recipe of ``make synth``: ORFS synthesis with ``flow/config.mk``, the Makefile's
``DONT_USE_CELLS`` list on ORFS's command line, the ``func`` constraints, two threads, and
``flow/synth_count.tcl`` on the resulting ``1_synth.odb``. The parameter was set through ORFS's
``VERILOG_TOP_PARAMS`` (for example ``VERILOG_TOP_PARAMS="TAPS 4"``), which the slang front end
applies to the top. Each value took about four minutes. The count at ``TAPS`` 3 is identical,
unit by unit, to that of run full1. The count script printed, for ``TAPS`` 3, 4 and 5::

    Cells 49778, area 9425.6 um2 (macros included)
    Cells 61606, area 10830.7 um2 (macros included)
    Cells 58053, area 10375.1 um2 (macros included)

====== ======== ================== ============== ========= ================ ===============
TAPS   Cells    Without BUF, TIE   Cell area um2  Matrix    core_clk flops   Scan chains N
====== ======== ================== ============== ========= ================ ===============
3      49,778   43,522             6,148.5        32,685    3,947            12
4      61,606   53,902             7,553.6        44,050    4,528            14
5      58,053   50,749             7,098.0        40,624    4,596            14
====== ======== ================== ============== ========= ================ ===============

The cell area is the script's area less the 3,277.1 um2 of the nine macros. The count script does
not separate buffers and tie cells, so those columns come from the Yosys statistics of the same run
(6,142, 7,577 and 7,162 buffers, 114, 127 and 142 tie cells). The matrix is ``skew`` with its seven
lanes. Its cells by module, summed over the instances, are:

======================================= ================= ================= =================
Module                                  TAPS 3            TAPS 4            TAPS 5
======================================= ================= ================= =================
``tical_skew`` (own cells)              139               139               163
``tical_skew_lane`` (own cells, 7)      5,603             6,825             6,749
``tical_booth_product``                 14,805 (21 x 705) 19,740 (28 x 705) 18,165 (35 x 519)
``tical_carry_save``, product trees     8,652 (21 x 412)  11,536 (28 x 412) 10,080 (35 x 288)
``tical_carry_save``, lane sums         3,486 (7 x 498)   5,810 (7 x 830)   5,467 (7 x 781)
Matrix                                  32,685            44,050            40,624
======================================= ================= ================= =================

A fourth tap adds a 12 x 16 product to every lane and widens the lane sum, so ``TAPS`` 4 costs
11,365 more cells in the matrix than ``TAPS`` 3. At ``TAPS`` 5 the coefficients are Q0.11 at 12
bits, so each Booth product has six digit rows instead of eight and falls from 1,117 to 807 cells
with its tree, and five narrow products per lane cost less than four wide ones. Neither value comes
out below ``TAPS`` 3, which stays nearest 34,000, so the choice stands. Note that at 4 or 5 taps the
``core_clk`` flops would need eleven chains, so ``N`` would be 14 rather than the top's 12.

An earlier version of this record gave 42,923 cells at ``TAPS`` 4 and 41,163 at ``TAPS`` 5 for
commit ``4a8188f``, below its 49,498 at ``TAPS`` 3. Those two figures were wrong. On ``4a8188f``
the syn2 recipe gives 49,498 at ``TAPS`` 3 as recorded, but 60,821 at ``TAPS`` 4, and ``TAPS`` 4
gives 57,953 with ABC switched on and 58,639 with flat synthesis. No log of that sweep was kept,
and we could not find how its figures were made.

Bench at TAPS 4 and 5
---------------------

The bench reads ``TAPS`` from the ID register and checks the matrix against the model's cases in
``tests/cases`` for that value. Those files are identical to what ``model/gen_cases.py`` writes
today. The bench does not override parameters, so we ran ``tb/run.sh`` on a copy of the tree in
which only the bench's instance of ``tical`` was given ``#(.TAPS(4))`` or ``#(.TAPS(5))``, with the
RTL unchanged. Every run reported ``out of reset, TAPS 4`` (or 5), and every run passed at both
values:

============== ======== ======== =====================
Run            TAPS 4   TAPS 5   Latency (cycles)
============== ======== ======== =====================
workload       pass     pass     12, 8.000 per cycle
swap           pass     pass     12
capture        pass     pass     12
startstop      pass     pass     13
reset_core     pass     pass     13
reset_apb      pass     pass     14
apb            pass     pass     14
phase          pass     pass     14
trim           pass     pass     12
standby        pass     pass     13
============== ======== ======== =====================

The ``trim`` run matched 110 vectors from ``tests/cases`` at both values, the skew cases included.
The summary lines at 4 and 5 taps were::

    runs: 10, failed: 0, cpu 6.633 s, wall 3.7 s
    runs: 10, failed: 0, cpu 6.446 s, wall 3.5 s

Not checked at 4 or 5 taps: gate-level simulation, coverage, mutants and anything after synthesis.
