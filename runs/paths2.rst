paths2: worst paths of release 1.2.1 by class
=============================================

``make paths`` on the fixed database of release 1.2.1 (run40, the same final DEF as the sign-off runs) with the flow's own extraction, in both modes: the ten worst setup endpoints at SS and hold endpoints at FF with their class, and the worst path of every other class (run record paths1 gives the classes).
The class "spare flops" holds the three spare flops that the fix takes. Sign-off's own extraction reads the worst setup path about 5 ps better (+17.3 ps) and the worst hold about 2.5 ps worse (+8.7 ps, at FAR_END's flop).

Functional mode, in ps::

    Setup at scene slow, ten worst endpoints
       12.1  path OAM         u_oam.g_port[4].u_port.ev_deferred/D      <-  u_oam.g_port[4].u_port.c2_restart/QN
       14.2  path OAM         u_oam.g_port[4].u_port.posted/D           <-  u_oam.g_port[4].u_port.c2_restart/QN
       ...   (all ten in path OAM, ports 1, 3, 4 and 5, up to 24.7)
    Setup at scene slow, worst path of each other class
       25.2  maps and commit  u_maps.u_ctrl_regs.cfg_rdata[4]/D         <-  u_maps.read_word[39]/QN
       28.3  scan             u_datapath.g_egress[7].u_port.egr_block[29]/SI  <-  scan_in[14]
       41.9  engine loop      u_engine.reply_table[16]/D                <-  u_engine.dec_entry_hot[14]/QN
       47.3  crossing         u_oam.access_limit[13]/D                  <-  g_cfg_stage[1].u_stage.unit_wdata[0]/QN
       57.5  crossbar         u_datapath.g_egress[6].u_port.aps_a9[0]/D <-  u_datapath.g_egress[6].u_port.group_a8[3]/QN
       61.8  gate enable      u_datapath.g_egress[1].u_port.gen_parity[0].gen_block[3].u_gate.u_icg/ENA  <-  ...write_slot[3]/QN
       76.8  ports            u_datapath.g_ingress[5].u_port.pin_block[41]/D  <-  ing_block[371]
      166.8  into a memory    u_datapath.g_ingress[2].u_port.g_copy[1].u_ram.u_macro/raddr_in[4]  <-  ...read_addr[10]/QN
      254.2  memory read      u_datapath.g_ingress[0].u_port.read_block[121]/D  <-  ...g_copy[1].u_ram.u_macro/rdata_out[53]
      348.2  spare flops      spare_r11_c09_flop/D                      <-  u_engine.decide_now/QN
    Hold at scene fast, ten worst endpoints
       10.0  scan             u_engine.row_q[103]/SI                    <-  u_engine.row_q[66]/QN
       ...   (all ten scan, 10.0 and 10.1)
    Hold at scene fast, worst path of each other class
       10.5  crossing         u_cross.wdata_hold[25]/D                  <-  ahb_hwdata[25]
       11.2  spare flops      spare_r13_c09_flop/D                      <-  spare_r11_c09_flop/QN
       11.8  path OAM         u_oam.g_port[6].u_port.visit_c1[22]/D     <-  u_oam.g_port[6].u_port.visit_macro[22]/QN
       12.1  maps and commit  u_maps.u_ctrl_regs.cfg_rdata[5]/D         <-  u_maps.u_ctrl_regs.commit_count[5]/QN
       12.3  crossbar         u_datapath.g_egress[4].u_port.read_parity/D  <-  u_datapath.g_egress[4].u_port.parity_a7/QN
       13.4  into a memory    u_datapath.g_ingress[0].u_port.g_copy[0].u_ram.u_macro/wdata_in[63]  <-  ...write_block[65]/QN
       13.5  engine loop      u_engine.row_reg[243]/D                   <-  u_engine.row_q[243]/QN
       17.0  ports            u_datapath.g_ingress[5].u_port.pin_block[48]/D  <-  ing_block[378]
       48.6  gate enable      clockgate$_6/ENA                          <-  u_engine.wr_cv_period/QN
      116.8  memory read      u_engine.row_q[119]/D                     <-  u_engine.u_group_ram.u_macro/rd_out[119]

In the shift mode (10 ns) the ten worst setup ends are the crossing class, led by the core reset's release into its synchronizer (+145.5 ps), and every other class keeps over 7.5 ns. Hold is the functional mode's, since the same clocks and the same extraction apply.

What the fix moved
------------------

* The worst setup of the maps unit is now the fix's own term on bit 4 of the read word (+25.2 ps, from +115.4 through that pin in 1.2). In run39 it was the lookup into ``read_word[37]`` (+30.8 ps), which the fix does not touch. The path OAM ends that set the block's margin are those of run39.
* The three taken flops are far from critical in setup (+348.2 ps into the pulse flop). In hold, FAR_END's flop takes the pulse over a 21 um wire and sits at +11.2 ps here, above the stage's margin of 10 ps, but at +8.7 ps in sign-off's extraction, which makes it the block's worst hold end.
* Every other class is within 0.2 ps of run39.
