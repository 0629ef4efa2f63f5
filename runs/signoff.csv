name,figure,value
bateleur_dsa,bench_interleave_quads_per_cycle,0.9517
bateleur_dsa,bench_quad_to_burst_cycles,14
bateleur_dsa,bench_quads_per_slice_cycle,0.929
bateleur_dsa,bench_random_quads_per_slice_cycle,0.8894
bateleur_dsa,bench_read_miss_to_burst_cycles,69
bateleur_dsa,cell_area_um2,11348.1
bateleur_dsa,core_area_um2,200266
bateleur_dsa,die_area_um2,204391
bateleur_dsa,excepted_endpoints,24746
bateleur_dsa,exceptions,40
bateleur_dsa,hold_slack_ns,0.007446
bateleur_dsa,max_delays_ns,29.243
bateleur_dsa,period_ns,0.943
bateleur_dsa,power_mw,137.536
bateleur_dsa,setup_slack_ns,0.023989
bateleur_dsa,synth_cells,46274
bateleur_dsa,timed_endpoints,111318
bateleur_dsa,wire_length_um,1.01635e+06
dsa_slice,bench_interleave_quads_per_cycle,0.9517
dsa_slice,bench_quad_to_burst_cycles,14
dsa_slice,bench_quads_per_slice_cycle,0.929
dsa_slice,bench_random_quads_per_slice_cycle,0.8894
dsa_slice,bench_read_miss_to_burst_cycles,69
dsa_slice,cell_area_um2,4178.22
dsa_slice,core_area_um2,8480.89
dsa_slice,die_area_um2,9321.17
dsa_slice,excepted_endpoints,15
dsa_slice,exceptions,8
dsa_slice,hold_slack_ns,0.009686
dsa_slice,period_ns,0.943
dsa_slice,power_mw,15.5454
dsa_slice,setup_slack_ns,0.036944
dsa_slice,synth_cells,25870
dsa_slice,timed_endpoints,38637
dsa_slice,wire_length_um,193417
