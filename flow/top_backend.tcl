# Shared steps of the top's stages from the clock tree on
source flow/backend.tcl

# Setup at the slow corner, hold at both, each with the partition's view of that corner
proc read_top_corner_libs {} {
  global macro_lib block_views
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    foreach lib [concat [cell_libs $kit {LVT RVT SLVT}] [list $macro_lib [dict get $block_views $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
}

# The functional SDC, with the scan enable left free. Held at 0, it would hide every scan path from hold repair
# and its own fan-out from electrical repair; sign-off holds it in each mode. Test mode stays off, since with it
# free the reset ports would reach every register around the synchronizers.
proc read_flow_constraints {} {
  global design
  read_constraints constraints/${design}_func.sdc
  unset_case_analysis [get_ports scan_en]
}

# Once the trees stand, the SDC is read again so that port budgets count from the registers' mean arrival.
proc read_flow_tree_constraints {parasitics} {
  read_flow_constraints
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  read_flow_constraints
  uplevel #0 $parasitics
}

# The partition's own clock insertion at a corner, from its timing view (max_clock_tree_path, rise)
proc view_insertion {corner} {
  global block_views
  set file [open [dict get $block_views $corner]]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in [dict get $block_views $corner]"
  }
  return $value
}

# The spine's lower and upper edge and the channels between the partitions of each row, in um, measured from
# the partitions' outlines
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc spine_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {[[$block getDieArea] yCenter]}]
  set bottom 0
  set top [[$block getDieArea] yMax]
  foreach box [partition_boxes] {
    if {[$box yMin] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  return [list [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}

proc channel_boxes {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channels {}
  foreach west [partition_boxes] {
    set nearest ""
    foreach east [partition_boxes] {
      if {[$east yMin] == [$west yMin] && [$east xMin] > [$west xMax]
          && ($nearest eq "" || [$east xMin] < [$nearest xMin])} {
        set nearest $east
      }
    }
    if {$nearest ne ""} {
      lappend channels [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
        [expr {[$nearest xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
    }
  }
  return $channels
}

# The global router's layers and capacities, for every route of the top, incremental ones on a routed database
# too: an incremental start needs the resources of the route that it continues, or layer assignment fails (an
# index out of range in assignEdge, seen in revision B). M7 is open over the partitions and M8 has no capacity,
# which the table must show unused.
proc set_global_route_resources {} {
  global global_route_layers routing_layers global_route_adjustment
  set_routing_layers -signal [join $global_route_layers -] -clock M4-M6
  set_global_routing_layer_adjustment [join $routing_layers -] $global_route_adjustment
  # M7 holds back less: over the partitions it is the only layer, and with a quarter of it held back the
  # recording nets nearest the west channel turned off it into the channel, across edges of no capacity.
  set_global_routing_layer_adjustment [lindex $routing_layers end] 0.10
  set_global_routing_layer_adjustment [lindex $global_route_layers end] 1.0
  # No cell stands in a channel between partitions, so a net that runs along one has no repeater for its whole
  # length. In r09 the recording inputs and the scan inputs that took the west channel ran 130 um on M3 (36 ohm/um
  # in the kit's RC against 19 on M5 and 13 on M7) and reached their first load with up to 420 ps of slew. M2 to
  # M4 are closed in the channels, so such nets run on M5 to M7 there. The closed box reaches 1.2 um into the
  # partitions on each side (about two of the router's 0.57 um cells, over the partitions' own obstruction of M1
  # to M6): the router reduces only the cells that lie wholly inside a box, and in r13's first global route 54
  # recording outputs still ran down the channels' edge cells on M3, up to 291 ps of slew at the estimate.
  # In the lower row the channels carry no bus at all, only the test pins' nets, which rise from the south edge:
  # their M5 is closed too, so that the recording outputs near a channel cross the partition on M7 straight
  # to their pins. In r12, 57 of them ran down the west channel on M5, two with a detour of 28 to 56 um along the
  # spine or the die's south margin, and reached their pins with 321 and 366 ps of slew; the same global route
  # with M5 closed there sent none of them down a channel (r13). Only a full closure is set: a region
  # adjustment of 0.8 on M5, over the layer's own 0.25, gave the router 22 times the layer's resources.
  # The upper row's channels keep M5, which the clocks take from their north pins to the spine.
  set middle [expr {[[[ord::get_db_block] getDieArea] yCenter] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box [channel_boxes] {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - 1.2}] $y0 [expr {$x1 + 1.2}] $y1]
    set layers [expr {$y1 < $middle ? {M2 M3 M4 M5} : {M2 M3 M4}}]
    foreach layer $layers {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
  }
}

# The partitions' abstracts hold M1 to M6 as obstruction, so a top wire on M7 over a partition can change layer
# only outside it. In r11 the recording inputs filled the channel's own M5 and M7 tracks, and two of them, on
# the last M7 tracks inside u_beam[0]'s east edge (0.04 and 0.11 um in), turned onto M6 there towards the
# channel: their vias landed on the partition's M6 supply straps where these end at its edge, and the detailed
# router kept both shorts from its 7th pass to its 30th. Ten M7 tracks inside each side edge of every partition
# are therefore closed to the top's routing, so that the nearest M7 wire inside a partition lies 0.64 um from its
# edge and runs on into the spine. Runs once a database: a routed one already holds the strips.
proc block_partition_side_edges {} {
  global partition_edge_tracks
  set block [ord::get_db_block]
  set layer [[$block getDataBase] getTech]
  set layer [$layer findLayer M7]
  set width [expr {$partition_edge_tracks * [$layer getPitch]}]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      return
    }
  }
  foreach box [partition_boxes] {
    foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $width}] [expr {[$box xMax] - $width}] [$box xMax]] {
      odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
    }
  }
}

proc global_route_checked {args} {
  set_global_route_resources
  utl::teeStringBegin
  set status [catch {global_route -verbose {*}$args} result]
  set text [utl::teeStringEnd]
  if {$status} {
    error $result
  }
  if {![regexp {Final congestion report:.*?\n(Layer.*?\nTotal[^\n]*?)\n} $text -> table]
      || ![regexp -line {^Total\s+.*\s(\d+)\s*$} $table -> overflow]
      || ![regexp -line {^M8\s+\d+\s+(\d+)\s} $table -> m8_demand]} {
    error "no congestion table in the router's output"
  }
  if {$overflow != 0 || $m8_demand != 0} {
    error "global route: overflow $overflow, M8 demand $m8_demand"
  }
  return $table
}

# Legalizes the design with the given placed instances locked, so that only the others move
proc legalize_around {fixed} {
  set locked {}
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  run_clean check_placement -verbose
}

# slack, clock trees, port registers, partition clock pins and cells of a stage
proc report_top_stage {stage} {
  global out dbu block_master
  set block [ord::get_db_block]
  set report [open $out/$stage.rpt w]

  # slack
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # worst setup slack at the ports, by interface
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    set key "[lindex [split $name _] 0]_* $direction"
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  puts $report "port setup slack: [join [lmap {key slack} [lsort -stride 2 $slacks] {format "%s %+.1f ps" $key $slack}] {, }]"

  # register latencies by clock and corner, and the port registers' offsets from the mean
  set ports [port_registers]
  set means {}
  foreach clock {clk_core clk_rec} {
    lassign [::clock_arrival::measure $clock] name latencies clock_means
    dict set means $clock $clock_means
    foreach corner [dict keys $clock_means] {
      set mean [dict get $clock_means $corner]
      set low 1.0
      set high -1.0
      set count 0
      set port_offset 0.0
      set port_worst ""
      dict for {pin corners} $latencies {
        set latency [dict get $corners $corner]
        set low [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {$inst in $ports} {
          incr count
          if {abs($latency - $mean) > abs($port_offset)} {
            set port_offset [expr {$latency - $mean}]
            set port_worst $inst
          }
        }
      }
      puts $report [format "%s %s corner: register clock latency %.1f to %.1f ps, mean %.1f ps; %d port registers, worst %+.1f ps from the mean (%s)" \
        $clock $corner [sta::time_sta_ui $low] [sta::time_sta_ui $high] [sta::time_sta_ui $mean] $count \
        [sta::time_sta_ui $port_offset] $port_worst]
    }
  }

  # The partitions' registers see the pin's arrival plus the view's own insertion.
  set insertion [view_insertion slow]
  set pin_arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $block_master" *] -filter "name == clk_core"] {
    lappend pin_arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set pin_arrivals [lsort -real -index 0 $pin_arrivals]
  set register_arrivals {}
  lassign [::clock_arrival::measure clk_core] name latencies clock_means
  dict for {pin corners} $latencies {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  puts $report [format "partition clock pins, late arrival at the slow corner: %.1f ps (%s) to %.1f ps (%s); with the view's %.1f ps of insertion %.1f to %.1f ps, against the top registers' mean %.1f ps" \
    {*}[lindex $pin_arrivals 0] {*}[lindex $pin_arrivals end] $insertion \
    [expr {[lindex $pin_arrivals 0 0] + $insertion}] [expr {[lindex $pin_arrivals end 0] + $insertion}] $register_mean]

  # clock slew, worst over the corners loaded
  foreach port {clk_core clk_rec} {
    set slews {}
    foreach name [clock_network_pins $port] {
      lappend slews [list [get_property [get_pins $name] slew_max] $name]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    puts $report "$port network slew, worst pins:"
    foreach entry [lrange $slews 0 2] {
      puts $report [format "  %.1f ps %s" {*}$entry]
    }
  }

  # cells
  set cells 0
  set area 0.0
  set slvt 0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    foreach prefix {clkbuf clkdelay clkload hold} {
      if {[string match ${prefix}* [$inst getName]]} {
        dict incr counts $prefix
      }
    }
  }
  puts $report [format "cells %d, area %.1f um2, SLVT %.1f%%, added: %s" $cells $area [expr {100.0 * $slvt / $cells}] $counts]
  close $report

  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $out/$stage.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $out/$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out/$stage.rpt
  report_checks -path_delay min -scenes fast -group_path_count 2 -digits 1 >> $out/$stage.rpt
  report_clock_skew -scenes slow >> $out/$stage.rpt
  report_clock_skew -hold -scenes fast >> $out/$stage.rpt
}

# Every partition input whose slew at the global routes' estimate is over the limit gets a BUFx4 halfway along
# its net, in the spine; such a net must run from one driver to that one pin. The estimate reads high on these
# nets (566 ps where extraction read 342 in r13), so the limit itself is the target.
proc buffer_partition_inputs {target} {
  global partition_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [spine_edges] spine_bottom spine_top
  set inset [expr {$partition_halo + 1.0}]
  set added {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $target} continue
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers $other }
      }
      if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "[$inst getName]/[$mterm getName]: [format %.0f $slew] ps on net [$net getName], which is not one driver to one pin"
      }
      set from [[lindex $drivers 0] getBBox]
      set to [$iterm getBBox]
      set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $dbu}]
      set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $dbu}]
      set y [expr {min(max($y, $spine_bottom + $inset), $spine_top - $inset)}]
      set name [regsub -all {\W} "[$inst getName]_[$mterm getName]_repeater" _]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location "$x $y" -buffer_name $name
      lappend added "[$inst getName]/[$mterm getName] [format %.0f $slew] ps"
    }
  }
  puts "partition inputs over [format %.0f $target] ps at the estimate, each with a buffer halfway: [llength $added] ([join $added {, }])"
  return $added
}
