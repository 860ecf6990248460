name,figure,value
igr_cluster,bench_cycles,5982
igr_cluster,bench_descriptor_latency_spread,3
igr_cluster,bench_drain_read_words_per_kcycle,1000
igr_cluster,bench_early_descriptor_latency_spread,15
igr_cluster,bench_forced_writes,0
igr_cluster,bench_max_packet_credit_wait_cycles,182
igr_cluster,bench_max_packet_write_words_per_kcycle,660
igr_cluster,bench_read_words_per_kcycle,1000
igr_cluster,bench_saturation_forced_writes,0
igr_cluster,bench_write_words_per_kcycle,333
igr_cluster,cell_area_um2,2688.84
igr_cluster,core_area_um2,372567
igr_cluster,die_area_um2,378619
igr_cluster,excepted_endpoints,546
igr_cluster,exceptions,12
igr_cluster,hold_slack_ns,0.006301
igr_cluster,max_delays_ns,0.969697
igr_cluster,period_ns,0.969697
igr_cluster,power_mw,631.854
igr_cluster,setup_slack_ns,0.008841
igr_cluster,synth_cells,9397
igr_cluster,timed_endpoints,39039
igr_cluster,wire_length_um,313831
igr_port,bench_cycles,5982
igr_port,bench_descriptor_latency_spread,3
igr_port,bench_drain_read_words_per_kcycle,1000
igr_port,bench_early_descriptor_latency_spread,15
igr_port,bench_forced_writes,0
igr_port,bench_max_packet_credit_wait_cycles,182
igr_port,bench_max_packet_write_words_per_kcycle,660
igr_port,bench_read_words_per_kcycle,1000
igr_port,bench_saturation_forced_writes,0
igr_port,bench_write_words_per_kcycle,333
igr_port,cell_area_um2,10653.1
igr_port,core_area_um2,38510.2
igr_port,die_area_um2,40456.9
igr_port,excepted_endpoints,0
igr_port,exceptions,6
igr_port,hold_slack_ns,0.00767
igr_port,period_ns,0.969697
igr_port,power_mw,77.767
igr_port,setup_slack_ns,0.002766
igr_port,synth_cells,53231
igr_port,timed_endpoints,79257
igr_port,wire_length_um,700391
