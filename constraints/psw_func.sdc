# CLOCK CLK_CORE
create_clock -name clk_core -period 640 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# Clock edges of at most 60 ps at every tree pin at SS, about a tenth of the period
set_max_transition 60 -clock_path [get_clocks clk_core]

# CLOCK CLK_FAB
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]
# The core clock's limit, so that one rule holds on both trees
set_max_transition 60 -clock_path [get_clocks clk_fab]

# SCAN ENABLE
# Functional mode holds scan_en low. The flops' scan input checks carry no condition,
# so the chains are still timed for hold in this mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/psw_common.sdc
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fab_clock [at_mean_arrival clk_fab]

# INGRESS
set_input_delay {*}$core_clock -max 224 [get_ports ing_block*]
set_input_delay {*}$core_clock -min 0 [get_ports ing_block*]

# EGRESS
set_output_delay {*}$core_clock -max 256 [get_ports egr_block*]
set_output_delay {*}$core_clock -min 0 [get_ports egr_block*]

# MULTIFRAME STROBE
set_input_delay {*}$core_clock -max 288 [get_ports mf_strobe]
set_input_delay {*}$core_clock -min 0 [get_ports mf_strobe]

# AHB-LITE
set_input_delay {*}$fab_clock -max 1000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fab_clock -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fab_clock -max 1100 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab_clock -min 0 [get_ports -filter "direction == output" ahb_*]

# RESETS
set_input_delay {*}$core_clock -max 320 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab_clock -max 1000 [get_ports rst_fab_n]
set_input_delay {*}$fab_clock -min 0 [get_ports rst_fab_n]

# Each reset asserts asynchronously and is released through its own synchronizer, and hold is
# not checked. The bound takes the port delay from the registers' mean clock arrival and counts
# no latency at the capture, so the wire inside gets one core period less that arrival (about
# 310 ps from rst_core_n and 570 ps from rst_fab_n at SS).
set_max_delay [expr {320 + 640}] -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay [expr {1000 + 640}] -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# SCAN PORTS
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 320 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_clock -min 0 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$fab_clock -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_clock -max 320 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$fab_clock -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_clock -min 0 [get_ports {scan_out[16]}]
