# Revision B's detailed route: the base's route script on the ECO's database, with the wires of the nets listed in
# $out/route_unwire.txt (one instance pin a line) destroyed first, so that the router routes those nets anew.
# On revision B of the release build's base the router stopped with DRT-1231 (a pin without an access point) on
# the scan-enable pins of two flops that the ECO did not touch, on nets that kept their base wires; the route
# stage (eco/rev_b.mk) lists the pins that the router names and routes again, as many times as it allows.
source flow/openroad.tcl
rename read_db read_db_of_base_script
proc read_db {path} {
  read_db_of_base_script $path
  set listed $::env(OUT)/route_unwire.txt
  if {![file exists $listed]} {
    return
  }
  set block [ord::get_db_block]
  set handle [open $listed]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  set unwired 0
  foreach pin $pins {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "rev_b_route: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "rev_b_route: $pin is on no signal net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "rev_b_route: wires of [llength $pins] listed pins' nets destroyed ($unwired nets had wires)"
}
source flow/top_route.tcl
