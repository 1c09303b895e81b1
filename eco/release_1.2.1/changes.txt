# Release 1.2.1 on the routed database of release 1.2 (flow run run39). A net written as
# INSTANCE/PIN is the net of that pin in the start database.
#
# Each spare is the nearest free one of its kind to the pins that it serves. Where the stage's
# report gives a pin farther than the control units' reach of 10 um, the reason is one of these:
# - The net already runs past the island (_089372_, far_invalid, member_hit and the engine's
#   rstn), so its new wire is a branch of about 6 um, as the report's net lengths show.
# - The far-end pulse crosses from the engine (r07_c09) to the control registers (r13_c09), as
#   the engine's other interrupt does, with its flop halfway (r11_c09).
# - An island holds one AOI22 and one OAI22. FAR_END, FAR_END_ENABLE and core_irq take those of
#   r13_c09 and r14_c08, 18 um apart, with the write decodes 8 to 12 um away, and the read
#   word's term takes those of r15_c09, 20 um north of the read data flop, the next island with
#   both.

# ENG_EVENTS BIT 0
# The flag's next state becomes its old next state or a failed step out of reset, which is
# the D of irq_engine_fail. The second NOR2 serves as an inverter.
take spare_r07_c09_nor2_a
take spare_r07_c09_nor2_b
disconnect spare_r07_c09_nor2_a/A
connect spare_r07_c09_nor2_a/A u_engine.event_flags[0]$_SDFFE_PP0P_/D
disconnect spare_r07_c09_nor2_a/B
connect spare_r07_c09_nor2_a/B u_engine.irq_engine_fail$_SDFF_PP0_/D
net eco_events0_next_n
connect spare_r07_c09_nor2_a/Y eco_events0_next_n
disconnect spare_r07_c09_nor2_b/A
connect spare_r07_c09_nor2_b/A eco_events0_next_n
disconnect spare_r07_c09_nor2_b/B
connect spare_r07_c09_nor2_b/B eco_events0_next_n
net eco_events0_next
connect spare_r07_c09_nor2_b/Y eco_events0_next
disconnect u_engine.event_flags[0]$_SDFFE_PP0P_/D
connect u_engine.event_flags[0]$_SDFFE_PP0P_/D eco_events0_next

# FAR-END PULSE AND ENG_EVENTS BIT 1
# A decision with an invalid far-end word out of reset, from decide_now and rstn (the AND that
# already feeds the flag) and far_invalid, is registered as irq_far_end, and the flag's next
# state becomes its old next state or that term.
take spare_r07_c09_nand2_b
take spare_r07_c09_inv_a
take spare_r07_c09_inv_b
take spare_r07_c09_nand2_a
disconnect spare_r07_c09_nand2_b/A
connect spare_r07_c09_nand2_b/A _089372_
disconnect spare_r07_c09_nand2_b/B
connect spare_r07_c09_nand2_b/B _062961_
net eco_far_end_n
connect spare_r07_c09_nand2_b/Y eco_far_end_n
disconnect spare_r07_c09_inv_a/A
connect spare_r07_c09_inv_a/A eco_far_end_n
net eco_far_end_next
connect spare_r07_c09_inv_a/Y eco_far_end_next
disconnect spare_r07_c09_inv_b/A
connect spare_r07_c09_inv_b/A u_engine.event_flags[1]$_SDFFE_PP0P_/D
net eco_events1_keep_n
connect spare_r07_c09_inv_b/Y eco_events1_keep_n
disconnect spare_r07_c09_nand2_a/A
connect spare_r07_c09_nand2_a/A eco_events1_keep_n
disconnect spare_r07_c09_nand2_a/B
connect spare_r07_c09_nand2_a/B eco_far_end_n
net eco_events1_next
connect spare_r07_c09_nand2_a/Y eco_events1_next
disconnect u_engine.event_flags[1]$_SDFFE_PP0P_/D
connect u_engine.event_flags[1]$_SDFFE_PP0P_/D eco_events1_next

# The pulse register sits between the engine and the control registers, as irq_engine_fail does.
take spare_r11_c09_flop
disconnect spare_r11_c09_flop/D
connect spare_r11_c09_flop/D eco_far_end_next

# ENG_EVENTS BIT 2
# OAM event without a member entry out of reset: lookup_taken and not member_hit, with the
# reset taken from the engine's rstn.
take spare_r06_c08_nand2_b
take spare_r06_c08_inv_b
take spare_r06_c08_inv_a
take spare_r06_c08_oai22
disconnect spare_r06_c08_nand2_b/A
connect spare_r06_c08_nand2_b/A _061269_
disconnect spare_r06_c08_nand2_b/B
connect spare_r06_c08_nand2_b/B u_engine.member_hit$_SDFF_PP0_/QN
net eco_unmatched_n
connect spare_r06_c08_nand2_b/Y eco_unmatched_n
disconnect spare_r06_c08_inv_b/A
connect spare_r06_c08_inv_b/A net15150
net eco_engine_reset
connect spare_r06_c08_inv_b/Y eco_engine_reset
disconnect spare_r06_c08_inv_a/A
connect spare_r06_c08_inv_a/A u_engine.event_flags[2]$_SDFFE_PP0P_/D
net eco_events2_keep_n
connect spare_r06_c08_inv_a/Y eco_events2_keep_n
disconnect spare_r06_c08_oai22/A1
connect spare_r06_c08_oai22/A1 eco_unmatched_n
disconnect spare_r06_c08_oai22/A2
connect spare_r06_c08_oai22/A2 eco_engine_reset
disconnect spare_r06_c08_oai22/B1
connect spare_r06_c08_oai22/B1 eco_events2_keep_n
disconnect spare_r06_c08_oai22/B2
connect spare_r06_c08_oai22/B2 eco_events2_keep_n
net eco_events2_next
connect spare_r06_c08_oai22/Y eco_events2_next
disconnect u_engine.event_flags[2]$_SDFFE_PP0P_/D
connect u_engine.event_flags[2]$_SDFFE_PP0P_/D eco_events2_next

# CONTROL REGISTER TERMS
# far_end and far_end_enable with their true outputs, and the core reset of the control
# registers from their rstn.
take spare_r13_c09_flop
take spare_r14_c08_flop
take spare_r13_c09_inv_a
take spare_r14_c08_inv_a
take spare_r13_c09_inv_b
disconnect spare_r13_c09_inv_a/A
connect spare_r13_c09_inv_a/A spare_r13_c09_flop/QN
net eco_far_end
connect spare_r13_c09_inv_a/Y eco_far_end
disconnect spare_r14_c08_inv_a/A
connect spare_r14_c08_inv_a/A spare_r14_c08_flop/QN
net eco_far_end_enable
connect spare_r14_c08_inv_a/Y eco_far_end_enable
disconnect spare_r13_c09_inv_b/A
connect spare_r13_c09_inv_b/A net20405
net eco_control_reset
connect spare_r13_c09_inv_b/Y eco_control_reset

# FAR_END (IRQ_STATUS BIT 4)
# Set by the pulse, kept unless a write to IRQ_STATUS has data bit 4 set, cleared in reset.
# _116975_ is low for a write to IRQ_STATUS, and unit_wdata[4]'s QN low for data bit 4.
take spare_r14_c08_oai22
take spare_r13_c09_aoi22
disconnect spare_r14_c08_oai22/A1
connect spare_r14_c08_oai22/A1 _116975_
disconnect spare_r14_c08_oai22/A2
connect spare_r14_c08_oai22/A2 g_cfg_stage[0].u_stage.unit_wdata[4]$_DFFE_PP_/QN
disconnect spare_r14_c08_oai22/B1
connect spare_r14_c08_oai22/B1 eco_far_end
disconnect spare_r14_c08_oai22/B2
connect spare_r14_c08_oai22/B2 eco_far_end
net eco_far_end_drop
connect spare_r14_c08_oai22/Y eco_far_end_drop
disconnect spare_r13_c09_aoi22/A1
connect spare_r13_c09_aoi22/A1 eco_control_reset
disconnect spare_r13_c09_aoi22/A2
connect spare_r13_c09_aoi22/A2 eco_control_reset
disconnect spare_r13_c09_aoi22/B1
connect spare_r13_c09_aoi22/B1 spare_r11_c09_flop/QN
disconnect spare_r13_c09_aoi22/B2
connect spare_r13_c09_aoi22/B2 eco_far_end_drop
net eco_far_end_status_next
connect spare_r13_c09_aoi22/Y eco_far_end_status_next
disconnect spare_r13_c09_flop/D
connect spare_r13_c09_flop/D eco_far_end_status_next

# FAR_END_ENABLE (IRQ_MASK BIT 4)
# Loads data bit 4 on a write to IRQ_MASK (_116920_ high, _116921_ its inverse), else keeps,
# and clears in reset.
take spare_r14_c08_inv_b
take spare_r14_c08_aoi22
take spare_r13_c09_nor2_a
disconnect spare_r14_c08_inv_b/A
connect spare_r14_c08_inv_b/A g_cfg_stage[0].u_stage.unit_wdata[4]$_DFFE_PP_/QN
net eco_wdata4
connect spare_r14_c08_inv_b/Y eco_wdata4
disconnect spare_r14_c08_aoi22/A1
connect spare_r14_c08_aoi22/A1 _116920_
disconnect spare_r14_c08_aoi22/A2
connect spare_r14_c08_aoi22/A2 eco_wdata4
disconnect spare_r14_c08_aoi22/B1
connect spare_r14_c08_aoi22/B1 _116921_
disconnect spare_r14_c08_aoi22/B2
connect spare_r14_c08_aoi22/B2 eco_far_end_enable
net eco_far_end_enable_next_n
connect spare_r14_c08_aoi22/Y eco_far_end_enable_next_n
disconnect spare_r13_c09_nor2_a/A
connect spare_r13_c09_nor2_a/A eco_far_end_enable_next_n
disconnect spare_r13_c09_nor2_a/B
connect spare_r13_c09_nor2_a/B eco_control_reset
net eco_far_end_enable_next
connect spare_r13_c09_nor2_a/Y eco_far_end_enable_next
disconnect spare_r14_c08_flop/D
connect spare_r14_c08_flop/D eco_far_end_enable_next

# CORE_IRQ
# The interrupt level's next state (_093316_, which reaches the flop through two inverters)
# becomes its old value or FAR_END and FAR_END_ENABLE out of reset. The second NAND2 serves as
# an inverter.
take spare_r13_c09_nand2_a
take spare_r13_c09_nand2_b
take spare_r13_c09_oai22
disconnect spare_r13_c09_nand2_a/A
connect spare_r13_c09_nand2_a/A eco_far_end
disconnect spare_r13_c09_nand2_a/B
connect spare_r13_c09_nand2_a/B eco_far_end_enable
net eco_far_end_irq_n
connect spare_r13_c09_nand2_a/Y eco_far_end_irq_n
disconnect spare_r13_c09_nand2_b/A
connect spare_r13_c09_nand2_b/A _093316_
disconnect spare_r13_c09_nand2_b/B
connect spare_r13_c09_nand2_b/B _093316_
net eco_core_irq_keep_n
connect spare_r13_c09_nand2_b/Y eco_core_irq_keep_n
disconnect spare_r13_c09_oai22/A1
connect spare_r13_c09_oai22/A1 eco_far_end_irq_n
disconnect spare_r13_c09_oai22/A2
connect spare_r13_c09_oai22/A2 eco_control_reset
disconnect spare_r13_c09_oai22/B1
connect spare_r13_c09_oai22/B1 eco_core_irq_keep_n
disconnect spare_r13_c09_oai22/B2
connect spare_r13_c09_oai22/B2 eco_core_irq_keep_n
net eco_core_irq_next
connect spare_r13_c09_oai22/Y eco_core_irq_next
disconnect rebuffer15915/A
connect rebuffer15915/A eco_core_irq_next

# READ WORD BIT 4
# At IRQ_STATUS (_104803_) and IRQ_MASK (_104802_) the control value's bit 4 becomes FAR_END and
# FAR_END_ENABLE. _110901_ is low when the control value is read, and _119825_ is the inverse of
# bit 4 of 1.2's read word, which the NOR2 ahead of cfg_rdata[4] ends with the read enable.
take spare_r15_c09_aoi22
take spare_r15_c09_oai22
take spare_r15_c09_inv_a
disconnect spare_r15_c09_aoi22/A1
connect spare_r15_c09_aoi22/A1 _104803_
disconnect spare_r15_c09_aoi22/A2
connect spare_r15_c09_aoi22/A2 eco_far_end
disconnect spare_r15_c09_aoi22/B1
connect spare_r15_c09_aoi22/B1 _104802_
disconnect spare_r15_c09_aoi22/B2
connect spare_r15_c09_aoi22/B2 eco_far_end_enable
net eco_status_mask4_n
connect spare_r15_c09_aoi22/Y eco_status_mask4_n
disconnect spare_r15_c09_oai22/A1
connect spare_r15_c09_oai22/A1 _110901_
disconnect spare_r15_c09_oai22/A2
connect spare_r15_c09_oai22/A2 eco_status_mask4_n
disconnect spare_r15_c09_oai22/B1
connect spare_r15_c09_oai22/B1 _119825_
disconnect spare_r15_c09_oai22/B2
connect spare_r15_c09_oai22/B2 _119825_
net eco_read4
connect spare_r15_c09_oai22/Y eco_read4
disconnect spare_r15_c09_inv_a/A
connect spare_r15_c09_inv_a/A eco_read4
net eco_read4_value_n
connect spare_r15_c09_inv_a/Y eco_read4_value_n
disconnect _200086_/B
connect _200086_/B eco_read4_value_n
