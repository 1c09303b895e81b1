signoff12: release 1.2
======================

``make release`` judged run39 at the release commit 7caafe1, with the release bars and six cores, on a copy of the build folder that signoff11 had judged (the same databases, views and hashes, copied with their dates).
The commit adds the sign-off record of signoff11 and documents to abebe60, and no stage input changed, so make rebuilt nothing.
The sign-off run took 76 minutes (4,588 s), with the trial's sign-off beside it for part of that time.

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 305 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS psw: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report has ``release = true`` and nothing pending, and every figure lies within the record of signoff11: 123.4 mW, setup +17.3 ps and hold +9.4 ps, static IR drop 1.12%.

Our own checks on the same build all pass:

::

    == signoff summary
    PASS full_signoff
    PASS measure
    PASS clock_report
    PASS check_gating
    PASS check_gating_case
    PASS check_spares
    PASS check_spares_case
    PASS equiv_fault
    PASS scan_flush
    PASS four_state_reset
    PASS views
    PASS abstract_check
    PASS paths
    PASS unit_map
    PASS power_record
    PASS power_record_case
