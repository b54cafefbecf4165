source flow/openroad.tcl
source flow/top_pins.tcl
read_kit_lefs
read_kit_libs
read_verilog $out/synth.v
link_design $design
read_constraints constraints/${design}_func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

# partitions by beam: beam 2c in the upper row of column c, beam 2c+1 below it
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> beam
    dict set partitions $beam $inst
  }
}
set columns [expr {[dict size $partitions] / 2}]
set master [[dict get $partitions 0] getMaster]
set w [$master getWidth]
set h [$master getHeight]

# Outline: H = 2h + s + 2e and W = 2H, on the site grid; the channels take what W leaves,
# c = (W - n w - 2e) / (n - 1) for n columns. A derivative that names its channel width takes W from it instead.
set e [expr {round($edge_margin * $dbu)}]
set s [expr {round($spine_height * $dbu)}]
set height [expr {int(ceil(double(2 * $h + $s + 2 * $e) / $site_width)) * $site_width}]
if {[info exists channel_width]} {
  set width [expr {$columns * $w + ($columns - 1) * round($channel_width * $dbu) + 2 * $e}]
  set width [expr {int(ceil(double($width) / $site_width)) * $site_width}]
} else {
  set width [expr {2 * $height}]
}
set channel [expr {($width - $columns * $w - 2 * $e) / ($columns - 1)}]
if {$channel > $channel_max * $dbu || $channel <= 0} {
  error [format "channel of %.2f um: the partition must be reshaped" [expr {$channel / double($dbu)}]]
}
initialize_floorplan -die_area "0 0 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]" \
  -core_area "0 0 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Partitions in two rows, ports facing the spine; the lower row is mirrored about the x axis.
set spine_bottom [expr {$e + $h}]
set spine_top [expr {$spine_bottom + $s}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {($e + $column * ($w + $channel)) / $site_width * $site_width}]
  place_macro -macro_name [[dict get $partitions [expr {2 * $column}]] getName] \
    -location "[expr {$x / double($dbu)}] [expr {$spine_top / double($dbu)}]" -orientation R0
  place_macro -macro_name [[dict get $partitions [expr {2 * $column + 1}]] getName] \
    -location "[expr {$x / double($dbu)}] [expr {$e / double($dbu)}]" -orientation MX
}

# The partitions must lie inside the die, apart.
dict for {beam inst} $partitions {
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
    error "[$inst getName] lies outside the die"
  }
  dict for {other_beam other} $partitions {
    set other_box [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Measured spine and channels
set upper_bottom $height
set lower_top 0
dict for {beam inst} $partitions {
  set box [$inst getBBox]
  if {$beam % 2} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set spine_bottom $lower_top
set spine_top $upper_bottom
set channels {}
for {set column 0} {$column < $columns - 1} {incr column} {
  set west [[dict get $partitions [expr {2 * $column}]] getBBox]
  set east [[dict get $partitions [expr {2 * $column + 2}]] getBBox]
  lappend channels [list [$west xMax] [$east xMin]]
}

# Top cells live in the spine alone: rows are cut round the partitions and kept only between the rows of partitions.
set halo [expr {round($partition_halo * $dbu)}]
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom + $halo || [$box yMax] > $spine_top - $halo} {
    odb::dbRow_destroy $row
  }
}

# Pins. Ingress on the west edge and egress on the east edge, within the spine. clk_core and its reset enter on the
# north edge over the channel nearest the middle, clk_rec and its reset over the channel nearest the recording bus,
# which crosses the partitions on M7 at 0.3 W, in on the north edge and out on the south. The test pins sit at the
# south end of the channel nearest the middle, east of the recording exit on a tie.
set margin [expr {round(2.0 * $dbu)}]
place_edge_pins [port_names {in_valid in_type* in_beam* in_data* in_ready}] west $side_pin_layer \
  [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}]
place_edge_pins [port_names {out_valid out_type* out_beam* out_last out_data* out_ready}] east $side_pin_layer \
  [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}]

# The channel nearest a point along the width; a tie goes to the east when asked
proc nearest_channel {x {east 0}} {
  global channels
  set best ""
  foreach channel $channels {
    set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set miss [expr {abs($centre - $x)}]
    if {$best eq "" || $miss < [lindex $best 0] || ($east && $miss == [lindex $best 0])} {
      set best [list $miss $channel]
    }
  }
  return [lindex $best 1]
}
set clock_channel [nearest_channel [expr {$width / 2}]]
set rec_channel [nearest_channel [expr {round($rec_centre * $width)}]]
set test_channel [nearest_channel [expr {$width / 2}] 1]
set inset [expr {round(1.0 * $dbu)}]
if {$clock_channel eq $rec_channel} {
  place_edge_pins {clk_rec rst_rec_n rst_core_n clk_core} north $edge_pin_layer \
    [expr {[lindex $clock_channel 0] + $inset}] [expr {[lindex $clock_channel 1] - $inset}]
} else {
  place_edge_pins {rst_core_n clk_core} north $edge_pin_layer \
    [expr {[lindex $clock_channel 0] + $inset}] [expr {[lindex $clock_channel 1] - $inset}]
  place_edge_pins {clk_rec rst_rec_n} north $edge_pin_layer \
    [expr {[lindex $rec_channel 0] + $inset}] [expr {[lindex $rec_channel 1] - $inset}]
}

# Over a partition the global router leaves M7 a third of its tracks, so the bus gets four free tracks a pin. At
# two, the nets that did not fit turned down the channel and back across the partitions' edges on M6, which they
# block.
set rec_x [expr {round($rec_centre * $width)}]
place_bus_pins [port_names {rec_in_valid rec_in_data*}] north $bus_pin_layer $rec_x 4
place_bus_pins [port_names {rec_out_valid rec_out_data*}] south $bus_pin_layer $rec_x 4

place_edge_pins [port_names {scan_en test_mode scan_in* scan_out*}] south $edge_pin_layer \
  [expr {[lindex $test_channel 0] + $inset}] [expr {[lindex $test_channel 1] - $inset}]

# floorplan report
set report [open $out/floorplan.rpt w]
puts $report [format "outline %.3f x %.3f um, partitions %.3f x %.3f um" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [expr {$w / double($dbu)}] [expr {$h / double($dbu)}]]
puts $report [format "spine %.3f um (y %.3f to %.3f)" [expr {($spine_top - $spine_bottom) / double($dbu)}] \
  [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]
foreach channel $channels {
  lassign $channel x1 x2
  puts $report [format "channel x %.3f to %.3f, width %.3f um" [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
    [expr {($x2 - $x1) / double($dbu)}]]
}
dict for {beam inst} [lsort -stride 2 -integer $partitions] {
  set box [$inst getBBox]
  puts $report [format "beam %d %-3s %9.3f %9.3f" $beam [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $out/floorplan.odb
