signoff16: release 1.3
======================

``make release`` judged flow run run44 at the release commit 3baf06d, with the release bars and seven cores, on the build folder that signoff15 had judged.
The clone was brought from dddd2cc to 3baf06d, which adds only signoff15's record, so make rebuilt nothing.
The sign-off run took 83 minutes (4,962 s).

::

    signoff 4962 s, exit 0, SIGNOFF PASS psw: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report has ``release = true`` and nothing pending, the record check passes on all 17 figures against signoff15, the five goals pass (setup +45.6 ps against at least +30 ps, power 126.28 mW against at most 130 mW, die area, throughput and latency), and the thirteen faults each fail the bench.
The mutants' survivors are those of 1.2.1 (mutants 7, 21 and 29).
Figures: workload power 126.28 mW (clock 29.06 mW), setup +45.6 ps (func, SS) and +70.2 ps (shift, SS), hold +8.5 ps (FF), static IR drop 1.22% (8.5 mV), 8 blocks per cycle and 70 cycles of latency, mutants 27 of 30 and 20 of 20, coverage 98.966% of lines and 97.704% of branches, 150,392 placed cells.

Every own check of ``make signoff`` passes on the same build, as in signoff15: measure, clock_report, check_gating and its case, check_spares and its case, equiv and equiv_fault, scan_flush, four_state_reset, views, abstract_check, footprint, paths, port_slack, clock_slew, unit_map, power_record and its case, eco_trial and metal_eco_case.
The trial's own whole sign-off (``make eco_trial_signoff``) was not run.
