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
oqb-1ghz,bench_cycles,2918
oqb-1ghz,bench_egress_payload_gbps,60
oqb-1ghz,bench_fill_port_rates,7
oqb-1ghz,bench_grant_latency_max,3
oqb-1ghz,bench_prefill_fill_port_rates,7
oqb-1ghz,cell_area_um2,9330.57
oqb-1ghz,core_area_um2,33673.5
oqb-1ghz,die_area_um2,35278.9
oqb-1ghz,excepted_endpoints,6
oqb-1ghz,exceptions,5
oqb-1ghz,hold_slack_ns,0.003553
oqb-1ghz,max_delays_ns,2
oqb-1ghz,period_ns,1
oqb-1ghz,power_mw,80.3234
oqb-1ghz,setup_slack_ns,0.002585
oqb-1ghz,synth_cells,48078
oqb-1ghz,timed_endpoints,67354
oqb-1ghz,wire_length_um,526206
oqb-eco,bench_cycles,2918
oqb-eco,bench_egress_payload_gbps,51.02
oqb-eco,bench_fill_port_rates,7
oqb-eco,bench_grant_latency_max,3
oqb-eco,bench_prefill_fill_port_rates,7
oqb-eco,cell_area_um2,9456.28
oqb-eco,core_area_um2,33673.5
oqb-eco,die_area_um2,35278.9
oqb-eco,excepted_endpoints,4
oqb-eco,exceptions,5
oqb-eco,hold_slack_ns,0.008549
oqb-eco,max_delays_ns,2.352
oqb-eco,period_ns,1.176
oqb-eco,power_mw,73.8992
oqb-eco,setup_slack_ns,0.080652
oqb-eco,synth_cells,47979
oqb-eco,timed_endpoints,67353
oqb-eco,wire_length_um,546732
oqb-lp,bench_cycles,2918
oqb-lp,bench_egress_payload_gbps,51.02
oqb-lp,bench_fill_port_rates,7
oqb-lp,bench_grant_latency_max,3
oqb-lp,bench_prefill_fill_port_rates,7
oqb-lp,cell_area_um2,9392.35
oqb-lp,core_area_um2,33673.5
oqb-lp,die_area_um2,35278.9
oqb-lp,excepted_endpoints,4
oqb-lp,exceptions,5
oqb-lp,hold_slack_ns,0.002469
oqb-lp,max_delays_ns,2.352
oqb-lp,period_ns,1.176
oqb-lp,power_mw,42.8913
oqb-lp,setup_slack_ns,0.125264
oqb-lp,synth_cells,48031
oqb-lp,timed_endpoints,67689
oqb-lp,wire_length_um,540753
oqb-metal,bench_cycles,2918
oqb-metal,bench_egress_payload_gbps,51.02
oqb-metal,bench_fill_port_rates,7
oqb-metal,bench_grant_latency_max,3
oqb-metal,bench_prefill_fill_port_rates,7
oqb-metal,cell_area_um2,9392.35
oqb-metal,core_area_um2,33673.5
oqb-metal,die_area_um2,35278.9
oqb-metal,excepted_endpoints,4
oqb-metal,exceptions,5
oqb-metal,hold_slack_ns,0.002431
oqb-metal,max_delays_ns,2.352
oqb-metal,period_ns,1.176
oqb-metal,power_mw,42.8805
oqb-metal,setup_slack_ns,0.046711
oqb-metal,synth_cells,48197
oqb-metal,timed_endpoints,67689
oqb-metal,wire_length_um,542445
