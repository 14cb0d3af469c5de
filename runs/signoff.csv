name,figure,value
braeburn_pi,bench_ingress_gbps,32
braeburn_pi,bench_one_sector_gbps,32
braeburn_pi,bench_worst_latency_data,14
braeburn_pi,bench_worst_latency_pi,8
braeburn_pi,cell_area_um2,18825.9
braeburn_pi,core_area_um2,54899.2
braeburn_pi,die_area_um2,57000.6
braeburn_pi,excepted_endpoints,92
braeburn_pi,exceptions,7
braeburn_pi,hold_slack_ns,0.004792
braeburn_pi,max_delays_ns,0.7407
braeburn_pi,period_ns,0.7407
braeburn_pi,power_mw,231.928
braeburn_pi,setup_slack_ns,0.046716
braeburn_pi,synth_cells,105536
braeburn_pi,timed_endpoints,122358
braeburn_pi,wire_length_um,1.52622e+06
braeburn_pi_escape_off,bench_ingress_gbps,32
braeburn_pi_escape_off,bench_one_sector_gbps,32
braeburn_pi_escape_off,bench_worst_latency_data,14
braeburn_pi_escape_off,bench_worst_latency_pi,8
braeburn_pi_escape_off,cell_area_um2,18825.9
braeburn_pi_escape_off,core_area_um2,54899.2
braeburn_pi_escape_off,die_area_um2,57000.6
braeburn_pi_escape_off,excepted_endpoints,92
braeburn_pi_escape_off,exceptions,7
braeburn_pi_escape_off,hold_slack_ns,0.004792
braeburn_pi_escape_off,max_delays_ns,0.7407
braeburn_pi_escape_off,period_ns,0.7407
braeburn_pi_escape_off,power_mw,231.928
braeburn_pi_escape_off,setup_slack_ns,0.046077
braeburn_pi_escape_off,synth_cells,105504
braeburn_pi_escape_off,timed_endpoints,122360
braeburn_pi_escape_off,wire_length_um,1.52656e+06
