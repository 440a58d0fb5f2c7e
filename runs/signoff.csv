name,figure,value
border_store,bench_alarm_latency_cycles,3
border_store,cell_area_um2,3024.66
border_store,core_area_um2,32517.4
border_store,die_area_um2,32517.4
border_store,excepted_endpoints,0
border_store,exceptions,4
border_store,hold_slack_ns,0.00914
border_store,period_ns,0.8889
border_store,setup_slack_ns,0.243426
border_store,synth_cells,11154
border_store,timed_endpoints,27530
border_store,wire_length_um,254899
ctx_slice,bench_alarm_latency_cycles,3
ctx_slice,cell_area_um2,6189.24
ctx_slice,core_area_um2,14780.6
ctx_slice,die_area_um2,14780.6
ctx_slice,excepted_endpoints,0
ctx_slice,exceptions,4
ctx_slice,hold_slack_ns,0.007763
ctx_slice,period_ns,0.8889
ctx_slice,setup_slack_ns,0.057349
ctx_slice,synth_cells,26580
ctx_slice,timed_endpoints,46794
ctx_slice,wire_length_um,301767
trembler_lb,bench_alarm_latency_cycles,3
trembler_lb,cell_area_um2,4321.4
trembler_lb,core_area_um2,119503
trembler_lb,die_area_um2,119503
trembler_lb,excepted_endpoints,584
trembler_lb,exceptions,20
trembler_lb,hold_slack_ns,0.010626
trembler_lb,max_delays_ns,3.7778
trembler_lb,multicycles,7
trembler_lb,period_ns,0.8889
trembler_lb,setup_slack_ns,0.043476
trembler_lb,synth_cells,19237
trembler_lb,timed_endpoints,41722
trembler_lb,wire_length_um,257036
