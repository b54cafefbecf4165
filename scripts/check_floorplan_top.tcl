# Holds a placed top and its settings to the floorplan, port and scan targets; run in openroad with DESIGN (pce_top
# or pce_top8) and OUT.
source flow/platform.tcl
set level $::env(DESIGN)
source flow/$level.tcl
set out $::env(OUT)
if {![file exists $out/place.odb]} {
  puts "FAIL check_floorplan_top: $out/place.odb is missing"
  exit 1
}
read_db $out/place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

set failures 0
proc verdict {name ok detail problems} {
  global failures
  if {[llength $problems]} {
    append detail ": [join [lrange $problems 0 5] {, }]"
    set ok 0
  }
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}
proc overlap {a b} {
  expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

# partitions by beam
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> beam
    dict set partitions $beam $inst
  }
}
set beams [dict size $partitions]
set columns [expr {$beams / 2}]

# Outline and the spine between the rows of partitions. W = 2H, but a level whose settings name its channel width
# takes W = n w + (n - 1) c + 2e, rounded up to the site grid.
set lower_top 0
set upper_bottom $height
dict for {beam inst} $partitions {
  set box [$inst getBBox]
  if {$beam % 2} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set spine [expr {$upper_bottom - $lower_top}]
set problems {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
if {[info exists channel_width] && [dict exists $partitions 0]} {
  set partition_width [[[dict get $partitions 0] getMaster] getWidth]
  set derived [expr {$columns * $partition_width + ($columns - 1) * round($channel_width * $dbu) \
    + 2 * round($edge_margin * $dbu)}]
  set rule "W = n w + (n - 1) c + 2e, [um $derived] um for c = $channel_width um"
  set outline_ok [expr {$width % $site_width == 0 && abs($width - $derived) < $site_width}]
} else {
  set rule "W = 2H"
  set outline_ok [expr {$width == 2 * $height}]
}
if {[$die xMin] != 0 || [$die yMin] != 0 || !$outline_ok} {
  lappend problems "die [um [$die xMin]] [um [$die yMin]] to [um $width] [um $height], not $rule"
}
if {$spine != round($spine_height * $dbu)} {
  lappend problems "spine of [um $spine] um, setting $spine_height"
}
verdict outline [expr {$beams >= 4 && $beams % 2 == 0}] \
  "[um $width] x [um $height] um ($rule), $beams partitions, spine [um $spine] um" $problems

# Columns: an upper and a lower partition, flush with each other, the rows level, and plain vertical channels
# between the columns, no wider than the limit.
set problems {}
set channels {}
set upper_y {}
set lower_y {}
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $partitions [expr {2 * $column}]] || ![dict exists $partitions [expr {2 * $column + 1}]]} {
    lappend problems "column $column lacks a partition"
    continue
  }
  set upper [[dict get $partitions [expr {2 * $column}]] getBBox]
  set lower [[dict get $partitions [expr {2 * $column + 1}]] getBBox]
  if {[$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax]} {
    lappend problems "column $column is ragged"
  }
  if {[$upper yMin] < [$lower yMax]} {
    lappend problems "column $column has beam [expr {2 * $column}] below beam [expr {2 * $column + 1}]"
  }
  lappend upper_y [$upper yMin]
  lappend lower_y [$lower yMin]
  if {$column > 0} {
    set west [[dict get $partitions [expr {2 * $column - 2}]] getBBox]
    lappend channels [list [$west xMax] [$upper xMin]]
  }
}
if {[llength [lsort -unique $upper_y]] > 1 || [llength [lsort -unique $lower_y]] > 1} {
  lappend problems "rows not level"
}
dict for {beam inst} $partitions {
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    lappend problems "[$inst getName] outside the die"
  }
}
set widths {}
foreach channel $channels {
  lassign $channel x1 x2
  lappend widths [um [expr {$x2 - $x1}]]
  if {$x2 <= $x1 || $x2 - $x1 > round($channel_max * $dbu)} {
    lappend problems "channel [um $x1] to [um $x2]"
  }
}
verdict channels [expr {[llength $channels] == $columns - 1}] "[llength $channels] channels of $widths um, at most $channel_max" \
  $problems

# Orientation: the lower row is mirrored about the x axis so that both rows face the spine.
set problems {}
dict for {beam inst} $partitions {
  set expected [expr {$beam % 2 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "[$inst getName] [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "[$inst getName] not fixed"
  }
}
verdict partition_orientation 1 "upper row R0, lower row MX" $problems

# No top cell and no row over a partition
set problems {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  set box [$inst getBBox]
  dict for {beam partition} $partitions {
    if {[overlap $box [$partition getBBox]]} {
      lappend problems "[$inst getName] over [$partition getName]"
    }
  }
}
foreach row [$block getRows] {
  dict for {beam partition} $partitions {
    if {[overlap [$row getBBox] [$partition getBBox]]} {
      lappend problems "row [$row getName] over [$partition getName]"
    }
  }
}
verdict cells_in_spine [expr {$cells > 0}] "$cells top cells" $problems

# Spine utilization: the top's cells, fill and taps aside, over the area of the spine's rows, at most 70%. Global
# placement aims at 60% (place_density) before repair adds its buffers, and the clock trees, the hold buffers and
# the post-route swaps that follow need free sites in the same rows.
set spine_limit 0.70
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set spine_use [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
verdict spine_utilization [expr {$row_area > 0 && $spine_use <= $spine_limit}] \
  [format "%.1f%% (%.1f um2 of cells, fill and taps aside, in %.1f um2 of rows), at most %.0f%%" \
  [expr {100 * $spine_use}] [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] \
  [expr {100 * $spine_limit}]] {}

# Pins: each interface on its edge and layer, as the port table has them. The clocks and the test pins take the
# channel nearest W/2: the middle one with four columns, and with three, where a partition stands at the middle,
# the one at W/3.
proc ports {patterns} {
  global block
  set bterms {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend bterms $bterm
        break
      }
    }
  }
  return $bterms
}
proc nearest_channel {x {east 0}} {
  global channels
  set best ""
  foreach channel $channels {
    set miss [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $x)}]
    if {$best eq "" || $miss < [lindex $best 0] || ($east && $miss == [lindex $best 0])} {
      set best [list $miss $channel]
    }
  }
  return [lindex $best 1]
}
set spine_span [list $lower_top $upper_bottom]
set clock_span [nearest_channel [expr {$width / 2}]]
set rec_span [nearest_channel [expr {round($rec_centre * $width)}]]
set test_span [nearest_channel [expr {$width / 2}] 1]
# channels counted from 1 at the west
set clock_channel [expr {[lsearch -exact $channels $clock_span] + 1}]
set pin_rules [list \
  {in_valid in_ready in_data* in_type* in_beam*} west $side_pin_layer $spine_span \
  {out_valid out_ready out_data* out_type* out_beam* out_last} east $side_pin_layer $spine_span \
  {clk_core rst_core_n} north $edge_pin_layer $clock_span \
  {clk_rec rst_rec_n} north $edge_pin_layer $rec_span \
  {rec_in_valid rec_in_data*} north $bus_pin_layer {} \
  {rec_out_valid rec_out_data*} south $bus_pin_layer {} \
  {scan_en test_mode scan_in* scan_out*} south $edge_pin_layer $test_span]
set problems {}
if {[llength $channels] % 2 && $clock_channel != ([llength $channels] + 1) / 2} {
  lappend problems "clocks over channel $clock_channel of [llength $channels], not the middle one"
}
set placed 0
foreach {patterns edge layer span} $pin_rules {
  set bterms [ports $patterns]
  if {[llength $bterms] == 0} {
    lappend problems "no port matches $patterns"
  }
  set xs {}
  foreach bterm $bterms {
    incr placed
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend problems "[$bterm getName] has [llength $pins] pins"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set name [$bterm getName]
    switch $edge {
      west {set on_edge [expr {[$box xMin] == 0}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
      east {set on_edge [expr {[$box xMax] == $width}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
      north {set on_edge [expr {[$box yMax] == $height}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
      south {set on_edge [expr {[$box yMin] == 0}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
    }
    if {!$on_edge} {
      lappend problems "$name not on the $edge edge"
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name on [[$box getTechLayer] getName], not $layer"
    }
    if {[llength $span] && ($along < [lindex $span 0] || $along > [lindex $span 1])} {
      lappend problems "$name at [um $along], outside [um [lindex $span 0]] to [um [lindex $span 1]]"
    }
    lappend xs $along
  }
  # The recording bus is centred on its line within half a strap pitch, since its pins step round the M7 straps.
  if {[llength $span] == 0 && [llength $xs]} {
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set tolerance [expr {$m7_strap_pitch / 2 * $dbu}]
    if {abs($centre - $rec_centre * $width) > $tolerance} {
      lappend problems "[lindex $patterns 0] bus centred at [um $centre], not [um [expr {$rec_centre * $width}]]"
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
verdict pins [expr {$placed == $signal_ports}] \
  "$placed of $signal_ports ports; clocks over channel $clock_channel of [llength $channels] at x [um [lindex $clock_span 0]],\
  recording at [expr {$rec_centre}] W, test over x [um [lindex $test_span 0]]" $problems

# Scan. Chain b < BEAMS runs from scan_in[b] through partition b's four chains in turn and a tail of the top's
# clk_core flops to scan_out[b]; the top's own four chains follow, two on each clock, through the top's scan flops.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
# the driver of a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL" || [[$inst getMaster] isBlock]} {
      return [list $kind $driver]
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return [list $kind $driver]
    }
    set net [$input getNet]
  }
  return {none {}}
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [single_input [$driver getInst]]
    }
    if {$input eq "" || $input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set problems {}
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    incr chain_count
  }
}
set top_chains [expr {$chain_count - $beams}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$chain < $beams} {
    # the tail of the top's clk_core flops back to partition b's scan_out[3], then its chains back to scan_in[b]
    set partition [dict get $partitions $chain]
    set tail 0
    while {1} {
      lassign [source_of $net] kind driver
      if {$kind ne "pin" || [[$driver getInst] findITerm SI] eq "NULL"} break
      set inst [$driver getInst]
      if {[dict get $scan_flops [$inst getName]] || [clock_of $inst] ne "clk_core"} {
        lappend problems "chain $chain's tail holds [$inst getName], chained twice or not on clk_core"
        break
      }
      dict set scan_flops [$inst getName] 1
      incr tail
      set net [[$inst findITerm SI] getNet]
    }
    if {$tail != $tail_length} {
      lappend problems "chain $chain ends on $tail of the top's flops, $tail_length expected"
    }
    for {set inner 3} {$inner >= 0} {incr inner -1} {
      lassign [source_of $net] kind driver
      if {$kind ne "pin" || [$driver getInst] ne $partition || [[$driver getMTerm] getName] ne "scan_out\[$inner\]"} {
        lappend problems "chain $chain does not leave [$partition getName] by scan_out\[$inner\]"
        break
      }
      set net [[$partition findITerm "scan_in\[$inner\]"] getNet]
    }
    lassign [source_of $net] kind driver
    if {$kind ne "port" || $driver ne "scan_in\[$chain\]"} {
      lappend problems "chain $chain does not start at scan_in\[$chain\]"
    }
    lappend lengths "$chain:partition+$tail"
    continue
  }
  set clock [lindex $top_chain_clocks [expr {$chain - $beams}]]
  set length 0
  set first 1
  while {1} {
    lassign [source_of $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain starts at $driver"
      }
      break
    }
    if {$kind eq "none"} {
      lappend problems "chain $chain breaks"
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] eq "NULL"} {
      set what [expr {[string match *$synchronizer_first_stage [$inst getName]] && $first ? "ends on the synchronizer stage" : "meets"}]
      lappend problems "chain $chain $what [$inst getName]"
      break
    }
    if {[dict get $scan_flops [$inst getName]]} {
      lappend problems "[$inst getName] is in two chains"
      break
    }
    if {[clock_of $inst] ne $clock} {
      lappend problems "chain $chain of $clock holds [$inst getName] on [clock_of $inst]"
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set first 0
    set net [[$inst findITerm SI] getNet]
  }
  lappend lengths "$chain:$length"
}
set unchained [llength [dict filter $scan_flops value 0]]
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *$synchronizer_first_stage [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  lappend problems "[llength $plain] flops without scan, such as [lindex $plain 0]"
}
verdict scan_chains [expr {$top_chains == 4 && [llength $top_chain_clocks] == 4 && $unchained == 0}] \
  "$chain_count chains ($lengths), $top_chains of the top's own, $unchained scan flops outside" $problems

# routing layers: the settings against the limits, and no pin or supply wire above the top layer
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer *= *"(M\d)"} $limits -> top_layer
regexp {top_supply_layer *= *"(M\d)"} $limits -> supply_layer
set problems {}
if {[lindex $routing_layers end] ne $top_layer} {
  lappend problems "flow's top routing layer [lindex $routing_layers end], limit $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supplies 0
foreach bterm [$block getBTerms] {
  set on_supply_layer 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
      if {[$layer getName] eq $supply_layer} {
        set on_supply_layer 1
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    if {!$on_supply_layer} {
      lappend problems "[$bterm getName] has no pin on $supply_layer"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a supply wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {$supplies == 2}] "M1 to $top_layer, $supplies supply nets with pins on $supply_layer" $problems

if {$failures} {
  puts "FAIL check_floorplan_top: $failures checks failed"
  exit 1
}
puts "PASS check_floorplan_top"
