# Hand-off views of a routed top (the base or revision B), one corner a session: the Liberty timing model, and
# at the slow corner the LEF abstract with the pin placement. With several corners loaded, every view got the
# slow corner's clock-to-output, which hides hold misses in the chip's timing.
source flow/openroad.tcl
source flow/top_backend.tcl
set corner $::env(CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)
# port budgets as signed off
set flow_port_margin 0
read_db $out/final.odb
foreach lib [concat [cell_libs [dict get {slow SS typical TT fast FF} $corner] {LVT RVT SLVT}] \
    [list $macro_lib build/pce_beam/views/pce_beam_$corner.lib]] {
  read_liberty $lib
}

# write_timing_model counts the clock port's driving cell into every arc, so the model is written without the
# SDC's drivers; the chip applies its own. The clocks are propagated through the routed trees, on the
# parasitics extracted after routing.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_tree_constraints $::env(FUNC_SDC) {read_spef $out/final.spef}
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

file mkdir $views
write_timing_model -library_name ${name}_$corner -cell_name $design $views/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
