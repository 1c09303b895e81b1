# CLOCK CLK_CORE
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# The functional mode's limit, since the trees are the same
set_max_transition 60 -clock_path [get_clocks clk_core]

# CLOCK CLK_FAB
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]
# The functional mode's limit, since the trees are the same
set_max_transition 60 -clock_path [get_clocks clk_fab]

# SCAN ENABLE
# Shift mode holds scan_en high, which opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

source constraints/psw_common.sdc
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fab_clock [at_mean_arrival clk_fab]

# PORTS ON CLK_CORE
set core_inputs [get_ports {ing_block* mf_strobe rst_core_n scan_en}]
set core_outputs [get_ports egr_block*]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# PORTS ON CLK_FAB
set fab_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports {rst_fab_n scan_in[16]}]]
set fab_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[16]}]]
set_input_delay {*}$fab_clock -max 2000 $fab_inputs
set_input_delay {*}$fab_clock -min 0 $fab_inputs
set_output_delay {*}$fab_clock -max 2000 $fab_outputs
set_output_delay {*}$fab_clock -min 0 $fab_outputs

# RESETS
# Each reset asserts asynchronously and is released through its own synchronizer, and hold is
# not checked. The bound takes the port delay from the registers' mean clock arrival and counts
# no latency at the capture, so the wire inside gets one core period less that arrival.
set_max_delay [expr {2000 + 640}] -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
