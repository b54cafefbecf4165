# Revision B's detailed route: the base's route script on the ECO's database, with every net's wires destroyed
# first and the global routes kept as guides, so that the detailed router routes the whole top again.
# An incremental detailed route of the ECO, with the untouched nets' base wires kept, stopped three times with
# DRT-1231 (a pin without an access point), each time on the scan-enable pin of a flop that the ECO did not
# touch, on a net that kept its base wires (runs/r15 record); routing those nets again only moved the stop to
# another such pin. The clock nets keep their cells, connections and non-default rule, which is what revision B
# freezes of the tree.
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
  puts "rev_b_route: wires of $unwired nets destroyed; the detailed router routes every net from its guides"
}
source flow/top_route.tcl
