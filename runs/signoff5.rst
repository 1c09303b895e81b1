signoff5: whole sign-off run, signed off
========================================

``make signoff SIGNOFF_FLAGS=--record`` judged flow run ``run12`` (commit 44b849d) with four cores. The sign-off run took 71 minutes, and our own checks and the views about ten more.

::

    SIGNOFF PASS psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == signoff summary
    PASS full_signoff
    PASS measure
    PASS clock_report
    PASS scan_flush
    PASS four_state_reset
    PASS views

The record is not applicable in this run only because ``--record`` wrote its figures to runs/signoff.csv instead of comparing them. Later runs compare against them.
The layout is that of signoff4 (run11, the same flow inputs). The function checks ran on the bench with the fabric reset phase sweep and the tests for three mutant survivors.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS (worst of SS, TT, FF)
     - +26.4 ps, ``u_oam.g_port[7].u_port.c2_count[0]`` to ``queue[3][7]``
   * - setup slack, shift, SS
     - +121.8 ps
   * - hold slack, func and shift, FF
     - +7.4 ps, a write-data flop of ingress port 0 into ``wdata_in[55]`` of its first buffer copy
   * - clock skew, clock slew (sign-off's own reading)
     - 37.5 ps, 35.5 ps
   * - static IR drop, worst rail, 43.2 um bumps
     - 1.28% (9.0 mV)
   * - power, workload
     - 154.3 mW, of which memories 49.3 mW (their Liberty and the stated figures only)
   * - utilization after routing
     - 66.4%
   * - bench
     - 13 of 13 items, 8.000 blocks per cycle, latency 70 cycles, nine runs 21.4 s
   * - mutants
     - 27 of 30 over all modules, 20 of 20 in control logic
   * - coverage
     - 98.8% of lines, 97.5% of branches
   * - gatesim
     - 18 of 18 items, synthesized and final netlists, three random starts and all ones
   * - DRC, LVS, routing
     - pass, 0 router violations

The three surviving mutants are those of the plan's Verification section: the software flag of event slot B, the parity of a realigned round and the write clock of one ingress buffer copy.

Our own checks on run12:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, func and shift
     - insertion 347.3 / 257.1 / 206.5 ps at SS / TT / FF (limit 380), skew with the memories' internal arrivals 42.7 / 47.4 / 50.3 ps (limit 60), worst hold beside a memory +9.1 ps at FF
   * - measure
     - SLVT 6.8% of 143,886 cells (limit 25%), hold buffers 1.9% of cell area (limit 7%)
   * - floorplan check
     - starting utilization 63.0% (62 +- 2%), aspect 1.396 (1.4)
   * - scan flush
     - all 17 chains shift as traced
   * - four-state reset
     - every control output known after reset, in both release orders
   * - views
     - GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC written

The constraints set no clock slew limit, so no own clock slew check applies. Sign-off's electrical check judges slew against the Liberty limits.
Figures that pass through a memory rest on the kit's typical-only memory views and are estimates.
