name,figure,value
sde_correlator,bench_corner_interval_cycles,132
sde_correlator,bench_cycles,35188
sde_correlator,bench_lanes,8
sde_correlator,bench_latency_cycles,852
sde_correlator,cell_area_um2,606935
sde_correlator,core_area_um2,1.18163e+06
sde_correlator,die_area_um2,1.20025e+06
sde_correlator,excepted_endpoints,0
sde_correlator,exceptions,4
sde_correlator,hold_slack_ns,0.006589
sde_correlator,period_ns,8.333
sde_correlator,power_mw,47.4685
sde_correlator,setup_slack_ns,0.513931
sde_correlator,synth_cells,31297
sde_correlator,timed_endpoints,24812
sde_correlator,wire_length_um,1.56464e+06
