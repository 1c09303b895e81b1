source flow/setup.tcl
open_stage $::env(DATABASE) 1
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}
set failures 0
proc fail {text} {
  global failures
  emit "FAIL $text"
  incr failures
}

# PORT GROUPS
# The groups of the port budgets, by name pattern. scan_en is held by case analysis in both
# modes, so it has no path, and the reset pins have no hold check.
set groups {
  ing_block     input  {^ing_block}                     {setup hold}
  mf_strobe     input  {^mf_strobe$}                    {setup hold}
  ahb_inputs    input  {^ahb_}                          {setup hold}
  rst_core_n    input  {^rst_core_n$}                   setup
  rst_fab_n     input  {^rst_fab_n$}                    setup
  scan_in       input  {^scan_in\[([0-9]|1[0-5])\]$}    {setup hold}
  scan_in_fab   input  {^scan_in\[16\]$}                {setup hold}
  egr_block     output {^egr_block}                     {setup hold}
  ahb_outputs   output {^ahb_}                          {setup hold}
  scan_out      output {^scan_out\[([0-9]|1[0-5])\]$}   {setup hold}
  scan_out_fab  output {^scan_out\[16\]$}               {setup hold}
}
set untimed {scan_en}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

proc group_ports {direction pattern} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    if {[regexp $pattern [get_full_name $port]]} { lappend ports $port }
  }
  return $ports
}

# Worst path of the group's ports, or nothing where none is timed.
proc worst {ports direction delay scene} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay $delay -scene $scene -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# The budgets count from a reference register near the mean clock arrival. Its arrival is
# the input path's time before the external delay.
proc reference {ports delay scene} {
  with_output_to_variable text [list report_checks -from $ports -path_delay $delay -scene $scene \
    -format full_clock_expanded -digits 2]
  if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+input external delay} $text -> value time]} {
    if {[regexp {Path Group: (clk_core|clk_fab)\s} $text -> clock]} {
      return [format "%s %.2f" $clock [expr {$time - $value}]]
    }
  }
  return ""
}

emit "Port slack of [[ord::get_db_block] getName] in mode $mode, setup at SS and hold at FF, ps"
emit "Database $::env(DATABASE), parasitics $::env(SPEF)"
emit [format "\n%-13s %-6s %-6s %6s %8s  %s" group ports check scene slack endpoint]

set references {}
foreach {group direction pattern checks} $groups {
  set ports [group_ports $direction $pattern]
  if {[llength $ports] == 0} {
    fail "$group matches no $direction port"
    continue
  }
  foreach check $checks {
    lassign [dict get {setup {max slow} hold {min fast}} $check] delay scene
    set path [worst $ports $direction $delay $scene]
    if {$path eq ""} {
      fail "$group has no timed $check path in mode $mode"
      continue
    }
    set end [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    emit [format "%-13s %6d %-6s %6s %8.2f  %s" $group [llength $ports] $check $scene [get_property $path slack] [get_full_name $end]]
    if {$direction eq "input"} {
      set found [reference $ports $delay $scene]
      if {$found ne ""} { dict set references "[lindex $found 0] $scene $delay" [lindex $found 1] }
    }
  }
}

emit "\nReference arrival of each clock, as the input budgets read it"
dict for {key time} $references {
  emit [format "  %-24s %8.2f" $key $time]
}
foreach port $untimed {
  emit "$port not timed: held by case analysis in mode $mode"
}

emit "\nPORT SLACK: $failures failed"
close $report
if {$failures > 0} { exit 1 }
