source flow/openroad.tcl
source flow/top_backend.tcl
read_db $out/final.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
read_top_corner_libs
set_layer_parasitics

# The final stage's report holds the base's budgets, so revision B's own is made from the same parasitics.
proc read_rev_b_constraints {} {
  read_constraints eco/pce_top_rev_b_func.sdc
  unset_case_analysis [get_ports scan_en]
}
read_rev_b_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_rev_b_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
report_top_stage final_rev_b
