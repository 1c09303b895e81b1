source flow/spares.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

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
# Lists up to ten names after a failed item
proc examples {names} {
  foreach name [lrange $names 0 9] { emit "  $name" }
  if {[llength $names] > 10} { emit "  ... [expr {[llength $names] - 10}] more" }
}

# PLAN
# Islands with room on the grid, and the reach by unit, as the plan gives them. An ECO may
# take spares, named in USED, whose pins it connects.
set planned_islands 321
set reach_bars {engine 10.0 oam 10.0 config 10.0 maps 10.0 ingress 20.0 crossbar 20.0 egress 20.0 other 20.0 fill 20.0}
set used {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} { set used $::env(USED) }
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

# SPARES AS PLACED
set list [open $::env(LIST)]
gets $list header
if {$header ne "name,cell,x,y,orient"} { error "check_spares: $::env(LIST) has no header" }
while {[gets $list line] >= 0} {
  if {![regexp {^(spare_r\d+_c\d+)_(\w+),(\w+),(\d+),(\d+),(\w+)$} $line -> island kind cell x y orient]} {
    error "check_spares: cannot parse '$line' in $::env(LIST)"
  }
  set placed(${island}_$kind) [list $cell $x $y $orient]
  lappend kinds_of($island) $kind
}
close $list

set expected [lsort [dict keys $spare_set]]
set incomplete {}
foreach island [array names kinds_of] {
  if {[lsort $kinds_of($island)] ne $expected} { lappend incomplete $island }
}
result [expr {[array size kinds_of] == $planned_islands}] "[array size kinds_of] islands placed, $planned_islands planned"
result [expr {[llength $incomplete] == 0}] "every island holds the whole set ([llength $expected] cells)"
examples $incomplete

# KIND AND PLACE
# A spare is missing, moved (place or orientation), resized (another drive or function) or
# swapped (another flavour of the same cell).
set missing {}
set moved {}
set resized {}
set swapped {}
set loose {}
foreach name [lsort [array names placed]] {
  lassign $placed($name) cell x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend missing $name; continue }
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    if {[regsub {_ASAP7_75t_\w+$} $master {}] eq [regsub {_ASAP7_75t_\w+$} $cell {}]} {
      lappend swapped "$name $cell -> $master"
    } else {
      lappend resized "$name $cell -> $master"
    }
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved "$name ([expr {$x / $dbu}], [expr {$y / $dbu}]) -> ([join [lmap value [$inst getLocation] { expr {$value / $dbu} }] {, }])"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend loose "$name [$inst getPlacementStatus]" }
}
set extra {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_r\d+_c\d+_\w+$} [$inst getName]] && ![info exists placed([$inst getName])]} { lappend extra [$inst getName] }
}
foreach {items text} {missing "no spare is missing" moved "no spare is moved" resized "no spare is resized"
    swapped "no spare is swapped" loose "every spare is fixed" extra "no spare is added"} {
  result [expr {[llength [set $items]] == 0}] "$text ([llength [set $items]])"
  examples [set $items]
}

# CONNECTIONS
# An unused spare's inputs are on its row's tie net and its output is open. A flop keeps its
# clock on a leaf that no gate drives, its scan enable on scan_en and its place in a chain.
# The port that drives a net through buffers and inverters alone, or nothing
proc port_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

set untied {}
set driving {}
set flops_off {}
set domains [dict create clk_core 0 clk_fab 0]
foreach name [lsort [array names placed]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  regexp {^(spare_r\d+_c\d+)_(\w+)$} $name -> island kind
  set in_use [expr {$name in $used}]
  if {$in_use && $kind ne "flop"} continue
  if {[string match tie_* $kind]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [$net getName] ne "${name}_net"} { lappend untied "$name drives [expr {$net eq {NULL} ? {nothing} : [$net getName]}]" }
    continue
  }
  set tie [expr {[lsearch [lindex $spare_rows 0] $kind] >= 0 ? "${island}_tie_a_net" : "${island}_tie_b_net"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind ne "flop" && $net ne "NULL"} { lappend driving "$name/$pin drives $net_name" }
      if {$in_use && $net ne "NULL" && [llength [$net getITerms]] < 3} { lappend flops_off "$name/$pin drives no logic beside its chain" }
      if {$kind eq "flop" && $net eq "NULL"} { lappend flops_off "$name/$pin on no chain" }
      continue
    }
    switch -- "$kind $pin" {
      "flop CLK" {
        set source [expr {$net eq "NULL" ? "" : [port_source $net]}]
        if {$source eq ""} {
          lappend flops_off "$name/CLK not on a free-running clock"
        } else {
          dict incr domains $source
        }
      }
      "flop SE" { if {$net eq "NULL" || [port_source $net] ne "scan_en"} { lappend flops_off "$name/SE on '$net_name', not on scan_en" } }
      "flop SI" { if {$net eq "NULL"} { lappend flops_off "$name/SI on no chain" } }
      "flop D" {
        if {$in_use && ($net eq "NULL" || $net_name eq $tie)} { lappend flops_off "$name/D of a flop in use on '$net_name'" }
        if {!$in_use && $net_name ne $tie} { lappend untied "$name/$pin on '$net_name'" }
      }
      default { if {$net_name ne $tie} { lappend untied "$name/$pin on '$net_name'" } }
    }
  }
}
result [expr {[llength $untied] == 0}] "every unused spare input is on its island's tie net ([llength $untied] not)"
examples $untied
result [expr {[llength $driving] == 0}] "every unused spare gate output is open ([llength $driving] not)"
examples $driving
result [expr {[llength $flops_off] == 0}] "every spare flop is clocked by a free-running leaf, with SE on scan_en and in a chain ([llength $flops_off] not)"
examples $flops_off
set missing_used [lmap name $used { expr {[info exists placed($name)] ? [continue] : $name} }]
result [expr {[llength $missing_used] == 0}] "[llength $used] spares in use by an ECO ([llength [lsearch -all -inline $used *_flop]] flops), counted as used ([llength $missing_used] not spares)"
examples $missing_used
result [expr {[dict get $domains clk_fab] > 0}] "spare flops by clock: [join [lmap {clock count} $domains { list $clock $count }] {, }]"

# MIX
set mix [dict create]
foreach name [array names placed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  dict incr mix [[$inst getMaster] getName]
}
emit "MIX"
dict for {cell count} [lsort -stride 2 $mix] { emit [format "  %-24s %5d" $cell $count] }

# REACH
# The largest distance (x + y) from a standard cell's centre to the nearest island, by unit.
# Fill stands for the sites that no logic uses.
set bucket_size [expr {round(10.0 * $dbu)}]
foreach island [array names kinds_of] {
  set boxes {}
  foreach kind $kinds_of($island) {
    set inst [$block findInst ${island}_$kind]
    if {$inst eq "NULL"} continue
    lappend boxes [$inst getBBox]
  }
  if {[llength $boxes] == 0} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  for {set i [expr {$x0 / $bucket_size}]} {$i <= $x1 / $bucket_size} {incr i} {
    for {set j [expr {$y0 / $bucket_size}]} {$j <= $y1 / $bucket_size} {incr j} {
      lappend islands_at($i,$j) [list $x0 $y0 $x1 $y1]
    }
  }
}
proc nearest {x y} {
  global islands_at bucket_size
  set best ""
  set column [expr {$x / $bucket_size}]
  set row [expr {$y / $bucket_size}]
  for {set ring 0} {$ring <= 4} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists islands_at($i,$j)]} continue
        foreach box $islands_at($i,$j) {
          lassign $box x0 y0 x1 y1
          set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
          if {$best eq "" || $distance < $best} { set best $distance }
        }
      }
    }
    # A box found in this ring may still be beaten by one in the next
    if {$best ne "" && $best <= $ring * $bucket_size} break
  }
  return $best
}

foreach {unit bar} $reach_bars {
  set worst($unit) 0.0
  set where($unit) ""
  set cells($unit) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match spare_r* $name]} continue
  set unit other
  if {[regexp {^(FILLER|DECAP)} $master]} {
    set unit fill
  } else {
    dict for {candidate pattern} $spare_units {
      if {[regexp $pattern $name]} { set unit $candidate; break }
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [nearest $x $y]
  set distance [expr {$distance eq "" ? 1e9 : $distance / $dbu}]
  incr cells($unit)
  if {$distance > $worst($unit)} {
    set worst($unit) $distance
    set where($unit) [format "%s at (%.1f, %.1f)" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
emit "REACH"
foreach {unit bar} $reach_bars {
  result [expr {$cells($unit) > 0 && $worst($unit) <= $bar}] \
    [format "reach %-8s %6.2f um, at most %4.1f, over %6d cells, worst %s" $unit $worst($unit) $bar $cells($unit) $where($unit)]
}

close $report
if {$failures > 0} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: every item passed"
