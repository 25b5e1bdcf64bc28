name,figure,value
ppr_cluster,bench_config_cycles_per_read,1
ppr_cluster,bench_cycles_per_descriptor,2
ppr_cluster,bench_traffic_end_ns,1125
ppr_cluster,bench_traffic_start_ns,116
ppr_cluster,cell_area_um2,5838.2
ppr_cluster,core_area_um2,162926
ppr_cluster,die_area_um2,164779
ppr_cluster,excepted_endpoints,4
ppr_cluster,exceptions,3
ppr_cluster,hold_slack_ns,0.002054
ppr_cluster,max_delays_ns,10.8333
ppr_cluster,period_ns,0.8333
ppr_cluster,power_mw,244.012
ppr_cluster,setup_slack_ns,0.002433
ppr_cluster,synth_cells,17174
ppr_cluster,timed_endpoints,36410
ppr_cluster,wire_length_um,720663
ppr_tile,bench_config_cycles_per_read,1
ppr_tile,bench_cycles_per_descriptor,2
ppr_tile,bench_traffic_end_ns,1125
ppr_tile,bench_traffic_start_ns,116
ppr_tile,cell_area_um2,8232.13
ppr_tile,core_area_um2,15165.2
ppr_tile,die_area_um2,15719.1
ppr_tile,excepted_endpoints,0
ppr_tile,exceptions,1
ppr_tile,hold_slack_ns,0.001645
ppr_tile,period_ns,0.8333
ppr_tile,power_mw,23.7558
ppr_tile,setup_slack_ns,0.005699
ppr_tile,synth_cells,37432
ppr_tile,timed_endpoints,39154
ppr_tile,wire_length_um,653352
