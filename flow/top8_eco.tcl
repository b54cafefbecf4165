# pce_top8 post-route ECO: the six-beam top's flavour swaps, then the edits that need a cell added or moved,
# routed again where they changed a net
source flow/top_eco.tcl

# port budgets as signed off
set flow_port_margin 0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_top_corner_libs
set_layer_parasitics
# The swaps above keep every wire, so the extraction of the routes still holds.
read_flow_tree_constraints {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/route.spef
  }
}
if {![grt::have_routes]} {
  error "$out/route.odb holds no global routes"
}

# cells and places before the edits
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set log {}

proc worst_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner {*}$args]
  if {![llength $paths]} {
    return 1e3
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup: the cells of each path under the target move to SLVT, from the endpoint back, while the hold slack
# through each stays above the reserve. The targets here allow for the routing of every net again below, which
# moved slack by up to 7 ps in an earlier top.
set setup_target 10.0
set hold_reserve 10.0
set slvt_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin is_hierarchical]
          || [get_property $pin direction] ne "output"} continue
      lappend candidates [get_full_name $pin]
    }
  }
  set changed 0
  foreach name [lsort -unique $candidates] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $block_master || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
    if {[worst_slack min fast -through $pin] < $hold_reserve
        || [worst_slack min slow -through $pin] < $hold_reserve} continue
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    incr changed
  }
  incr slvt_swaps $changed
  puts [format "eco8: setup round %d, %d cells to SLVT, setup WNS %.1f ps" $round $changed \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  if {!$changed} break
}

# Incremental global routing over the edits below, with the layers and adjustments of the flow
set_global_route_resources
global_route -start_incremental

# Slew: a port net whose receiver lies far along the spine from its pin runs that far on the lower layers at the
# port's drive (r17: rec_in_data[214] ran 63 um on M4 along the north edge to a buffer 55 um west of its pin, and
# reached 377 ps). Such a receiver moves into the spine straight in line with its pin, so that the port net drops
# on M7 and the strong buffer drives the spine leg. A long net between two cells gets a repeater half way.
set slew_limit 320.0
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set text [sta::redirect_string_end]
lassign [lmap edge [spine_edges] {expr {round($edge * $dbu)}}] spine_bottom spine_top
set moved {}
set repeaters 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  if {[llength [get_ports -quiet $name]] || ![llength [get_pins -quiet $name]]} continue
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  set sink [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set box [[lindex $bterms 0] getBBox]
    set y [expr {[$box yCenter] > $spine_top ? $spine_top - 2 * [[$sink getMaster] getHeight] : $spine_bottom}]
    $sink setLocation [$box xCenter] $y
    lappend moved [$sink getName]
    lappend log "moved [$sink getName] under [[lindex $bterms 0] getName]"
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set from [$driver getLocation]
    set to [$sink getLocation]
    set x [expr {([lindex $from 0] + [lindex $to 0]) / 2}]
    set y [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco8_repeater_$repeaters \
      -net_name eco8_repeater_net_$repeaters
    lappend log "repeater eco8_repeater_$repeaters before $name"
    incr repeaters
  }
}
set_max_transition $slew_limit [current_design]

# Clock slew: sign-off reads the slew at every register clock pin at the typical corner against 60 ps. On r17's
# ECO'd layout 32 pins were over it and 265 over 50 ps, all on leaf nets of 40 to 100 um (queue entries' gated
# clocks along the spine, leaves of clk_core) whose driver slew was 16 to 31 ps: the wire made the rest, and the
# slow corner read only 5 to 20% more than the typical. A leaf whose worst pin reads over the threshold at the
# slow corner here is cut along its long side into groups of pins at most 30 um long; its driver keeps the group
# nearest to it and a copy of the driver at each other group's centre, on the same input net, drives that group:
# the same number of stages, each wire at most about 30 um long.
set clock_slew_split 45.0
set clock_group_span 30.0
set clones 0
set split_nets 0
set split {}
foreach port {clk_core clk_rec} {
  foreach name [clock_network_pins $port] {
    if {![llength [get_pins -quiet $name]] || [get_property [get_pins $name] direction] ne "input"
        || [get_property [get_pins $name] slew_max] <= $clock_slew_split} continue
    set iterm [[inst_of [file dirname $name]] findITerm [file tail $name]]
    set net [$iterm getNet]
    if {[lsearch -exact $split $net] < 0} {
      lappend split $net
    }
  }
}
foreach net $split {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  set inputs {}
  if {$inst ne ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] != 1 || [llength $loads] < 2} {
    lappend log "clock net [$net getName] left as it is: driver [expr {$inst eq "" ? "a port" : [[$inst getMaster] getName]}], [llength $loads] loads"
    continue
  }
  set places {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend places [list $iterm [$box xCenter] [$box yCenter]]
  }
  set xs [lsort -integer [lmap place $places {lindex $place 1}]]
  set ys [lsort -integer [lmap place $places {lindex $place 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  # groups of pins in a row along the long side, each at most clock_group_span long
  set groups {}
  set group {}
  foreach place [lsort -integer -index $axis $places] {
    if {[llength $group] && [lindex $place $axis] - [lindex $group 0 $axis] > $clock_group_span * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $place
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    lappend log "clock net [$net getName] left as it is: its pins lie within $clock_group_span um"
    continue
  }
  # the driver keeps the group nearest to it; a copy of it at each other group's centre drives that group
  set where [$inst getLocation]
  set keep 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach place [lindex $groups $index] {
      set distance [expr {abs([lindex $place 1] - [lindex $where 0]) + abs([lindex $place 2] - [lindex $where 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set keep $index
      }
    }
  }
  set master [$inst getMaster]
  set names {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $keep} continue
    set far [lindex $groups $index]
    set sx 0
    set sy 0
    foreach place $far {
      incr sx [lindex $place 1]
      incr sy [lindex $place 2]
    }
    set clone [odb::dbInst_create $block $master eco8_clock_clone_$clones]
    set clone_net [odb::dbNet_create $block eco8_clock_net_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    foreach place $far {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$sx / [llength $far] - [$master getWidth] / 2}] \
      [expr {$sy / [llength $far] - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    lappend names "eco8_clock_clone_$clones ([llength $far])"
    incr clones
  }
  lappend log "clock net [$net getName] ([$master getName], [llength $loads] pins over [format %.1f [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]] um) split: [llength [lindex $groups $keep]] pins kept by [$inst getName], [join $names {, }]"
  incr split_nets
}

# Hold: a delay cell in front of each endpoint under the target at either corner, the scan inputs included, which
# the functional SDC holds at 0 and sign-off's shift mode times (r17: scan_in[8] -27.5 ps at TT). Delays are the
# fast corner's, first as estimated and then as measured; setup at a data pin keeps the reserve.
unset_case_analysis [get_ports scan_in*]
set hold_target 8.0
set setup_reserve 20.0
set delay_cells {HB4xp67_ASAP7_75t_L {30 55} HB3xp67_ASAP7_75t_L {22 40} HB2xp67_ASAP7_75t_L {16 29}
  HB1xp67_ASAP7_75t_L {11 19} BUFx2_ASAP7_75t_L {6 12}}
set delays 0
set hold_left {}
for {set round 1} {$round <= 4} {incr round} {
  set misses {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_target -group_path_count 10000 \
        -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  set added 0
  dict for {name slack} $misses {
    if {[llength [get_ports -quiet $name]]} {
      if {$name ni $hold_left} {
        lappend hold_left $name
      }
      continue
    }
    set need [expr {$hold_target - $slack}]
    foreach {cell delay} $delay_cells {
      lassign $delay fast slow
      if {$fast <= $need + 3} break
    }
    set pin [get_pins $name]
    set data_pin [expr {[lindex [split $name /] end] ne "SI"}]
    if {$data_pin && [worst_slack max slow -through $pin] < $slow + $setup_reserve} {
      if {$name ni $hold_left} {
        lappend hold_left $name
      }
      continue
    }
    set iterm [[inst_of [file dirname $name]] findITerm [file tail $name]]
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name eco8_delay_$delays -net_name eco8_delay_net_$delays
    lappend log "delay eco8_delay_$delays $cell before $name ([format %+.1f $slack] ps)"
    incr delays
    incr added
  }
  puts "eco8: hold round $round, [dict size $misses] endpoints short, $added delay cells"
  if {!$added} break
}
set_case_analysis 0 [get_ports scan_in*]

# Only the new and moved cells are legalized; the rest stays where it was routed.
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getName] ni $moved} {
    lappend fixed $inst
  }
}
legalize_around $fixed
set table [global_route_checked -end_incremental -congestion_report_file $out/congestion_eco.rpt]
global_connect

# The detailed router routes the whole top again from the global routes, as in revision B's route: every
# incremental route of an ECO on these tops has stopped with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch, three times in r15 and twice in r17, each time on another pin.
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set_thread_count 12
set_routing_layers -signal [join $routing_layers -] -clock M4-M6
utl::teeStringBegin
set status [catch {detailed_route -output_drc $out/eco_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 30 \
  -verbose 1} result]
set text [utl::teeStringEnd]
if {$status} {
  error $result
}
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts] || [lindex $counts end] != 0} {
  error "eco8: detailed route left violations ([lindex $counts end])"
}
if {![design_is_routed]} {
  error "eco8: nets left unrouted"
}
if {[check_antennas -report_file $out/eco_antenna.rpt]} {
  error "eco8: antenna violations, see $out/eco_antenna.rpt"
}

set touched {}
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {[lindex $entry 0] ne [[$inst getMaster] getName]} {
    dict incr touched swapped
  } elseif {[lindex $entry 1] ne [$inst getLocation]} {
    dict incr touched moved
  }
}
dict set touched added [expr {[llength [$block getInsts]] - [dict size $start]}]
set report [open $out/post_route_eco.rpt a]
puts $report "edits with cells added or moved: $slvt_swaps cells to SLVT for setup, [llength $moved] port receivers moved, $repeaters repeaters, $split_nets clock leaves split by $clones driver copies, $delays delay cells; touched instances after the flavour swaps: $touched"
puts $report "hold endpoints left to these edits: [llength $hold_left] ([join $hold_left {, }])"
puts $report "detailed route of all $rewired nets again: [lindex $counts end] violations after the last iteration"
puts $report [join $log \n]
puts $report "\n$table"
close $report
write_db $out/eco.odb
