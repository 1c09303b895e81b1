source flow/setup.tcl
open_stage $::env(IN) 1
control_margins
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Long east-west wires are kept off M4, whose tracks in front of the memories' pins are the
# only way into them on that layer.
set_global_routing_layer_adjustment M4 0.5

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow. The congested route is then saved
# beside the stage, with its report, and detailed routing is not started.
if {[catch {global_route -congestion_report_file $::env(REPORTS)/congestion.rpt} message]} {
  write_db $::env(OUT).global
  error "global route overflows, detailed routing not started: $message"
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing

# The first whole sign-off run found 28 pins up to 18 ps over the 320 ps slew limit at SS,
# on the scan enable tree and on long repair buffer chains, once extracted. Slew is
# repaired here with a margin against the routed wires.
repair_design -slew_margin 15

# Hold is left to the timer's own aim here. The ECO stage brings it to 10 ps on the extracted
# wires, which these estimates miss by about 2 ps, so a margin here only pads more ends.
repair_timing -setup -hold -setup_margin $setup_margin

# The scan enable tree is held constant by case analysis in the functional constraints, so
# repair never saw its slew. Sign-off reads it in both modes, and found it at 387 ps against
# the 320 ps limit. The case analysis is lifted while slew is repaired once more.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter 64
check_antennas
write_db $::env(OUT)
