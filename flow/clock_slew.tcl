source flow/setup.tcl
open_stage $::env(DATABASE) 1
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scene [lindex $corners 0]

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}
set count 20
if {[info exists ::env(COUNT)] && $::env(COUNT) ne ""} { set count $::env(COUNT) }

proc um {value} { expr {$value / double($::dbu)} }

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  um [$wire getLength]
}

# Number of spare cells inside a net's box.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_r* [$inst getName]]} { lappend spares [$inst getLocation] }
}
proc spares_in {net} {
  set box [$net getTermBBox]
  set found 0
  foreach location $::spares {
    lassign $location x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { incr found }
  }
  return $found
}

emit "Clock slew of [$block getName] in mode $mode at scene $scene, ps"
emit "Database $::env(DATABASE), parasitics $::env(SPEF)"

# REGISTER CLOCK PINS
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_types} continue
  lappend sinks [list [get_property $pin slew_max] $pin]
}
if {[llength $sinks] == 0} {
  emit "FAIL no register clock pin"
  exit 1
}
set sinks [lsort -real -decreasing -index 0 $sinks]
set over {}
foreach limit {30 40 50 60} {
  set number 0
  foreach sink $sinks { if {[lindex $sink 0] > $limit} { incr number } }
  lappend over "$number over $limit"
}
emit "\n[llength $sinks] register clock pins, worst [format %.1f [lindex $sinks 0 0]], [join $over {, }]"

# WORST NETS
# A net counts once, at its worst register pin.
emit "\nWorst $count clock nets by their worst register pin\n"
emit [format "%6s  %-26s %-26s %6s %6s %6s %7s %6s  %s" slew driver cell fanout load route box spares pin]
set seen {}
set listed 0
foreach sink $sinks {
  lassign $sink slew pin
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set box [$net getTermBBox]
  set span [format "%.0fx%.0f" [um [$box dx]] [um [$box dy]]]
  set driver_name [expr {$driver eq "" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  set driver_cell [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  emit [format "%6.1f  %-26s %-26s %6d %6.2f %6.1f %7s %6d  %s" $slew $driver_name $driver_cell \
    [expr {[llength [$net getITerms]] - 1}] [get_property [get_nets -of_objects $pin] capacitance] \
    [routed_length $net] $span [spares_in $net] [get_full_name $pin]]
  if {[incr listed] >= $count} break
}

# DRIVER KINDS
# Worst register pin slew by the kind of cell that drives its net.
set kinds [dict create]
foreach sink $sinks {
  lassign $sink slew pin
  set net [[sta::sta_to_db_pin $pin] getNet]
  set kind port
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { regsub {_ASAP7.*} [[[$iterm getInst] getMaster] getName] {} kind }
  }
  if {![dict exists $kinds $kind]} { dict set kinds $kind [list 0 0.0 0] }
  lassign [dict get $kinds $kind] pins worst over
  dict set kinds $kind [list [incr pins] [expr {max($worst, $slew)}] [expr {$over + ($slew > 40)}]]
}
emit "\nRegister clock pins by driver cell\n"
emit [format "%-16s %7s %7s %8s" driver pins worst "over 40"]
dict for {kind figures} $kinds {
  emit [format "%-16s %7d %7.1f %8d" $kind {*}$figures]
}
close $report
