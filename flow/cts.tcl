source flow/setup.tcl
source flow/spares.tcl
open_stage $::env(IN)
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Taken off the clock before the tree is built, so that the builder does not give the
# memories a tree of their own. They are hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREES
# The builder rewires the sinks' clock pins, so the spare flops are free while it runs.
spare_flops 0
set_wire_rc -clock -layer M5
# BUFx16f at the root and in the upper levels takes about 25 ps off the insertion that the
# spare flops at the core's edges add.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable {*}$::env(CTS_TOOL_ARGS)
set ::clock_tree_built 1
spare_flops 1

# A GATE FOR EACH CLUSTER
# The builder copies most gates whose flops lie in several leaf clusters, but leaves a few with
# buffers for several clusters behind them. Each further leaf buffer gets its own copy of the
# gate, placed beside the gate so that the tree's own net keeps its wire, and a buffer left
# without loads goes, so that every gate drives one cluster at most one buffer level deep. A
# leaf behind an odd number of inverters keeps its place.
proc leaf_buffers {net inverted} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    set output [[$inst findITerm Y] getNet]
    set sinks [lmap load [$output getITerms] { expr {[$load isInputSignal] && ![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} }]
    set odd [expr {$inverted ^ [string match INV* $master]}]
    if {1 in $sinks} { lappend leaves [list $iterm $odd] }
    lappend leaves {*}[leaf_buffers $output $odd]
  }
  return $leaves
}

# Removes the buffers behind a net that are left with nothing to drive.
proc prune {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    incr removed [prune $output]
    if {[lsearch [lmap load [$output getITerms] { $load isInputSignal }] 1] < 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
set removed 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set leaves {}
  set kept ""
  foreach leaf [leaf_buffers $gated 0] {
    lassign $leaf iterm odd
    if {$odd} continue
    if {$kept eq "" && [$iterm getNet] eq $gated} { set kept $iterm } else { lappend leaves $iterm }
  }
  if {[llength $leaves] == 0} continue
  if {$kept eq ""} {
    set leaves [lassign $leaves kept]
    $kept disconnect
    $kept connect $gated
  }
  set index 0
  foreach iterm $leaves {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_cluster$index"]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gated getName]_cluster$index"]
    $net setSigType [$gated getSigType]
    [$copy findITerm GCLK] connect $net
    $iterm disconnect
    $iterm connect $net
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr removed [prune $gated]
}
puts "GATES $copies copies, one for each further leaf cluster behind a gate, and $removed buffers removed"
read_sdc constraints/psw_func.sdc
control_margins
estimate_parasitics -placement

# SLEW FLOORS
# The constraints limit the slew to 60 ps at every tree pin at SS. The stage aims at 50 ps on
# its own estimates, since the ECO stage repairs a pin within 5% of a limit and the routed
# wires move the tree's pins by a few ps either way.
source flow/clock_balance.tcl
report_tree_slew builder slow 60
slew_floors 3 -placement detailed_placement

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer beside its clock pins, fed from the tree net whose arrival brings
# the pins its internal arrival ahead of the mean register arrival. Arrivals are midway between
# early and late, at the slow corner.
# Mean arrival at the registers' clock pins, memories left out
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  expr {$total / $count}
}

# A tree net over the slew aim whose driver is already at the largest size takes no memory
# buffer, since a far memory on a long upper net can't be driven within the limit.
set crowded {}
proc crowded_net {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] getName] ne [lindex $::floor_sizes 0 end]} { return 0 }
  expr {[net_slew [get_nets [$net getName]]] > $::slew_aim}
}

proc tree_nets {} {
  set tree {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![free_running $net] || [$net getName] in $::crowded} continue
    set time [arrival [get_pins [$inst getName]/Y]]
    if {$time eq ""} continue
    lassign [$inst getLocation] x y
    lappend tree [list $net $time $x $y]
  }
  return $tree
}

# Picks the tree net nearest the wanted arrival, where a far net costs 0.5 ps/um.
proc nearest_net {tree wanted x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best ""
  foreach entry $tree {
    lassign $entry net time net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set cost [expr {abs($time - $wanted) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time] }
  }
  lrange $best 1 2
}

set dbu [$block getDefUnits]
set tree [tree_nets]
set register_mean [register_mean]
set memories {}
set by_memory [dict create]
foreach iterm $memory_pins {
  dict lappend by_memory [$iterm getInst] $iterm
}

# A register file's two clock pins load one buffer with about 50 fF, which a BUFx16f drives
# within the slew aim at SS. A memory with one clock pin starts at BUFx10. Neither is made
# smaller afterwards.
set index 0
dict for {inst iterms} $by_memory {
  set target [expr {$register_mean - [dict get $internal_arrival [[$inst getMaster] getName]]}]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  lassign [nearest_net $tree [expr {$target - 40.0}] $pin_x $pin_y] source time
  set master [expr {[llength $iterms] > 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx10_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] memory_clock_$index]
  set output [odb::dbNet_create $block memory_clock_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms { $iterm connect $output }
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(1.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend memories [list $inst $buffer [lindex $iterms 0] $time]
  incr index
}
detailed_placement

# Rounds alternate between the feeding net and a larger buffer for a late memory, and leave a
# memory within 4 ps of its aim as it is. An early memory is moved to a later net.
proc memory_rounds {rounds} {
  global memories internal_arrival
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set tree [tree_nets]
    set register_mean [register_mean]
    set updated {}
    foreach entry $memories {
      lassign $entry inst buffer iterm time
      set target [expr {$register_mean - [dict get $internal_arrival [[$inst getMaster] getName]]}]
      set error [expr {[arrival [get_pins [$buffer getName]/Y]] - $target}]
      set feeding [[$buffer findITerm A] getNet]
      set moved [crowded_net $feeding]
      if {$moved} {
        lappend ::crowded [$feeding getName]
        set tree [tree_nets]
        puts "MEMORY round $round: [$buffer getName] leaves the crowded net [$feeding getName]"
      }
      if {(abs($error) > 4.0 && $round % 2 == 0) || $moved} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [nearest_net $tree [expr {$time - $error}] $pin_x $pin_y] source time
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
      } elseif {$error > 4.0} {
        resize $buffer 1 floor_sizes
      }
      lappend updated [list $inst $buffer $iterm $time]
    }
    set memories $updated
  }
}
memory_rounds 10

# LEAF BALANCE
# The memories' buffers load the tree nets that feed them and move the flops on those nets, so
# the leaves are balanced after them. The memories are then aimed again, and every net is held
# to the slew aim once more.
slew_floors 3 -placement detailed_placement
balance_leaves 6 -placement detailed_placement
memory_rounds 4
slew_floors 2 -placement detailed_placement

estimate_parasitics -placement
set register_mean [register_mean]
foreach entry $memories {
  lassign $entry inst buffer
  set aim [expr {$register_mean - [dict get $internal_arrival [[$inst getMaster] getName]]}]
  set time [arrival [get_pins [$buffer getName]/Y]]
  puts [format "CLOCK %s at %.1f ps, aim %.1f ps, %s" [$inst getName] $time $aim [[$buffer getMaster] getName]]
}

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_tree_slew final slow 60

write_db $::env(OUT)
