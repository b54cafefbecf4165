source flow/openroad.tcl
source flow/top_backend.tcl
read_db $out/cts.odb
read_top_corner_libs
set_layer_parasitics
set_wire_rc -clock -layer M5
read_flow_tree_constraints {estimate_parasitics -placement}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells -quiet $dont_use]
set_dont_use $slvt_cells

block_partition_side_edges

# Global routing stops on overflow, leaving the congestion map in the report.
pin_access
set table [global_route_checked -congestion_iterations 30 -congestion_report_file $out/congestion.rpt]
estimate_parasitics -global_routing
report_top_stage groute_unrepaired

# Repair on the routes' parasitics; the changed nets are routed again incrementally.
# As in the partition, extraction after detailed routing took up to 34 ps and a few slews past the limit that
# global routing had met, so repair keeps that much in hand. In r09 a 150 um net that global routing put inside
# the 20% slew margin came out 3% over the limit after extraction, so the margin is 35%. The test mode input is
# held at 0 in the SDC, and repair_design passes over a constant net; its 200 um net to the six partitions came
# out at 434 ps, so it is released for electrical repair alone.
# The kit's 320 ps binds every pin in repair, the partitions' inputs too, whose timing views set no limit on their
# pins. Without it repair left the reset net into the partitions at 438 ps at this estimate (r15's first try).
set_max_transition 320 [current_design]
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
# Even so, repair passed over the scan input nets to the far partitions' first chains, which run some 205 um on
# M2 along the upper row's pin edge behind one BUFx4 (r14: u_beam[5]/scan_in[0] 469 ps and u_beam[0]/scan_in[0]
# 450 ps here; in r13, u_beam[4]/scan_in[0] read 566 ps here and 342 ps after extraction).
estimate_parasitics -global_routing
buffer_partition_inputs 320
unset_dont_use $slvt_cells
set_dont_use [get_lib_cells -quiet $dont_use]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 35 -skip_last_gasp
set_dont_use $slvt_cells
# Extraction takes up to 11 ps of the hold left here (run r09); the post-route ECO buffers what it takes. With
# 20 ps kept here instead, 7,791 endpoints fell short against 278 at 10 ps.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
set table [global_route_checked -end_incremental -congestion_report_file $out/congestion_repair.rpt]
run_clean check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_top_stage groute
set report [open $out/groute.rpt a]
puts $report "\n$table"
close $report

write_db $out/groute.odb
