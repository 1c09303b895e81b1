source flow/setup.tcl
source flow/clock_balance.tcl
open_stage $::env(DATABASE) 1
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[llength $corners] != 1} { error "clock slew: one corner a session (CORNERS), not $corners" }
set scene [lindex $corners 0]

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}
set failures 0
proc result {ok text} {
  global failures
  emit "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { incr failures }
}

# LIMIT
# The constraints' transition limit on clock paths
set slew_limit 60
set count 20
if {[info exists ::env(COUNT)] && $::env(COUNT) ne ""} { set count $::env(COUNT) }
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

emit "Clock tree slew of [$block getName] in mode $mode at scene $scene, in ps, limit $slew_limit ps"
emit "Database $::env(DATABASE), parasitics $::env(SPEF)\n"

# TREE PINS
set clocks {clk_core clk_fab}
set rows {}
set unread {}
foreach clock $clocks {
  foreach entry [clock_tree_pins $clock] {
    lassign $entry kind pin
    set slew [tree_slew $pin $scene]
    if {$slew eq "" || $slew <= 0} {
      lappend unread [list $clock $kind [get_full_name $pin]]
      continue
    }
    lappend rows [list $clock $kind $slew $pin]
  }
}
set rows [lsort -real -decreasing -index 2 $rows]

# PARASITICS
# A tree net without extracted wires would be timed as a bare pin load, so every driver in
# the tree must be annotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated $name 1 }
}
set bare {}
foreach row $rows {
  lassign $row clock kind slew pin
  if {$kind in {root "buffer output" "gate output"} && [dict exists $unannotated [get_full_name $pin]]} {
    lappend bare [get_full_name $pin]
  }
}

# SLEW BY KIND
set row_format "%-9s %-14s %7s %7s %8s  %s"
emit [format $row_format clock kind pins worst "over" "worst pin"]
set groups [dict create]
foreach row $rows {
  lassign $row clock kind slew pin
  dict lappend groups "$clock,$kind" $row
}
foreach clock $clocks {
  foreach kind $tree_kinds {
    if {![dict exists $groups "$clock,$kind"]} continue
    set group [dict get $groups "$clock,$kind"]
    set over 0
    foreach row $group { if {[lindex $row 2] > $slew_limit} { incr over } }
    lassign [lindex $group 0] _ _ worst pin
    emit [format $row_format $clock $kind [llength $group] [format %.1f $worst] $over [get_full_name $pin]]
    dict set groups "$clock,$kind" [list [llength $group] $worst $over]
  }
}

# PINS OVER THE LIMIT
set over_rows {}
foreach row $rows { if {[lindex $row 2] > $slew_limit} { lappend over_rows $row } }
emit "\n[llength $over_rows] pins over $slew_limit ps"
foreach row $over_rows {
  lassign $row clock kind slew pin
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  if {$net ne ""} { set driver [get_pins -quiet -of_objects $net -filter "direction == output"] }
  set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  emit [format "%7.1f  %-9s %-14s %s  %s" $slew $clock $kind [get_full_name $pin] $driver_cell]
}

# WORST NETS
# A net counts once, at its worst load.
proc um {value} { expr {$value / double($::dbu)} }
emit "\nWorst $count tree nets by their worst load\n"
emit [format "%7s  %-24s %6s %7s %7s  %s" slew driver fanout "load fF" "wire um" "driver pin"]
set seen [dict create]
set listed 0
foreach row $rows {
  lassign $row clock kind slew pin
  if {$kind in {root "buffer output" "gate output"}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_name [expr {$driver eq "" ? $clock : [get_full_name $driver]}]
  set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  emit [format "%7.1f  %-24s %6d %7.2f %7.1f  %s" $slew $driver_cell \
    [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    [get_property $net capacitance] $length $driver_name]
  if {[incr listed] >= $count} break
}

# RESULTS
# Both trees have a root, buffers and flops, and only clk_core has gates and memories.
emit ""
set needed [dict create clk_core [lrange $tree_kinds 0 end-1] clk_fab {root "buffer input" "buffer output" register}]
dict for {clock kinds} $needed {
  foreach kind $kinds {
    if {![dict exists $groups "$clock,$kind"]} {
      result 0 "$clock $kind: no pin found"
    }
  }
}
foreach clock $clocks {
  foreach kind $tree_kinds {
    if {![dict exists $groups "$clock,$kind"]} continue
    lassign [dict get $groups "$clock,$kind"] pins worst over
    result [expr {$over == 0}] [format "%s %s slew at %s %.1f ps, %d of %d pins over %g ps" \
      $clock $kind $scene $worst $over $pins $slew_limit]
  }
}
result [expr {[llength $unread] == 0}] "[llength $unread] tree pins without a slew[join [lmap entry [lrange $unread 0 4] { string cat {, } [join $entry { }] }] {}]"
result [expr {[llength $bare] == 0}] "[llength $bare] tree drivers without parasitics[join [lmap name [lrange $bare 0 4] { string cat {, } $name }] {}]"
close $report
exit [expr {$failures > 0}]
