source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
open_stage $::env(IN)
control_margins

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.70

# The spares take their flavour and clock from the first placement, and the chains follow it,
# with the spare flops in. Then the placer refines around them.
spare_choices
spare_list $::env(SPARES)
scan_stitch
global_placement -incremental -timing_driven -routability_driven -density 0.70

# REPAIR
# A chain may end on a spare flop, so the spare flops are held only once the ports have their
# buffers.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The nets between the pins and their buffers are held, so that no later repair removes a
# pin's buffer to win a little input delay. The buffers can still change size.
foreach pin [[ord::get_db_block] getBTerms] {
  set net [$pin getNet]
  if {[$net getSigType] eq "SIGNAL" && ![string match clk_* [$pin getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

spare_flops 1
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $::env(OUT)
