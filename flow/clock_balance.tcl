# Procedures shared by the clock and route stages: the tree's nets, clock arrivals, and the
# balance of leaf drivers by their flops' arrival.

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
# before it one size smaller, or at its smallest size gets a buffer in front of it. There are
# up to six rounds, each on fresh estimates at the slow corner.
set leaf_sizes {
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
proc resize {inst step} {
  set master [[$inst getMaster] getName]
  foreach sizes $::leaf_sizes {
    set index [lsearch $sizes $master]
    if {$index < 0} continue
    set index [expr {$index + $step}]
    if {$index < 0 || $index >= [llength $sizes]} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    return 1
  }
  return 0
}
# A buffer in front of a driver's clock input, beside it, for a driver that is early at its
# smallest size. A driver gets one such buffer at most, and none behind a gate, which would
# put a second buffer level between the gate and its flops.
proc delay {driver} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clock_delay_$index] ne "NULL"} { incr index }
  set pin [$driver findITerm A]
  if {$pin eq "NULL"} { set pin [$driver findITerm CLK] }
  set source [$pin getNet]
  if {[string match clock_delay* [$source getName]] || ![free_running $source]} { return 0 }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$index]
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
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc balance_leaves {rounds estimate legalize} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $estimate
    array unset total
    array unset count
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
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "BALANCE round %d: registers %.1f to %.1f ps, mean %.1f ps" $round \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    set larger 0
    set smaller 0
    set delayed 0
    set done {}
    foreach driver [array names total] {
      set late [expr {$total($driver) / $count($driver) - $mean}]
      if {$late > 8.0} {
        if {[resize $driver 1]} { incr larger; continue }
        set parent [driver_of [[$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]]
        if {$parent ne "" && $parent ni $done && [resize $parent 1]} { incr larger; lappend done $parent }
      } elseif {$late < -10.0} {
        if {[resize $driver -1]} { incr smaller; continue }
        if {[delay $driver]} { incr delayed }
      }
    }
    puts "BALANCE round $round: $larger drivers made larger, $smaller smaller, $delayed behind a new buffer"
    if {$larger + $smaller + $delayed == 0} break
    eval $legalize
  }
}
