set platform $::env(FLOW_HOME)/platforms/asap7
set macro_types {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32}

# Internal clock arrival of each memory type, in ps. Its clock pin is driven this much ahead
# of the registers, so that skew counted inside the memory stays balanced.
set internal_arrival {
  fakeregfile_64x64 40
  fakeregfile_128x64 45
  fakeram7_64x256 70
  fakeram7_256x32 50
}
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_types {
  read_lef $platform/lef/$macro.lef
}

# CORNERS
# The flow repairs at SS and FF. A report may ask for TT as well (CORNERS).
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} { set corners $::env(CORNERS) }
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typ TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] end]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_types {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# The flow runs in the functional mode. A report may read the shift mode instead (MODE).
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} { set mode $::env(MODE) }

# Opens a saved stage with the constraints of its mode, on propagated clocks once the tree is built.
proc open_stage {database {tree_built 0}} {
  global platform
  read_db $database
  set ::clock_tree_built $tree_built
  read_sdc constraints/psw_$::mode.sdc
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# REPAIR MARGINS
# Repair aims 35 ps above zero setup slack, for a sign-off goal of +30 ps. The control classes
# (engine loop, maps and commit, configuration and crossing, and every clock gate's enable) aim
# 40 ps higher, so that a spare gate put in series by a metal-only fix still meets: the costliest
# logic spare's series bar is 87 ps, and repair ends 15 to 25 ps above its aim on these classes.
# Only the flow sees the extra margin, as setup uncertainty on those classes' capture registers
# and clock gates over the constraints' 20 ps (clk_core) and 60 ps (clk_fab). It is never
# written into the constraints that sign-off reads.
set setup_margin 35
set control_margin 40
proc control_margins {} {
  global macro_types control_margin
  if {$::mode ne "func"} return
  set control_cells {u_engine.* u_maps.* u_cross.* u_ahb.* u_reset.* g_cfg_stage* unmapped_done*}
  set crossing_cells {u_cross.* u_ahb.* u_reset.* g_cfg_stage* unmapped_done*}
  set registers {}
  foreach cell [get_cells -filter "is_sequential" $control_cells] {
    if {[get_property $cell ref_name] ni $macro_types} { dict set registers [get_full_name $cell] $cell }
  }
  set launch [get_pins -of_objects [get_cells -filter "is_sequential" $crossing_cells] -filter "direction == output"]
  foreach pin [get_fanout -from $launch -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && [get_property $cell ref_name] ni $macro_types} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set pins [get_pins -of_objects [dict values $registers] -filter "is_clock"]
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set pins [concat $pins [get_pins -of_objects $gates -filter "is_clock && direction == input"]]
  set_clock_uncertainty -setup [expr {20 + $control_margin}] $pins
  set_clock_uncertainty -setup [expr {60 + $control_margin}] [get_clocks clk_fab]
  puts "MARGIN setup $::setup_margin ps, $control_margin ps more at [llength $pins] control registers and on clk_fab"
}

# CELLS
# As in synthesis, but hold buffers (HB*) are free for repair. Flops and clock gates stay LVT.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
