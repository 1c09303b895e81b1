source flow/setup.tcl
open_stage $::env(IN) 1
control_margins
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.5

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}

# MARGINS
# Setup keeps the flow's repair margin. Hold keeps the flow's 10 ps for the chip's flat timing. Slew and capacitance keep 5% of each limit,
# which covers the difference between this extraction and sign-off's.
set hold_margin 10
set slew_margin 5

# EXTRACTION
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
extract $::env(SPEF).before
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

# VIOLATIONS
# Setup and hold at both corners, hold with the margin, and slew and capacitance with the
# scan enable free of its case analysis, since its tree is constant in either mode.
proc ends {delay limit} {
  llength [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1]
}
# Pins nearest their limits are read from the report, and each within the margin counts.
proc electrical {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_count 1000 -digits 3 -no_line_splits }
  set_case_analysis [expr {$::mode eq "shift"}] [get_ports scan_en]
  set counts [dict create slew 0 capacitance 0]
  set rows [dict create slew 0 capacitance 0]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max slew} $line]} { set kind slew }
    if {[regexp {^max capacitance} $line]} { set kind capacitance }
    if {$kind ne "" && [regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> limit value slack]} {
      if {[dict get $rows $kind] == 0} { set ::worst_$kind [list $value $limit] }
      dict incr rows $kind
      if {$slack < $::slew_margin / 100.0 * $limit} { dict incr counts $kind }
    }
  }
  dict for {kind count} $rows {
    if {$count == 0} { error "ECO: no $kind check could be read from the report" }
  }
  list [dict get $counts slew] [dict get $counts capacitance]
}
proc violations {} {
  lassign [electrical] slew capacitance
  dict create setup [ends max [expr {$::setup_margin - 1e-6}]] hold [ends min [expr {$::hold_margin - 1e-6}]] slew $slew capacitance $capacitance
}
proc summary {when counts} {
  emit [format "%-7s setup %7.1f ps  hold %6.1f ps  setup ends under %g ps %d  hold ends under %g ps %d  slew %d (worst %.1f of %g ps)  capacitance %d (worst %.1f of %g fF)" \
    $when [worst_slack -max] [worst_slack -min] $::setup_margin [dict get $counts setup] $::hold_margin [dict get $counts hold] \
    [dict get $counts slew] {*}$::worst_slew [dict get $counts capacitance] {*}$::worst_capacitance]
}

emit "ECO on [file tail $::env(IN)] in mode $mode, extracted wires, corners $corners"
emit "Margins: setup $setup_margin ps, hold $hold_margin ps, slew and capacitance $slew_margin% of each limit\n"
set before [violations]
summary before $before
set total 0
dict for {kind count} $before { incr total $count }
if {$total == 0} {
  emit "\nNothing to repair: the database is left as it was."
  close $report
  file copy -force $::env(IN) $::env(OUT)
  file copy -force $::env(IN_DRC) $::env(DRC_REPORT)
  exit
}

# STATE BEFORE
# Each instance's cell, place and worst slack through its outputs, to find and report changes.
proc pin_slacks {inst} {
  set setup ""
  set hold ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set value [get_property $pin slack_max]
    if {$setup eq "" || $value < $setup} { set setup $value }
    set value [get_property $pin slack_min]
    if {$hold eq "" || $value < $hold} { set hold $value }
  }
  list $setup $hold
}
proc cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
set original [cells]
set slacks [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} { dict set slacks [$inst getName] [pin_slacks $inst] }
}

# Sorts the cells that differ from a snapshot into added, resized and moved.
proc changes {snapshot} {
  set changes [dict create added {} resized {} moved {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $inst
    } elseif {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      dict lappend changes resized $inst
    } elseif {[lindex [dict get $snapshot $name] 1] ne [$inst getLocation]} {
      dict lappend changes moved $inst
    }
  }
  return $changes
}

# ROUNDS
# Sizing first, then buffers. Cells keep their places and only new and resized cells are
# legalized, so that the router reworks as few nets as it can. Hold is padded only at the
# ends that miss the margin. The router's own options for these come from the environment. A round that leaves
# violations on the new wires is followed by another, up to three.
set after $before
set rerouted 0
for {set round 1} {$round <= 3} {incr round} {
  set snapshot [cells]
  global_route -start_incremental
  if {[dict get $after slew] > 0 || [dict get $after capacitance] > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
  }
  if {[dict get $after setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_SIZING_ARGS)
    repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_PLACEMENT_ARGS)
  }
  if {[dict get $after hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS) {*}$::env(ECO_PLACEMENT_ARGS)
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement

  # Every net on a new, resized or moved cell loses its wires and is routed again.
  set touched [dict create]
  dict for {kind insts} [changes $snapshot] {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  incr rerouted [dict size $touched]
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_${mode}_congestion.rpt
  detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64

  extract $::env(SPEF)
  set after [violations]
  summary "round $round" $after
  set left 0
  dict for {kind count} $after { incr left $count }
  if {$left == 0} break
}
check_antennas

# CHANGES
set changes [changes $original]
set added [dict get $changes added]
set resized [dict get $changes resized]
set moved [dict get $changes moved]
set present [cells]
set removed [lmap name [dict keys $original] { if {[dict exists $present $name]} continue; set name }]
emit [format "\n%d cells added, %d resized, %d removed, %d moved by legalization; %d nets routed again\n" \
  [llength $added] [llength $resized] [llength $removed] [llength $moved] $rerouted]
emit [format "%-60s %-26s %-26s %17s %17s" instance "cell before" "cell after" "setup before/after" "hold before/after"]
proc slack_text {value} { expr {$value eq "" || abs($value) > 1e6 ? "-" : [format %.1f $value]} }
foreach inst [concat $resized $added] {
  set name [$inst getName]
  lassign [pin_slacks $inst] setup hold
  if {[dict exists $original $name]} {
    set master [lindex [dict get $original $name] 0]
    lassign [dict get $slacks $name] setup_before hold_before
  } else {
    lassign {- "" ""} master setup_before hold_before
  }
  emit [format "%-60s %-26s %-26s %8s/%-8s %8s/%-8s" $name $master [[$inst getMaster] getName] \
    [slack_text $setup_before] [slack_text $setup] [slack_text $hold_before] [slack_text $hold]]
}
foreach name $removed {
  set master [lindex [dict get $original $name] 0]
  emit [format "%-60s %-26s %-26s" $name $master removed]
}

# RESULT
set drc_count -1
if {[file exists $::env(DRC_REPORT)]} {
  set channel [open $::env(DRC_REPORT)]
  set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set left 0
dict for {kind count} $after { incr left $count }
emit "\nRouter DRC violations after the ECO: $drc_count"
emit "Violations left: $left"
close $report
write_db $::env(OUT)
if {$left > 0 || $drc_count != 0} {
  error "ECO: $left violations and $drc_count router DRC violations left"
}
