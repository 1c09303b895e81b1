source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design psw
read_sdc constraints/psw_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc snap {value grid} { expr {round(floor($value / $grid + 1e-9) * $grid * 1000) / 1000.0} }

# OUTLINE
# Held since the RTL freeze, since the chip floorplan relies on the outline and pin places.
# The frozen netlist has 21,976.3 um2 of cells, each plain flop counted at the size of its
# scan twin, and 11,644.9 um2 of memories. At 62% that asks for a core of 54,227 um2, which
# at a height of 1.4 times the width and on the grids of 0.432 um (x) and 2.16 um (rows and
# M4 tracks, y) gives 196.560 x 274.320 um, with a margin of 2.16 um to the die.
set core_width 196.560
set core_height 274.320
set margin 2.16

# A netlist that no longer fits the held core stops here: its starting utilization, taps
# left out, must stay within 62 +- 2%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.1f um2, memories %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
if {abs($utilization - 62.0) > 2.0} {
  error [format "floorplan: the netlist fills %.1f%% of the held core, outside 62 +- 2%%" $utilization]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each group is sorted by the indices in its instance names, so the first is port 0 (copy 0).
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} {
      set name [$inst getName]
      set indices [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
      set indices [lmap {whole index} $indices { set index }]
      lappend found [list $indices $name]
    }
  }
  lmap entry [lsort -command compare_indices $found] { lindex $entry 1 }
}
proc compare_indices {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq "" || $y eq ""} break
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  string compare [lindex $a 1] [lindex $b 1]
}

set ingress [macros_of fakeregfile_64x64 *ingress*]
set egress [macros_of fakeregfile_64x64 *egress*]
set oam [macros_of fakeregfile_128x64 *oam*]
set group_table [macros_of fakeram7_64x256 *]
set request_table [macros_of fakeram7_256x32 *]
foreach {group count} [list ingress 16 egress 16 oam 8 group_table 1 request_table 1] {
  if {[llength [set $group]] != $count} {
    error "floorplan: found [llength [set $group]] $group macros, expected $count"
  }
}

# Bands of height/8, port 0 at the south. Macros sit on a 2.16 um grid in y, where
# rows and M4 tracks meet, and on a 0.432 um grid in x.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set band [expr {$core_height / 8.0}]
set pin_channel 14.5
set pair_channel 10.8
set regfile_width 8.36

# The memories' pins lie on the M4 edge of the macro. An M5 track over that edge draws the
# router into dropping a via on every pin, and those vias crowd each other, so the macro is
# shifted to leave the M5 tracks (x = 0.012 + 0.048 k) just clear of its pin edge.
proc pin_x {x orientation} {
  set x [snap $x 0.432]
  if {$orientation eq "R0"} { set x [expr {$x + 0.024}] }
  return $x
}

proc place_in_band {name x port height orientation} {
  global core_bottom core_top band
  set y [expr {$core_bottom + $port * $band + ($band - $height) / 2.0}]
  set y [snap $y 2.16]

  # Rows under 14 um get no taps, so a memory near the core edge either abuts it or keeps
  # 14 um of rows clear, whichever is the smaller move.
  set below [expr {$y - $core_bottom}]
  if {$below < 7.0} { set y $core_bottom } elseif {$below < 14.0} { set y [snap [expr {$core_bottom + 14.0 + 2.159}] 2.16] }
  set above [expr {$core_top - $y - $height}]
  if {$above < 7.0} { set y [expr {$core_top - $height}] } elseif {$above < 14.0} { set y [snap [expr {$core_top - $height - 14.0}] 2.16] }
  place_macro -macro_name $name -location [list [pin_x $x $orientation] $y] -orientation $orientation
}

# West band: OAM pair at the pin channel, then the ingress pair facing the centre.
# A pair shares one channel, the left column mirrored so that both pin edges face it.
# The two pairs stand back to back, where neither has pins.
set oam_even_x [expr {$core_left + $pin_channel}]
set oam_odd_x [expr {$oam_even_x + $regfile_width + $pair_channel}]
set ingress_x0 [expr {$oam_odd_x + $regfile_width + 0.864}]
set ingress_x1 [expr {$ingress_x0 + $regfile_width + $pair_channel}]
foreach name $oam port {0 1 2 3 4 5 6 7} {
  if {$port % 2 == 0} {
    place_in_band $name $oam_even_x $port 33.6 MY
  } else {
    place_in_band $name $oam_odd_x $port 33.6 R0
  }
}
foreach name $ingress index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set port [expr {$index / 2}]
  if {$index % 2 == 0} {
    place_in_band $name $ingress_x0 $port 28.0 MY
  } else {
    place_in_band $name $ingress_x1 $port 28.0 R0
  }
}

# East band: the egress pair, even banks west, odd banks east, before the pin channel.
set egress_x1 [expr {$core_right - $pin_channel - $regfile_width}]
set egress_x0 [expr {$egress_x1 - $pair_channel - $regfile_width}]
foreach name $egress index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set port [expr {$index / 2}]
  if {$index % 2 == 0} {
    place_in_band $name $egress_x0 $port 28.0 MY
  } else {
    place_in_band $name $egress_x1 $port 28.0 R0
  }
}

# South centre: the engine's two tables on the core edge, facing each other across
# the channel that holds the clock root.
set centre [expr {$core_left + $core_width / 2.0}]
set engine_channel 12.96
place_macro -macro_name [lindex $request_table 0] \
  -location [list [pin_x [expr {$centre - $engine_channel / 2.0 - $regfile_width}] MY] $core_bottom] -orientation MY
place_macro -macro_name [lindex $group_table 0] \
  -location [list [pin_x [expr {$centre + $engine_channel / 2.0}] R0] $core_bottom] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.08

# PIN ACCESS
# Every memory pin lies on one M4 edge and can reach M5 on one track only, so a strip of
# 2 um beyond the halo and the row's end cap stays free of cells for the router to fan the
# pins out on M4.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[um [$box xMax]] + 1.27}]
    create_blockage -region [list $edge $bottom [expr {$edge + 2.0}] $top]
  } else {
    set edge [expr {[um [$box xMin]] - 1.27}]
    create_blockage -region [list [expr {$edge - 2.0}] $bottom $edge $top]
  }
}

# SPARE CELLS
source flow/spares.tcl
spare_islands

# PINS
# Release 1.2 placed the pins by region: each port's 66 ingress bits on the west edge and 66
# egress bits on the east edge within its 34.29 um band, AHB, strobe, fabric clock and resets on
# the south edge short of the engine's request table, scan on the north edge, and the core clock
# at the centre of the south edge on an M5 track. The chip's floorplan holds those places, so each
# signal pin goes back to its place in the footprint reference, which make footprint checks.
set_routing_layers -signal M2-M7 -clock M2-M7
set pin_places [open flow/footprint_1.2.txt]
set placed 0
while {[gets $pin_places line] >= 0} {
  if {![regexp {^pin (\S+) \| \S+ SIGNAL (M\d) rect (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} continue
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
  incr placed
}
close $pin_places
set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$placed != $ports} { error "the footprint reference places $placed pins of $ports signal ports" }

# POWER AND SCAN
source flow/pdn.tcl
spare_hold
source flow/scan.tcl
scan_swap
scan_gates

write_db $::env(OUT)
