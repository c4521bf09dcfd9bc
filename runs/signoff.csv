name,figure,value
priego_sde,bench_corner_interval_cycles,132
priego_sde,bench_cycles,35188
priego_sde,bench_lanes,8
priego_sde,bench_latency_cycles,852
priego_sde,cell_area_um2,519417
priego_sde,core_area_um2,7.52238e+06
priego_sde,corner_interval_times_lanes,1056
priego_sde,die_area_um2,7.61648e+06
priego_sde,excepted_endpoints,474
priego_sde,exceptions,14
priego_sde,hold_slack_ns,0.00327
priego_sde,latency_less_correlation,332
priego_sde,max_delays_ns,8.333
priego_sde,period_ns,8.333
priego_sde,power_mw,242.128
priego_sde,setup_slack_ns,0.360767
priego_sde,synth_cells,10497
priego_sde,timed_endpoints,27177
priego_sde,wire_length_um,2.30659e+06
sde_correlator,bench_corner_interval_cycles,132
sde_correlator,bench_cycles,35188
sde_correlator,bench_lanes,8
sde_correlator,bench_latency_cycles,852
sde_correlator,cell_area_um2,608898
sde_correlator,core_area_um2,1.18163e+06
sde_correlator,die_area_um2,1.20025e+06
sde_correlator,excepted_endpoints,0
sde_correlator,exceptions,4
sde_correlator,hold_slack_ns,0.019502
sde_correlator,period_ns,8.333
sde_correlator,power_mw,47.4897
sde_correlator,setup_slack_ns,0.452905
sde_correlator,synth_cells,31297
sde_correlator,timed_endpoints,24812
sde_correlator,wire_length_um,1.56833e+06
