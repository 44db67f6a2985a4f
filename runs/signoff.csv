name,figure,value
pme_top,bench_throughput_mwps,1000
pme_top,bench_verdict_latency_cycles,17
pme_top,cell_area_um2,2301.8
pme_top,core_area_um2,110964
pme_top,die_area_um2,112439
pme_top,excepted_endpoints,20
pme_top,exceptions,10
pme_top,hold_slack_ns,0.006071
pme_top,max_delays_ns,13.909
pme_top,period_ns,1
pme_top,power_mw,157.515
pme_top,setup_slack_ns,0.080063
pme_top,synth_cells,4000
pme_top,timed_endpoints,8240
pme_top,wire_length_um,485859
