# Pin placement on the top's edges, shared by the floorplan and the revision B trial
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Pins on a vertical layer keep clear of that layer's supply straps, and M7 pins of the channels between
# partitions, where the power grid adds a strap pair of its own, and of the M7 tracks closed inside the partitions'
# side edges, from which a wire could not run straight across the partition to the pin. pdngen's offset is the
# first strap's centre.
proc on_free_track {x layer} {
  global tech dbu strap_pitch m5_strap_offset m5_strap_width m5_strap_extent
  global m7_strap_pitch m7_strap_offset m7_strap_width m7_strap_extent partition_edge_tracks
  set track_pitch [[$tech findLayer $layer] getPitch]
  switch $layer {
    M5 {lassign [list $strap_pitch $m5_strap_offset $m5_strap_width $m5_strap_extent] pitch offset strap_width extent}
    M7 {lassign [list $m7_strap_pitch $m7_strap_offset $m7_strap_width $m7_strap_extent] pitch offset strap_width extent}
  }
  set pitch [expr {round($pitch * $dbu)}]
  set offset [expr {round(($offset - $strap_width / 2) * $dbu)}]
  set extent [expr {round($extent * $dbu)}]
  set clearance [expr {round(0.3 * $dbu)}]
  set channels [expr {$layer eq "M7" ? [partition_channels] : {}}]
  set edge_strip [expr {$partition_edge_tracks * $track_pitch}]
  # tracks start a quarter pitch in
  set track_offset [expr {$track_pitch / 4}]
  set x [expr {$track_offset + int(ceil(double($x - $track_offset) / $track_pitch)) * $track_pitch}]
  while {1} {
    set phase [expr {($x - $offset) % $pitch}]
    set free [expr {$phase > $extent + $clearance && $phase < $pitch - $clearance}]
    foreach channel $channels {
      lassign $channel west east
      if {$x > $west - $edge_strip - $clearance && $x < $east + $edge_strip + $clearance} {
        set free 0
      }
    }
    if {$free} {
      return $x
    }
    incr x $track_pitch
  }
}

# x spans of the channels between neighbouring partitions of a row
proc partition_channels {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set channels {}
  foreach west $boxes {
    set nearest ""
    foreach east $boxes {
      if {[$east yMin] == [$west yMin] && [$east xMin] >= [$west xMax]
          && ($nearest eq "" || [$east xMin] < [$nearest xMin])} {
        set nearest $east
      }
    }
    if {$nearest ne ""} {
      lappend channels [list [$west xMax] [$nearest xMin]]
    }
  }
  return [lsort -unique $channels]
}

# edge is west, east, north or south; the pins spread evenly from start to end along it
proc place_edge_pins {names edge layer start end} {
  global width height dbu
  set step [expr {double($end - $start) / max(1, [llength $names] - 1)}]
  set position $start
  set last -1
  foreach name $names {
    set along [expr {max(round($position), $last + 1)}]
    if {$edge in {north south}} {
      set along [on_free_track $along $layer]
      set location "[expr {$along / double($dbu)}] [expr {$edge eq "north" ? $height / double($dbu) : 0}]"
      set size {0.032 0.32}
    } else {
      set location "[expr {$edge eq "east" ? $width / double($dbu) : 0}] [expr {$along / double($dbu)}]"
      set size {0.32 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set last $along
    set position [expr {$position + $step}]
  }
}

# A bus on the north or south edge, on a vertical layer: each pin gets tracks_per_pin of the free tracks, counted
# outward from the centre, and sits in the middle of its share. Spread evenly along the edge instead, the pins that
# fell on a supply strap or a channel moved on to the next free tracks, one track apart behind the gap: in r12 up
# to nine of them shared one global routing cell's column over the partition, and the global router sent the
# overflow of 57 recording outputs down the channel beside it, 127 um of M5 and up to 56 um of M4 instead of 130 um
# of M7, which left two of them over the slew limit at their pins.
proc place_bus_pins {names edge layer centre tracks_per_pin} {
  global tech dbu height
  set track_pitch [[$tech findLayer $layer] getPitch]
  set needed [expr {[llength $names] * $tracks_per_pin}]
  set free {}
  set east [on_free_track $centre $layer]
  set west [expr {$east - $track_pitch}]
  while {[llength $free] < $needed} {
    lappend free $east
    set east [on_free_track [expr {$east + $track_pitch}] $layer]
    if {[llength $free] < $needed} {
      while {$west != [on_free_track $west $layer]} {
        incr west -$track_pitch
      }
      if {$west <= 0} {
        error "place_bus_pins: the $edge edge has no room for [llength $names] pins at $tracks_per_pin free tracks each"
      }
      set free [linsert $free 0 $west]
      incr west -$track_pitch
    }
  }
  set free [lsort -integer $free]
  set y [expr {$edge eq "north" ? $height / double($dbu) : 0}]
  set index [expr {$tracks_per_pin / 2}]
  foreach name $names {
    set x [lindex $free $index]
    place_pin -pin_name $name -layer $layer -location "[expr {$x / double($dbu)}] $y" -pin_size {0.032 0.32} \
      -force_to_die_boundary
    incr index $tracks_per_pin
  }
}

