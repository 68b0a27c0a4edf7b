name,figure,value
oahu_sfd,bench_samples_per_cycle,6
oahu_sfd,bench_sfd_latency_cycles,12
oahu_sfd,bench_ts_latency_cycles,133
oahu_sfd,cell_area_um2,813320
oahu_sfd,core_area_um2,6.18679e+06
oahu_sfd,die_area_um2,6.58019e+06
oahu_sfd,excepted_endpoints,1984
oahu_sfd,exceptions,8
oahu_sfd,hold_slack_ns,0.052904
oahu_sfd,max_delays_ns,12
oahu_sfd,period_ns,12.019
oahu_sfd,power_mw,191.895
oahu_sfd,setup_slack_ns,-0.546716
oahu_sfd,synth_cells,66699
oahu_sfd,timed_endpoints,34096
oahu_sfd,wire_length_um,6.26267e+06
