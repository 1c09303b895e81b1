source flow/setup.tcl
open_stage $::env(DATABASE) 1
read_spef $::env(SPEF)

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

# LIMITS
set insertion_limit 380
set skew_limit 60
set hold_limit 0
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

# CLOCK PINS
# A register file has a read and a write clock, of which all_registers gives one, so the
# memories' clock pins are taken from their cells.
set sinks [dict create registers {}]
foreach pin [all_registers -clock clk_core -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ni $macro_types} { dict lappend sinks registers $pin }
}
foreach master $macro_types {
  set cells [get_cells -filter "ref_name == $master" *]
  dict set sinks $master [get_pins -of_objects $cells -filter is_clock]
}

# Arrival midway between early and late, so that the derates do not count as skew.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# INSERTION AND SKEW
# Insertion is read at the clock pin. Skew counts each memory at its pin arrival plus the
# internal arrival stated for its type in the flow settings.
emit "clk_core clock tree of [[ord::get_db_block] getName] in mode $mode, in ps"
emit "Arrivals are midway between early and late. Effective arrival adds the memory's internal arrival.\n"
emit [format "%-6s %-20s %6s %8s %17s %17s %6s" corner group pins internal "pin arrival" "effective arrival" skew]
set checks {}
foreach corner $corners {
  set pin_times {}
  set effective_times {}
  foreach group [concat registers $macro_types] {
    set delay [expr {$group eq "registers" ? 0 : [dict get $internal_arrival $group]}]
    set times {}
    set missing 0
    foreach pin [dict get $sinks $group] {
      set time [arrival $pin $corner]
      if {$time eq ""} { incr missing; continue }
      lappend times $time
    }
    if {[llength $times] == 0 || $missing > 0} {
      result 0 "$group at $corner: [llength $times] clock pins timed, $missing without a clk_core arrival"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    emit [format "%-6s %-20s %6d %8d %7.1f to %5.1f %7.1f to %5.1f %6.1f" $corner $group [llength $times] $delay \
      $low $high [expr {$low + $delay}] [expr {$high + $delay}] [expr {$high - $low}]]
    lappend pin_times $low $high
    lappend effective_times [expr {$low + $delay}] [expr {$high + $delay}]
  }
  if {[llength $pin_times] == 0} continue
  set insertion [tcl::mathfunc::max {*}$pin_times]
  set early [tcl::mathfunc::min {*}$effective_times]
  set late [tcl::mathfunc::max {*}$effective_times]
  set skew [expr {$late - $early}]
  emit [format "%-6s %-20s %6s %8s %17s %7.1f to %5.1f %6.1f" $corner all "" "" "" $early $late $skew]
  lappend checks [expr {$insertion <= $insertion_limit}] \
    [format "clk_core insertion at %s %.1f ps at the clock pins, limit %g ps" $corner $insertion $insertion_limit]
  lappend checks [expr {$skew <= $skew_limit}] \
    [format "clk_core skew at %s %.1f ps with the internal arrivals, limit %g ps" $corner $skew $skew_limit]
}
emit ""
foreach {ok text} $checks {
  result $ok $text
}

# HOLD BESIDE THE MEMORIES
# Worst hold path at each corner into each memory type's inputs and out of its outputs.
emit "\nHold between each memory type and its flops, in ps\n"
emit [format "%-6s %-20s %-5s %7s  %s" corner type path slack "startpoint -> endpoint"]
set holds {}
foreach corner $corners {
  foreach master $macro_types {
    set cells [get_cells -filter "ref_name == $master" *]
    set inputs [get_pins -of_objects $cells -filter "direction == input"]
    foreach {direction selection} [list into [list -to $inputs] "out of" [list -from $cells]] {
      set paths [find_timing_paths -path_delay min -scene $corner {*}$selection -group_path_count 1]
      if {[llength $paths] == 0} {
        result 0 "hold $direction $master at $corner: no timed path"
        continue
      }
      set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
      set slack [get_property $path slack]
      emit [format "%-6s %-20s %-5s %7.1f  %s -> %s" $corner $master [lindex $direction 0] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      lappend holds [list $slack "$direction $master at $corner"]
    }
  }
}
emit ""
foreach hold $holds {
  lassign $hold slack text
  result [expr {$slack >= $hold_limit}] [format "hold %s %.1f ps, limit %g ps" $text $slack $hold_limit]
}

emit "\nCLOCK REPORT: $failures failed"
close $report
if {$failures > 0} { exit 1 }
