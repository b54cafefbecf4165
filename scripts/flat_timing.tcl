# Worst setup and hold of pce_top with its partitions flat, one mode and one corner; run in sta.
set check flat_timing
source scripts/flat_view.tcl

set setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# port paths by interface, each way
set interfaces {
  "in_* inputs" {-from {in_valid in_data* in_type* in_beam*}}
  "in_ready output" {-to {in_ready}}
  "out_* outputs" {-to {out_valid out_data* out_type* out_beam* out_last}}
  "out_ready input" {-from {out_ready}}
  "rec_in_* inputs" {-from {rec_in_valid rec_in_data*}}
  "rec_out_* outputs" {-to {rec_out_valid rec_out_data*}}
}
set handle [open $report a]
puts $handle "\nPort paths, worst slack by interface ($label)"
foreach {name selection} $interfaces {
  lassign $selection direction patterns
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "FAIL $check $label: no port matches $patterns"
    exit 1
  }
  set line [format "  %-18s" $name]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side $direction $ports -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "FAIL $check $label: no $side path for $name"
      exit 1
    }
    set path [lindex $paths 0]
    append line [format "  %s %7.1f ps (%s)" [dict get {max setup min hold} $side] [get_property $path slack] \
      [get_full_name [expr {$direction eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]]]
  }
  puts $handle $line
  puts "note: port paths $label:$line"
}
close $handle
foreach {name selection} $interfaces {
  lassign $selection direction patterns
  report_checks -path_delay max $direction [get_ports $patterns] -digits 1 >> $report
}

# Every output port meets the kit's maximum transition (default_max_transition, 320 ps at SS) with the SDC's
# load; sign-off's electrical check does not judge a port pin.
set port_slew_limit 320.0
set slow_ports {}
set slews {}
if {$corner eq "slow"} {
  foreach port [get_ports -filter "direction == output" *] {
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    lappend slews [list [get_full_name $port] $slew]
    if {$slew > $port_slew_limit} {
      lappend slow_ports [get_full_name $port]
    }
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  set handle [open $report a]
  puts $handle "\nOutput port slew, worst five of [llength $slews] (limit $port_slew_limit ps)"
  foreach entry [lrange $slews 0 4] {
    puts $handle [format "  %-24s %6.1f ps" {*}$entry]
  }
  close $handle
  puts [format "note: output port slew $label: worst %.1f ps at %s, %d of %d over %.0f ps" [lindex $slews 0 1] \
    [lindex $slews 0 0] [llength $slow_ports] [llength $slews] $port_slew_limit]
}

# Every cell pin of both levels, flat, meets the same limit. The top's sign-off reads the partitions through their
# timing views, which set no limit on their pins, so a long top net into a partition shows only here.
set slow_pins {}
if {$corner eq "slow"} {
  set_max_transition $port_slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set violated [regexp -all -line {\(VIOLATED\)} $text]
  set parsed 0
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
    incr parsed
    if {![llength [get_ports -quiet $name]] && ![dict exists $slow_pins $name]} {
      dict set slow_pins $name $slew
    }
  }
  if {$parsed != $violated} {
    puts "FAIL $check $label: $violated slew violations reported, $parsed of them parsed"
    exit 1
  }
  set handle [open $report a]
  puts $handle "\nCell pins over the slew limit ($port_slew_limit ps): [dict size $slow_pins]"
  dict for {name slew} $slow_pins {
    puts $handle [format "  %-48s %6.1f ps" $name $slew]
  }
  close $handle
  puts "note: cell pin slew $label: [dict size $slow_pins] pins over $port_slew_limit ps\
    ([join [lmap {name slew} [lrange $slow_pins 0 9] {format "%s %.1f ps" $name $slew}] {, }])"
}

set verdict [expr {$setup >= 0 && $hold >= 0 && [llength $slow_ports] == 0 && [dict size $slow_pins] == 0 ? "PASS" : "FAIL"}]
puts [format "%s flat_timing %s: %d output ports and %d cell pins over the slew limit, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d partitions flat (%s)" \
  $verdict $label [llength $slow_ports] [dict size $slow_pins] $setup $setup_total $hold $hold_total [llength $beams] $report]
if {$verdict eq "FAIL"} {
  exit 1
}
