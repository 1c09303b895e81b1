signoff13: the first record run of release 1.2.1, stopped by a full disk
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on flow run run40 in a clean clone of commit f4be956 with an empty build folder, five cores for the sign-off command.
``make`` had built the base layers of release 1.2 at 7caafe1 in ``build/base`` (final DEF equal to run39's), applied the fix's change list and synthesized the head RTL.

The sign-off run took 94 minutes (5,610 s) and failed one check:

::

    ERROR faults       0 of 3 items passed, 113 s
            error release121_core_irq_far_end_lost: the project could not be copied: [Errno 28] No space left on device
            error release121_far_end_clear_ignores_data: the project could not be copied: [Errno 28] No space left on device
            note: the project is over 3 GB, so its copies lack 120 built files of over 1 MB
    SIGNOFF FAIL psw (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Every other check passed: frozen (no cell added, removed, moved or resized, 57 nets rerouted, V7 to M9 unchanged), goals, equiv, rtl, bench (12 runs), mutants (27 of 30, 20 of 20), coverage (99.0% of lines, 97.7% of branches), gatesim, slack in 42 of 42 items (setup +17.3 ps, hold +8.7 ps), electrical, clocks, routing, DRC, LVS, power (123.4 mW) and IR (1.12%).

Cause: each fault check copies the project, and the build folder now holds the base build of 1.2 beside the fix, so the copies for its faults, several GB each, ran the disk out, with old build folders of earlier sessions on it.
Fix: the old build folders were deleted (66 GB free), and the README asks for some 20 GB free.
A second record run on the same build (at 9b55211, with the bench's last case) was started and stopped after 41 minutes, since it and a release run after it would not both have ended in the time left.
The figures that signoff13 wrote to runs/signoff.csv are the record of release 1.2.1: they come from checks that passed, and the release run signoff14 judged the same build against them.
signoff13's own checks were stopped after the clock report; signoff14 ran them all.
