source flow/setup.tcl
source flow/scan.tcl
read_db $::env(DATABASE)
set stage $::env(STAGE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc result {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { incr failures }
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set band [expr {$height / 8.0}]
set centre [expr {($core_left + $core_right) / 2.0}]

# OUTLINE
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / ($width * $height)}]
  # The outline is held since the freeze, and the spare islands take 1.1 points of it, so the
  # start with every cell counted may lie a point above the netlist's own 60 to 64%.
  result [expr {$utilization >= 60.0 && $utilization <= 65.0}] [format "start utilization %.1f%%, 60 to 65" $utilization]
}
set aspect [expr {$height / $width}]
result [expr {abs($aspect - 1.4) <= 0.01}] [format "aspect %.3f, 1.4" $aspect]

# MACROS
# Band, side and pin edge of each memory, and its distance to the core edges.
proc port_index {name position} {
  set indices [lmap {whole index} [regexp -all -inline {\\?\[(\d+)\\?\]} $name] { set index }]
  lindex $indices $position
}
set memories 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr memories
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  set middle [expr {($bottom + $top) / 2.0}]
  set orient [$inst getOrient]
  set pins_east [expr {$orient in {MY R180}}]
  if {$master eq "fakeregfile_64x64" && [string match -nocase *ingress* $name]} {
    set port [port_index $name 0]
    set copy [port_index $name 1]
    result [expr {$right < $centre && int(($middle - $core_bottom) / $band) == $port}] "ingress $name in the west band of port $port"
    result [expr {$pins_east == ($copy == 0)}] "ingress $name pins face its channel ($orient)"
  } elseif {$master eq "fakeregfile_64x64" && [string match -nocase *egress* $name]} {
    set port [port_index $name 0]
    set bank [port_index $name 1]
    result [expr {$left > $centre && int(($middle - $core_bottom) / $band) == $port}] "egress $name in the east band of port $port"
    result [expr {$pins_east == ($bank == 0)}] "egress $name pins face its channel ($orient)"
  } elseif {$master eq "fakeregfile_128x64"} {
    set port [port_index $name 0]
    result [expr {$right < $centre && abs(($middle - $core_bottom) / $band - ($port + 0.5)) < 0.6}] "OAM $name in the west band of port $port"
    result [expr {$pins_east == ($port % 2 == 0)}] "OAM $name pins face its channel ($orient)"
  } else {
    result [expr {$bottom - $core_bottom < 0.01 && abs(($left + $right) / 2.0 - $centre) < 40}] "engine table $name at the south centre"
    result [expr {$pins_east == ($right < $centre)}] "engine table $name pins face the engine ($orient)"
  }
  foreach gap [list [expr {$left - $core_left}] [expr {$core_right - $right}] [expr {$bottom - $core_bottom}] [expr {$core_top - $top}]] {
    if {$gap > 0.01 && $gap < 14.0} {
      result 0 [format "$name leaves rows of %.2f um at the core edge (abut or 14 um)" $gap]
    }
  }
}
result [expr {$memories == 42}] "42 memories ($memories)"

# KEEP-OUTS
# No standard cell lies within the halo of a memory.
set halo_x 1.0
set halo_y 1.08
set intruders 0
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
  foreach macro $boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo_x + 0.001 && $x0 < $mx1 + $halo_x - 0.001 && $y1 > $my0 - $halo_y + 0.001 && $y0 < $my1 + $halo_y - 0.001} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "no cell inside a memory's halo ($intruders)"

# PINS
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die [$block getDieArea]
  set edge ""
  if {$x <= [um [$die xMin]] + 0.5} { set edge west }
  if {$x >= [um [$die xMax]] - 0.5} { set edge east }
  if {$y <= [um [$die yMin]] + 0.5} { set edge south }
  if {$y >= [um [$die yMax]] - 0.5} { set edge north }
  set expected ""
  set port -1
  if {[regexp {^ing_block\[(\d+)\]$} $name -> bit]} { set expected west; set port [expr {$bit / 66}] }
  if {[regexp {^egr_block\[(\d+)\]$} $name -> bit]} { set expected east; set port [expr {$bit / 66}] }
  if {[regexp {^(ahb_|mf_strobe|clk_|rst_)} $name]} { set expected south }
  if {[string match scan_* $name]} { set expected north }
  if {$edge ne $expected} { lappend wrong "$name on '$edge'" }
  if {$port >= 0 && int(($y - $core_bottom) / $band) != $port && $y > $core_bottom && $y < $core_top} {
    lappend wrong "$name outside band $port"
  }
  if {$name eq "clk_core" && abs($x - $centre) > 1.0} { lappend wrong "clk_core [format %.2f $x] um, centre [format %.2f $centre]" }
}
result [expr {[llength $wrong] == 0}] "pin sides and bands [lrange $wrong 0 4]"

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7 in every stage's settings, as the limits' top layer says.
set high {}
foreach file [glob flow/*.tcl] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_routing_layers .*-M(\d+)} $line -> top] && $top > 7} { lappend high "$file: $line" }
  }
  close $channel
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} { lappend high "[$bterm getName] on [$layer getName]" }
    }
  }
}
result [expr {[llength $high] == 0}] "signal layers M1 to M7 in settings and pins [lrange $high 0 3]"

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through one clock domain: 0 to 15 on clk_core,
# 16 on clk_fab. Every flop but the reset synchronizers is on exactly one chain, and no chain
# ends on a synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "" $net] }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $inst $net]
  }
}
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} { set source [$inst findITerm A] }
    if {$source eq "NULL" || [$source getNet] eq "NULL"} { return "" }
    set net [$source getNet]
  }
}
if {$stage eq "place"} {
  set on_chain [dict create]
  set chain_faults {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set root [expr {$chain < 16 ? "clk_core" : "clk_fab"}]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set first 1
    while {1} {
      lassign [through_buffers $net] inst net
      if {$inst eq ""} {
        if {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
          lappend chain_faults "chain $chain does not reach scan_in\[$chain\]"
        }
        break
      }
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        lappend chain_faults "chain $chain passes [$inst getName]"
        break
      }
      if {$first && [regexp $sync_first_stage [$inst getName]]} {
        lappend chain_faults "chain $chain ends on [$inst getName]"
      }
      set first 0
      if {[dict exists $on_chain [$inst getName]]} {
        lappend chain_faults "[$inst getName] is on two chains"
        break
      }
      dict set on_chain [$inst getName] $chain
      if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} {
        lappend chain_faults "[$inst getName] on chain $chain is not clocked by $root"
      }
      incr length
      set net [[$inst findITerm SI] getNet]
    }
    puts "chain $chain: $length flops"
  }
  set unscanned 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} { incr unscanned }
    if {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} { incr unscanned }
  }
  result [expr {[llength $chain_faults] == 0}] "17 chains by clock domain [lrange $chain_faults 0 4]"
  result [expr {$unscanned == 0}] "every flop but the reset synchronizers on a chain ($unscanned off)"
}

puts "CHECK $stage: $failures failed"
if {$failures > 0} { exit 1 }
