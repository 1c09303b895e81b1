# Spare cells for metal-only fixes. An island holds one set of spares in two rows, and each
# row's tie cell holds that row's spare inputs (one tie for all would load it with 30 fF).
# Islands are named by grid place, spare_rRR_cCC.
set spare_set {
  tie_a   TIELOx1
  tie_b   TIELOx1
  nand2_a NAND2x2
  nand2_b NAND2x2
  nor2_a  NOR2x2
  nor2_b  NOR2x2
  inv_a   INVx2
  inv_b   INVx2
  buf     BUFx4
  delay   HB4xp67
  aoi22   AOI22x1
  oai22   OAI22x1
  xor2    XOR2x2
  flop    SDFHx1
}
# Cells of the lower and of the upper row, west to east
set spare_rows {
  {tie_a nand2_a nand2_b nor2_a inv_a inv_b buf delay}
  {tie_b nor2_b flop xor2 aoi22 oai22}
}

# Staggered grid: islands every 19.44 um along a grid row, rows 9.72 um apart, each row
# shifted by half a pitch. Every open site then lies within 9.5 um (x + y) of an island.
# Where the core's edges and the memories leave sites farther than that, as in the channels
# between a pair's pin edges, further islands go at the worst place, one at a time, each
# named after the free grid place nearest it.
set spare_pitch 9.72
set spare_fill_in 9.5

# Islands stay off the memories' pin-access strips, which end 3.27 um from the pin edge.
set spare_pin_clearance 3.27

# The clock root's trunk rises from the pin at the south edge to mid-height.
set spare_trunk_half_width 3.0

proc spare_master {kind vt} {
  set master [[ord::get_db] findMaster "[dict get $::spare_set $kind]_ASAP7_75t_$vt"]
  if {$master eq "NULL"} { error "spares: no cell [dict get $::spare_set $kind] in flavour $vt" }
  return $master
}

proc spare_row_width {kinds} {
  set width 0
  foreach kind $kinds { incr width [[spare_master $kind L] getWidth] }
  return $width
}

# True when the box (dbu) overlaps none of the keep-outs
proc spare_clear {x0 y0 x1 y1} {
  foreach box $::spare_keep_out {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
  }
  return 1
}

# True when rows cover the span at the row's lower edge y
proc spare_in_row {x0 x1 y} {
  if {![info exists ::spare_rows_at($y)]} { return 0 }
  foreach span $::spare_rows_at($y) {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# The free spot nearest a place: the place first, then a site at a time east and west, then
# a row pair up or down. Returns the lower left corner, or nothing.
proc spare_spot {centre_x centre_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width $::spare_width
  foreach row_step {0 -2 2 -4 4 -6 6} {
    set y0 [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height + $row_step) * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    for {set step 0} {$step <= 160} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {[$core xMin] + (($centre_x - $width / 2 - [$core xMin]) / $site_width + $sign * $step) * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {[spare_in_row $x0 $x1 $y0] && [spare_in_row $x0 $x1 $y1] && [spare_clear $x0 $y0 $x1 [expr {$y1 + $row_height}]]} {
          return [list $x0 $y0]
        }
      }
    }
  }
  return ""
}

# Builds one island at a spot, its inputs on its rows' tie nets
proc spare_build {name spot} {
  global spare_rows
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set enable [[$block findBTerm scan_en] getNet]
  set clock [[$block findBTerm clk_core] getNet]
  lassign $spot x0 y0
  foreach kinds $spare_rows y [list $y0 [expr {$y0 + $row_height}]] {
    foreach span $::spare_rows_at($y) {
      if {$x0 >= [lindex $span 0] && $x0 < [lindex $span 1]} { set orient [lindex $span 2] }
    }
    set x $x0
    set tie_net ""
    foreach kind $kinds {
      set inst [odb::dbInst_create $block [spare_master $kind L] ${name}_$kind]
      if {[string match tie_* $kind]} {
        set tie_net [odb::dbNet_create $block ${name}_${kind}_net]
        [$inst findITerm L] connect $tie_net
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $enable }
          SI {}
          default { $iterm connect $tie_net }
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  set box [list $x0 $y0 [expr {$x0 + $::spare_width}] [expr {$y0 + 2 * $row_height}]]
  lappend ::spare_keep_out $box
  spare_bucket $box
}

# Island boxes by 10 um squares, for the nearest-island search
set spare_bucket_size 10000
proc spare_bucket {box} {
  lassign $box x0 y0 x1 y1
  set size $::spare_bucket_size
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend ::spare_at($i,$j) $box
    }
  }
  incr ::spare_count
}

# Distance (x + y, dbu) from a point to the nearest island box, or nothing within 50 um
proc spare_nearest {x y} {
  set size $::spare_bucket_size
  set best ""
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  for {set ring 0} {$ring <= 5} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists ::spare_at($i,$j)]} continue
        foreach box $::spare_at($i,$j) {
          lassign $box x0 y0 x1 y1
          set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
          if {$best eq "" || $distance < $best} { set best $distance }
        }
      }
    }
    # A box in the next ring is at least this far
    if {$best ne "" && $best <= $ring * $size} break
  }
  return $best
}

# The worst sample point of the rows, on a 1.08 um grid: its distance (x + y) to the nearest
# island and its place
proc spare_worst {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step 1080
  set worst [list -1 0 0]
  foreach y [lsort -integer [array names ::spare_rows_at]] {
    if {($y - [$core yMin]) % $step >= 270} continue
    foreach span $::spare_rows_at($y) {
      for {set x [expr {[lindex $span 0] + $step / 2}]} {$x < [lindex $span 1]} {incr x $step} {
        set best [spare_nearest $x $y]
        if {$best eq ""} { set best 1000000000 }
        if {$best > [lindex $worst 0] && ![info exists ::spare_unreached($x,$y)] && [spare_clear $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
          set worst [list $best $x $y]
        }
      }
    }
  }
  return $worst
}

# Places the islands. Runs after the memories, taps and pin-access blockages, before the power
# grid and global placement.
proc spare_islands {} {
  global spare_rows spare_pitch spare_pin_clearance spare_trunk_half_width spare_fill_in
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set ::spare_width [expr {max([spare_row_width [lindex $spare_rows 0]], [spare_row_width [lindex $spare_rows 1]])}]

  # KEEP-OUTS
  # Memories with their pin strips, the pin-access blockages, the trunk's column, and the taps
  # and end caps already in the rows.
  set ::spare_keep_out {}
  array unset ::spare_at
  set ::spare_count 0
  set clearance [expr {round($spare_pin_clearance * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
      lappend ::spare_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst getOrient] eq "MY"} {
      lappend ::spare_keep_out [list [$box xMin] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
    } else {
      lappend ::spare_keep_out [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pin_box [[$block findBTerm clk_core] getBBox]
  set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set half [expr {round($spare_trunk_half_width * $dbu)}]
  lappend ::spare_keep_out [list [expr {$trunk_x - $half}] [$core yMin] [expr {$trunk_x + $half}] [expr {([$core yMin] + [$core yMax]) / 2}]]

  array unset ::spare_rows_at
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  # GRID
  set pitch [expr {round($spare_pitch * $dbu)}]
  set rows 0
  set columns 0
  set dropped {}
  for {set r 0} {[$core yMin] + $pitch / 2 + $r * $pitch < [$core yMax]} {incr r} {
    for {set c [expr {$r % 2}]} {[$core xMin] + $pitch / 2 + $c * $pitch < [$core xMax]} {incr c 2} {
      set name [format "spare_r%02d_c%02d" $r $c]
      set spot [spare_spot [expr {[$core xMin] + $pitch / 2 + $c * $pitch}] [expr {[$core yMin] + $pitch / 2 + $r * $pitch}]]
      if {$spot eq ""} { lappend dropped $name; continue }
      spare_build $name $spot
      set columns [expr {max($columns, $c + 1)}]
    }
    incr rows
  }
  puts "SPARES $::spare_count islands on the grid, [llength $dropped] grid places without room"

  # FILL-IN
  set added {}
  array unset ::spare_unreached
  while {1} {
    lassign [spare_worst] distance x y
    if {$distance <= round($spare_fill_in * $dbu)} break
    set r [expr {min($rows - 1, max(0, int(round(double($y - [$core yMin] - $pitch / 2) / $pitch))))}]
    set c [expr {min($columns - 1, max(0, int(round(double($x - [$core xMin] - $pitch / 2) / $pitch))))}]
    set name ""
    foreach {dr dc} {0 0 0 1 0 -1 1 0 -1 0 1 1 1 -1 -1 1 -1 -1} {
      set candidate [format "spare_r%02d_c%02d" [expr {$r + $dr}] [expr {$c + $dc}]]
      if {[$block findInst ${candidate}_tie_a] eq "NULL" && $r + $dr >= 0 && $c + $dc >= 0} { set name $candidate; break }
    }
    set spot [spare_spot $x $y]
    if {$name eq "" || $spot eq ""} {
      puts [format "SPARES no room for an island near (%.2f, %.2f), %.2f um from the nearest" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
      set ::spare_unreached($x,$y) 1
      if {[array size ::spare_unreached] >= 20} break
      continue
    }
    spare_build $name $spot
    lappend added [format "%s for (%.1f, %.1f) at %.1f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
  }
  puts "SPARES [llength $added] islands added where the grid left sites over [format %.1f $spare_fill_in] um away"
  foreach line $added { puts "  $line" }
  lassign [spare_worst] distance x y
  puts [format "SPARES $::spare_count islands, worst sampled site %.2f um from an island, at (%.2f, %.2f)" \
    [expr {double($distance) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repair, buffer removal and fill leave the spare gates, tie cells and tie nets alone once the
# supplies are connected. The flops stay free for the tree builder, which rewires clock pins.
proc spare_hold {{kinds gates}} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_r\d+_c\d+_(\w+)$} [$inst getName] -> kind]} continue
    if {($kind eq "flop") != ($kinds eq "flops")} continue
    $inst setDoNotTouch 1
    incr held
  }
  if {$kinds eq "gates"} {
    foreach net [$block getNets] {
      if {[regexp {^spare_r\d+_c\d+_tie_[ab]_net$} [$net getName]]} { $net setDoNotTouch 1 }
    }
  }
  puts "SPARES $held $kinds held"
}

# Releases the flops for the tree builder, or holds them again once the tree is built.
proc spare_flops {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_r\d+_c\d+_flop$} [$inst getName]]} continue
    $inst setDoNotTouch $hold
    incr count
  }
  puts "SPARES $count flops [expr {$hold ? {held} : {released}}]"
}

# After the first global placement, an island takes the flavour of the engine's critical paths
# (SLVT) where the engine has more of its neighbours than any other unit, and a clk_fab flop where it lies beside
# the configuration slave, so that fixes in that domain find a flop on their clock.
set spare_neighbourhood 10.0
set spare_units {
  ingress  {^u_datapath\.g_ingress}
  crossbar {^u_datapath\.u_crossbar\.}
  egress   {^u_datapath\.g_egress}
  maps     {^u_maps\.}
  oam      {^u_oam\.}
  engine   {^u_engine\.}
  config   {^(u_ahb|u_cross|u_reset|g_cfg_stage[^.]*)\.}
}
set spare_fab_cells 8
proc spare_choices {} {
  global spare_neighbourhood spare_fab_cells
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($spare_neighbourhood * $dbu)}]

  # Island centres, bucketed on a grid of the neighbourhood's size
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_(\w+)$} [$inst getName] -> island kind]} continue
    lappend members($island) $inst
    set box [$inst getBBox]
    lappend xs($island) [$box xMin] [$box xMax]
    lappend ys($island) [$box yMin] [$box yMax]
  }
  foreach island [array names members] {
    set x [expr {([tcl::mathfunc::min {*}$xs($island)] + [tcl::mathfunc::max {*}$xs($island)]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys($island)] + [tcl::mathfunc::max {*}$ys($island)]) / 2}]
    lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) [list $island $x $y]
    foreach unit [dict keys $::spare_units] { set count($island,$unit) 0 }
    set slave($island) 0
  }

  # Neighbours within the reach, by unit
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
      for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
        if {![info exists bucket($i,$j)]} continue
        foreach entry $bucket($i,$j) {
          lassign $entry island island_x island_y
          if {abs($x - $island_x) + abs($y - $island_y) > $reach} continue
          dict for {unit pattern} $::spare_units {
            if {[regexp $pattern $name]} { incr count($island,$unit); break }
          }
          if {[string match u_ahb.* $name]} { incr slave($island) }
        }
      }
    }
  }

  # CHOICES
  set fast 0
  set fab {}
  set fab_clock [[$block findBTerm clk_fab] getNet]
  foreach island [lsort [array names members]] {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap unit [dict keys $::spare_units] { list $unit $count($island,$unit) }]]] 0]
    if {$largest eq "engine" && $count($island,engine) > 0} {
      foreach inst $members($island) {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match TIE* $master]} continue
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
        $inst setDoNotTouch 1
      }
      incr fast
    }
    if {$slave($island) >= $spare_fab_cells} {
      set flop [$block findInst ${island}_flop]
      set clock [$flop findITerm CLK]
      $clock disconnect
      $clock connect $fab_clock
      lappend fab $island
    }
  }
  puts "SPARES $fast islands among the engine's cells in SLVT, clk_fab flops in [llength $fab]: $fab"
}

# The spares as placed, for the check of the final layout: name, cell, place and orientation.
proc spare_list {file} {
  set out [open $file w]
  puts $out "name,cell,x,y,orient"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![string match spare_r* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $out "[$inst getName],[[$inst getMaster] getName],$x,$y,[$inst getOrient]"
  }
  close $out
}
