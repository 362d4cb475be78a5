syn1: first synthesis and the choice of TAPS
============================================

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

After the multiplier rewrite of pl2 the count at ``TAPS`` 3 fell to 49,498 (matrix 32,239), and
the sweep at that commit gave 42,923 at ``TAPS`` 4 and 41,163 at ``TAPS`` 5, so the choice stands.
The flop counts at ``4a8188f`` are 55, 55, 84 and 3,947, which still give 12 chains of at most
439 flops.

Not checked: the counts depend on the synthesis recipe, and no other recipe was counted.
