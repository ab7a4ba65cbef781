name,figure,value
gso_lane,bench_mbist_cycles,2567
gso_lane,bench_mbist_from_ns,4029
gso_lane,bench_mbist_to_ns,6596
gso_lane,bench_record_interval_cycles,198
gso_lane,cell_area_um2,4830.32
gso_lane,core_area_um2,11993.9
gso_lane,die_area_um2,12959.2
gso_lane,excepted_endpoints,32
gso_lane,exceptions,4
gso_lane,hold_slack_ns,0.004746
gso_lane,period_ns,1
gso_lane,power_mw,27.9977
gso_lane,setup_slack_ns,0.021214
gso_lane,synth_cells,34892
gso_lane,timed_endpoints,35487
gso_lane,wire_length_um,213839
gso_top,bench_mbist_cycles,2567
gso_top,bench_mbist_from_ns,4029
gso_top,bench_mbist_to_ns,6596
gso_top,bench_record_interval_cycles,198
gso_top,cell_area_um2,5085.15
gso_top,core_area_um2,91217.1
gso_top,die_area_um2,92553.8
gso_top,excepted_endpoints,5941
gso_top,exceptions,21
gso_top,hold_slack_ns,0.004765
gso_top,max_delays_ns,1
gso_top,period_ns,1
gso_top,power_mw,172.078
gso_top,setup_slack_ns,0.028992
gso_top,synth_cells,26634
gso_top,timed_endpoints,72163
gso_top,wire_length_um,537274
