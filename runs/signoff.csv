name,figure,value
braeburn_pi,bench_ingress_gbps,32
braeburn_pi,cell_area_um2,20875.3
braeburn_pi,core_area_um2,54899.2
braeburn_pi,die_area_um2,57000.6
braeburn_pi,excepted_endpoints,92
braeburn_pi,exceptions,8
braeburn_pi,hold_slack_ns,0.00453
braeburn_pi,max_delays_ns,0.7407
braeburn_pi,period_ns,0.7407
braeburn_pi,power_mw,239.327
braeburn_pi,setup_slack_ns,0.030947
braeburn_pi,synth_cells,113215
braeburn_pi,timed_endpoints,104536
braeburn_pi,wire_length_um,2.36188e+06
