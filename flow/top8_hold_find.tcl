source flow/openroad.tcl
source flow/top_backend.tcl
# port budgets as signed off
set flow_port_margin 0
read_db $out/eco.odb
read_top_corner_libs
set_layer_parasitics

# Hold swaps after the ECO's new route: the routed ECO is extracted as sign-off extracts it, and the cells that
# close the hold misses that the new route left are chosen here and written to hold_swaps.tcl, which the final
# stage applies to a fresh copy of the database (extraction drops the router's patches). A swap moves a cell
# to a slower flavour of the same layout, so no wire changes. The scan inputs are timed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_flow_tree_constraints {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/eco.spef
  }
}
unset_case_analysis [get_ports scan_in*]

set hold_target 4.0
set setup_reserve 30.0
set swaps {}
proc setup_through {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -through $pin]
  if {![llength $paths]} {
    return 1e3
  }
  return [get_property [lindex $paths 0] slack]
}
for {set round 1} {$round <= 6} {incr round} {
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_target -group_path_count 10000 \
        -endpoint_path_count 1] {
      set outputs {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && ![get_property $pin is_hierarchical]
            && [get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $outputs]
    }
  }
  set changed 0
  foreach miss $misses {
    lassign $miss name slack outputs
    set done 0
    foreach output $outputs {
      set cell [get_cells -of_objects [get_pins $output]]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
      if {[setup_through [get_pins $output]] < $setup_reserve} continue
      set slower ${base}_ASAP7_75t_[dict get {L R SL L} $flavour]
      replace_cell $cell [lindex [get_lib_cells */$slower] 0]
      dict set swaps [get_full_name $cell] $slower
      incr changed
      set done 1
      break
    }
  }
  puts "hold swaps: round $round, [llength $misses] endpoints under $hold_target ps, $changed cells slower"
  if {!$changed} break
}

set hold_left {}
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 10000 \
      -endpoint_path_count 1] {
    lappend hold_left [get_full_name [get_property $path endpoint]]
  }
}
set hold_left [lsort -unique $hold_left]
set hold_worst [format "hold WNS %.1f ps at the fast corner, %.1f ps at the slow" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
set_case_analysis 0 [get_ports scan_in*]

set file [open $out/hold_swaps.tcl w]
puts $file "# Written by flow/top8_hold_find.tcl from the extracted routes of $out/eco.odb"
puts $file [list set hold_swaps $swaps]
puts $file [list set hold_swaps_left $hold_left]
puts $file [list set hold_swaps_worst [format "%s; setup WNS %.1f ps at the slow corner" $hold_worst \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]]
close $file
