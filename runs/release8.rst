Release 1.5: run release8
=========================

Run release8 is ``make release`` of commit ``62fcaa0`` in a clean clone, with an empty ``build/``
linked to ``/var/cache``, on 8 threads, beside the locked limits so that sign-off's ``lock`` was
judged. No commit was pulled in between its stages. It ran from 07:08 to 09:03 (115 min), for its
first minutes beside CI and for about 25 minutes beside run lp9's clock stage.

::

    release keys: 25 stage keys of releases 1.1, 1.2 (synthesis) and 1.3 as recorded
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tical_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
    cells: new 19.710 mW, base 21.825 mW, ratio 90.3%, target at most 90% (19.642 mW)
    POWER COMPARE MISSED (listed): cells of the new run draw 19.710 mW, 90.3% of the base's, above the target of at most 90% (19.642 mW)

The own checks passed in all 17 steps. The final database equals run lp8's byte for byte
(SHA-256 ``ae754c780fe02468...``), so the ECO round's route again stopped on the pin without an
access point and routed on its second attempt. Release 1.5 is tagged ``v1.5`` at ``62fcaa0``. It
misses two targets, both listed: the floorplan's 48% starting utilization (48.20%) and the
project's 90% cell power (90.3%).
