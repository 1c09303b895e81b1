signoff17: make signoff after the series bar
============================================

``make signoff SIGNOFF_JOBS=10`` judged run45 (the clean clone of 6984565 that CI built, with an empty HOME) after pulling it to 30a506b, which changed no stage input and added only the trial's record rows.
Its final DEF equals run44's, the release layout of 1.3. The run was not a record run, so the rows of ``psw`` in ``runs/signoff.csv`` stay those of release commit 3baf06d, and the record check compared against them.

::

    signoff 4463 s, exit 0, SIGNOFF PASS psw: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    make signoff exit 0 after 5994 s

The lock check had nothing to compare in that clone, which holds no copy of the locked files' source. ``signoff lock`` in the working checkout at the same commit gives LOCK PASS.
The record check passed 17 of 17 figures against the release's, the goals 5 of 5 and the faults 13 of 13. Setup +45.6 ps (func, SS), hold +8.5 ps (FF), power 126.28 mW, as in signoff16.

Our own checks all pass, with the new and changed ones among them:

::

    PASS full_signoff      PASS equiv_fault       PASS paths
    PASS measure           PASS scan_flush        PASS port_slack
    PASS clock_report      PASS four_state_reset  PASS clock_slew
    PASS check_gating      PASS views             PASS unit_map
    PASS check_gating_case PASS abstract_check    PASS power_record
    PASS check_spares      PASS footprint         PASS power_record_case
    PASS check_spares_case PASS series_cost       PASS eco_trial
    PASS equiv                                    PASS metal_eco_case

* ``series_cost`` gave the committed table (LVT XOR2 75.4 ps, bar 86.7 ps) and failed on the copy with the XOR2 cost changed.
* ``paths`` named the same two control ends under the bar in both modes, kept the control classes at +72.9 ps or more against +55 ps, and failed on the case that leaves a named end out of the reference.
* ``metal_eco_case`` refused the series buffer of ``tests/cases/metal_eco_series_tight.txt`` at +4.2 ps, under the stage's 10 ps margin, besides the earlier cases.

The trial's whole sign-off is not part of ``make signoff``. It ran alone as eco_trial4.
