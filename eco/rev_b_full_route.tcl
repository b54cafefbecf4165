# Revision B's detailed route: the base's route script on the ECO's database, with every net's wires destroyed
# first, clock nets too, and the global routes kept as guides, so that the detailed router routes the whole top
# again. The clock nets keep their cells, connections and non-default rules, not their wires: a route that held
# the clock nets' base wires as special wiring (the held-clock route and its repair rounds, at commit 1ad8758)
# ended with 0 violations in the router but failed sign-off's routing check (runs/r19 record), and its repair
# did not close. The route of the clock nets anew is a miss of requirement 11, which check-eco reports.
source flow/openroad.tcl
rename read_db read_db_of_base_script
proc read_db {path} {
  read_db_of_base_script $path
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "rev_b_full_route: wires of $unwired nets destroyed; the detailed router routes every net from its guides"
}
source flow/top_route.tcl
