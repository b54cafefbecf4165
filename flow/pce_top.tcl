# pce_top settings, by stage
set design pce_top
set threads 6
set block_master pce_beam
set block_lefs [list build/pce_beam/views/pce_beam.lef]
set block_libs [list build/pce_beam/views/pce_beam_slow.lib]

# synthesis
set clock_period 833.3
set synth_flavours {LVT RVT}
set blackboxes [list $block_master]

# floorplan: 2:1 outline, two rows of four partitions round the spine
set edge_margin 4.0
set spine_height 30.0
set channel_max 12.0
set partition_halo 1.08
set side_pin_layer M4
set edge_pin_layer M5
set bus_pin_layer M7
set rec_centre 0.3

# power grid: the partition's pattern in the spine, M7 straps over the whole die
set strap_pitch 5.4
set m5_strap_offset 2.7
set m5_strap_width 0.12
set m5_strap_extent 0.312
set m7_strap_pitch 10.8
set m7_strap_offset 5.4
set m7_strap_width 0.544
set m7_strap_extent 1.184

# scan: the top's own chains, after the partitions' ones, by clock
set top_chain_clocks {clk_core clk_core clk_rec clk_rec}
set tail_length 8
set synchronizer_first_stage u_first_stage

# placement
set place_input scan
# Up to global routing, ingress and egress are timed 100 ps inside their budgets, the base slack that revision B's
# 83 and 84 ps need; the post-route stages and sign-off time them at the budgets.
set flow_port_margin 100
set place_density 0.60
set routing_layers {M2 M7}

# global routing
# With M7 as its top layer the global router gave M7 no capacity over the partitions, whose abstracts obstruct M1
# to M6: it counts a lone layer over a block, with no layer above to turn on, as blocked. The recording bus then had
# no way across. The router is given M8 as well, with no capacity, which keeps M7 open over the partitions and
# routes nothing above M7.
set global_route_layers {M2 M8}
set global_route_adjustment 0.25
# M7 tracks closed to the top's routing inside each side edge of every partition (see the global route stage)
set partition_edge_tracks 10

# clock trees and after: the partition's view of each corner
set block_views {slow build/pce_beam/views/pce_beam_slow.lib fast build/pce_beam/views/pce_beam_fast.lib}
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_slew_limit 60
set hold_margin 10
