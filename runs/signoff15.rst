signoff15: record run of release 1.3
====================================

``make signoff SIGNOFF_FLAGS=--record`` judged flow run run44 (a clean clone of 28499e0 with an empty build folder, pulled to dddd2cc before the run, which changed no stage input) with seven cores.
Its final DEF equals that of run43, on which the run records of 1.3 were made.
The sign-off run took 86 minutes (5,149 s) and renewed ``runs/signoff.csv``, committed as 3baf06d.

::

    signoff 5149 s, exit 0, SIGNOFF PASS psw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures: workload power 126.28 mW (clock 29.06 mW), setup +45.6 ps (func, SS) and +70.2 ps (shift, SS), hold +8.5 ps (FF), static IR drop 1.22% (8.5 mV), 8 blocks per cycle and 70 cycles of latency, mutants 27 of 30 and 20 of 20, coverage 98.966% of lines (2,009 of 2,030) and 97.704% of branches (766 of 784), the same as signoff14, and 150,392 placed cells.
The goals pass: setup +45.6 ps against at least +30 ps, power 126.28 mW against at most 130 mW, die 55,973 um2, throughput and latency. The thirteen faults each fail the bench.

Our own checks on the same build all pass:

::

    PASS full_signoff      PASS equiv_fault       PASS paths
    PASS measure           PASS scan_flush        PASS port_slack
    PASS clock_report      PASS four_state_reset  PASS clock_slew
    PASS check_gating      PASS views             PASS unit_map
    PASS check_gating_case PASS abstract_check    PASS power_record
    PASS check_spares      PASS footprint         PASS power_record_case
    PASS check_spares_case PASS eco_trial         PASS metal_eco_case
    PASS equiv

Among them: SLVT 5.8% of 150,392 cells, hold buffers 2.7% of cell area, insertion 322.3 / 241.8 / 198.4 ps and skew 46.3 / 45.7 / 47.3 ps at SS / TT / FF with the memories' internal arrivals, every gate at most one buffer level ahead of its flops (1,864 gates), no clock tree pin over 60 ps (worst 49.7 ps at SS), the control classes at +72.9 ps or more, the footprint equal to 1.2's (outline, 1,188 pins, die, core, rows, 42 memories), 17 of 17 scan chains, no control output unknown after reset, the abstract within 2.8 ps of the flat block, equivalence proved in two steps, and the trial's own checks and the stage's refusal cases.
The views' manifest marks the abstract LEF as equal to 1.2.1's and every other view as different. Its header names its commit as dddd2cc with uncommitted changes, since the record run had already renewed ``runs/signoff.csv`` when the views were written.
