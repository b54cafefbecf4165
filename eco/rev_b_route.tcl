# Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
# which did not close (runs/r19 record).
# Revision B's detailed route: the base's route script in a session that reads route_held.def (eco/rev_b_hold.py),
# where the clock nets are special nets with the base's wires and every other signal net is routed again from its
# global route. An incremental detailed route with the untouched nets' base wires kept stopped three times with
# DRT-1231 (a pin without an access point) on scan-enable pins of flops that the ECO did not touch (runs/r15
# record), so those nets are routed again too. The routed database is written as route_signal.odb, whose wires
# eco/rev_b_splice.py puts into the ECO's database.
source flow/openroad.tcl
rename read_db read_db_of_openroad
proc read_db {path} {
  global out
  read_kit_lefs
  read_def $out/route_held.def
  read_guides $out/route_guides.txt
}
rename write_db write_db_of_openroad
proc write_db {path} {
  write_db_of_openroad [file dirname $path]/route_signal.odb
}
source flow/top_route.tcl
