hold1: a hold round with 10 ps of margin on run full2's routed database
=======================================================================

Run full2 signed off with +1.0 ps of hold slack at FF, on the write-data pins of capture bank 5.
That margin rests on the capture RAM's typical-only timing view, and a chip that times the block
flat can read hold a few picoseconds worse than the block alone. The hold ECO stage
(``flow/eco_hold.tcl``) runs a round only when hold slack is negative, so full2 skipped it. Probe
hold1 asks what the same round costs when it is made to run whenever hold slack is under the
stage's own margin, ``ECO_HOLD_MARGIN`` (10 ps).

The probe is a copy of ``flow/eco_hold.tcl`` with that one condition changed, run outside the flow
on a copy of full2's ``9_eco.odb`` and ``9_eco.spef`` with the flow's settings, on 4 threads
beside another run. Nothing in the repository's flow changed, and the result was not judged by
``signoff run``. Its figures are the flow's own extraction, which gave the same worst slacks as
sign-off in run full2.

Result
------

Repair found 31 endpoints under the margin, all at the SRAMs' data and address pins, and inserted
18 hold buffers. Legalization moved 13 neighbouring cells by at most 2.8 um, and 1,221 nets lost
their wires and were routed again. The router reached 0 violations, and no antenna was found.

============================================ ================= =================
Figure (flow extraction, ``func``)           full2 (routed)    hold1
============================================ ================= =================
Setup, ``core_clk``, SS                      +42.9 ps          +42.7 ps
Hold, ``core_clk``, FF                       +1.0 ps           +10.3 ps
Hold, ``adc_clk_a``, FF                      +8.3 ps           +11.0 ps
Hold, ``adc_clk_b``, FF                      +13.1 ps          +13.0 ps
``core_clk`` insertion and skew, SS          293.7, 38.2 ps    293.6, 38.2 ps
Hold buffers added                                             18
Router violations after the round                              0
Run time (4 threads, shared machine)                           75 min
============================================ ================= =================

From the repair log::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          0 |       0 |       0 |            0 |    +0.0% |   0.971 |   0.000 | capture/bank_word[5].memory/ram/wd_in[24]
      final |       0 |      18 |            0 |    +0.0% |  10.011 |   0.000 | capture/bank_word[4].memory/ram/wd_in[24]

Most of the time went to detailed routing, whose passes cover the whole die even for 1,221 nets.

Conclusion
----------

A hold round at the stage's margin lifts the worst hold slack at FF from +1.0 to +10.3 ps for 18
buffers, without a cost in setup or in the clock tree. Letting ``flow/eco_hold.tcl`` run whenever
hold slack is below ``ECO_HOLD_MARGIN`` is the change for the next release. It changes the final
database and so every committed view, and it needs its own clean-checkout run and sign-off.
