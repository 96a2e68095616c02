name,figure,value
oqb,bench_cycles,2918
oqb,bench_egress_payload_gbps,51.02
oqb,bench_fill_port_rates,7
oqb,bench_grant_latency_max,3
oqb,cell_area_um2,9502.22
oqb,core_area_um2,33431.2
oqb,die_area_um2,35030.9
oqb,excepted_endpoints,6
oqb,exceptions,5
oqb,hold_slack_ns,0.007239
oqb,max_delays_ns,2.352
oqb,period_ns,1.176
oqb,power_mw,73.2798
oqb,setup_slack_ns,0.073172
oqb,synth_cells,47748
oqb,timed_endpoints,66664
oqb,wire_length_um,540097
