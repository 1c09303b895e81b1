signoff4: whole sign-off run after the reset fix
================================================

The fourth whole run judged flow run ``run11`` (commit 7ec04bd) with four cores, in 77 minutes.

::

    SIGNOFF FAIL psw (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       15 of 17 items passed
            fail excepted_endpoints: 416, recorded as 408 (within 0.02)
            fail wire_length_um: 1.3439e+06, recorded as 1.3047e+06 (within 2.61e+04)

Every check but the record passed, gatesim included (18 of 18, from three random starts and all ones on both netlists).
The record compares the main figures with runs/signoff.csv, which still held signoff3's. Routing is 3% longer, and eight more endpoints fall under the exceptions (416 against 408). The run does not list the excepted endpoints, so which eight are new was not read. The RTL between the two runs differs only by the third reset synchronizer.
The next whole run renews the record.

.. list-table:: signoff3 and signoff4
   :header-rows: 1

   * - figure
     - signoff3 (run8)
     - signoff4 (run11)
   * - setup slack, func, SS
     - +15.5 ps
     - +26.4 ps
   * - hold slack, func, FF
     - +5.2 ps
     - +7.4 ps
   * - hold slack, shift, FF
     - +5.2 ps
     - +7.4 ps
   * - clock skew, clock slew
     - 33.5 ps, not read
     - 37.5 ps, 35.5 ps
   * - static IR drop, worst rail
     - 1.33%
     - 1.28% (9.0 mV)
   * - power, workload
     - 156.4 mW
     - 154.3 mW
   * - gatesim
     - reset_fab failed from seed 3 and all ones, protect on an old bench
     - 18 of 18 items pass
   * - mutants
     - failed (old bench)
     - 26 of 30 and 18 of 20 (bench of 7ec04bd)

The hold margin of the flow rose from 5 to 10 ps between the two runs, which moved worst hold at FF from +5.2 to +7.4 ps. The worst hold path runs from a write-data flop of ingress port 0 into the pin ``wdata_in[55]`` of its first buffer copy.
Setup's worst path is in path OAM port 7 (``c2_count[0]`` to ``queue[3][7]``).

The function checks ran on the bench of 7ec04bd, before the fabric reset phase sweep and the tests for three mutant survivors.
