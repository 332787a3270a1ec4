name,figure,value
pws_eco,bench_engine_128_paired_payload_bytes_per_cycle,8
pws_eco,bench_engine_128_refilled_payload_bytes_per_cycle,8
pws_eco,bench_engine_256_paired_payload_bytes_per_cycle,8
pws_eco,bench_engine_256_refilled_payload_bytes_per_cycle,8
pws_eco,bench_engine_8_dips_payload_bytes_per_cycle,3.3393
pws_eco,bench_engine_8_dips_ready_share,0.806
pws_eco,bench_engine_8_drained_payload_bytes_per_cycle,4
pws_eco,bench_engine_8_refilled_1_payload_bytes_per_cycle,3.7101
pws_eco,bench_engine_8_refilled_2_payload_bytes_per_cycle,3.7101
pws_eco,bench_engine_8_refilled_3_payload_bytes_per_cycle,3.7101
pws_eco,bench_engine_8_refilled_4_payload_bytes_per_cycle,3.7101
pws_eco,bench_engine_bytes_per_cycle,8.8085
pws_eco,bench_engine_payload_bytes_per_cycle,8.1702
pws_eco,bench_idle_end_ns,7804.42
pws_eco,bench_idle_start_ns,5806.42
pws_eco,bench_insert_125_128_packets_per_cycle,0.3333
pws_eco,bench_insert_short_packets_per_cycle,0.5
pws_eco,bench_load_end_ns,5588.86
pws_eco,bench_load_start_ns,1372.34
pws_eco,bench_packets_125_per_cycle,0.3333
pws_eco,bench_packets_per_cycle,0.5
pws_eco,bench_repack_bytes_per_cycle,4.5579
pws_eco,cell_area_um2,17984.2
pws_eco,core_area_um2,87703.1
pws_eco,die_area_um2,89005.3
pws_eco,excepted_endpoints,546
pws_eco,exceptions,20
pws_eco,hold_slack_ns,0.007466
pws_eco,max_delays_ns,11.2407
pws_eco,period_ns,0.7407
pws_eco,power_mw,111.645
pws_eco,setup_slack_ns,0.002633
pws_eco,synth_cells,77872
pws_eco,timed_endpoints,125374
pws_eco,wire_length_um,1.15693e+06
pws_slice,bench_engine_128_paired_payload_bytes_per_cycle,8
pws_slice,bench_engine_128_refilled_payload_bytes_per_cycle,8
pws_slice,bench_engine_256_paired_payload_bytes_per_cycle,8
pws_slice,bench_engine_256_refilled_payload_bytes_per_cycle,8
pws_slice,bench_engine_8_dips_payload_bytes_per_cycle,3.3393
pws_slice,bench_engine_8_dips_ready_share,0.806
pws_slice,bench_engine_8_drained_payload_bytes_per_cycle,4
pws_slice,bench_engine_8_refilled_1_payload_bytes_per_cycle,3.7101
pws_slice,bench_engine_8_refilled_2_payload_bytes_per_cycle,3.7101
pws_slice,bench_engine_8_refilled_3_payload_bytes_per_cycle,3.7101
pws_slice,bench_engine_8_refilled_4_payload_bytes_per_cycle,3.7101
pws_slice,bench_engine_bytes_per_cycle,8.9032
pws_slice,bench_engine_payload_bytes_per_cycle,8.2581
pws_slice,bench_idle_end_ns,7804.42
pws_slice,bench_idle_start_ns,5806.42
pws_slice,bench_insert_125_128_packets_per_cycle,0.3333
pws_slice,bench_insert_short_packets_per_cycle,0.5
pws_slice,bench_load_end_ns,5588.86
pws_slice,bench_load_start_ns,1372.34
pws_slice,bench_packets_125_per_cycle,0.3333
pws_slice,bench_packets_per_cycle,0.5
pws_slice,bench_repack_bytes_per_cycle,4.5579
pws_slice,cell_area_um2,17559.9
pws_slice,core_area_um2,87703.1
pws_slice,die_area_um2,89005.3
pws_slice,excepted_endpoints,546
pws_slice,exceptions,20
pws_slice,hold_slack_ns,0.007704
pws_slice,max_delays_ns,11.2407
pws_slice,period_ns,0.7407
pws_slice,power_mw,111.674
pws_slice,setup_slack_ns,0.018014
pws_slice,synth_cells,79496
pws_slice,timed_endpoints,125702
pws_slice,wire_length_um,1.12887e+06
