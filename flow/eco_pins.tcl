# One corner alone, so that no figure mixes the slow and fast corners' delays.
set ::env(CORNERS) $::env(CORNER)
source flow/setup.tcl
open_stage $::env(DATABASE) 1
read_spef $::env(SPEF)

# PINS OF THE CHANGE LIST
set pins {}
foreach file $::env(CHANGES) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] eq "connect" && [lsearch -exact $pins [lindex $words 1]] < 0} {
      lappend pins [lindex $words 1]
    }
  }
  close $channel
}

# SLACK
set report [open $::env(REPORT) w]
puts $report "# pin net setup hold, ps, corner $::env(CORNER), mode $mode, [file tail $::env(DATABASE)] with $::env(SPEF)"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "no pin $name in [file tail $::env(DATABASE)]" }
  if {[get_property $pin direction] ne "input"} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  set figures {}
  foreach property {slack_max slack_min} {
    set value [get_property $pin $property]
    lappend figures [expr {abs($value) > 1e6 ? "-" : [format %.1f $value]}]
  }
  puts $report "$name $net [join $figures { }]"
}
close $report
