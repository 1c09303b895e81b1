eco_fix1: the metal-only stage on the fix of release 1.2.1
===========================================================

The change list of release 1.2.1 (``eco/release_1.2.1``) was applied by ``make`` to the base layers of release 1.2, which make builds at commit 7caafe1 in ``build/base``.
That base build's final DEF equals run39's byte for byte, so the list, which names spares and nets of run39, meets exactly the database that release 1.2 signed off.
The fix changes the priority of the engine's event flags, registers the far-end decision as a pulse, and adds FAR_END, FAR_END_ENABLE, their read bits and their term into ``core_irq`` (plan, section Release 1.2.1).

The stage
---------

The list has 197 changes: 27 spares taken (24 gates and 3 flops) and 57 nets touched, 9 of them tie nets and 3 the scan nets at the taken flops' outputs.
The stage held 145,842 other nets as special wires while it routed, and needed one round, since no touched path came under 10 ps of hold.
The route had no DRC or antenna violation around the change, and the comparison of the two DEF files found the same cells in the same places, the same supply wires and port pins, and other wires on exactly the 57 nets of the list.
The touched nets' wire grew from 400 to 797 um.

Each spare is the nearest free one of its kind to the pins that it serves.
The stage measures each distance in x plus y to the pin at the far end of each connection, which for a net that already runs past the island overstates the new wire: ``_089372_`` and the far-end flag's net gained 5.7 and 5.8 um of wire against distances of 18.1 um to their drivers, and the engine's reset net 4.6 um against 23.9.
The change list gives the reason for each distance over the control units' reach of 10 um: such branches, the pulse from the engine to the control registers (40 um to its flop halfway and 21 um on), and the one AOI22 and one OAI22 of each island, which sends the read word's term to the island 20 um north of the read data flop.

.. list-table:: Spares taken, with the distance (x + y) to each pin that they serve
   :header-rows: 1
   :widths: 24 18 12 46

   * - spare
     - cell
     - place (um)
     - pins served, um
   * - ``spare_r07_c09_nor2_a``
     - NOR2x2_SL
     - 94.1, 75.2
     - ``_188853_/Y`` 6.5, ``_188840_/Y`` 11.4, ``spare_r07_c09_nor2_b/A`` 1.4, ``spare_r07_c09_nor2_b/B`` 1.4
   * - ``spare_r07_c09_nor2_b``
     - NOR2x2_SL
     - 93.0, 75.5
     - ``spare_r07_c09_nor2_a/Y`` 1.4, ``u_engine.event_flags[0]$_SDFFE_PP0P_/D`` 8.2
   * - ``spare_r07_c09_nand2_b``
     - NAND2x2_SL
     - 93.6, 75.2
     - ``_169731_/Y`` 18.1, ``_143266_/Y`` 18.1, ``spare_r07_c09_inv_a/A`` 0.9, ``spare_r07_c09_nand2_a/B`` 0.5
   * - ``spare_r07_c09_inv_a``
     - INVx2_SL
     - 94.5, 75.2
     - ``spare_r07_c09_nand2_b/Y`` 0.9, ``spare_r11_c09_flop/D`` 39.7
   * - ``spare_r07_c09_inv_b``
     - INVx2_SL
     - 94.7, 75.2
     - ``_188967_/Y`` 6.3, ``spare_r07_c09_nand2_a/A`` 1.7
   * - ``spare_r07_c09_nand2_a``
     - NAND2x2_SL
     - 93.0, 75.2
     - ``spare_r07_c09_inv_b/Y`` 1.7, ``spare_r07_c09_nand2_b/Y`` 0.5, ``u_engine.event_flags[1]$_SDFFE_PP0P_/D`` 9.7
   * - ``spare_r11_c09_flop``
     - SDFHx1_L
     - 94.0, 114.3
     - ``hold27870/A`` 3.6, ``spare_r13_c09_aoi22/B1`` 21.0, ``spare_r07_c09_inv_a/Y`` 39.7
   * - ``spare_r06_c08_nand2_b``
     - NAND2x2_SL
     - 83.9, 65.5
     - ``_141548_/Y`` 5.5, ``u_engine.member_hit$_SDFF_PP0_/QN`` 27.5, ``spare_r06_c08_oai22/A1`` 2.8
   * - ``spare_r06_c08_inv_b``
     - INVx2_SL
     - 85.0, 65.5
     - ``rebuffer15150/Y`` 23.9, ``spare_r06_c08_oai22/A2`` 1.6
   * - ``spare_r06_c08_inv_a``
     - INVx2_SL
     - 84.8, 65.5
     - ``_170354_/Y`` 9.6, ``spare_r06_c08_oai22/B1`` 1.8, ``spare_r06_c08_oai22/B2`` 1.8
   * - ``spare_r06_c08_oai22``
     - OAI22x1_SL
     - 86.3, 65.7
     - ``spare_r06_c08_nand2_b/Y`` 2.8, ``spare_r06_c08_inv_b/Y`` 1.6, ``spare_r06_c08_inv_a/Y`` 1.8, ``u_engine.event_flags[2]$_SDFFE_PP0P_/D`` 5.7
   * - ``spare_r13_c09_flop``
     - SDFHx1_L
     - 94.0, 133.8
     - ``u_datapath.u_crossbar.sel_onehot[5]$_DFF_P_/SI`` 2.9, ``spare_r13_c09_inv_a/A`` 0.8, ``spare_r13_c09_aoi22/Y`` 1.5
   * - ``spare_r14_c08_flop``
     - SDFHx1_L
     - 84.3, 143.5
     - ``u_datapath.g_ingress[6].u_port.read_block[29]$_DFF_P_/SI`` 1.7, ``spare_r14_c08_inv_a/A`` 0.8, ``spare_r13_c09_nor2_a/Y`` 19.8
   * - ``spare_r13_c09_inv_a``
     - INVx2_L
     - 94.5, 133.5
     - ``spare_r13_c09_flop/QN`` 0.8, ``spare_r14_c08_oai22/B1`` 18.1, ``spare_r14_c08_oai22/B2`` 18.1, ``spare_r13_c09_nand2_a/A`` 1.5, ``spare_r15_c09_aoi22/A2`` 20.7
   * - ``spare_r14_c08_inv_a``
     - INVx2_L
     - 84.8, 143.2
     - ``spare_r14_c08_flop/QN`` 0.8, ``spare_r14_c08_aoi22/B2`` 1.3, ``spare_r13_c09_nand2_a/B`` 18.0, ``spare_r15_c09_aoi22/B2`` 20.7
   * - ``spare_r13_c09_inv_b``
     - INVx2_L
     - 94.7, 133.5
     - ``rebuffer20415/Y`` 5.6, ``spare_r13_c09_aoi22/A1`` 1.1, ``spare_r13_c09_aoi22/A2`` 1.1, ``spare_r13_c09_nor2_a/B`` 0.6, ``spare_r13_c09_oai22/A2`` 1.6
   * - ``spare_r14_c08_oai22``
     - OAI22x1_L
     - 86.3, 143.5
     - ``_197241_/Y`` 8.5, ``g_cfg_stage[0].u_stage.unit_wdata[4]$_DFFE_PP_/QN`` 3.8, ``spare_r13_c09_inv_a/Y`` 18.1, ``spare_r13_c09_aoi22/B2`` 18.9
   * - ``spare_r13_c09_aoi22``
     - AOI22x1_L
     - 95.5, 133.8
     - ``spare_r13_c09_inv_b/Y`` 1.1, ``spare_r11_c09_flop/QN`` 21.0, ``spare_r14_c08_oai22/Y`` 18.9, ``spare_r13_c09_flop/D`` 1.5
   * - ``spare_r14_c08_inv_b``
     - INVx2_L
     - 85.0, 143.2
     - ``g_cfg_stage[0].u_stage.unit_wdata[4]$_DFFE_PP_/QN`` 3.8, ``spare_r14_c08_aoi22/A2`` 1.1
   * - ``spare_r14_c08_aoi22``
     - AOI22x1_L
     - 85.8, 143.5
     - ``_197186_/Y`` 9.6, ``spare_r14_c08_inv_b/Y`` 1.1, ``_197187_/Y`` 11.4, ``spare_r14_c08_inv_a/Y`` 1.3, ``spare_r13_c09_nor2_a/A`` 18.3
   * - ``spare_r13_c09_nor2_a``
     - NOR2x2_L
     - 94.1, 133.5
     - ``spare_r14_c08_aoi22/Y`` 18.3, ``spare_r13_c09_inv_b/Y`` 0.6, ``spare_r14_c08_flop/D`` 19.8
   * - ``spare_r13_c09_nand2_a``
     - NAND2x2_L
     - 93.0, 133.5
     - ``spare_r13_c09_inv_a/Y`` 1.5, ``spare_r14_c08_inv_a/Y`` 18.0, ``spare_r13_c09_oai22/A1`` 3.3
   * - ``spare_r13_c09_nand2_b``
     - NAND2x2_L
     - 93.6, 133.5
     - ``_173673_/Y`` 5.9, ``spare_r13_c09_oai22/B1`` 2.8, ``spare_r13_c09_oai22/B2`` 2.8
   * - ``spare_r13_c09_oai22``
     - OAI22x1_L
     - 96.1, 133.8
     - ``spare_r13_c09_nand2_a/Y`` 3.3, ``spare_r13_c09_inv_b/Y`` 1.6, ``spare_r13_c09_nand2_b/Y`` 2.8, ``rebuffer15915/A`` 8.7
   * - ``spare_r15_c09_aoi22``
     - AOI22x1_L
     - 95.5, 153.2
     - ``_185104_/Y`` 8.1, ``spare_r13_c09_inv_a/Y`` 20.7, ``_185103_/Y`` 8.0, ``spare_r14_c08_inv_a/Y`` 20.7, ``spare_r15_c09_oai22/A2`` 0.5
   * - ``spare_r15_c09_oai22``
     - OAI22x1_L
     - 96.1, 153.2
     - ``_191182_/Y`` 21.5, ``spare_r15_c09_aoi22/Y`` 0.5, ``_200085_/Y`` 21.7, ``spare_r15_c09_inv_a/A`` 1.8
   * - ``spare_r15_c09_inv_a``
     - INVx2_L
     - 94.5, 153.0
     - ``spare_r15_c09_oai22/Y`` 1.8, ``_200086_/B`` 20.2

Slack through the touched pins
------------------------------

From the stage's own extraction, setup at SS and hold at FF (ps). The spare flops' data pins had no path before the fix. Shift mode runs at 10 ns, so its setup slack is large, and its hold slack equals the functional mode's.

.. list-table::
   :header-rows: 1

   * - pin
     - setup func, before / after
     - setup shift, before / after
     - hold, before / after
   * - ``u_engine.event_flags[0]$_SDFFE_PP0P_/D``
     - 229.9 / 149.0
     - 9589.9 / 9509.0
     - 51.1 / 64.2
   * - ``u_engine.event_flags[1]$_SDFFE_PP0P_/D``
     - 186.2 / 137.8
     - 9546.2 / 9497.8
     - 47.3 / 45.7
   * - ``spare_r11_c09_flop/D``
     - - / 174.5
     - - / 9534.5
     - - / 42.0
   * - ``u_engine.event_flags[2]$_SDFFE_PP0P_/D``
     - 211.0 / 146.3
     - 9571.0 / 9506.3
     - 37.4 / 45.7
   * - ``spare_r13_c09_flop/D``
     - - / 177.0
     - - / 9537.0
     - - / 11.2
   * - ``spare_r14_c08_flop/D``
     - - / 83.5
     - - / 9443.5
     - - / 54.7
   * - ``rebuffer15915/A``
     - 177.6 / 84.3
     - 9537.6 / 9444.3
     - 67.2 / 81.4
   * - ``_200086_/B``
     - 115.4 / 25.2
     - 9475.4 / 9385.2
     - 29.7 / 55.4

The read word's bit 4 lost 90 ps, to +25.2 ps: its new term runs from the two flops through the island 20 um north and back.
That is the worst setup slack through the change, above the block's worst path (+17.3 ps at sign-off in signoff11), and no touched end is under the 10 ps hold margin (the worst is FAR_END's data input, +11.2 ps, after the pulse's 21 um wire).

Masks
-----

The comparison counts the wire pieces and vias of the rerouted nets by layer in both DEF files. A via is drawn on its cut layer and on both metals.

.. list-table::
   :header-rows: 1

   * - layer
     - pieces removed or added
   * - M1
     - 178
   * - M2
     - 798
   * - M3
     - 773
   * - M4
     - 520
   * - M5
     - 334
   * - M6
     - 146
   * - M7
     - 47
   * - V1
     - 178
   * - V2
     - 269
   * - V3
     - 204
   * - V4
     - 112
   * - V5
     - 63
   * - V6
     - 31

So the masks of M1 to M7 and V1 to V6 differ from 1.2, and every other layer is unchanged: the base layers (no cell moved, resized or swapped), M8, M9, V7 and V8.
M1 changes only by the pads of the new V1 vias.
M6 and M7 change for two reasons. The router takes them for the new long nets (the pulse's 40 um, and FAR_END's and FAR_END_ENABLE's 31 um), and the stage routes a touched net again as a whole, so the long nets that it touched (both reset nets, ``_108540_``, ``member_hit``'s and ``unit_wdata[4]``'s outputs) lost and regained their upper segments.
A stage that kept the wires of a net which only gains a load, and routed new wires below M6, would leave those two masks alone, at the price of longer detours on M2 to M5.
The sign-off configuration freezes V7 to M9.

Port slack by group
-------------------

``make port_slack`` on the base build and on the fixed build, setup at SS and hold at FF (ps). No port path is touched, and every group moved by 0.08 ps or less: the reference register's arrival moved from 321.43 to 321.45 ps at SS.

.. list-table::
   :header-rows: 1

   * - group
     - setup func
     - setup shift
     - hold
   * - ``ing_block``
     - 76.83 / 76.83
     - 7660.83 / 7660.83
     - 16.95 / 16.95
   * - ``mf_strobe``
     - 108.47 / 108.49
     - 7756.47 / 7756.49
     - 34.48 / 34.47
   * - ``ahb_inputs``
     - 586.76 / 586.76
     - 7586.76 / 7586.76
     - 10.54 / 10.54
   * - ``rst_core_n``
     - 145.55 / 145.54
     - 145.55 / 145.54
     - no hold check
   * - ``rst_fab_n``
     - 478.16 / 478.16
     - 478.16 / 478.16
     - no hold check
   * - ``scan_in``
     - 28.32 / 28.32
     - 7708.32 / 7708.32
     - 15.28 / 15.28
   * - ``scan_in_fab``
     - 612.75 / 612.75
     - 7612.75 / 7612.75
     - 115.26 / 115.26
   * - ``egr_block``
     - 127.68 / 127.67
     - 7743.68 / 7743.67
     - 34.63 / 34.63
   * - ``ahb_outputs``
     - 633.98 / 633.98
     - 7733.98 / 7733.98
     - 53.16 / 53.16
   * - ``scan_out``
     - 39.17 / 39.16
     - 7719.17 / 7719.16
     - 42.06 / 42.06
   * - ``scan_out_fab``
     - 505.12 / 505.04
     - 7505.12 / 7505.04
     - 180.02 / 180.06

Own checks on the fixed build
-----------------------------

On the fixed build in our working folder (the same final DEF as the clean clone's), before the whole sign-off run:

* Clock report against that of the base build: the same lines in both modes, with 7 figures moved by 0.1 ps, all at TT and FF (the earliest flop arrival at TT 209.6 to 209.7 ps, the mean at FF 182.4 to 182.5 ps, hold into a 64x256 at TT 55.8 to 55.7 ps). Insertion at SS (324.9 ps) and skew at every corner are unchanged. The tree's cells and wires are the same, so the moves come from the coupling of new wires beside clock wires. ``make clock_compare`` holds every figure to 0.5 ps and fails on a report with one arrival moved by 2 ps.
* Spare check: 321 islands, none missing, moved, resized or swapped, 27 spares in use by the fix (3 flops), every unused input on its tie net and every unused output open, every spare flop on a free-running leaf with SE on ``scan_en`` and in a chain, the taken flops included, and the reach of the placement, which the fix does not move (engine and maps 9.31 um, path OAM 9.83, configuration 7.99, elsewhere 10.50 at most). It fails on the seven faults of tests/cases.
* Scan flush: 17 of 17 chains shift as traced, with the same lengths as in 1.2 (2,307 and 2,308 flops, 98 on ``clk_fab``), the three taken flops in their places.
* Four-state reset: no control output unknown after either reset order. It fails on the lost reset of tests/cases.
* Equivalence: both steps proved, the register-by-register step with each taken flop paired to its new register through the map (rtl 23 s, layout 8 s). The head's synthesis keeps ``u_engine.member_live[15]`` with its data on a tie cell, which the synthesis of 1.2 dropped, and the step takes it as 0. ``make equiv_fault`` refutes a taken AOI22 turned into an OAI22 at ``u_maps.u_ctrl_regs.cfg_rdata[4]``, through the points sweep, since the strict job and the settled search end undecided on it.
* The stage refuses the seven faulty lists of tests/cases on the fixed database (two of them take spares of the fix), and its wire check fails on a copy of the fixed DEF with a moved cell and a cut wire.

In the release run
------------------

signoff14's own checks on run40 all pass: measurements, clock report and its comparison with the base build's, gating check and its faults (2,151 gates at most one buffer level ahead of their flops, no enable register behind a gate), spare check, equivalence and its three fault cases, scan flush, four-state reset, views, abstract check (2.5 ps at most against the flat block), paths, port slack, unit map, power record and the stage's refusal cases.

Power against 1.2, from the power record of signoff14 against signoff11 on the same workload run: 123.40 mW both, 123.402 against 123.400 mW, with switching power 1.9 uW higher and every kind of cell within 0.01 mW. The workload sends no invalid far-end word, so the new terms barely switch.

The hand-off views' manifest sets each view beside release 1.2's: the GDS, the three Liberty views, the netlist and the SPEF differ, and the LEF, both SDC files and the three latency reports are the same files as 1.2's.
