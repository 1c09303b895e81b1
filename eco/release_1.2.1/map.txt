# New register of the RTL of release 1.2.1, and the spare flop of run39 that holds it
u_engine.irq_far_end spare_r11_c09_flop
u_maps.u_ctrl_regs.far_end spare_r13_c09_flop
u_maps.u_ctrl_regs.far_end_enable spare_r14_c08_flop
