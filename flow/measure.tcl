source flow/setup.tcl
open_stage $::env(DATABASE) 1
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) }
set block [ord::get_db_block]
set failures 0
proc result {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { incr failures }
}

# LIMITS
set slvt_limit 25.0
set hold_buffer_limit 7.0
set insertion_limit 380.0
set skew_limit 60.0
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

proc um2 {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# CELLS
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + [um2 $master]}] }
  if {[regexp {^TAPCELL} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr flavours $vt }
}
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "UTILIZATION %.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
result [expr {$slvt <= $slvt_limit}] [format "SLVT %.1f%% of %d cells, limit %g%%" $slvt $cells $slvt_limit]
set hold [expr {100.0 * $hold_area / $cell_area}]
result [expr {$hold < $hold_buffer_limit}] [format "hold buffers %.1f%% of cell area, limit %g%%" $hold $hold_buffer_limit]

# CLOCK
# Arrivals midway between early and late. A memory's pin counts with its internal arrival added.
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
foreach corner {slow fast} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[dict exists $internal_arrival [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [arrival $pin $corner clk_core]
    if {$time ne ""} { dict lappend groups registers $time }
  }
  dict for {master delay} $internal_arrival {
    foreach cell [get_cells -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "name == clk || name == rclk || name == wclk"] {
        set time [arrival $pin $corner clk_core]
        if {$time ne ""} { dict lappend groups $master [expr {$time + $delay}] }
      }
    }
  }
  set all {}
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "CLOCK %s %-20s %5d pins, arrival %.1f to %.1f ps" $corner $group [llength $times] $low $high]
    lappend all {*}$times
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  result [expr {$insertion <= $insertion_limit}] [format "clk_core insertion at %s %.1f ps, limit %g ps" $corner $insertion $insertion_limit]
  result [expr {$skew <= $skew_limit}] [format "clk_core skew at %s %.1f ps with memory arrivals, limit %g ps" $corner $skew $skew_limit]
}

puts "MEASURE: $failures failed"
if {$failures > 0} { exit 1 }
