power3: workload power of release 1.3 against 1.2.1
===================================================

``flow/power_record.py`` read the power of each instance from sign-off's workload run (the bench's sustained workload at TT, 43,532 core cycles) of signoff16 (release 1.3, run44) and of signoff14 (release 1.2.1, run40), with each run's final netlist.
Both totals equal sign-off's own figure (126.28 and 123.40 mW).
The comparison by table with ``--before`` stops, as it must, on three registers that 1.3 holds as plain flops and 1.2.1 held in spare flops (``u_engine.irq_far_end``, ``u_maps.u_ctrl_regs.far_end`` and ``far_end_enable``), so each run was recorded alone and the tables below set the two side by side.

.. list-table:: Workload power by cell kind (mW)
   :header-rows: 1

   * - kind
     - 1.2.1 (signoff14)
     - 1.3 (signoff16)
   * - flops
     - 39.22
     - 39.24
   * - clock tree (cells)
     - 24.36 (1,043)
     - 27.24 (1,952)
   * - clock gates (cells)
     - 2.06 (2,151)
     - 1.82 (1,864)
   * - logic
     - 8.02
     - 7.76
   * - hold buffers (cells)
     - 0.34 (8,246)
     - 0.82 (10,820)
   * - memories, Liberty view and stated
     - 49.40
     - 49.41
   * - total
     - 123.40
     - 126.28

.. list-table:: Clock tree of clk_core by part (mW, cells)
   :header-rows: 1

   * - part
     - 1.2.1
     - 1.3
   * - leaf buffers, delay buffers among them
     - 20.59 (936)
     - 20.25 (1,646)
   * - memory clock buffers
     - 1.83 (42)
     - 2.32 (42)
   * - upper tree
     - 1.89 (59)
     - 4.63 (258)

The clock (tree and gates) takes 29.06 mW, 23.0% of the workload power, against 26.42 mW and 21.4% in 1.2.1.
The tree builder, held to 60 ps, builds a deeper upper tree (258 buffers against 59), and the leaf balance's 521 delay buffers join the leaves, while the leaves themselves draw a little less than the shrunk drivers of 1.2.1 did.
Logic falls by 0.26 mW and hold buffers rise by 0.48 mW, so the setup margin costs little power. The total stays 3.7 mW under the goal of 130 mW.
