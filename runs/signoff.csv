name,figure,value
border_store,bench_alarm_latency_cycles,3
border_store,bench_engine_latency_cycles,10
border_store,bench_engine_odd_start_cycles,64
border_store,bench_engine_single_beat_cycles,64
border_store,bench_engine_stream_cycles,64
border_store,bench_filter_latency_cycles,6
border_store,bench_superblock_cycles,32
border_store,cell_area_um2,3035.34
border_store,core_area_um2,32517.4
border_store,die_area_um2,32517.4
border_store,excepted_endpoints,0
border_store,exceptions,4
border_store,hold_slack_ns,0.007235
border_store,period_ns,0.8889
border_store,power_mw,63.1137
border_store,setup_slack_ns,0.227047
border_store,synth_cells,11154
border_store,timed_endpoints,27530
border_store,wire_length_um,258677
ctx_slice,bench_alarm_latency_cycles,3
ctx_slice,bench_engine_latency_cycles,10
ctx_slice,bench_engine_odd_start_cycles,64
ctx_slice,bench_engine_single_beat_cycles,64
ctx_slice,bench_engine_stream_cycles,64
ctx_slice,bench_filter_latency_cycles,6
ctx_slice,bench_superblock_cycles,32
ctx_slice,cell_area_um2,6177.76
ctx_slice,core_area_um2,14780.6
ctx_slice,die_area_um2,14780.6
ctx_slice,excepted_endpoints,0
ctx_slice,exceptions,4
ctx_slice,hold_slack_ns,0.008624
ctx_slice,period_ns,0.8889
ctx_slice,power_mw,41.6055
ctx_slice,setup_slack_ns,0.034461
ctx_slice,synth_cells,26873
ctx_slice,timed_endpoints,46794
ctx_slice,wire_length_um,305849
trembler_lb,bench_alarm_latency_cycles,3
trembler_lb,bench_engine_latency_cycles,10
trembler_lb,bench_engine_odd_start_cycles,64
trembler_lb,bench_engine_single_beat_cycles,64
trembler_lb,bench_engine_stream_cycles,64
trembler_lb,bench_filter_latency_cycles,6
trembler_lb,bench_superblock_cycles,32
trembler_lb,cell_area_um2,4324.22
trembler_lb,core_area_um2,119503
trembler_lb,die_area_um2,119503
trembler_lb,excepted_endpoints,588
trembler_lb,exceptions,20
trembler_lb,hold_slack_ns,0.005007
trembler_lb,max_delays_ns,3.7778
trembler_lb,multicycles,7
trembler_lb,period_ns,0.8889
trembler_lb,power_mw,239.335
trembler_lb,setup_slack_ns,0.033013
trembler_lb,synth_cells,19241
trembler_lb,timed_endpoints,41728
trembler_lb,wire_length_um,259553
