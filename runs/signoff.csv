name,figure,value
c2c_gateway,bench_rx_data_latency_cycles,6
c2c_gateway,bench_rx_header_latency_cycles,5
c2c_gateway,bench_throughput_gbps,742.4
c2c_gateway,bench_throughput_l4_gbps,742.4
c2c_gateway,cell_area_um2,15729.7
c2c_gateway,core_area_um2,378570
c2c_gateway,die_area_um2,379164
c2c_gateway,excepted_endpoints,3680
c2c_gateway,exceptions,17
c2c_gateway,hold_slack_ns,0.008313
c2c_gateway,max_delays_ns,10.69
c2c_gateway,period_ns,0.69
c2c_gateway,power_mw,1355.4
c2c_gateway,setup_slack_ns,0.002867
c2c_gateway,synth_cells,45448
c2c_gateway,timed_endpoints,88500
c2c_gateway,wire_length_um,2.10743e+06
c2c_link,bench_rx_data_latency_cycles,5
c2c_link,bench_rx_header_latency_cycles,4
c2c_link,bench_throughput_gbps,742.4
c2c_link,bench_throughput_l4_gbps,742.4
c2c_link,cell_area_um2,13613.5
c2c_link,core_area_um2,22980.6
c2c_link,die_area_um2,23591.5
c2c_link,excepted_endpoints,438
c2c_link,exceptions,9
c2c_link,hold_slack_ns,0.002832
c2c_link,max_delays_ns,10.69
c2c_link,period_ns,0.69
c2c_link,power_mw,205.609
c2c_link,setup_slack_ns,0.014865
c2c_link,synth_cells,48709
c2c_link,timed_endpoints,113308
c2c_link,wire_length_um,652349
