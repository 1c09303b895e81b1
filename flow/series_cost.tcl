set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(WORK)
set reach $::env(REACH)
file mkdir $work

# SLOW CELLS
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# WIRE
# Resistance and capacitance per micron of new M2 to M4 wire in the flow's extraction, fitted by
# flow/series_wire.py over the released layout's two-pin nets.
set channel [open $::env(WIRE)]
foreach {key value} [regexp -all -inline {\S+} [read $channel]] { set wire($key) $value }
close $channel
foreach key {c_per_um c_fixed r_per_um r_fixed} {
  if {![info exists wire($key)]} { error "$::env(WIRE) gives no $key" }
}

# CASES
# A case is a launch flop, a driver with every input on the launch, and a capture flop. The
# reference wires the driver to the capture over the original length, and the series case puts
# the spare between them over the two lengths given, entering at one input. Every other input
# of the spare comes from a flop of its own, so each of its arcs is timed as in a real term.
set spare_kinds {NAND2x2 NOR2x2 INVx2 BUFx4 HB4xp67 AOI22x1 OAI22x1 XOR2x2}
set flavours {L SL}
set drivers {OR4x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL}
set cases {}
# Measured terms, from the stage on run44: the trial of tests/cases/eco_trial, the lists of
# tests/cases/series_terms and the refusal case tests/cases/metal_eco_series_tight.txt. The
# lengths are the routed wires, in um, and the last figure the setup lost at the end, in ps.
lappend cases [list measured_event OR4x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L A 0.22 6.66 6.80 66.7]
lappend cases [list measured_reply AO221x1_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL A 3.92 8.04 4.95 51.0]
lappend cases [list measured_oam1 AO331x1_ASAP7_75t_L BUFx4_ASAP7_75t_L A 0.49 6.03 6.41 43.7]
lappend cases [list measured_oam5 AO331x1_ASAP7_75t_SL BUFx4_ASAP7_75t_L A 0.61 8.66 8.26 44.1]
lappend cases [list measured_oam2 AO332x1_ASAP7_75t_SL BUFx4_ASAP7_75t_L A 0.18 2.88 2.91 32.6]
foreach kind $spare_kinds {
  foreach flavour $flavours {
    set cell ${kind}_ASAP7_75t_$flavour
    foreach pin [get_lib_pins */$cell/*] {
      if {[get_property $pin direction] ne "input"} continue
      foreach driver $drivers {
        lappend cases [list reach $driver $cell [get_property $pin name] 0 $reach $reach ""]
      }
    }
  }
}

proc inputs_of {cell} {
  set names {}
  foreach pin [get_lib_pins */$cell/*] {
    if {[get_property $pin direction] eq "input"} { lappend names [get_property $pin name] }
  }
  return $names
}

# NETLIST
set verilog [open $work/series.v w]
puts $verilog "module series (clk, din, se);\n  input clk, din, se;"
set index 0
foreach case $cases {
  lassign $case name driver cell pin
  set driver_pins [join [lmap input [inputs_of $driver] { string cat ".$input\(a_$index\)" }] ", "]
  foreach path {ref ser} {
    set tag ${path}_$index
    puts $verilog "  wire a_$tag, b_$tag, c_$tag, s_$tag;"
    puts $verilog "  DFFHQNx1_ASAP7_75t_L launch_$tag (.CLK(clk), .D(din), .QN(a_$tag));"
    puts $verilog "  $driver driver_$tag ([string map [list a_$index a_$tag] $driver_pins], .Y(b_$tag));"
    if {$path eq "ser"} {
      puts $verilog "  DFFHQNx1_ASAP7_75t_L side_$tag (.CLK(clk), .D(din), .QN(s_$tag));"
      set spare_pins [join [lmap input [inputs_of $cell] { expr {$input eq $pin ? ".$input\(b_$tag\)" : ".$input\(s_$tag\)"} }] ", "]
      puts $verilog "  $cell spare_$tag ($spare_pins, .Y(c_$tag));"
      puts $verilog "  SDFHx1_ASAP7_75t_L capture_$tag (.CLK(clk), .D(c_$tag), .SE(se), .SI(din), .QN());"
    } else {
      puts $verilog "  SDFHx1_ASAP7_75t_L capture_$tag (.CLK(clk), .D(b_$tag), .SE(se), .SI(din), .QN());"
    }
  }
  incr index
}
puts $verilog "endmodule"
close $verilog

# PARASITICS
# Each wire is a pi of its total resistance and capacitance.
proc pi_net {spef net from to length} {
  set cap [expr {$::wire(c_fixed) + $::wire(c_per_um) * $length}]
  set res [expr {$::wire(r_fixed) + $::wire(r_per_um) * $length}]
  puts $spef "*D_NET $net [format %.5f $cap]\n*CONN\n*I $from O\n*I $to I\n*CAP"
  puts $spef "1 $from [format %.5f [expr {$cap / 2}]]\n2 $to [format %.5f [expr {$cap / 2}]]"
  puts $spef "*RES\n1 $from $to [format %.3f $res]\n*END\n"
}
set spef [open $work/series.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"series\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set index 0
foreach case $cases {
  lassign $case name driver cell pin original first second
  pi_net $spef b_ref_$index driver_ref_$index:Y capture_ref_$index:D $original
  pi_net $spef b_ser_$index driver_ser_$index:Y spare_ser_$index:$pin $first
  pi_net $spef c_ser_$index spare_ser_$index:Y capture_ser_$index:D $second
  incr index
}
close $spef

# TIMING
read_verilog $work/series.v
link_design series
read_spef $work/series.spef
create_clock -name clk -period 640 [get_ports clk]
set_input_delay 0 -clock clk [get_ports din]
set_case_analysis 0 [get_ports se]

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}
emit "Series cost at SS: setup slack at the capture lost by putting the spare in series, ps"
emit "Wire per um $wire(r_per_um) ohm and $wire(c_per_um) fF, fixed $wire(r_fixed) ohm and $wire(c_fixed) fF"
emit "\nMeasured terms against the same geometry"
emit [format "  %-24s %-22s %-22s %6s %6s %6s %8s %8s %6s" case driver spare original first second model measured gap]
set index 0
set worst [dict create]
foreach case $cases {
  lassign $case name driver cell pin original first second measured
  set ref [get_property [get_pins capture_ref_$index/D] slack_max]
  set ser [get_property [get_pins capture_ser_$index/D] slack_max]
  set cost [expr {$ref - $ser}]
  if {$name eq "reach"} {
    if {![dict exists $worst $cell] || $cost > [lindex [dict get $worst $cell] 0]} {
      dict set worst $cell [list $cost $pin $driver]
    }
  } else {
    emit [format "  %-24s %-22s %-22s %6.2f %6.2f %6.2f %8.1f %8.1f %6.1f" $name $driver $cell $original $first $second \
      $cost $measured [expr {$measured - $cost}]]
    set measured_gap($name) [expr {$measured - $cost}]
  }
  incr index
}

# COST BY KIND
# Where the model reads lower than a measured term, the largest shortfall is added to every
# kind's cost at the reach. The bar of a kind adds the stage's setup margin and the largest
# amount by which sign-off read a new wire's end worse than the flow.
set shortfall 0
foreach name [array names measured_gap] {
  if {$measured_gap($name) > $shortfall} { set shortfall $measured_gap($name) }
}
set margin $::env(SETUP_MARGIN)
set gap $::env(SIGNOFF_GAP)
emit "\nAt the reach of $reach um on both wires, with the worse of the drivers and inputs, plus the\
  model's largest shortfall of [format %.1f $shortfall] ps, and the bar with $margin ps of margin and\
  a sign-off gap of $gap ps"
emit [format "  %-22s %-6s %-22s %8s %8s %8s" kind input driver model cost bar]
set table [open $::env(TABLE) w]
puts $table "# Generated by flow/series_cost.tcl with flow/series_wire.py (make series_cost). Series cost at SS"
puts $table "# and series bar of each spare kind, ps, at a reach of $reach um, margin $margin ps, sign-off gap $gap ps."
puts $table "# A delay cell is a hold spare only, never a logic term."
dict for {cell figures} $worst {
  lassign $figures cost pin driver
  set cost [expr {$cost + $shortfall}]
  set bar [expr {$cost + $margin + $gap}]
  emit [format "  %-22s %-6s %-22s %8.1f %8.1f %8.1f" $cell $pin $driver [lindex $figures 0] $cost $bar]
  set use [expr {[string match HB4* $cell] ? "hold" : "term"}]
  puts $table [format "%-22s %-5s %6.1f %6.1f" $cell $use $cost $bar]
}
close $table
close $report
