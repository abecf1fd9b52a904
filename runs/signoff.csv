name,figure,value
nfu,bench_butterfly_lanes,1
nfu,bench_idle_from_ns,681
nfu,bench_idle_to_ns,20681
nfu,bench_quarter_from_ns,10951
nfu,bench_quarter_to_ns,45650
nfu,bench_row_pass_cycles,1024
nfu,bench_workload_from_ns,10991
nfu,bench_workload_to_ns,128700
nfu,cell_area_um2,9387.8
nfu,core_area_um2,20818.2
nfu,die_area_um2,21556.8
nfu,excepted_endpoints,660
nfu,exceptions,9
nfu,hold_slack_ns,0.003905
nfu,max_delays_ns,15.8889
nfu,period_ns,0.888889
nfu,power_mw,47.3041
nfu,row_pass_lane_cycles,1024
nfu,setup_slack_ns,0.009016
nfu,synth_cells,60376
nfu,timed_endpoints,52268
nfu,wire_length_um,373613
nfu_rev,bench_butterfly_lanes,1
nfu_rev,bench_idle_from_ns,681
nfu_rev,bench_idle_to_ns,20681
nfu_rev,bench_quarter_from_ns,10951
nfu_rev,bench_quarter_to_ns,45650
nfu_rev,bench_row_pass_cycles,1024
nfu_rev,bench_workload_from_ns,10991
nfu_rev,bench_workload_to_ns,128700
nfu_rev,cell_area_um2,9387.8
nfu_rev,core_area_um2,20818.2
nfu_rev,die_area_um2,21556.8
nfu_rev,excepted_endpoints,660
nfu_rev,exceptions,9
nfu_rev,hold_slack_ns,0.003905
nfu_rev,max_delays_ns,15.8889
nfu_rev,period_ns,0.888889
nfu_rev,power_mw,47.3041
nfu_rev,row_pass_lane_cycles,1024
nfu_rev,setup_slack_ns,0.009016
nfu_rev,synth_cells,60387
nfu_rev,timed_endpoints,52268
nfu_rev,wire_length_um,373664
nfu_rev2,bench_butterfly_lanes,1
nfu_rev2,bench_idle_from_ns,681
nfu_rev2,bench_idle_to_ns,20681
nfu_rev2,bench_quarter_from_ns,10951
nfu_rev2,bench_quarter_to_ns,45650
nfu_rev2,bench_row_pass_cycles,1024
nfu_rev2,bench_workload_from_ns,10991
nfu_rev2,bench_workload_to_ns,128700
nfu_rev2,cell_area_um2,9387.8
nfu_rev2,core_area_um2,20818.2
nfu_rev2,die_area_um2,21556.8
nfu_rev2,excepted_endpoints,660
nfu_rev2,exceptions,9
nfu_rev2,hold_slack_ns,0.003905
nfu_rev2,max_delays_ns,15.8889
nfu_rev2,period_ns,0.888889
nfu_rev2,power_mw,47.3041
nfu_rev2,row_pass_lane_cycles,1024
nfu_rev2,setup_slack_ns,0.009016
nfu_rev2,synth_cells,60383
nfu_rev2,timed_endpoints,52268
nfu_rev2,wire_length_um,373670
