name,figure,value
cardston_nic,bench_hop_latency_cycles,15.58
cardston_nic,bench_host_packet_cycles,8
cardston_nic,bench_link_behind_host_cycles,18.51
cardston_nic,bench_link_packet_cycles,8
cardston_nic,bench_link_to_host_cycles,26.72
cardston_nic,bench_mix_host_packet_cycles,8.73
cardston_nic,bench_mix_link_packet_cycles,8
cardston_nic,bench_recovered_link_packet_cycles,8
cardston_nic,bench_saturated_host_packet_cycles,20.2
cardston_nic,bench_saturated_wait_cycles,32
cardston_nic,cell_area_um2,7342.98
cardston_nic,core_area_um2,120974
cardston_nic,die_area_um2,122490
cardston_nic,excepted_endpoints,152
cardston_nic,exceptions,10
cardston_nic,hold_slack_ns,0.007602
cardston_nic,max_delays_ns,5.8889
cardston_nic,period_ns,0.8889
cardston_nic,power_mw,191.81
cardston_nic,setup_slack_ns,0.051243
cardston_nic,synth_cells,29171
cardston_nic,timed_endpoints,44222
cardston_nic,wire_length_um,521762
link_port,bench_hop_latency_cycles,15.58
link_port,bench_host_packet_cycles,8
link_port,bench_link_behind_host_cycles,18.51
link_port,bench_link_packet_cycles,8
link_port,bench_link_to_host_cycles,26.72
link_port,bench_mix_host_packet_cycles,8.73
link_port,bench_mix_link_packet_cycles,8
link_port,bench_recovered_link_packet_cycles,8
link_port,cell_area_um2,2546.31
link_port,core_area_um2,7635.72
link_port,die_area_um2,8018.07
link_port,excepted_endpoints,664
link_port,exceptions,34
link_port,hold_slack_ns,0.007987
link_port,max_delays_ns,5.8889
link_port,period_ns,0.8889
link_port,power_mw,21.7432
link_port,setup_slack_ns,0.054312
link_port,synth_cells,13729
link_port,timed_endpoints,14974
link_port,wire_length_um,83397.9
