# Procedures shared by the clock stage and the clock slew check: the tree's nets and pins,
# clock arrivals, and the balance of leaf drivers by their flops' arrival.

# A tree net behind a clock gate must never feed a memory, so only nets that reach the root
# through buffers and inverters alone are offered.
proc free_running {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return 0 }
    set net $input
  }
}

# Clock arrival midway between early and late, at the slow corner
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# LEAF BALANCE
# The fixed spare islands pull some leaf clusters out to the core's edges, and the builder
# balances its tree only to about 30 ps, which the routed wires widen to over 60. A leaf
# driver whose flops arrive more than 8 ps after the mean register arrival is made one size
# larger (its driver, where it is the largest), and one whose flops arrive more than 10 ps
# before it gets a buffer in front of it. There are up to six rounds, each on fresh estimates
# at the slow corner.
# An early driver is never made smaller, since a small driver leaves slow edges at its flops
# (77.5 ps at SS on ICGx1 gates in release 1.2). A driver whose net is over the slew aim is
# made larger before its arrival is looked at.
set leaf_sizes {
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
# The slew floors go on to BUFx24 and to the kit's larger gates. These gates have a clock input
# nearly three times as heavy, which slows every other load of the net that feeds them, so the
# balance does not take them for arrival.
set floor_sizes {
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4DC_ASAP7_75t_L
   ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}
set late_limit 8.0
set early_limit 10.0
set slew_aim 50.0
proc resize {inst step {lists leaf_sizes}} {
  set master [[$inst getMaster] getName]
  foreach sizes [set ::$lists] {
    set index [lsearch $sizes $master]
    if {$index < 0} continue
    set index [expr {$index + $step}]
    if {$index < 0 || $index >= [llength $sizes]} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    return 1
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_input {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
  return $pin
}

# A buffer in front of a driver's clock input, beside it. A BUFx3 into one clock input is the
# smallest step that the kit gives. On placement estimates at SS it moves a leaf by 17 to 21 ps
# on average (8 to 28 ps for single leaves), about the balance's window of 18 ps, and a leaf
# that overshoots is brought back by a larger driver. A driver behind a gate is not delayed,
# since that would put a second buffer level between the gate and its flops, and its gate is
# delayed in its place.
set delay_cell BUFx3_ASAP7_75t_L
proc delay {driver} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clock_delay_$index] ne "NULL"} { incr index }
  set pin [clock_input $driver]
  set source [$pin getNet]
  if {![free_running $source]} { return 0 }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] clock_delay_$index]
  set net [odb::dbNet_create $block clock_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return 1
}

# Worst slew over a net's pins in the timer's objects, at the slowest scene loaded.
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc balance_leaves {rounds estimate legalize} {
  set delayed_at [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $estimate
    array unset total
    array unset count
    array unset slew
    set times {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} continue
      set time [arrival $pin]
      if {$time eq ""} continue
      set driver [driver_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
      if {$driver eq ""} continue
      lappend times $time
      set total($driver) [expr {[info exists total($driver)] ? $total($driver) + $time : $time}]
      incr count($driver)
      if {![info exists slew($driver)]} { set slew($driver) [net_slew [get_nets -of_objects $pin]] }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "BALANCE round %d: registers %.1f to %.1f ps, mean %.1f ps" $round \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

    # Delay step of the last round's new buffers, from the change in their flops' arrival
    set steps {}
    dict for {driver before} $delayed_at {
      if {[info exists total($driver)]} { lappend steps [expr {$total($driver) / $count($driver) - $mean - $before}] }
    }
    if {[llength $steps] > 0} {
      puts [format "BALANCE round %d: delay step %.1f ps on average, %.1f to %.1f ps over %d leaves, window %.0f ps" \
        $round [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}] [tcl::mathfunc::min {*}$steps] \
        [tcl::mathfunc::max {*}$steps] [llength $steps] [expr {$::late_limit + $::early_limit}]]
    }

    set delayed_at [dict create]
    set larger 0
    set sharper 0
    set delayed 0
    set stuck 0
    set done {}
    foreach driver [array names total] {
      set late [expr {$total($driver) / $count($driver) - $mean}]
      if {$slew($driver) > $::slew_aim} {
        if {[resize $driver 1 floor_sizes]} { incr sharper } else { incr stuck }
        continue
      }
      if {$late > $::late_limit} {
        if {[resize $driver 1]} { incr larger; continue }
        set parent [driver_of [[clock_input $driver] getNet]]
        if {$parent ne "" && $parent ni $done && [resize $parent 1]} { incr larger; lappend done $parent }
      } elseif {$late < -$::early_limit} {
        set target $driver
        set parent [driver_of [[clock_input $driver] getNet]]
        if {![free_running [[clock_input $driver] getNet]] && $parent ne "" && [string match ICG* [[$parent getMaster] getName]]} {
          set target $parent
        }
        if {$target ni $done && [delay $target]} {
          incr delayed
          lappend done $target
          dict set delayed_at $driver $late
        }
      }
    }
    puts "BALANCE round $round: $sharper drivers made larger for slew ($stuck at their largest), $larger larger for arrival, $delayed behind a new buffer"
    if {$larger + $sharper + $delayed == 0} break
    eval $legalize
  }
}

# SLEW FLOORS
# Every driver in the tree whose net has a pin over the slew aim is made one size larger,
# round by round on fresh estimates. The builder's cells, the leaf drivers, the gates and the
# memories' buffers are all taken, so that the nets into gates and leaf buffers meet the aim too.
proc slew_floors {rounds estimate legalize} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $estimate
    set larger 0
    set stuck {}
    foreach clock {clk_core clk_fab} {
      foreach entry [clock_tree_pins $clock] {
        lassign $entry kind pin
        if {$kind ni {"buffer output" "gate output"}} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set worst [net_slew $net]
        if {$worst <= $::slew_aim} continue
        if {[resize [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1 floor_sizes]} {
          incr larger
        } else {
          lappend stuck [format "%s %.1f ps" [get_full_name $pin] $worst]
        }
      }
    }
    puts "FLOORS round $round: $larger drivers made larger, [llength $stuck] over $::slew_aim ps at their largest size"
    foreach line [lrange $stuck 0 9] { puts "FLOORS round $round: at the largest size $line" }
    if {$larger == 0} break
    eval $legalize
  }
}

# TREE PINS
# Every pin of a clock's tree from its port, as {kind pin} in the timer's objects: the root
# port, the input and output of each buffer and inverter, each gate's CLK and GCLK, and the
# clock pins of flops and memories. A load of any other kind is listed as "other".
set tree_kinds {root "buffer input" "buffer output" "gate input" "gate output" register memory other}
proc clock_tree_pins {clock} {
  set port [get_ports $clock]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }
  set pins [list [list root $port]]
  set nets [list [get_nets -of_objects $port]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      set output ""
      if {$master in $::macro_types} {
        set kind memory
      } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set kind "buffer input"
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set output_kind "buffer output"
      } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        set kind "gate input"
        set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
        set output_kind "gate output"
      } elseif {[dict exists $registers [get_full_name $pin]]} {
        set kind register
      } else {
        set kind other
      }
      lappend pins [list $kind $pin]
      if {$output ne ""} {
        lappend pins [list $output_kind $output]
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend nets $next }
      }
    }
  }
  return $pins
}

# Worst slew at a pin or port in one scene, or empty where the timer gives none.
proc tree_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 6 $pin]
  set worst ""
  foreach {match value} [regexp -all -inline {[-0-9.e]+:([-0-9.e]+)} $text] {
    if {![string is double -strict $value]} { return "" }
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

# Slew at every tree pin of both clocks in one scene: the worst and the number over the limit
# for each kind of pin, and the worst pins over it.
proc report_tree_slew {title scene limit} {
  set groups [dict create]
  set over {}
  foreach clock {clk_core clk_fab} {
    foreach entry [clock_tree_pins $clock] {
      lassign $entry kind pin
      set slew [tree_slew $pin $scene]
      if {$slew eq ""} { set slew -1 }
      set key "$clock $kind"
      if {![dict exists $groups $key]} { dict set groups $key [list 0 -1 "" 0 0] }
      lassign [dict get $groups $key] pins worst worst_pin count unread
      incr pins
      if {$slew < 0} { incr unread }
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
      if {$slew > $limit} { incr count; lappend over [list $slew [get_full_name $pin]] }
      dict set groups $key [list $pins $worst $worst_pin $count $unread]
    }
  }
  dict for {key figures} $groups {
    lassign $figures pins worst worst_pin count unread
    puts [format "SLEW %s: %-24s %6d pins, worst %5.1f ps, %d over %g ps, %d unread, at %s" \
      $title $key $pins $worst $count $limit $unread $worst_pin]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "SLEW %s: over %5.1f ps at %s" $title {*}$entry]
  }
  return [llength $over]
}
