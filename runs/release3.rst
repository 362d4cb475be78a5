Release 1.2: over-range ECO, runs eco1 to eco4 and release3
===========================================================

The runs that follow, eco5 and release4, are recorded in ``runs/release4.rst``.

Release 1.2 adds register map version 2 (two sticky over-range flags) to release 1.1's signed-off
database as a functional ECO. The RTL, bench and scripts of release 1.1 are unchanged, and
``eco/over_range/`` holds the RTL and bench patches and the ECO stages. Every run below starts from
release 1.1's ``build/flow/final.odb``: in the working build the database of run release2, and in
run release3 the one that its clean clone rebuilt.

Three trials
------------

Run eco1 copied 228 cells and 4 flops in and put a ``BUFx2`` on each trim lane's sign bit. It
routed clean in one attempt but ended at -38.0 ps of setup at SS in the flow's extraction, on two
kinds of path::

  apb/core_side/out_over_range$_SDFF_PP0_/D   1198.72 arrival   -37.98 slack
    eco_apb_core_side__2031_/Y (NOR2x1)  cap 9.50 fF  slew 188.28 ps
  skew/lane[7].south.skew_lane/product_sum[0][41]$_DFF_P_/D            -35.41 slack
    trim/lane[0].trim_lane/trim_out[11]$_DFF_P_/QN  fanout 3, 11.94 fF (start: 2, 6.77 fF)
    trim/lane[0].trim_lane/_310_/Y (INVx1)          fanout 7, 15.40 fF (start: 4, 2.52 fF)

The new gates behind ``accept`` had been repaired with no wire on their nets, and the comparison
had hung the detect gates on the trim outputs' inverters deep in the matrix's buffer tree, not on
the flops. Two fixes went into eco2: the new paths are repaired on global-route estimates for the
nets whose pins changed and release 1.1's extraction for every other net, and every new load in a
trim output's buffer tree moves onto the flop's own output, through one inverter beside the flop
where the output has several.

Run eco2 met timing (+29.3 ps setup at SS, +15.9 ps hold at FF in the flow's extraction) and
passed 27 of sign-off's checks, among them ``frozen`` (372 cells added, 781 nets rerouted),
``slack``, ``drc`` and ``lvs``, and the project's own checks and simulations. It failed
``equiv``, ``rtl`` and ``gatesim``: 38 registers of the ``pclk`` side (read data, ``pready``,
``pslverr``, request toggle and state) kept the old ``COMMAND`` check. The comparison had taken
equal random vectors for equal logic, and the new check differs from the old one only for a
``COMMAND`` write with bit 5 alone set, which no vector reached. Two fixes went into eco3: every root whose cone touches a module of a
patched RTL file is proved equal or different by SAT (1,155 proved equal, 36 different, none
undecided), and a database net is reused only when proved equal to the new net (78 refused).
eco2 also needed 144 inverters on the trim outputs, because synthesis had folded the kept XORs
into AND trees over both polarities of each bit. The comparison against the sign bit is now a
module of its own (``tical_sign_mismatch``), so each trim output bit takes one XOR, which the
ECO connects straight to the flop's output as an XOR or XNOR, and only the 8 sign bits need an
inverter.

Run eco3 copied 324 cells and 4 flops, removed 107 start cells and added 8 sign-bit inverters
(336 cells, 338 with two hold buffers). Its detailed route stopped in its third iteration, 35
minutes in, on a pin without an access point, and the retry that took out that pin's net stopped
on another pin of the same trim lane::

  [ERROR DRT-1231] Pin trim/lane\[2\].trim_lane/integer_sum\[10\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin trim/lane\[2\].trim_lane/integer_carry\[13\]$_DFF_P_/SI does not have access point

Both nets kept their wires. These were taken at the time for pins that a new cell abutted; a
later look at run eco4's inserted database found no new cell within 3 um of the first flop, so
that reading was wrong (see run eco5 in ``runs/release4.rst``). The router's error reaches the script only as its message id, so the first attempt ended without a
net to retry. The make loop now reads the pin from the attempt's log and finds its net, and a
make that is run again resumes with the nets that earlier attempts named. Each retry costs a whole
detailed route, so eco4 legalizes the new cells with one clear site on either side.

Run eco4 and run release3
-------------------------

Run eco4 is eco3 with the padding: 336 cells added (328 from the comparison and 8 sign-bit
inverters), 107 start cells removed, 713 nets with changed pins. Its first attempt stopped on the
same pin as eco3's, after 36 minutes::

  [ERROR DRT-1231] Pin trim/lane\[2\].trim_lane/integer_sum\[10\]$_DFF_P_/SE does not have access point

so a new cell beside the flop was not the cause. The pin's net (``net4126``, a scan-enable net)
kept its wire, and the router stopped when it had to reach the pin again in its third iteration.
The make loop read the pin from the log and started a second attempt with that net rerouted as
well, which was running when this record was written. Run eco3's second attempt had then stopped
on ``trim/lane[2].trim_lane/integer_carry[13]$_DFF_P_/SI``, so a third attempt may follow.

Run release3 is a fresh clone of ``2b0eac6`` with an empty ``build/`` (``/var/cache`` folder of its
own), built on 8 threads. ``make views`` there rebuilt release 1.1's database, whose DEF equals run
release2's apart from its header, and its views. The rebuilt SDC views differed from the
committed ones only in the order of the SRAM cells' derates, which ``write_sdc`` takes from memory.
``flow/views.tcl`` now orders them by cell name, which reproduces the committed views byte for
byte, and after that change the clone's rebuilt release 1.1 views passed ``signoff run
signoff/tical.toml --only rebuilt`` with 9 of 9. The clone was fast-forwarded to each new commit
of the ECO scripts and its ECO stages started again. It ran run eco4's stages beside the working
build with the same counts (336 cells added, 107 removed, 713 nets), stopped on the same pin in
its first attempt, and was in its second attempt when this record was written.
