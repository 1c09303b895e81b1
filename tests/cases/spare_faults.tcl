# Faults planted in the final database before the spare check reads it. Each line CASE names
# the check item that must fail.
set block [ord::get_db_block]
set units [$block getDefUnits]
set islands [lsort [lmap inst [$block getInsts] {
  if {![regexp {^(spare_r\d+_c\d+)_tie_a$} [$inst getName] -> island]} continue
  set island
}]]
proc planted {name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  return $inst
}

# Moved by one site, resized, swapped to RVT
set moved [planted [lindex $islands 10]_nand2_a]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y
puts "CASE no spare is moved"
[planted [lindex $islands 20]_inv_a] swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
puts "CASE no spare is resized"
[planted [lindex $islands 30]_buf] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
puts "CASE no spare is swapped"

# An input taken off its tie net, and an output connected
set gate [planted [lindex $islands 40]_nor2_a]
[[$gate findITerm A] getNet] setDoNotTouch 0
[$gate findITerm A] disconnect
puts "CASE every unused spare input is on its island's tie net"
set gate [planted [lindex $islands 50]_xor2]
set port_net [[$block findBTerm scan_en] getNet]
$port_net setDoNotTouch 0
[$gate findITerm Y] connect $port_net
puts "CASE every unused spare gate output is open"

# Every island within 12 um of the engine's densest place is removed, which leaves a hole
set centre_x [expr {round(109.0 * $units)}]
set centre_y [expr {round(77.0 * $units)}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_r* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 12 * $units} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} { error "spare_faults: no island near the engine's centre" }
puts "CASE no spare is missing"
puts "CASE reach engine"
