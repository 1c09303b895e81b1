set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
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

# UNITS
# The first pattern that matches a cell's name gives its unit. Cells that match none, such
# as the datapath's own slot pipeline and the unnamed logic, take their unit from their nets.
set units {
  spare    {^spare_r\d+_c\d+_}
  ingress  {^u_datapath\.g_ingress}
  crossbar {^u_datapath\.u_crossbar\.}
  egress   {^u_datapath\.g_egress}
  maps     {^u_maps\.}
  oam      {^u_oam\.}
  engine   {^u_engine\.}
  config   {^(u_ahb|u_cross|u_reset|g_cfg_stage[^.]*)\.}
}

# Units with one block a port, with the pattern that gives the port. The ports of the
# ingress, OAM and egress each own a band. The maps are listed against the same bands,
# to show how far each port's lookup travels.
set banded {
  ingress {^u_datapath\.g_ingress\\?\[(\d+)}
  oam     {^u_oam\.g_port\\?\[(\d+)}
  egress  {^u_datapath\.g_egress\\?\[(\d+)}
  maps    {^u_maps\.gen_port\\?\[(\d+)}
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }

# CELLS BY NAME
# Memories vote like cells but are counted apart. A cell named after no unit that drives a
# clock net is a clock buffer, so the clock gates stay in the units that name them.
set count 0
set named 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set index [incr count]
  set index_of($inst) $index
  set name [$inst getName]
  set box [$inst getBBox]
  set left($index) [expr {[$box xMin] / $dbu}]
  set bottom($index) [expr {[$box yMin] / $dbu}]
  set width($index) [expr {[$box dx] / $dbu}]
  set height($index) [expr {[$box dy] / $dbu}]
  set memory($index) [$master isBlock]
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      set unit_of($index) $unit
      set by_name($index) 1
      incr named
      break
    }
  }
  foreach {unit pattern} $banded {
    if {[regexp $pattern $name -> port]} { set port_of($index) $port }
  }
  if {[info exists unit_of($index)]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set unit_of($index) clock
      break
    }
  }
}
set clock_cells 0
foreach index [array names unit_of] {
  if {$unit_of($index) eq "clock"} { incr clock_cells }
}
foreach {unit pattern} $units {
  set found 0
  foreach index [array names unit_of] {
    if {$unit_of($index) eq $unit} { incr found; break }
  }
  result $found "unit $unit names at least one cell"
}

# NETS
# Each undecided cell keeps the members of its signal nets. Clock and supply nets and the
# clock buffers reach every unit, so they cast no votes.
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} continue
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists index_of($inst)]} continue
    set member $index_of($inst)
    if {[info exists unit_of($member)] && $unit_of($member) eq "clock"} continue
    lappend members $member
  }
  if {[llength $members] < 2} continue
  foreach member $members {
    if {![info exists unit_of($member)]} { lappend nets_of($member) $members }
  }
}

# PROPAGATION
# In each round an undecided cell takes the unit that most of its decided neighbours have.
# A tie goes to the tied unit with the nearest neighbour and counts as a guess.
proc centre_distance {a b} {
  global left bottom width height
  set dx [expr {$left($a) + $width($a) / 2.0 - $left($b) - $width($b) / 2.0}]
  set dy [expr {$bottom($a) + $height($a) / 2.0 - $bottom($b) - $height($b) / 2.0}]
  expr {hypot($dx, $dy)}
}
set pending {}
for {set index 1} {$index <= $count} {incr index} {
  if {![info exists unit_of($index)]} { lappend pending $index }
}
set by_majority 0
set guessed 0
set rounds 0
while {[llength $pending] > 0} {
  set decided {}
  set waiting {}
  foreach index $pending {
    set votes [dict create]
    if {[info exists nets_of($index)]} {
      foreach members $nets_of($index) {
        foreach member $members {
          if {[info exists unit_of($member)]} { dict incr votes $unit_of($member) }
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend waiting $index
      continue
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    set top [lindex $ranked 1]
    set tied [dict keys [dict filter $votes value $top]]
    if {[llength $tied] == 1} {
      lappend decided $index [lindex $tied 0]
      incr by_majority
      continue
    }
    set nearest ""
    foreach members $nets_of($index) {
      foreach member $members {
        if {![info exists unit_of($member)] || $unit_of($member) ni $tied} continue
        set distance [centre_distance $index $member]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set choice $unit_of($member)
        }
      }
    }
    lappend decided $index $choice
    incr guessed
  }
  if {[llength $decided] == 0} break
  foreach {index unit} $decided { set unit_of($index) $unit }
  set pending $waiting
  incr rounds
}

emit "Units of [$block getName] in [file tail $::env(DATABASE)]\n"
emit [format "%d cells and memories: %d by name, %d clock buffers, %d by majority of their nets in %d rounds, %d guessed on a tie, %d unassigned" \
  $count $named $clock_cells $by_majority $rounds $guessed [llength $pending]]
result [expr {[llength $pending] == 0}] "every cell has a unit"

# CELL LIST
set csv [open $::env(OUT) w]
puts $csv "x,y,width,height,unit,kind"
foreach kind {die core} box [list [$block getDieArea] [$block getCoreArea]] {
  puts $csv [format "%.3f,%.3f,%.3f,%.3f,,%s" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}] $kind]
}
for {set index 1} {$index <= $count} {incr index} {
  set unit [expr {[info exists unit_of($index)] ? $unit_of($index) : ""}]
  puts $csv [format "%.3f,%.3f,%.3f,%.3f,%s,%s" $left($index) $bottom($index) $width($index) $height($index) \
    $unit [expr {$memory($index) ? "memory" : "cell"}]]
}
close $csv

# UNIT TABLE
# The inner box holds 90% of the cells: 5% of the cell centres are trimmed on each side,
# in x and in y apart, since repair buffers stray far from their unit.
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1) + 0.5))}]
}
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set band [expr {[$core dy] / $dbu / 8.0}]
emit "\nCells by unit (um, um2). The outer box holds every cell, the inner box 90% of them."
emit [format "%-9s %7s %7s %9s %8s  %-31s %-31s" unit cells named area memories "outer box" "inner box"]
foreach unit [concat [dict keys $units] clock] {
  set xs {}
  set ys {}
  set area 0.0
  set memories 0
  set names 0
  lassign {1e9 1e9 -1e9 -1e9} x_low y_low x_high y_high
  foreach index [array names unit_of] {
    if {$unit_of($index) ne $unit} continue
    if {$memory($index)} {
      incr memories
      continue
    }
    set x_low [expr {min($x_low, $left($index))}]
    set y_low [expr {min($y_low, $bottom($index))}]
    set x_high [expr {max($x_high, $left($index) + $width($index))}]
    set y_high [expr {max($y_high, $bottom($index) + $height($index))}]
    lappend xs [expr {$left($index) + $width($index) / 2.0}]
    lappend ys [expr {$bottom($index) + $height($index) / 2.0}]
    set area [expr {$area + $width($index) * $height($index)}]
    if {[info exists by_name($index)]} { incr names }
  }
  if {[llength $xs] == 0} {
    if {$unit eq "clock"} {
      emit "clock no clock buffers, since the tree is not yet built"
    } else {
      result 0 "unit $unit has no cells"
    }
    continue
  }
  emit [format "%-9s %7d %7d %9.1f %8d  (%5.1f %5.1f) to (%5.1f %5.1f)  (%5.1f %5.1f) to (%5.1f %5.1f)" \
    $unit [llength $xs] $names $area $memories $x_low $y_low $x_high $y_high \
    [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
}

# PORT BANDS
# Named cells of each port against the band of height/8 that the port owns, port 0 at the south.
emit "\nNamed cells of each port against its band (um)."
emit [format "%-9s %4s %6s %15s %15s %9s" unit port cells band "inner y" "in band"]
foreach unit [dict keys $banded] {
  for {set port 0} {$port < 8} {incr port} {
    set ys {}
    set inside 0
    set band_low [expr {$core_bottom + $port * $band}]
    set band_high [expr {$band_low + $band}]
    foreach index [array names port_of] {
      if {$port_of($index) != $port || $memory($index)} continue
      if {![info exists unit_of($index)] || $unit_of($index) ne $unit} continue
      set y [expr {$bottom($index) + $height($index) / 2.0}]
      lappend ys $y
      if {$y >= $band_low && $y < $band_high} { incr inside }
    }
    if {[llength $ys] == 0} {
      result 0 "$unit port $port has no named cells"
      continue
    }
    emit [format "%-9s %4d %6d %6.1f to %5.1f %6.1f to %5.1f %8.1f%%" $unit $port [llength $ys] \
      $band_low $band_high [percentile $ys 0.05] [percentile $ys 0.95] [expr {100.0 * $inside / [llength $ys]}]]
  }
}

close $report
puts "UNIT MAP: $failures failed"
if {$failures > 0} { exit 1 }
