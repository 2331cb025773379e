name,figure,value
output_port,bench_latency_cycles,8
output_port,bench_throughput_gbps,1024
output_port,cell_area_um2,3021.44
output_port,core_area_um2,17933.4
output_port,die_area_um2,18812.9
output_port,excepted_endpoints,2016
output_port,exceptions,14
output_port,hold_slack_ns,0.010397
output_port,max_delays_ns,1
output_port,period_ns,1
output_port,power_mw,35.6537
output_port,setup_slack_ns,0.014303
output_port,synth_cells,14461
output_port,timed_endpoints,11071
output_port,wire_length_um,298219
routing_unit,bench_latency_cycles,8
routing_unit,bench_throughput_gbps,1024
routing_unit,cell_area_um2,5652.17
routing_unit,core_area_um2,107794
routing_unit,die_area_um2,109217
routing_unit,excepted_endpoints,3954
routing_unit,exceptions,18
routing_unit,hold_slack_ns,0.010119
routing_unit,max_delays_ns,1
routing_unit,period_ns,1
routing_unit,power_mw,313.155
routing_unit,setup_slack_ns,0.008276
routing_unit,synth_cells,20467
routing_unit,timed_endpoints,37689
routing_unit,wire_length_um,577080
