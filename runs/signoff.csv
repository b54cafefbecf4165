name,figure,value
pce_beam,bench_beam_msps,56.947
pce_beam,bench_fft_loop_cycles,11
pce_beam,cell_area_um2,7120.22
pce_beam,core_area_um2,23289.4
pce_beam,die_area_um2,23390
pce_beam,excepted_endpoints,0
pce_beam,exceptions,4
pce_beam,hold_slack_ns,0.005467
pce_beam,period_ns,0.8333
pce_beam,power_mw,96.3065
pce_beam,setup_slack_ns,0.009467
pce_beam,synth_cells,42345
pce_beam,timed_endpoints,34206
pce_beam,wire_length_um,336674
pce_top,bench_beam_msps,56.947
pce_top,bench_fft_loop_cycles,11
pce_top,cell_area_um2,4986.23
pce_top,core_area_um2,167051
pce_top,die_area_um2,167176
pce_top,excepted_endpoints,644
pce_top,exceptions,11
pce_top,hold_slack_ns,0.000874
pce_top,max_delays_ns,11.8333
pce_top,period_ns,0.8333
pce_top,power_mw,588.525
pce_top,setup_slack_ns,0.04741
pce_top,synth_cells,20986
pce_top,timed_endpoints,36220
pce_top,wire_length_um,317777
pce_top_rev_b,bench_beam_msps,56.947
pce_top_rev_b,bench_fft_loop_cycles,11
pce_top_rev_b,cell_area_um2,5080.94
pce_top_rev_b,core_area_um2,167051
pce_top_rev_b,die_area_um2,167176
pce_top_rev_b,excepted_endpoints,644
pce_top_rev_b,exceptions,11
pce_top_rev_b,hold_slack_ns,0.000309
pce_top_rev_b,max_delays_ns,11.8333
pce_top_rev_b,period_ns,0.8333
pce_top_rev_b,power_mw,591.101
pce_top_rev_b,setup_slack_ns,0.021029
pce_top_rev_b,synth_cells,20986
pce_top_rev_b,timed_endpoints,36220
pce_top_rev_b,wire_length_um,387512
