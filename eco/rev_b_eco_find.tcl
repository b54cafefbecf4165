# Revision B's first half of the post-route ECO: the base's (flow/top_eco_find.tcl: hold and slew swaps on the
# extracted routes), on revision B's routes with the nets that share their name with an instance named apart
# (eco/rev_b_names.tcl), and then setup swaps, which the base needed none of.
# The recording exit's new repeater chains, read with their wires, missed revision B's 500 ps output budget by up
# to 24.7 ps at the slow corner (rec_out_data[82]), where the ECO's global route estimate had +37.5 ps.
# Setup: each endpoint under eco_setup_target at the slow corner has one cell of its worst path moved to the next
# faster flavour of the same layout (R to L, L to SL), from the endpoint back to the launch flop, while the hold
# slack through the cell's output keeps eco_hold_reserve at both corners; a swap moves no pin and no wire. The
# edits are added to those of the base's script and written again to eco_edits.tcl.
source flow/openroad.tcl
source eco/rev_b_names.tcl
source flow/top_eco_find.tcl

set eco_setup_target 20.0
set eco_hold_reserve 10.0
proc hold_through {pin} {
  set worst 1e3
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -scenes $corner -through $pin]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}
set setup_left {}
for {set round 1} {$round <= 8} {incr round} {
  # The paths are read out before any other query, which would free them.
  set misses {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_target \
      -group_path_count 100000 -endpoint_path_count 1] {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set point_pin [get_property $point pin]
      if {![get_property $point_pin is_port] && ![get_property $point_pin is_hierarchical]
          && [get_property $point_pin direction] eq "output"} {
        lappend cells [get_full_name $point_pin]
      }
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  if {![llength $misses]} break
  set changed 0
  foreach miss $misses {
    lassign $miss name slack outputs
    if {$name in $setup_left} continue
    set done 0
    foreach output $outputs {
      set cell [get_cells -of_objects [get_pins $output]]
      if {[get_property $cell ref_name] eq $block_master} continue
      set faster [flavour_step [get_property $cell ref_name] 1]
      if {$faster eq "" || [hold_through [get_pins $output]] < $eco_hold_reserve} continue
      swap_cell $cell $faster
      incr changed
      set done 1
      break
    }
    if {!$done} {
      lappend setup_left $name
      puts "eco: setup $name [format %+.1f $slack] ps at slow: no cell left to speed up"
    }
  }
  puts "eco: setup round $round, [llength $misses] endpoints short, $changed cells moved to a faster flavour"
  if {!$changed} break
}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_target \
    -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {$name ni $setup_left} {
    lappend setup_left $name
    puts "eco: setup $name [format %+.1f [get_property $path slack]] ps at slow: left after the last round"
  }
}

set worst [format "setup WNS %.1f ps at the slow corner; hold WNS %.1f ps at the fast corner, %.1f ps at the slow" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
set file [open $out/eco_edits.tcl w]
puts $file "# Written by eco/rev_b_eco_find.tcl (flow/top_eco_find.tcl, then setup swaps) from the extracted routes of\
  $out/route.odb"
puts $file [list set swaps $swaps]
puts $file [list set hold_left $hold_left]
puts $file [list set slew_left $slew_left]
puts $file [list set port_slews $port_slews]
puts $file [list set setup_left $setup_left]
puts $file [list set worst $worst]
close $file
puts "eco: [dict size $swaps] cells to swap; [llength $hold_left] hold endpoints, [llength $setup_left] setup endpoints\
  and [llength $slew_left] slew pins left"
puts $worst
