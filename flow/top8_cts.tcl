# pce_top8 clock trees: the top's own stage, then the partitions' clock pins aligned again on global routes
source flow/top_cts.tcl

# The alignment above aims each partition's pin at the top registers' mean on placement parasitics. Across the
# derivative's die the global routes put the registers 55 ps later than that estimate and the partition pins only
# 16 to 46 ps later, which left u_beam[6] 43 ps early against the registers' mean at global route (run r17's
# first route), over the 30 ps that flat timing allows between the levels. The pins are therefore aligned once
# more on the global routes' parasitics, with delay cells in front of the early partitions' launch buffers.
block_partition_side_edges
pin_access
global_route_checked -congestion_iterations 30
estimate_parasitics -global_routing
for {set pass 0} {$pass < 3} {incr pass} {
  set registers {}
  dict for {point clocks} [register_groups] {
    lappend registers {*}[lmap clock $clocks {arrival $clock}]
  }
  set partition_target [expr {[mean $registers] - [view_insertion slow]}]
  set added {}
  set arrivals {}
  global_route -start_incremental
  dict for {iterm point} $partition_points {
    set latency [arrival $iterm]
    lappend arrivals [format %.1f $latency]
    if {$partition_target - $latency > 8} {
      set inst [add_delay $point [expr {$partition_target - $latency}]]
      if {$inst ne ""} {
        lappend added $inst
      }
    }
  }
  legalize_around {}
  global_route_checked -end_incremental
  estimate_parasitics -global_routing
  measure_delays $added
  puts [format "partition alignment on global routes, pass %d: target %.1f ps, pins at %s, %d delay cells" $pass \
    $partition_target [join $arrivals {, }] [llength $added]]
}
global_connect
report_top_stage cts_aligned

write_db $out/cts.odb
