# Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
# which did not close (runs/r19 record).
# Revision B's route repair, the router's own rule check (drt::check_drc) of the whole current database, in which
# every wire is a plain wire, clock wires too, so that every rule is checked between them. Its report is the
# input of the next round (eco/rev_b_repair_hold.py).
source flow/openroad.tcl
read_db $::env(CURRENT)
set_thread_count 8
drt::check_drc -output_file $::env(DRC) -marker_name repair
puts "repair check: [[[ord::get_db_block] findMarkerCategory repair] getMarkerCount] markers"
