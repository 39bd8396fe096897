name,figure,value
c2c_gateway,bench_rx_data_latency_cycles,6
c2c_gateway,bench_rx_header_latency_cycles,5
c2c_gateway,bench_throughput_gbps,742.4
c2c_gateway,bench_throughput_l4_gbps,742.4
c2c_gateway,cell_area_um2,15219.3
c2c_gateway,core_area_um2,378570
c2c_gateway,die_area_um2,379164
c2c_gateway,excepted_endpoints,3824
c2c_gateway,exceptions,17
c2c_gateway,hold_slack_ns,0.00497
c2c_gateway,max_delays_ns,10.69
c2c_gateway,period_ns,0.69
c2c_gateway,power_mw,1354.64
c2c_gateway,setup_slack_ns,0.0102
c2c_gateway,synth_cells,46490
c2c_gateway,timed_endpoints,88504
c2c_gateway,wire_length_um,2.09446e+06
c2c_link,bench_rx_data_latency_cycles,5
c2c_link,bench_rx_header_latency_cycles,4
c2c_link,bench_throughput_gbps,742.4
c2c_link,bench_throughput_l4_gbps,742.4
c2c_link,cell_area_um2,13617.9
c2c_link,core_area_um2,22980.6
c2c_link,die_area_um2,23591.5
c2c_link,excepted_endpoints,448
c2c_link,exceptions,9
c2c_link,hold_slack_ns,0.003834
c2c_link,max_delays_ns,10.69
c2c_link,period_ns,0.69
c2c_link,power_mw,206.216
c2c_link,setup_slack_ns,0.020226
c2c_link,synth_cells,48926
c2c_link,timed_endpoints,113333
c2c_link,wire_length_um,642971
