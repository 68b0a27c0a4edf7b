name,figure,value
oahu_sfd,bench_samples_per_cycle,6
oahu_sfd,bench_sfd_latency_cycles,12
oahu_sfd,bench_ts_latency_cycles,133
oahu_sfd,cell_area_um2,760449
oahu_sfd,core_area_um2,6.18679e+06
oahu_sfd,die_area_um2,6.58019e+06
oahu_sfd,excepted_endpoints,1984
oahu_sfd,exceptions,8
oahu_sfd,hold_slack_ns,0.080998
oahu_sfd,max_delays_ns,12
oahu_sfd,period_ns,12.019
oahu_sfd,power_mw,173.93
oahu_sfd,setup_slack_ns,-1.48963
oahu_sfd,synth_cells,64961
oahu_sfd,timed_endpoints,31872
oahu_sfd,wire_length_um,5.50191e+06
