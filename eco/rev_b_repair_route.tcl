# Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
# which did not close (runs/r19 record).
# Revision B's route repair, second step of a round: the base's router settings (flow/top_route.tcl) on
# repair_held.def (eco/rev_b_repair_hold.py), in which only the marked nets are left to route, then the router's
# own rule check of the whole layout with every wire as the router sees it. The router stops at 10 iterations, as a
# marker that it leaves comes back in the next round's check. The database is written as repair_signal.odb, whose
# wires eco/rev_b_repair_splice.py puts into the current database.
source flow/openroad.tcl
source flow/top_backend.tcl
read_kit_lefs
read_def $out/repair_held.def
read_guides $out/repair_guides.txt
set_thread_count 8
set_routing_layers -signal [join $routing_layers -] -clock M4-M6
utl::teeStringBegin
set status [catch {detailed_route -droute_end_iter 10 -verbose 1} result]
set text [utl::teeStringEnd]
if {$status} {
  error $result
}
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![design_is_routed]} {
  error "nets left unrouted"
}
if {[check_antennas -report_file $out/repair_antenna.rpt]} {
  error "antenna violations, see $out/repair_antenna.rpt"
}
puts "repair route: [expr {[llength $counts] ? [lindex $counts end] : 0}] violations after the last iteration"
write_db $out/repair_signal.odb
