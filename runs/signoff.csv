name,figure,value
cardston_nic,bench_hop_latency_cycles,15.58
cardston_nic,bench_host_packet_cycles,8
cardston_nic,bench_link_behind_host_cycles,18.51
cardston_nic,bench_link_packet_cycles,8
cardston_nic,bench_link_to_host_cycles,26.73
cardston_nic,bench_mix_host_packet_cycles,8.73
cardston_nic,bench_mix_link_packet_cycles,8
cardston_nic,bench_recovered_link_packet_cycles,8
cardston_nic,bench_saturated_host_packet_cycles,20.2
cardston_nic,bench_saturated_wait_cycles,32
cardston_nic,cell_area_um2,7306.02
cardston_nic,core_area_um2,120974
cardston_nic,die_area_um2,122490
cardston_nic,excepted_endpoints,152
cardston_nic,exceptions,10
cardston_nic,hold_slack_ns,0.009855
cardston_nic,max_delays_ns,5.8889
cardston_nic,period_ns,0.8889
cardston_nic,power_mw,192.362
cardston_nic,setup_slack_ns,0.013347
cardston_nic,synth_cells,29030
cardston_nic,timed_endpoints,44222
cardston_nic,wire_length_um,523585
link_port,bench_hop_latency_cycles,15.58
link_port,bench_host_packet_cycles,8
link_port,bench_link_behind_host_cycles,18.51
link_port,bench_link_packet_cycles,8
link_port,bench_link_to_host_cycles,26.73
link_port,bench_mix_host_packet_cycles,8.73
link_port,bench_mix_link_packet_cycles,8
link_port,bench_recovered_link_packet_cycles,8
link_port,cell_area_um2,2546.47
link_port,core_area_um2,7635.72
link_port,die_area_um2,8018.07
link_port,excepted_endpoints,664
link_port,exceptions,34
link_port,hold_slack_ns,0.001926
link_port,max_delays_ns,5.8889
link_port,period_ns,0.8889
link_port,power_mw,21.9386
link_port,setup_slack_ns,0.070035
link_port,synth_cells,13568
link_port,timed_endpoints,15044
link_port,wire_length_um,83269.2
