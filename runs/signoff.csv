name,figure,value
dsa_slice,bench_interleave_quads_per_cycle,0.9517
dsa_slice,bench_quad_to_burst_cycles,14
dsa_slice,bench_quads_per_slice_cycle,0.929
dsa_slice,bench_random_quads_per_slice_cycle,0.8894
dsa_slice,bench_read_miss_to_burst_cycles,69
dsa_slice,cell_area_um2,4165.75
dsa_slice,core_area_um2,8480.89
dsa_slice,die_area_um2,9321.17
dsa_slice,excepted_endpoints,15
dsa_slice,exceptions,8
dsa_slice,hold_slack_ns,0.011635
dsa_slice,period_ns,0.943
dsa_slice,power_mw,15.4897
dsa_slice,setup_slack_ns,0.031042
dsa_slice,synth_cells,25837
dsa_slice,timed_endpoints,38637
dsa_slice,wire_length_um,194458
