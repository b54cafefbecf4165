source flow/openroad.tcl
source flow/top_backend.tcl
source flow/top_pins.tcl
set base $::env(BASE)
read_db $base/final.odb
read_top_corner_libs
set_layer_parasitics
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
if {![grt::have_routes]} {
  error "$base/final.odb holds no global routes"
}

# The base's cells and places, without fill
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Every edit is routed again incrementally, on the base's global routes and with the base's layers and
# adjustments; without them the router's layer assignment stopped on the routed base (an index out of range in
# assignEdge). The structural edits are made in the database before any parasitics exist, since the estimator
# refuses to repair after seeing nets change outside its own commands (EST-0104).
set_global_route_resources
global_route -start_incremental

# Revision B's exit: rec_out_* on the south edge 40% of the width further east, on the base's layer and pitch.
set rec_pins [port_names {rec_out_valid rec_out_data*}]
place_bus_pins $rec_pins south $bus_pin_layer [expr {round(($rec_centre + 0.4) * $width)}] 4

# spine, between the rows of partitions
set lower_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master && [$inst getOrient] eq "MX"} {
    set lower_top [expr {max($lower_top, [[$inst getBBox] yMax])}]
  }
}

# Each pin's port buffer moves into the spine straight above its pin, so that the bus runs east along the spine
# and drops across the lower partition on M7 (run r04). The stage-2 flops stay where they are, since their clock
# tree is frozen. The spine leg gets a repeater every 90 um, placed from the port buffer back to the source, and
# the port buffer drives the M7 leg and the pin's load as a BUFx12f.
set repeater_pitch 90.0
set repeater_cell BUFx6f_ASAP7_75t_L
set port_buffer_cell BUFx12f_ASAP7_75t_L
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set spine_y [expr {($lower_top + round(2 * $partition_halo * $dbu)) / double($dbu)}]
set moved {}
set bit 0
foreach name $rec_pins {
  set bterm [$block findBTerm $name]
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "$name is driven by [$buffer getName], not by a port buffer"
  }
  set feed [[$buffer findITerm A] getNet]
  set source [$feed getFirstOutput]
  if {$source eq "NULL"} {
    error "the input of [$buffer getName] has no driver"
  }
  lassign [$source getAvgXY] found source_x source_y
  set source_x [expr {$source_x / double($dbu)}]
  set source_y [expr {$source_y / double($dbu)}]
  $buffer swapMaster $port_buffer_master
  set x [expr {([[$bterm getBBox] xCenter] - [[$buffer getMaster] getWidth] / 2) / double($dbu)}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($spine_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend moved [$buffer getName]

  set length [expr {abs($x - $source_x) + abs($spine_y - $source_y)}]
  set count [expr {int($length / $repeater_pitch)}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set location [list [expr {$source_x + $fraction * ($x - $source_x)}] [expr {$source_y + $fraction * ($spine_y - $source_y)}]]
    set repeater [odb::dbInst_create $block $repeater_master rec_exit_${bit}_$index]
    set output [odb::dbNet_create $block rec_exit_${bit}_$index]
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $repeater setPlacementStatus PLACED
  }
  incr bit
}

set table [global_route_checked -end_incremental -congestion_report_file $out/congestion_edited.rpt]
proc read_rev_b_constraints {} {
  read_constraints eco/pce_top_rev_b_func.sdc
  unset_case_analysis [get_ports scan_en]
}
read_rev_b_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_rev_b_constraints
estimate_parasitics -global_routing
report_top_stage eco_edited

# Repair with the flavours of the base flow, SLVT only for setup. The setup margin is the one that the base's
# global route kept for extraction after detailed routing.
set eco_setup_margin 35
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells -quiet $dont_use]
set_dont_use $slvt_cells
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# Only new, resized and moved cells are legalized; the rest of the base stays where it is.
proc legalize_edits {} {
  global block start moved
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || $name in $moved} continue
    lassign [dict get $start $name] master location status
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      lappend fixed $inst
    }
  }
  legalize_around $fixed
}

# Two rounds, since legalization moves the new and resized cells off the spots that repair assumed.
foreach round {1 2} {
  if {$round > 1} {
    global_route -start_incremental
  }
  unset_dont_use $slvt_cells
  set_dont_use [get_lib_cells -quiet $dont_use]
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  legalize_edits
  set table [global_route_checked -end_incremental -congestion_report_file $out/congestion_eco.rpt]
  estimate_parasitics -global_routing
  report_top_stage eco_round_$round
}

# touched instances, and the nets whose wires go
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    dict set touched $name added
    continue
  }
  lassign [dict get $start $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    dict set touched $name resized
  } elseif {[$inst getLocation] ne $location} {
    dict set touched $name moved
  }
}
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set nets {}
dict for {name kind} $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $rec_pins {
  set net [[$block findBTerm $name] getNet]
  dict set nets [$net getName] $net
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set nets $name $net
  }
}
set rewired 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set counts {}
dict for {name kind} $touched {
  dict incr counts $kind
}
set report [open $out/eco.rpt w]
# The incremental global route has already dropped the wires of the nets that it routed again.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts $report "revision B: rec_out_* centred at [expr {$rec_centre + 0.4}] W; touched instances: $counts, removed $removed; wires removed here from $rewired nets; $unwired nets left without wires for the detailed router"
puts $report "\n$table"
close $report
write_db $out/groute.odb
