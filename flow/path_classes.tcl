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

# CLASS PATTERNS
# Instance and port names as in string match. The crossbar class takes the whole datapath
# outside its memories, since the ingress and egress port flops lie on the same pipeline.
set crossing_cells {u_cross.* u_ahb.* u_reset.* g_cfg_stage* unmapped_done*}
set crossing_ports {ahb_* rst_core_n rst_fab_n}
set scan_ports {scan_in* scan_out* scan_en}
set scan_pins {SI SE}
set unit_classes {
  u_datapath.* crossbar
  u_maps.* {maps and commit}
  u_engine.* {engine loop}
  u_oam.* {path OAM}
  spare_r* {spare flops}
}

# CONTROL CLASS MARGIN
# A metal-only fix puts one spare gate in series on a control path, which costs up to about 50 ps
# at SS in this extraction, so these classes keep 55 ps of setup slack for it to still meet.
# Path OAM keeps the block-wide margin, because its fixes enter at a side input or a spare flop.
set control_classes {{engine loop} {maps and commit} crossing {gate enable}}
set control_margin 55.0

# SERIES BAR
# The costliest logic kind in series, with the stage's margin and sign-off's gap, from
# flow/series_cost.txt. A control end under its bar needs a cheaper kind, a side input or a spare
# flop, so each such end must be among those named in the reference for the released layout.
set series_bar 0
set series_kind ""
set channel [open flow/series_cost.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+term\s+[\d.]+\s+([\d.]+)} $line -> cell bar] && $bar > $series_bar} {
    set series_bar $bar
    set series_kind $cell
  }
}
close $channel
if {$series_kind eq ""} { error "flow/series_cost.txt gives no logic kind" }
set series_named {}
set channel [open $::env(SERIES_NAMED)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*-?[\d.]+\s+.*\s(\S+)$} $line -> end]} { lappend series_named $end }
}
close $channel
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

set classes [concat {{memory read} {into a memory} {gate enable}} [dict values $unit_classes] {ports crossing scan}]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Kind, name, cell and pin name of a path's start or end point.
proc site {pin} {
  if {[get_property $pin is_port]} { return [list port [get_full_name $pin] {} {}] }
  set cell [get_cells -of_objects $pin]
  return [list cell [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

proc clock_name {clock} {
  if {$clock in {{} NULL}} { return none }
  return [get_full_name $clock]
}

# CLASS RULE
# The first rule that fits decides, in this order: memory read, into a memory, a clock gate's
# enable, scan, crossing, ports, and then the unit that holds the endpoint. The memory classes come first because their
# figures rest on the memories' typical-only views. Scan and crossing come before ports, so a
# scan, AHB or reset pin never counts as a port. A path ending at a scan input is a chain path in
# either mode, since the flops' scan checks carry no condition. A path between two units belongs
# to the unit that captures it. A path that fits no rule gets no class.
proc path_class {path} {
  global macro_types crossing_cells crossing_ports scan_ports scan_pins unit_classes
  lassign [site [get_property $path startpoint]] start_kind start_name start_master
  lassign [site [get_property $path endpoint]] end_kind end_name end_master end_pin
  set clocks [list [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
  set start_patterns [expr {$start_kind eq "port" ? $crossing_ports : $crossing_cells}]
  set end_patterns [expr {$end_kind eq "port" ? $crossing_ports : $crossing_cells}]

  if {$start_master in $macro_types} { return "memory read" }
  if {$end_master in $macro_types} { return "into a memory" }
  if {$end_kind eq "cell" && [string match ICG* $end_master] && $end_pin eq "ENA"} { return "gate enable" }
  if {($end_kind eq "cell" && $end_pin in $scan_pins)
      || ($start_kind eq "port" && [matches $start_name $scan_ports])
      || ($end_kind eq "port" && [matches $end_name $scan_ports])} {
    return scan
  }
  if {"clk_fab" in $clocks || [matches $start_name $start_patterns] || [matches $end_name $end_patterns]} {
    return crossing
  }
  if {$start_kind eq "port" || $end_kind eq "port"} { return ports }
  foreach {pattern class} $unit_classes {
    if {$end_kind eq "cell" && [string match $pattern $end_name]} { return $class }
  }
  return ""
}

# Control class of a capture end alone, whatever path reaches it.
proc end_class {pin} {
  global crossing_cells crossing_ports scan_ports scan_pins
  lassign [site $pin] kind name master pin_name
  if {$kind eq "port"} {
    return [expr {[matches $name $crossing_ports] && ![matches $name $scan_ports] ? "crossing" : ""}]
  }
  if {[string match ICG* $master] && $pin_name eq "ENA"} { return "gate enable" }
  if {$pin_name in $scan_pins} { return "" }
  if {[matches $name $crossing_cells]} { return crossing }
  if {[string match u_maps.* $name]} { return "maps and commit" }
  if {[string match u_engine.* $name]} { return "engine loop" }
  return ""
}

proc path_line {path class} {
  format "%8.1f  %-16s %-9s %-9s %s  <-  %s" [get_property $path slack] [expr {$class eq "" ? "none" : $class}] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
}

emit "Paths of [[ord::get_db_block] getName] in mode $mode, slack in ps"
emit "Database $::env(DATABASE), parasitics $::env(SPEF)"

# REGISTERS BY CLASS
# A register that no pattern takes is an error, because no class search would reach it.
set memories {}
set crossing_registers {}
set unit_registers {}
set ends [dict create crossing {}]
foreach class [dict values $unit_classes] { dict set ends $class {} }
set scan_ends {}
set unsorted {}
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*" *]] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $macro_types} {
    lappend memories $cell
    continue
  }
  set group ""
  if {[matches $name $crossing_cells]} {
    set group crossing
    lappend crossing_registers $cell
  } else {
    foreach {pattern class} $unit_classes {
      if {[string match $pattern $name]} {
        set group $class
        lappend unit_registers $cell
        break
      }
    }
  }
  if {$group eq ""} {
    # A gate that synthesis infers or the tree builder copies carries no unit in its name.
    # Its enable has a class of its own.
    if {![string match ICG* [get_property $cell ref_name]]} { lappend unsorted $name }
    continue
  }
  dict lappend ends $group $cell
}
if {[llength $unsorted] > 0} {
  fail "[llength $unsorted] registers fit no class pattern, first [lindex $unsorted 0]"
}
set scan_filter [join [lmap pin $scan_pins { string cat "name == " $pin }] " || "]
set data_filter [join [concat {{direction == input} {is_clock == 0}} [lmap pin $scan_pins { string cat "name != " $pin }]] " && "]
dict for {group cells} $ends {
  if {[llength $cells] == 0} continue
  lappend scan_ends {*}[get_pins -of_objects $cells -filter $scan_filter]
  dict set ends $group [get_pins -of_objects $cells -filter $data_filter]
}

# PORTS BY CLASS
set port_groups [dict create scan_in {} scan_out {} crossing_in {} crossing_out {} plain_in {} plain_out {}]
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {[matches $name $scan_ports]} {
      dict lappend port_groups scan_$direction $port
    } elseif {[matches $name $crossing_ports]} {
      dict lappend port_groups crossing_$direction $port
    } else {
      dict lappend port_groups plain_$direction $port
    }
  }
}

# CLASS SEARCHES
# Start and end sets of each class, "any" for no limit. Each pair follows the class rule, so
# that a worse path of another class never hides the worst path of this one.
set unit_ends {}
foreach class [dict values $unit_classes] {
  lappend unit_ends {*}[dict get $ends $class]
}
set crossing_ends [concat [dict get $ends crossing] [dict get $port_groups crossing_out]]
set plain_inputs [dict get $port_groups plain_in]
set plain_outputs [dict get $port_groups plain_out]
set searches [dict create]
dict set searches "memory read" [list $memories any]
dict set searches "into a memory" [list any $memories]
dict set searches "gate enable" [list any [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]]
dict set searches scan [list any $scan_ends [dict get $port_groups scan_in] any any [dict get $port_groups scan_out]]
dict set searches crossing [list [concat $crossing_registers [dict get $port_groups crossing_in]] [concat $unit_ends $crossing_ends $plain_outputs] \
  [concat $unit_registers $plain_inputs] $crossing_ends]
dict set searches ports [list $plain_inputs $unit_ends $unit_registers $plain_outputs $plain_inputs $plain_outputs]
foreach class [dict values $unit_classes] {
  dict set searches $class [list $unit_registers [dict get $ends $class]]
}

# Worst path of one class over its searches, or nothing where it has no timed path.
proc class_worst {class delay scene} {
  set worst ""
  foreach {from to} [dict get $::searches $class] {
    if {[llength $from] == 0 || [llength $to] == 0} continue
    set limits {}
    if {$from ne "any"} { lappend limits -from $from }
    if {$to ne "any"} { lappend limits -to $to }
    foreach path [find_timing_paths -path_delay $delay -scene $scene {*}$limits -group_path_count 5 -sort_by_slack] {
      set found [path_class $path]
      if {$found eq ""} { fail "no class for [path_line $path $found]" }
      if {$found ne $class} continue
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
  }
  return $worst
}

# WORST PATHS
# The worst path of every endpoint gets a class, so that a path of no class anywhere fails.
foreach {check delay scene} {setup max slow hold min fast} {
  emit "\n[string totitle $check] at scene $scene, ten worst endpoints\n"
  emit [format "%8s  %-16s %-9s %-9s %s  <-  %s" slack class launch capture endpoint startpoint]
  set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no timed $check path at scene $scene in mode $mode"
    continue
  }
  set seen {}
  set counts [dict create]
  foreach class $classes { dict set counts $class 0 }
  set unclassed {}
  set rank 0
  set listed [dict create]
  foreach path $paths {
    set class [path_class $path]
    if {[incr rank] <= 10} {
      emit [path_line $path $class]
      lappend seen $class
    }
    if {$class eq ""} {
      lappend unclassed $path
    } else {
      dict incr counts $class
      if {![dict exists $listed $class]} { dict set listed $class $path }
    }
  }

  # A control class in the ten worst is searched too, since a worse path of it can hide behind
  # another class's path at the same endpoint.
  emit "\n[string totitle $check] at scene $scene, worst path of each other class\n"
  set searched [dict create]
  foreach class $classes {
    set control [expr {$check eq "setup" && $class in $control_classes}]
    if {$class in $seen && !$control} continue
    set worst [class_worst $class $delay $scene]
    dict set searched $class $worst
    if {$class in $seen} continue
    if {$worst eq ""} {
      emit "          $class has no timed $check path in mode $mode"
    } else {
      emit [path_line $worst $class]
    }
  }

  set tally [lmap {class count} $counts { string cat $class " " $count }]
  emit "\n[llength $paths] endpoints by the class of their worst path: [join $tally {, }]"
  if {[llength $unclassed] > 0} {
    fail "[llength $unclassed] endpoints with a worst path of no class, the worst:"
    emit [path_line [lindex $unclassed 0] ""]
  }

  if {$check ne "setup"} continue
  emit "\nControl ends under the series bar of [format %.1f $series_bar] ps ($series_kind) at scene $scene\n"
  set series_counts [dict create]
  foreach class $control_classes { dict set series_counts $class {0 0} }
  set under {}
  foreach path $paths {
    set class [end_class [get_property $path endpoint]]
    if {$class eq ""} continue
    lassign [dict get $series_counts $class] total below
    incr total
    if {[get_property $path slack] < $series_bar} {
      incr below
      lappend under [format "%8.1f  %-16s %s" [get_property $path slack] $class [get_full_name [get_property $path endpoint]]]
    }
    dict set series_counts $class [list $total $below]
  }
  dict for {class figures} $series_counts {
    emit [format "  %-16s %6d ends, %4d under the bar" $class {*}$figures]
  }
  set listing [open [file join [file dirname $::env(REPORT)] series_ends_$mode.txt] w]
  puts $listing "# Control ends under the series bar of [format %.1f $series_bar] ps ($series_kind) at scene $scene in mode $mode,"
  puts $listing "# written by flow/path_classes.tcl (make paths) from [file tail $::env(DATABASE)] and [file tail $::env(SPEF)]"
  foreach line $under {
    puts $listing $line
    emit $line
  }
  close $listing
  set unnamed 0
  foreach line $under {
    set end [lindex $line end]
    if {$end ni $series_named} {
      fail "control end $end at [format %+.1f [lindex $line 0]] ps is under the series bar and not named in the reference"
      incr unnamed
    }
  }
  if {$unnamed == 0} {
    emit "PASS [llength $under] control ends under the series bar of [format %.1f $series_bar] ps in mode $mode,\
      all among the [llength $series_named] named in the reference"
  }

  emit "\nSetup margin of the control classes at scene $scene\n"
  foreach class $control_classes {
    set worst [expr {[dict exists $searched $class] ? [dict get $searched $class] : ""}]
    if {[dict exists $listed $class]} {
      set first [dict get $listed $class]
      if {$worst eq "" || [get_property $first slack] < [get_property $worst slack]} { set worst $first }
    }
    if {$worst eq ""} {
      fail "$class has no timed setup path at scene $scene in mode $mode"
      continue
    }
    set result [format "%s setup at scene %s in mode %s: %+.1f ps, margin %+.1f ps" \
      $class $scene $mode [get_property $worst slack] $control_margin]
    if {[get_property $worst slack] < $control_margin} {
      fail $result
    } else {
      emit "PASS $result"
    }
    emit [path_line $worst $class]
  }
}

emit "\nPATH CLASSES: $failures failed"
close $report
if {$failures > 0} { exit 1 }
