name,figure,value
oahu_sfd,bench_samples_per_cycle,6
oahu_sfd,bench_sfd_latency_cycles,12
oahu_sfd,bench_ts_latency_cycles,136
oahu_sfd,cell_area_um2,808319
oahu_sfd,core_area_um2,6.18679e+06
oahu_sfd,die_area_um2,6.58019e+06
oahu_sfd,excepted_endpoints,1984
oahu_sfd,exceptions,8
oahu_sfd,hold_slack_ns,0.056969
oahu_sfd,max_delays_ns,12
oahu_sfd,period_ns,12.019
oahu_sfd,power_mw,189.214
oahu_sfd,setup_slack_ns,-4.13569
oahu_sfd,synth_cells,67706
oahu_sfd,timed_endpoints,35594
oahu_sfd,wire_length_um,5.66165e+06
