signoff11: release 1.2, recorded
================================

In a clean clone of commit abebe60 with an empty build folder, ``make`` built flow run run39 and ``make signoff SIGNOFF_FLAGS=--record`` judged it with five cores.
The sign-off run took 87 minutes (5,238 s), with a CI dry run and the trial's sign-off beside it for part of that time, and the own checks another 18 minutes.

::

    SIGNOFF PASS psw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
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

The goals pass, the power goal among them, and the four planted faults of the engine's enable terms each fail the bench (check faults).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff8 (1.1)
     - signoff11 (1.2)
   * - workload power (mW)
     - 122.0
     - 123.4
   * - the spares' own power (mW)
     - none
     - 1.01 (flops 0.63, their share of the tree 0.37, gates 0.01)
   * - setup, func, SS (ps)
     - +41.3
     - +17.3
   * - setup, shift, SS (ps)
     - +123.7
     - +146.2
   * - hold, FF (ps)
     - +9.6
     - +9.4
   * - static IR drop, worst rail
     - 1.29% (9.0 mV)
     - 1.12% (7.9 mV)
   * - clock skew, sign-off's own (ps)
     - 53.7
     - 43.0
   * - clock latency, sign-off's own (ps)
     - 335.4
     - 298.8
   * - clock slew (ps)
     - 26.6
     - 50.3
   * - synthesized cells
     - 117,848
     - 117,848
   * - placed cells, utilization
     - 142,818, 66.7%
     - 145,854, 67.6%
   * - cell area (um2)
     - 23,929
     - 24,456
   * - mutants, control mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The worst setup path is path OAM's again, from ``c2_restart`` to ``ev_deferred`` on port 4, with 17.3 ps at SS. Setup at SS is 24 ps lower than release 1.1's 41.3 ps. The islands changed the placement around that path, and we did not trace the loss further.
Our own checks on the same build: insertion 324.9 ps and skew 51.7 ps at SS with the memories' arrivals, every gate at most one buffer level from its flops, SLVT 5.3% of cells, hold buffers 2.1% of cell area, every spare in place with reach 9.4 um or less in the control units, all 17 chains shifting, no control output unknown after reset, the abstract within 2.5 ps of the flat block, and each equivalence step refuting its planted fault.
