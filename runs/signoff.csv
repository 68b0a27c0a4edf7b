name,figure,value
oahu_sfd,bench_samples_per_cycle,6
oahu_sfd,bench_sfd_latency_cycles,12
oahu_sfd,bench_ts_latency_cycles,136
oahu_sfd,cell_area_um2,796003
oahu_sfd,core_area_um2,6.18679e+06
oahu_sfd,die_area_um2,6.58019e+06
oahu_sfd,excepted_endpoints,18420
oahu_sfd,exceptions,9
oahu_sfd,hold_slack_ns,0.054499
oahu_sfd,max_delays_ns,12
oahu_sfd,period_ns,12.019
oahu_sfd,power_mw,187.337
oahu_sfd,setup_slack_ns,0.129162
oahu_sfd,synth_cells,65619
oahu_sfd,timed_endpoints,43768
oahu_sfd,wire_length_um,5.59898e+06
