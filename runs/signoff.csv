name,figure,value
ilama_evb,bench_element_bits,24
ilama_evb,bench_lane_mbps,2565.1
ilama_evb,bench_latency_cycles,11
ilama_evb,cell_area_um2,1.1907e+06
ilama_evb,core_area_um2,4.24625e+06
ilama_evb,die_area_um2,4.50649e+06
ilama_evb,excepted_endpoints,3341
ilama_evb,exceptions,30
ilama_evb,hold_slack_ns,0.008231
ilama_evb,max_delays_ns,4
ilama_evb,period_ns,8.51
ilama_evb,power_mw,60.5538
ilama_evb,setup_slack_ns,0.078118
ilama_evb,synth_cells,45371
ilama_evb,timed_endpoints,50979
ilama_evb,wire_length_um,4.04641e+06
ilama_evb_busy_release,bench_element_bits,24
ilama_evb_busy_release,bench_lane_mbps,2565.1
ilama_evb_busy_release,bench_latency_cycles,11
ilama_evb_busy_release,cell_area_um2,1.19488e+06
ilama_evb_busy_release,core_area_um2,4.24625e+06
ilama_evb_busy_release,die_area_um2,4.50649e+06
ilama_evb_busy_release,excepted_endpoints,3368
ilama_evb_busy_release,exceptions,30
ilama_evb_busy_release,hold_slack_ns,0.007107
ilama_evb_busy_release,max_delays_ns,4
ilama_evb_busy_release,period_ns,8.51
ilama_evb_busy_release,power_mw,60.71
ilama_evb_busy_release,setup_slack_ns,0.022298
ilama_evb_busy_release,synth_cells,45722
ilama_evb_busy_release,timed_endpoints,51057
ilama_evb_busy_release,wire_length_um,4.09609e+06
ilama_evb_compact,bench_element_bits,24
ilama_evb_compact,bench_lane_mbps,2565.1
ilama_evb_compact,bench_latency_cycles,11
ilama_evb_compact,cell_area_um2,1.29135e+06
ilama_evb_compact,core_area_um2,3.45907e+06
ilama_evb_compact,die_area_um2,3.69435e+06
ilama_evb_compact,excepted_endpoints,2148
ilama_evb_compact,exceptions,33
ilama_evb_compact,hold_slack_ns,0.050346
ilama_evb_compact,max_delays_ns,4
ilama_evb_compact,period_ns,8.51
ilama_evb_compact,power_mw,66.7056
ilama_evb_compact,setup_slack_ns,0.019328
ilama_evb_compact,synth_cells,48402
ilama_evb_compact,timed_endpoints,54697
ilama_evb_compact,wire_length_um,4.38274e+06
ilama_evb_fast,bench_element_bits,23
ilama_evb_fast,bench_lane_mbps,2565.1
ilama_evb_fast,bench_latency_cycles,11
ilama_evb_fast,cell_area_um2,1.20822e+06
ilama_evb_fast,core_area_um2,4.24625e+06
ilama_evb_fast,die_area_um2,4.50649e+06
ilama_evb_fast,excepted_endpoints,3368
ilama_evb_fast,exceptions,30
ilama_evb_fast,hold_slack_ns,0.035191
ilama_evb_fast,max_delays_ns,4
ilama_evb_fast,period_ns,8
ilama_evb_fast,power_mw,64.7305
ilama_evb_fast,setup_slack_ns,0.024023
ilama_evb_fast,synth_cells,45722
ilama_evb_fast,timed_endpoints,51057
ilama_evb_fast,wire_length_um,4.12429e+06
ilama_evb_fast_repair,bench_element_bits,23
ilama_evb_fast_repair,bench_lane_mbps,2565.1
ilama_evb_fast_repair,bench_latency_cycles,11
ilama_evb_fast_repair,cell_area_um2,1.28802e+06
ilama_evb_fast_repair,core_area_um2,4.24625e+06
ilama_evb_fast_repair,die_area_um2,4.50649e+06
ilama_evb_fast_repair,excepted_endpoints,2148
ilama_evb_fast_repair,exceptions,33
ilama_evb_fast_repair,hold_slack_ns,0.037621
ilama_evb_fast_repair,max_delays_ns,4
ilama_evb_fast_repair,period_ns,8
ilama_evb_fast_repair,power_mw,69.8861
ilama_evb_fast_repair,setup_slack_ns,0.02283
ilama_evb_fast_repair,synth_cells,48402
ilama_evb_fast_repair,timed_endpoints,54697
ilama_evb_fast_repair,wire_length_um,4.3821e+06
ilama_evb_lane_order,bench_element_bits,24
ilama_evb_lane_order,bench_lane_mbps,2565.1
ilama_evb_lane_order,bench_latency_cycles,11
ilama_evb_lane_order,cell_area_um2,1.28577e+06
ilama_evb_lane_order,core_area_um2,4.24625e+06
ilama_evb_lane_order,die_area_um2,4.50649e+06
ilama_evb_lane_order,excepted_endpoints,2148
ilama_evb_lane_order,exceptions,33
ilama_evb_lane_order,hold_slack_ns,0.050609
ilama_evb_lane_order,max_delays_ns,4
ilama_evb_lane_order,period_ns,8.51
ilama_evb_lane_order,power_mw,65.8718
ilama_evb_lane_order,setup_slack_ns,0.026264
ilama_evb_lane_order,synth_cells,48862
ilama_evb_lane_order,timed_endpoints,55177
ilama_evb_lane_order,wire_length_um,4.24064e+06
ilama_evb_repair,bench_element_bits,24
ilama_evb_repair,bench_lane_mbps,2565.1
ilama_evb_repair,bench_latency_cycles,11
ilama_evb_repair,cell_area_um2,1.2718e+06
ilama_evb_repair,core_area_um2,4.24625e+06
ilama_evb_repair,die_area_um2,4.50649e+06
ilama_evb_repair,excepted_endpoints,2148
ilama_evb_repair,exceptions,33
ilama_evb_repair,hold_slack_ns,0.046571
ilama_evb_repair,max_delays_ns,4
ilama_evb_repair,period_ns,8.51
ilama_evb_repair,power_mw,65.9534
ilama_evb_repair,setup_slack_ns,0.028804
ilama_evb_repair,synth_cells,48402
ilama_evb_repair,timed_endpoints,54697
ilama_evb_repair,wire_length_um,4.17125e+06
ilama_evb_step_back,bench_element_bits,24
ilama_evb_step_back,bench_lane_mbps,2565.1
ilama_evb_step_back,bench_latency_cycles,11
ilama_evb_step_back,cell_area_um2,1.28477e+06
ilama_evb_step_back,core_area_um2,4.24625e+06
ilama_evb_step_back,die_area_um2,4.50649e+06
ilama_evb_step_back,excepted_endpoints,2148
ilama_evb_step_back,exceptions,33
ilama_evb_step_back,hold_slack_ns,-0.006632
ilama_evb_step_back,max_delays_ns,4
ilama_evb_step_back,period_ns,8.51
ilama_evb_step_back,power_mw,66.1657
ilama_evb_step_back,setup_slack_ns,-0.055512
ilama_evb_step_back,synth_cells,48915
ilama_evb_step_back,timed_endpoints,55081
ilama_evb_step_back,wire_length_um,4.21081e+06
ilama_evb_trigger_order,bench_element_bits,24
ilama_evb_trigger_order,bench_lane_mbps,2565.1
ilama_evb_trigger_order,bench_latency_cycles,11
ilama_evb_trigger_order,cell_area_um2,1.29527e+06
ilama_evb_trigger_order,core_area_um2,4.24625e+06
ilama_evb_trigger_order,die_area_um2,4.50649e+06
ilama_evb_trigger_order,excepted_endpoints,2148
ilama_evb_trigger_order,exceptions,33
ilama_evb_trigger_order,hold_slack_ns,0.049159
ilama_evb_trigger_order,max_delays_ns,4
ilama_evb_trigger_order,period_ns,8.51
ilama_evb_trigger_order,power_mw,66.6798
ilama_evb_trigger_order,setup_slack_ns,0.033045
ilama_evb_trigger_order,synth_cells,49504
ilama_evb_trigger_order,timed_endpoints,55249
ilama_evb_trigger_order,wire_length_um,4.27232e+06
