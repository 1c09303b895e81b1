source flow/setup.tcl
open_stage $::env(DATABASE) 1
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}

# SETTINGS
# ENDPOINTS picks the worst setup path into those cells. PATHS adds paths between named pins,
# each {start end} or {start through end}. CELL_GROUPS lists cell patterns whose worst endpoint
# slack is given. RADIUS is how far from a straight hop an island counts.
set endpoints u_oam.*
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} { set endpoints $::env(ENDPOINTS) }
set named_paths {}
if {[info exists ::env(PATHS)]} { set named_paths $::env(PATHS) }
set groups {}
if {[info exists ::env(CELL_GROUPS)]} { set groups $::env(CELL_GROUPS) }
set radius 3.0
if {[info exists ::env(RADIUS)] && $::env(RADIUS) ne ""} { set radius $::env(RADIUS) }
set scene slow

# SPARE ISLANDS
# A layout without islands can be read against another's, from its spare list (ISLANDS, a CSV
# of name, cell, x and y in database units).
set islands [dict create]
proc add_island {name x0 y0 x1 y1} {
  if {![regexp {^(spare_r[0-9]+_c[0-9]+)_} $name -> island]} return
  if {[dict exists $::islands $island]} {
    lassign [dict get $::islands $island] a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  dict set ::islands $island [list $x0 $y0 $x1 $y1]
}
if {[info exists ::env(ISLANDS)] && $::env(ISLANDS) ne ""} {
  set island_source $::env(ISLANDS)
  set file [open $island_source]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name cell x y
    set master [[ord::get_db] findMaster $cell]
    add_island $name $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
  }
  close $file
} else {
  set island_source "the database"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    add_island [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc um {value} { expr {$value / double($::dbu)} }

# Distance in um from the box to the segment, sampled along the segment.
proc box_distance {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set best 1e9
  for {set step 0} {$step <= 20} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 20.0}]
    set y [expr {$y0 + ($y1 - $y0) * $step / 20.0}]
    set dx [expr {max(0, max($bx0 - $x, $x - $bx1))}]
    set dy [expr {max(0, max($by0 - $y, $y - $by1))}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return [um $best]
}

proc islands_near {x0 y0 x1 y1} {
  set near {}
  dict for {island box} $::islands {
    if {[box_distance $box $x0 $y0 $x1 $y1] <= $::radius} { lappend near [string range $island 6 end] }
  }
  return $near
}

proc iterm_of {pin} { sta::sta_to_db_pin $pin }

proc xy {pin} {
  lassign [[iterm_of $pin] getAvgXY] ok x y
  return [list $x $y]
}

# Routed length of a net in um, from its wire's shapes.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  um [$wire getLength]
}

# CLOCK LINES
# The clock part of a path is read from its full report, since a path object carries only
# its data points.
proc clock_part {from through to} {
  with_output_to_variable text [list report_checks -path_delay max -scene $::scene -from $from {*}$through -to $to \
    -format full_clock_expanded -digits 2]
  set launch ""
  set capture ""
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+\^\s+(\S+)/CLK\s} $line -> time name]} {
      if {$launch eq ""} { set launch $time } else { set capture $time }
    }
  }
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup
  return [list $launch $capture $uncertainty $crpr $setup]
}

proc trace {path title {through {}}} {
  set period [get_property [get_property $path endpoint_clock] period]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
  lassign [clock_part $launch_pin $through $end] launch capture uncertainty crpr setup
  set capture [expr {$capture - $period}]
  emit "\n$title"
  emit "  [get_full_name $start]  ->  [get_full_name $end]"
  emit [format "  slack %.1f ps, launch clock %.1f ps, capture clock %.1f ps, launch minus capture %.1f ps, reconvergence credit %.1f ps, uncertainty %.1f ps, setup %.1f ps" \
    [get_property $path slack] $launch $capture [expr {$launch - $capture}] $crpr [expr {-$uncertainty}] [expr {-$setup}]]
  emit [format "  %-44s %-22s %7s %7s %6s %6s %6s %6s %6s %6s %6s  %s" pin cell x y wire cell slew fanout load route hop islands]

  set previous ""
  set previous_time ""
  set cell_total 0.0
  set wire_total 0.0
  set hops 0.0
  set xs {}
  set ys {}
  set near_all {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    lassign [xy $pin] x y
    lappend xs $x
    lappend ys $y
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set net [[iterm_of $pin] getNet]
      set fanout [expr {[llength [$net getITerms]] - 1}]
      set delay [expr {$previous_time eq "" ? $time - $launch : $time - $previous_time}]
      set cell_total [expr {$cell_total + $delay}]
      emit [format "  %-44s %-22s %7.2f %7.2f %6s %6.1f %6.1f %6d %6.2f %6.1f" [get_full_name $pin] [get_property $cell ref_name] \
        [um $x] [um $y] "" $delay [get_property $pin slew_max] $fanout \
        [get_property [get_nets -of_objects $pin] capacitance] [routed_length $net]]
    } else {
      lassign $previous px py
      set delay [expr {$time - $previous_time}]
      set wire_total [expr {$wire_total + $delay}]
      set hop [um [expr {abs($x - $px) + abs($y - $py)}]]
      set hops [expr {$hops + $hop}]
      set near [islands_near $px $py $x $y]
      lappend near_all {*}$near
      emit [format "  %-44s %-22s %7.2f %7.2f %6.1f %6s %6.1f %6s %6s %6s %6.1f  %s" [get_full_name $pin] [get_property $cell ref_name] \
        [um $x] [um $y] $delay "" [get_property $pin slew_max] "" "" "" $hop [join $near {, }]]
    }
    set previous [list $x $y]
    set previous_time $time
  }

  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set inside {}
  dict for {island box} $::islands {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 >= $x0 && $bx0 <= $x1 && $by1 >= $y0 && $by0 <= $y1} { lappend inside [string range $island 6 end] }
  }
  emit [format "  cells %.1f ps, wire %.1f ps, hops %.1f um, box %.1f x %.1f um at (%.1f, %.1f)" \
    $cell_total $wire_total $hops [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0]]
  emit "  islands in the box: [expr {[llength $inside] ? [join $inside {, }] : {none}}]"
  emit "  islands within $::radius um of a hop: [expr {[llength $near_all] ? [join [lsort -unique $near_all] {, }] : {none}}]"
}

emit "Setup paths of [$block getName] in mode $mode at scene $scene, ps and um"
emit "Database $::env(DATABASE), parasitics $::env(SPEF), [dict size $islands] spare islands from $island_source"

# WORST PATH INTO THE ENDPOINTS
set ends [get_pins -quiet -of_objects [get_cells -quiet $endpoints] -filter "direction == input"]
set worst [lindex [find_timing_paths -path_delay max -scene $scene -to $ends -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  emit "FAIL no timed setup path into $endpoints"
  exit 1
}
trace $worst "Worst path into $endpoints"

# NAMED PATHS
foreach named $named_paths {
  set through {}
  if {[llength $named] == 3} { set through [list -through [get_pins [lindex $named 1]]] }
  set from [get_pins [lindex $named 0]]
  set to [get_pins [lindex $named end]]
  set path [lindex [find_timing_paths -path_delay max -scene $scene -from $from {*}$through -to $to] 0]
  if {$path eq ""} {
    emit "FAIL no timed setup path [join $named { -> }]"
    exit 1
  }
  trace $path "Path [join $named { -> }]" $through
}

# WORST SLACK BY GROUP
if {[llength $groups] > 0} { emit "\nWorst setup slack into each group" }
foreach group $groups {
  set ends [get_pins -quiet -of_objects [get_cells -quiet $group] -filter "direction == input"]
  set path [lindex [find_timing_paths -path_delay max -scene $scene -to $ends -group_path_count 1] 0]
  if {$path eq ""} {
    emit "FAIL no timed setup path into $group"
    exit 1
  }
  emit [format "  %-24s %7.1f  %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
