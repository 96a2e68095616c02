name,figure,value
oqb,bench_cycles,2918
oqb,bench_egress_payload_gbps,51.02
oqb,bench_fill_port_rates,7
oqb,bench_grant_latency_max,3
oqb,bench_prefill_fill_port_rates,7
oqb,cell_area_um2,9461.2
oqb,core_area_um2,33673.5
oqb,die_area_um2,35278.9
oqb,excepted_endpoints,4
oqb,exceptions,5
oqb,hold_slack_ns,0.007034
oqb,max_delays_ns,2.352
oqb,period_ns,1.176
oqb,power_mw,73.8786
oqb,setup_slack_ns,0.088129
oqb,synth_cells,48122
oqb,timed_endpoints,67353
oqb,wire_length_um,545455
