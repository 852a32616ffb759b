name,figure,value
cfw_slice,bench_cycles,47980
cfw_slice,bench_line_gbps,25
cfw_slice,bench_transit_latency_cycles,15
cfw_slice,cell_area_um2,14797.2
cfw_slice,core_area_um2,35884.1
cfw_slice,die_area_um2,36120.1
cfw_slice,excepted_endpoints,13062
cfw_slice,exceptions,51
cfw_slice,hold_slack_ns,0.002614
cfw_slice,max_delays_ns,14.8533
cfw_slice,period_ns,0.853333
cfw_slice,setup_slack_ns,0.005398
cfw_slice,synth_cells,85027
cfw_slice,timed_endpoints,163292
cfw_slice,wire_length_um,898819
cfw_top,bench_line_gbps,24.999
cfw_top,bench_local_uplink_percent,38.2
cfw_top,bench_transit_latency_cycles,15
cfw_top,cell_area_um2,5758.55
cfw_top,core_area_um2,255421
cfw_top,die_area_um2,260082
cfw_top,excepted_endpoints,4719
cfw_top,exceptions,66
cfw_top,hold_slack_ns,-0.483891
cfw_top,max_delays_ns,14.8533
cfw_top,period_ns,0.853333
cfw_top,power_mw,20.991
cfw_top,setup_slack_ns,-1.51345
cfw_top,synth_cells,20350
cfw_top,timed_endpoints,98885
cfw_top,wire_length_um,856779
