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
# ECO'd layout 32 pins were over it and 265 over 50 ps, all on leaves of 40 to 100 um whose driver slew was 16 to
# 31 ps: the wire made the rest, and the slow corner read only 5 to 20% more than the typical. The queue entries'
# gated leaves along the spine had their driver at one end of a 50 um row of pins (net7314: a BUFx10 at x 687,
# its 13 pins from x 634 to 685); the leaves of clk_core had theirs near the middle of 70 to 100 um. A leaf whose
# pins are all clock pins of registers or clock gates, and whose worst pin reads over the threshold at the slow
# corner here, gets its driver moved to the middle of its pins where it stands in the outer quarters of their
# span. Where it stands in the middle already (the leaves of clk_core), or where the net into it comes from a
# delay cell, which could not drive the longer wire, the driver becomes the strongest buffer of the kit,
# BUFx16f in SLVT. No net is cut or added: r18's first try cut the leaves into 30 um groups with a copy of the
# driver for each on its input net, and the inner nets of the tree reached 450 ps, the copies of clk_core's leaf
# buffers hanging on the delay cells that feed those buffers.
set clock_slew_limit 45.0
set clock_strongest BUFx16f_ASAP7_75t_SL
set clock_moved {}
set clock_upsized 0
set leaves {}
foreach port {clk_core clk_rec} {
  foreach name [clock_network_pins $port] {
    if {![string match */CLK $name] || [get_property [get_pins $name] slew_max] <= $clock_slew_limit} continue
    set net [[[inst_of [file dirname $name]] findITerm [file tail $name]] getNet]
    if {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}
foreach net $leaves {
  set driver ""
  set places {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set leaf 0
      }
      set box [$iterm getBBox]
      lappend places [list $iterm [$box xCenter] [$box yCenter]]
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
  if {!$leaf || [llength $inputs] != 1 || [llength $places] < 2} {
    lappend log "clock net [$net getName] left as it is: [expr {$leaf ? "one pin, or a driver with more inputs than one" : "not a leaf"}]"
    continue
  }
  set xs [lsort -integer [lmap place $places {lindex $place 1}]]
  set ys [lsort -integer [lmap place $places {lindex $place 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set low [expr {$axis == 1 ? [lindex $xs 0] : [lindex $ys 0]}]
  set high [expr {$axis == 1 ? [lindex $xs end] : [lindex $ys end]}]
  set master [$inst getMaster]
  set box [$driver getBBox]
  set here [expr {$axis == 1 ? [$box xCenter] : [$box yCenter]}]
  set span [expr {($high - $low) / double($dbu)}]
  set centre [expr {($low + $high) / 2}]
  set feed ""
  foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] getMaster] getName]
    }
  }
  set what [format "clock net %s (%s, %d pins over %.1f um, driver %.1f um off their middle, fed by %s)" [$net getName] \
    [$master getName] [llength $places] $span [expr {abs($here - $centre) / double($dbu)}] $feed]
  if {abs($here - $centre) > ($high - $low) / 4 && ![string match HB* $feed]} {
    $inst setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - [$master getWidth] / 2}] \
      [expr {([lindex $ys 0] + [lindex $ys end]) / 2 - [$master getHeight] / 2}]
    lappend clock_moved [$inst getName]
    lappend log "$what: driver moved to their middle"
  } elseif {[string match BUF* [$master getName]] && [$master getName] ne $clock_strongest} {
    $inst swapMaster [$db findMaster $clock_strongest]
    lappend clock_moved [$inst getName]
    incr clock_upsized
    lappend log "$what: driver to $clock_strongest"
  } else {
    lappend log "$what: left as it is"
  }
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
  if {[dict exists $start [$inst getName]] && [$inst getName] ni $moved && [$inst getName] ni $clock_moved} {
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
puts $report "edits with cells added or moved: $slvt_swaps cells to SLVT for setup, [llength $moved] port receivers moved, $repeaters repeaters, [expr {[llength $clock_moved] - $clock_upsized}] clock leaf drivers moved to the middle of their pins, $clock_upsized to $clock_strongest, $delays delay cells; touched instances after the flavour swaps: $touched"
puts $report "hold endpoints left to these edits: [llength $hold_left] ([join $hold_left {, }])"
puts $report "detailed route of all $rewired nets again: [lindex $counts end] violations after the last iteration"
puts $report [join $log \n]
puts $report "\n$table"
close $report
write_db $out/eco.odb
