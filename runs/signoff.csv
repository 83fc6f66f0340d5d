name,figure,value
rob_port,bench_egress_flits_per_cycle,2
rob_port,bench_ingress_flits_per_cycle,1
rob_port,cell_area_um2,8150.28
rob_port,core_area_um2,12350.3
rob_port,die_area_um2,12542.5
rob_port,excepted_endpoints,26524
rob_port,exceptions,16
rob_port,hold_slack_ns,0.010192
rob_port,max_delays_ns,0.6
rob_port,period_ns,0.678
rob_port,power_mw,27.4104
rob_port,setup_slack_ns,0.019945
rob_port,synth_cells,38183
rob_port,timed_endpoints,64930
rob_port,wire_length_um,394756
