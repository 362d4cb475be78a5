Release 1.4: run release7
=========================

Run release7 is ``make release`` of commit ``2cb3e16`` in a clean clone, with an empty ``build/``
linked to ``/var/cache``, on 8 threads, in a folder beside the locked limits so that sign-off's
``lock`` was judged. No commit was pulled in between its stages. It ran from 23:59 to 01:45
(106 min). From its 19th minute a second layout run on 8 threads and bench runs shared the machine.

The release target compared the 31 stage keys of releases 1.1 to 1.3 with
``runs/release_keys.txt`` and found them as recorded. It then synthesized release 1.2's patched
copy, built release 1.4 from that netlist through its views, ran its own checks beside
``signoff run signoff/tical_low_power.toml --release``, and compared the cell power with release
1.2's.

.. list-table:: Run release7's stages on 8 threads (s, ``build/low_power/flow/logs/times.txt``)
   :header-rows: 1

   * - synthesis
     - global place
     - detail place and recovery
     - clock tree and recovery
     - route
     - ECO
     - hold ECO
     - clock trim
     - final and GDS
   * - 116
     - 395
     - 128
     - 348
     - 1,451
     - 52
     - 1,010
     - 765
     - 18

The final database equals run lp6's byte for byte (SHA-256 ``d09888e6f1bacb3f...`` in both power
comparisons), so the clean build repeats the hold ECO that run lp6 took from run lp5 and the clock
trim that it ran by hand. Sign-off's ``rebuilt`` found the text views equal to those committed
from run lp6 (9 of 9), and the record check found every figure within its bar of run lp6's record
(21 of 21).

::

    release keys: 31 stage keys of releases 1.1, 1.2 and 1.3 as recorded
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        42 of 42 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 623 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tical_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
    cells: new 19.609 mW, base 21.825 mW, ratio 89.8%, target at most 90% (19.642 mW)
    POWER COMPARE PASS

The own checks passed in all 17 steps, among them the scan shift simulation of the 12 chains, the
reset simulation, the standby power, the SRAM clock offsets at SS and FF, no SLVT cell, the hold
buffer limits, the routed-net check's self-test and the drop-in check on the final database.

Release 1.4 is tagged ``v1.4`` at ``2cb3e16``. It carries release 1.2's RTL, so it has the fault
of short ``rst_n`` pulses that release 1.5 repairs (``runs/lp7.rst``): after a pulse shorter than
about 2.5 ns with ``acq_run`` high, the channel can restart on FIFO entries written before the
reset.
