source flow/setup.tcl
open_stage $::env(START) 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.5

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}

# CHANGE LIST
# Every line of every list, in order, without comments.
set changes {}
foreach file $::env(CHANGES) {
  set channel [open $file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] > 0} { lappend changes [list "[file tail $file]:$number" $words] }
  }
  close $channel
}

proc refuse {where text} {
  emit "REFUSED $where: $text"
  close $::report
  error "metal ECO refused $where: $text"
}

# Spare cells are named spare_rRR_cCC_KIND. The gate inputs and the flop's data input of an
# island hang on the nets of its own tie cells, spare_rRR_cCC_tie and the like.
proc spare_island {name} {
  if {[regexp {^spare_r(\d\d)_c(\d\d)_(\w+)$} $name -> row column kind]} { return [list $row $column $kind] }
  return ""
}
set island_ties [dict create]
proc tie_nets {name} {
  lassign [spare_island $name] row column
  if {[dict exists $::island_ties $row$column]} { return [dict get $::island_ties $row$column] }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_r${row}_c${column}_tie* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
  }
  dict set ::island_ties $row$column $nets
  return $nets
}
proc spare_use {inst} {
  set name [$inst getName]
  set ties [tie_nets $name]
  if {[llength $ties] == 0} { return "its island has no tie cell with a net" }
  set kind [lindex [spare_island $name] 2]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$kind eq "flop"} {
      if {$pin eq "D" && $net_name ni $ties} { return "its D is on $net_name" }
    } elseif {[$iterm isInputSignal] && $net_name ni $ties} {
      return "its input $pin is on $net_name"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return "its output $pin drives $net_name"
    }
  }
  return ""
}

proc find_pin {where text} {
  set parts [split $text /]
  if {[llength $parts] != 2} { refuse $where "$text is not INSTANCE/PIN" }
  lassign $parts name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { refuse $where "there is no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { refuse $where "cell $name ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

# VALIDATION
# The whole list is checked against the database before anything changes: pins and cells
# must exist, spares must be free and taken before use, and nothing may be placed, moved,
# resized or removed.
set taken [dict create]
set declared [dict create]
set pin_net [dict create]
proc net_of {iterm} {
  set key "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_net $key]} {
    set net [$iterm getNet]
    dict set ::pin_net $key [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict get $::pin_net $key
}
proc clock_net {name} {
  set net [[ord::get_db_block] findNet $name]
  expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}

set index -1
foreach change $changes {
  incr index
  lassign $change where words
  set verb [lindex $words 0]
  switch -- $verb {
    take {
      if {[llength $words] != 2} { refuse $where "take names one spare cell and nothing else" }
      set name [lindex $words 1]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { refuse $where "there is no spare cell $name" }
      set kind [lindex [spare_island $name] 2]
      if {$kind eq "" || [string match tie* $kind]} { refuse $where "$name is not a spare cell" }
      if {[dict exists $taken $name]} { refuse $where "$name is taken twice" }
      set use [spare_use $inst]
      if {$use ne ""} { refuse $where "spare $name is in use: $use" }
      dict set taken $name $where
    }
    net {
      if {[llength $words] != 2} { refuse $where "net names one new net and nothing else" }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || [dict exists $declared $name]} { refuse $where "net $name exists already" }
      dict set declared $name $where
    }
    disconnect {
      if {[llength $words] != 2} { refuse $where "disconnect names one pin and nothing else" }
      set iterm [find_pin $where [lindex $words 1]]
      set name [[$iterm getInst] getName]
      if {[spare_island $name] ne "" && ![dict exists $taken $name]} { refuse $where "spare $name is used before a take line" }
      set net [net_of $iterm]
      if {$net eq ""} { refuse $where "[lindex $words 1] is on no net" }
      if {[clock_net $net]} { refuse $where "[lindex $words 1] is on the clock net $net" }
      dict set pin_net [lindex $words 1] ""
    }
    connect {
      if {[llength $words] != 3} { refuse $where "connect names one pin and one net" }
      lassign $words - pin net

      # A net named as INSTANCE/PIN is the net of that pin in the start database.
      if {[string first / $net] >= 0} {
        set source [[find_pin $where $net] getNet]
        if {$source eq "NULL"} { refuse $where "$net is on no net in the start database" }
        set net [$source getName]
        lset changes $index [list $where [list connect $pin $net]]
      }
      set iterm [find_pin $where $pin]
      set name [[$iterm getInst] getName]
      if {[spare_island $name] ne "" && ![dict exists $taken $name]} { refuse $where "spare $name is used before a take line" }
      if {[net_of $iterm] ne ""} { refuse $where "$pin is still on [net_of $iterm]: disconnect it first" }
      if {[$block findNet $net] eq "NULL" && ![dict exists $declared $net]} { refuse $where "there is no net $net" }
      if {[clock_net $net]} { refuse $where "$net is a clock net" }
      if {[$block findNet $net] ne "NULL" && [[$block findNet $net] getSigType] in {POWER GROUND}} {
        refuse $where "$net is a supply net"
      }
      dict set pin_net $pin $net
    }
    add - place - move - resize - swap - remove {
      refuse $where "$verb would place, move, resize or remove a cell, which a metal-only change never does"
    }
    default {
      refuse $where "unknown word $verb"
    }
  }
}

# A taken spare must not keep an input open.
dict for {name where} $taken {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[net_of $iterm] eq ""} { refuse $where "input [[$iterm getMTerm] getName] of $name is left open" }
  }
}

# CHANGES
# Spare cells and tie nets are dont_touch, which forbids a pin to leave or join them. The
# mark comes off each cell and net of the list for the edit and goes back on after it.
set marked {}
foreach change $changes {
  lassign $change where words
  lassign $words verb first second
  if {$verb ni {connect disconnect}} continue
  set iterm [find_pin $where $first]
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
  if {$verb eq "connect" && [$block findNet $second] ne "NULL"} { lappend objects [$block findNet $second] }
  foreach object $objects {
    if {[$object isDoNotTouch] && $object ni $marked} {
      lappend marked $object
      $object setDoNotTouch 0
    }
  }
}

set touched [dict create]
global_route -start_incremental
foreach change $changes {
  lassign $change where words
  lassign $words verb first second
  switch -- $verb {
    net {
      odb::dbNet_create $block $first
    }
    disconnect {
      set iterm [find_pin $where $first]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    connect {
      set iterm [find_pin $where $first]
      $iterm connect [$block findNet $second]
      dict set touched $second 1
    }
  }
}

foreach object $marked { $object setDoNotTouch 1 }

# Every touched net that still has pins has exactly one driver and at least one load.
proc drivers_and_loads {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  list $drivers $loads
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  lassign [drivers_and_loads $net] drivers loads
  if {$drivers + $loads == 0} continue
  if {$drivers != 1 || $loads == 0} { refuse "the list" "net $name would have $drivers drivers and $loads loads" }
}
emit "Metal-only ECO on [file tail $::env(START)], [llength $changes] changes, [dict size $taken] spares taken, [dict size $touched] nets touched\n"

# HOLDING THE OTHER NETS
# The router also moves the wires of neighbouring nets to make way, the clock tree's too. Every
# net outside the change list is therefore made special for the route, with each of its wire
# shapes as a special wire that the router leaves alone, and its own wire is put aside and
# put back afterwards.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y STRIPE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
emit "Held [expr {[llength $held] / 2}] nets as special wires during the route"

# ROUTE
# A touched net keeps its wire. The incremental global route takes off the branches to the pins
# that left it, and the detailed route goes on from the rest and adds the new branches.
set lengths [dict create]
dict for {name -} $touched {
  set wire [[$block findNet $name] getWire]
  dict set lengths $name [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
}

# LAYERS OF THE NEW WIRES
# New nets, and touched nets whose wire lies within M2 to M4, are held to M2 to M4, which is
# enough for the few tens of microns that a spare serves. A range can make the router route a
# net anew, upper segments and all, so a net that already reaches above M4 gets none, and its
# new branch may take the upper layers.
set low_layers M2-M4
set held_low {}
dict for {name -} $touched {
  set wire [[$block findNet $name] getWire]
  set top 0
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      set top [expr {max($top, $level)}]
    }
  }
  if {$top <= 4} { lappend held_low $name }
}
if {[llength $held_low] > 0} { {*}$::env(ECO_NET_LAYERS) $low_layers $held_low }
emit "Touched nets held to $low_layers: [llength $held_low] of [dict size $touched]"

global_route -end_incremental -congestion_report_file [file rootname $::env(REPORT)]_congestion.rpt
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64

foreach {net wire} $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}

# CHECKS ON THE ROUTE
# The rules are checked again with every net back in its own wires, over the box of the
# touched nets and a margin.
set area ""
dict for {name -} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$area eq ""} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set margin [expr {5 * $dbu}]
lassign $area x0 y0 x1 y1
set check_file [file rootname $::env(DRC_REPORT)]_check.rpt
drt::check_drc -output_file $check_file -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set channel [open $check_file]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas]

# A branch cut back from a pin that left its net must leave no dead end.
set wiring [{*}$::env(ECO_WIRING_CHECK)]
set opens 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  lassign [drivers_and_loads $net] drivers loads
  if {$drivers + $loads > 1 && [$net getWire] eq "NULL"} { incr opens }
}

# SPARES USED
# Distance from each taken spare to the driver of each net on its inputs and to the loads on
# its output, tie and clock aside.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
emit "\nSpares taken"
emit [format "  %-28s %-22s %-14s %s" spare cell "place (um)" "distance to the pins it serves (um)"]
dict for {name where} $taken {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set served {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in [tie_nets $name]} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
      lassign [centre [$other getInst]] ox oy
      set pin "[string map {\\ {}} [[$other getInst] getName]]/[[$other getMTerm] getName]"
      lappend served [format "%s %.1f" $pin [expr {abs($ox - $x) + abs($oy - $y)}]]
    }
  }
  emit [format "  %-28s %-22s %-14s %s" $name [[$inst getMaster] getName] [format "%.1f %.1f" $x $y] [join $served ", "]]
}

emit "\nTouched nets (wire length before and after, um)"
dict for {name -} $touched {
  set wire [[$block findNet $name] getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  emit [format "  %-60s %8.1f %8.1f" $name [dict get $lengths $name] $after]
}
emit "\nRouter DRC violations around the change: $violations ($check_file)"
emit "Antenna violations: $antennas"
emit "Touched nets left without wires: $opens"
emit "Wiring faults (opens, dead ends, rings): $wiring"
if {$violations > 0 || $antennas > 0 || $opens > 0 || $wiring > 0} {
  close $report
  error "metal ECO: $violations DRC violations, $antennas antenna violations, $opens open nets and $wiring wiring faults after the route"
}

# VIEWS
# As the release's final stage writes them, fill included, since no cell moved.
set final $::env(OUT)/final
file mkdir $final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/psw.spef
write_def $final/psw.def
write_verilog $final/psw.v
write_sdc $final/psw.sdc
write_db $::env(OUT)/final.odb
close $report
