name,figure,value
rru,bench_egress_gbps,377.4
rru,bench_egress_window_end_ns,5503.1
rru,bench_egress_window_start_ns,1433.1
rru,bench_ingress_plane_gbps,256
rru,bench_overload_egress_gbps,377.5
rru,bench_port_latency_cycles,17.4
rru,cell_area_um2,22776.3
rru,core_area_um2,53948.2
rru,die_area_um2,56475.8
rru,excepted_endpoints,10396
rru,exceptions,11
rru,hold_slack_ns,0.003136
rru,max_delays_ns,5.678
rru,period_ns,0.678
rru,power_mw,189.716
rru,setup_slack_ns,0.020658
rru,synth_cells,106839
rru,timed_endpoints,137742
rru,wire_length_um,1.29726e+06
