name,figure,value
pme_bank,bench_throughput_mwps,1000
pme_bank,bench_verdict_latency_cycles,17
pme_bank,cell_area_um2,5048.88
pme_bank,core_area_um2,15424.5
pme_bank,die_area_um2,16791.5
pme_bank,excepted_endpoints,0
pme_bank,exceptions,2
pme_bank,hold_slack_ns,0.011709
pme_bank,period_ns,1
pme_bank,power_mw,18.5753
pme_bank,setup_slack_ns,0.030134
pme_bank,synth_cells,25962
pme_bank,timed_endpoints,25098
pme_bank,wire_length_um,283469
pme_bank_b0,bench_throughput_mwps,1000
pme_bank_b0,bench_verdict_latency_cycles,17
pme_bank_b0,cell_area_um2,5061.75
pme_bank_b0,core_area_um2,15424.5
pme_bank_b0,die_area_um2,16791.5
pme_bank_b0,eco_changed_pct,0.932145
pme_bank_b0,eco_moved_pct,0
pme_bank_b0,excepted_endpoints,0
pme_bank_b0,exceptions,2
pme_bank_b0,hold_slack_ns,0.010272
pme_bank_b0,period_ns,1
pme_bank_b0,power_mw,18.5791
pme_bank_b0,setup_slack_ns,0.026682
pme_bank_b0,synth_cells,25962
pme_bank_b0,timed_endpoints,25098
pme_bank_b0,wire_length_um,283599
pme_bank_d0,bench_throughput_mwps,1000
pme_bank_d0,bench_verdict_latency_cycles,17
pme_bank_d0,cell_area_um2,5641.47
pme_bank_d0,core_area_um2,15557.4
pme_bank_d0,die_area_um2,16933.8
pme_bank_d0,excepted_endpoints,0
pme_bank_d0,exceptions,2
pme_bank_d0,hold_slack_ns,0.006422
pme_bank_d0,period_ns,0.909
pme_bank_d0,power_mw,21.0141
pme_bank_d0,setup_slack_ns,0.010772
pme_bank_d0,synth_cells,26523
pme_bank_d0,timed_endpoints,25274
pme_bank_d0,wire_length_um,293162
pme_result,bench_throughput_mwps,1000
pme_result,bench_verdict_latency_cycles,17
pme_result,cell_area_um2,3224.61
pme_result,core_area_um2,14520.3
pme_result,die_area_um2,15878.9
pme_result,excepted_endpoints,0
pme_result,exceptions,2
pme_result,hold_slack_ns,0.012664
pme_result,period_ns,1
pme_result,power_mw,62.8708
pme_result,setup_slack_ns,0.034948
pme_result,synth_cells,15175
pme_result,timed_endpoints,19426
pme_result,wire_length_um,215322
pme_result_b0,bench_throughput_mwps,1000
pme_result_b0,bench_verdict_latency_cycles,17
pme_result_b0,cell_area_um2,3227.22
pme_result_b0,core_area_um2,14520.3
pme_result_b0,die_area_um2,15878.9
pme_result_b0,eco_changed_pct,0.345175
pme_result_b0,eco_moved_pct,0.0143823
pme_result_b0,excepted_endpoints,0
pme_result_b0,exceptions,2
pme_result_b0,hold_slack_ns,0.007671
pme_result_b0,period_ns,1
pme_result_b0,power_mw,62.8717
pme_result_b0,setup_slack_ns,0.03483
pme_result_b0,synth_cells,15175
pme_result_b0,timed_endpoints,19426
pme_result_b0,wire_length_um,215425
pme_result_d0,bench_throughput_mwps,1000
pme_result_d0,bench_verdict_latency_cycles,17
pme_result_d0,cell_area_um2,3417.01
pme_result_d0,core_area_um2,14684
pme_result_d0,die_area_um2,16045.5
pme_result_d0,excepted_endpoints,0
pme_result_d0,exceptions,2
pme_result_d0,hold_slack_ns,0.010019
pme_result_d0,period_ns,0.909
pme_result_d0,power_mw,28.8292
pme_result_d0,setup_slack_ns,0.043498
pme_result_d0,synth_cells,15901
pme_result_d0,timed_endpoints,19520
pme_result_d0,wire_length_um,235108
pme_top,bench_throughput_mwps,1000
pme_top,bench_verdict_latency_cycles,17
pme_top,cell_area_um2,2030.83
pme_top,core_area_um2,109827
pme_top,die_area_um2,111285
pme_top,excepted_endpoints,20
pme_top,exceptions,10
pme_top,hold_slack_ns,0.010703
pme_top,max_delays_ns,13.909
pme_top,period_ns,1
pme_top,power_mw,151.567
pme_top,setup_slack_ns,0.03873
pme_top,synth_cells,4140
pme_top,timed_endpoints,8388
pme_top,wire_length_um,286951
pme_top_b0,bench_throughput_mwps,1000
pme_top_b0,bench_verdict_latency_cycles,17
pme_top_b0,cell_area_um2,2045.71
pme_top_b0,core_area_um2,109827
pme_top_b0,die_area_um2,111285
pme_top_b0,eco_changed_pct,1.70261
pme_top_b0,eco_moved_pct,0
pme_top_b0,excepted_endpoints,20
pme_top_b0,exceptions,10
pme_top_b0,hold_slack_ns,0.008296
pme_top_b0,max_delays_ns,13.909
pme_top_b0,period_ns,1
pme_top_b0,power_mw,151.622
pme_top_b0,setup_slack_ns,0.03871
pme_top_b0,synth_cells,4140
pme_top_b0,timed_endpoints,8388
pme_top_b0,wire_length_um,287143
pme_top_c0,bench_throughput_mwps,1000
pme_top_c0,bench_verdict_latency_cycles,17
pme_top_c0,cell_area_um2,2046.71
pme_top_c0,core_area_um2,109827
pme_top_c0,die_area_um2,111285
pme_top_c0,eco_changed_pct,0.0984769
pme_top_c0,excepted_endpoints,20
pme_top_c0,exceptions,10
pme_top_c0,hold_slack_ns,0.008256
pme_top_c0,max_delays_ns,13.909
pme_top_c0,period_ns,1
pme_top_c0,power_mw,151.622
pme_top_c0,setup_slack_ns,0.038048
pme_top_c0,synth_cells,4143
pme_top_c0,timed_endpoints,8396
pme_top_c0,wire_length_um,287219
pme_top_d0,bench_throughput_mwps,1000
pme_top_d0,bench_verdict_latency_cycles,17
pme_top_d0,cell_area_um2,2341.55
pme_top_d0,core_area_um2,109827
pme_top_d0,die_area_um2,111285
pme_top_d0,excepted_endpoints,20
pme_top_d0,exceptions,10
pme_top_d0,hold_slack_ns,0.008134
pme_top_d0,max_delays_ns,12.727
pme_top_d0,period_ns,0.909
pme_top_d0,power_mw,129.315
pme_top_d0,setup_slack_ns,0.042464
pme_top_d0,synth_cells,4115
pme_top_d0,timed_endpoints,8606
pme_top_d0,wire_length_um,310931
pme_top_e0,bench_throughput_mwps,1000
pme_top_e0,bench_verdict_latency_cycles,17
pme_top_e0,cell_area_um2,2341.55
pme_top_e0,core_area_um2,109827
pme_top_e0,die_area_um2,111285
pme_top_e0,excepted_endpoints,20
pme_top_e0,exceptions,10
pme_top_e0,hold_slack_ns,0.008189
pme_top_e0,max_delays_ns,12.727
pme_top_e0,period_ns,0.909
pme_top_e0,power_mw,129.317
pme_top_e0,setup_slack_ns,0.007012
pme_top_e0,synth_cells,4148
pme_top_e0,timed_endpoints,8608
pme_top_e0,wire_length_um,312270
