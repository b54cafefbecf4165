# Flat view of pce_top: both levels' netlists and parasitics, one mode and one corner; sourced by flat_*.tcl in sta.
source flow/platform.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(TOP_NETLIST)
set beam_netlist $::env(BEAM_NETLIST)
set top_spef $::env(TOP_SPEF)
set beam_spef $::env(BEAM_SPEF)
# A revision's own constraints may stand in for a mode's (FLAT_FUNC_SDC, FLAT_SHIFT_SDC).
set sdc constraints/pce_top_$mode.sdc
if {[info exists ::env(FLAT_[string toupper $mode]_SDC)] && $::env(FLAT_[string toupper $mode]_SDC) ne ""} {
  set sdc $::env(FLAT_[string toupper $mode]_SDC)
}
set label "$mode $corner"

foreach path [list $top_netlist $beam_netlist $top_spef $beam_spef $sdc] {
  if {![file exists $path]} {
    puts "FAIL $check $label: missing $path"
    exit 1
  }
}

# kit views at the corner; the partition comes from its netlist, so its timing views are not read
foreach lib [concat [cell_libs [dict get {slow SS fast FF} $corner] {LVT RVT SLVT}] [list $macro_lib]] {
  read_liberty $lib
}
read_verilog $beam_netlist
read_verilog $top_netlist
link_design pce_top

set beams [get_cells -filter "ref_name == pce_beam" *]
if {[llength $beams] == 0} {
  puts "FAIL $check $label: no pce_beam instance in $top_netlist"
  exit 1
}
foreach beam $beams {
  if {![get_property $beam is_hierarchical]} {
    puts "FAIL $check $label: [get_full_name $beam] did not link to the partition netlist"
    exit 1
  }
}

# parasitics: the top's, and the partition's for every copy
read_spef $top_spef
foreach beam $beams {
  read_spef -path [get_full_name $beam] $beam_spef
}

# Every driver with a load must have extracted parasitics, or the figures would rest on wire-less nets.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated} $annotation] || ![regexp {Found \d+ partially} $annotation]} {
  puts "FAIL $check $label: unread annotation report: $annotation"
  exit 1
}
set bare {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
if {[llength $bare]} {
  puts "FAIL $check $label: [llength $bare] drivers without parasitics, such as [lrange $bare 0 4]"
  exit 1
}
if {$unloaded} {
  puts "note: $unloaded drivers without a load have no parasitics"
}

# The SDC measures its port budgets from the propagated tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
