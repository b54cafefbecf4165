# A mode's SDC for hand-off, as the routed layout resolves it. The port budgets count from the registers' mean
# clock arrival, which a helper of the sign-off tool computes; here they come out as plain numbers, so the file
# stands alone.
source flow/openroad.tcl
source flow/backend.tcl
set flow_port_margin 0
read_db $out/final.odb
read_kit_libs
read_tree_constraints $::env(MODE_SDC) {read_spef $out/final.spef}
write_sdc -no_timestamp $::env(VIEW_SDC)
