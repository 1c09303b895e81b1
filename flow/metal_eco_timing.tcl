source flow/setup.tcl
open_stage $::env(DATABASE) 1
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set report [open $::env(REPORT) w]
proc emit {text} {
  puts $text
  puts $::report $text
}

# Hold is kept 5 ps above the flow's repair margin of 10 ps, unless HOLD_MARGIN gives another.
# Sign-off's extraction reads hold on a new wire lower than ours (+8.7 against +11.2 ps on the
# 21 um wire into FAR_END's spare flop in release 1.2.1), and a spare may serve pins twice as
# far away, so twice that gap is kept.
set hold_margin 15
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} { set hold_margin $::env(HOLD_MARGIN) }

# A change must leave every touched path this much setup slack, and a hold spare goes only
# where setup exceeds its cost by as much.
set setup_margin 10

# PINS OF THE CHANGE LIST
set pins {}
foreach file $::env(CHANGES) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] in {connect disconnect} && [lsearch -exact $pins [lindex $words 1]] < 0} {
      lappend pins [lindex $words 1]
    }
  }
  close $channel
}

# SLACK THROUGH EACH PIN
# Setup is worst at the slow corner and hold at the fast one. A pin that no timed path
# passes, such as a spare input on its tie net, shows a dash. With BEFORE, the figures of the
# start database stand beside them.
proc slack_text {value} { expr {$value eq "" || abs($value) > 1e6 ? "-" : [format %.1f $value]} }
set before [dict create]
if {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""} {
  set channel [open $::env(BEFORE)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^  (\S+/\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name setup hold]} { dict set before $name [list $setup $hold] }
  }
  close $channel
}
emit "Slack through the pins of the change list in mode $mode, [file tail $::env(DATABASE)] with [file tail $::env(SPEF)], ps"
if {[dict size $before] > 0} {
  emit [format "  %-70s %17s %17s" pin "setup before/after" "hold before/after"]
} else {
  emit [format "  %-70s %8s %8s" pin setup hold]
}
set worst_setup ""
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set setup ""
    set hold ""
  } else {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {abs($setup) < 1e6 && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
  }
  if {[dict size $before] > 0} {
    lassign [expr {[dict exists $before $name] ? [dict get $before $name] : {- -}}] setup_before hold_before
    emit [format "  %-70s %8s/%-8s %8s/%-8s" $name $setup_before [slack_text $setup] $hold_before [slack_text $hold]]
  } else {
    emit [format "  %-70s %8s %8s" $name [slack_text $setup] [slack_text $hold]]
  }
}

# HOLD MISSES
# Every end that a touched path reaches under the margin, with its worst hold slack.
set through [get_pins -quiet $pins]
set misses [dict create]
if {[llength $through] > 0} {
  foreach path [find_timing_paths -path_delay min -through $through -slack_max [expr {$hold_margin - 1e-6}] \
                   -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $misses $end] || $slack < [dict get $misses $end]} { dict set misses $end $slack }
  }
}
emit "\nEnds of touched paths under the hold margin of $hold_margin ps: [dict size $misses]"
dict for {end slack} $misses { emit [format "  %-70s %8.1f" $end $slack] }
emit "Worst setup slack through the change: [slack_text $worst_setup]"

# Ends mended in earlier rounds, with the slack that the repair left them.
if {[info exists ::env(MEND)] && [file exists $::env(MEND)]} {
  set channel [open $::env(MEND)]
  set ends {}
  foreach {- end} [regexp -all -inline -line {^# hold of round \d+ at (\S+?),} [read $channel]] { lappend ends $end }
  close $channel
  if {[llength $ends] > 0} {
    emit [format "Ends of the hold repair\n  %-70s %8s %8s" end setup hold]
    foreach end [lsort -unique $ends] {
      set pin [get_pins $end]
      emit [format "  %-70s %8s %8s" $end [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
    }
  }
}

# HOLD REPAIR
# A miss is mended on the short path's own branch: a spare buffer or delay cell goes in front of
# the first pin of that path which the list connects, so that the long paths into the same end
# keep their setup. A pin takes the spare only where the setup slack through it exceeds the
# spare's cost and the setup margin, and the end itself comes last, on the same terms. The lines
# go into the change list, and the next round applies them on the start database.
# Each kind's cost is its series cost at SS in flow/series_cost.txt, of the costlier flavour.
set spare_cost {buf 0 delay 0}
set channel [open flow/series_cost.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(BUFx4|HB4xp67)_ASAP7_75t_\w+\s+\w+\s+([\d.]+)} $line -> cell cost]} {
    set kind [expr {$cell eq "BUFx4" ? "buf" : "delay"}]
    if {$cost > [dict get $spare_cost $kind]} { dict set spare_cost $kind $cost }
  }
}
close $channel
dict for {kind cost} $spare_cost {
  if {$cost == 0} { error "metal ECO: flow/series_cost.txt gives no cost for the spare $kind" }
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} { source $::env(CASE) }
set connected {}
foreach file $::env(CHANGES) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] eq "connect"} { lappend connected [lindex $words 1] }
  }
  close $channel
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[info exists ::env(MEND)] && $::env(MEND) ne "" && [dict size $misses] > 0} {
  set mended ""
  if {[file exists $::env(MEND)]} {
    set channel [open $::env(MEND)]
    set mended [read $channel]
    close $channel
  }
  set busy [regexp -all -inline {spare_r\d\d_c\d\d_\w+} $mended]
  set index [regexp -all {net eco_hold_} $mended]
  set round $::env(ROUND)
  set done [regexp -all -inline [format {# hold of round %d at ([^,\s]+)} $round] $mended]
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_r(\d\d)_c(\d\d)_(delay|buf)$} $name -> row column kind]} continue
    if {$name in $busy} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
    set tied 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match spare_r${row}_c${column}_tie* [[$iterm getInst] getName]]} { set tied 1 }
    }
    if {!$tied} continue
    lappend free [list $name $kind {*}[centre_of $inst]]
  }

  set channel [open $::env(MEND) a]
  dict for {end slack} $misses {
    if {$end in $done} continue
    if {[string first / $end] < 0} { error "metal ECO: the hold miss at $end is at a port, which no spare can mend" }

    # Pins of the short path that the list connects, from its launch on, then the end.
    set path [find_timing_paths -path_delay min -through $through -to [get_pins $end] -group_path_count 1 -endpoint_path_count 1]
    set places {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name ne $end && $name in $connected && [get_property [get_property $point pin] direction] eq "input"} {
        lappend places $name
      }
    }
    lappend places $end

    # A delay cell mends more hold, but a buffer comes first where setup is short or the miss narrow.
    set choice ""
    foreach place $places {
      set setup_there [get_property [get_pins $place] slack_max]
      set kinds [expr {$setup_there < 150 || $hold_margin - $slack < 5 ? {buf delay} : {delay buf}}]
      foreach kind $kinds {
        if {$setup_there > [dict get $spare_cost $kind] + $setup_margin} {
          set choice [list $place $kind $setup_there]
          break
        }
      }
      if {$choice ne ""} break
      emit [format "  %s can't take a spare: setup slack %.1f ps" $place $setup_there]
    }
    if {$choice eq ""} { error "metal ECO: no pin on the short path into $end has the setup slack for a spare" }
    lassign $choice place kind setup_there

    lassign [regexp -inline {^(.*)/([^/]+)$} $place] - inst_name pin_name
    set inst [$block findInst $inst_name]
    lassign [centre_of $inst] x y
    set best ""
    foreach candidate $free {
      lassign $candidate name candidate_kind cx cy
      if {$candidate_kind ne $kind} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
    }
    if {$best eq ""} { error "metal ECO: no free spare $kind is left for the hold miss at $end" }
    lassign $best spare distance
    set free [lsearch -all -inline -not -exact -index 0 $free $spare]
    set net [[[$inst findITerm $pin_name] getNet] getName]
    set new_net eco_hold_$index
    incr index
    puts $channel "# hold of round $round at $end, [format %.1f $slack] ps in mode $mode, $kind in front of $place\
      ([format %.1f $setup_there] ps setup), spare [format %.1f [expr {$distance / double($dbu)}]] um away"
    puts $channel "take $spare"
    puts $channel "disconnect $spare/A"
    puts $channel "connect $spare/A [string map {\\ {}} $net]"
    puts $channel "net $new_net"
    puts $channel "connect $spare/Y $new_net"
    puts $channel "disconnect $place"
    puts $channel "connect $place $new_net"
    emit "Hold repair: $spare ($kind) in front of $place for the miss at $end"
  }
  close $channel
}
if {[info exists ::env(MEND)] && $::env(MEND) ne "" && $worst_setup ne "" && $worst_setup < $setup_margin} {
  emit "REFUSED setup: a touched path keeps [format %.1f $worst_setup] ps in mode $mode, under the margin of $setup_margin ps"
  close $report
  error "metal ECO refused the change: a touched path keeps [format %.1f $worst_setup] ps of setup in mode $mode"
}
close $report
