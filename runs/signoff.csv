name,figure,value
bpu,bench_alternating_bypasses,0
bpu,bench_alternating_predictions,194
bpu,bench_brt_hit_rate_pct,56.6
bpu,bench_brt_hit_rate_thread0_pct,93
bpu,bench_brt_hit_rate_thread1_pct,95.8
bpu,bench_brt_lookups_thread0,640
bpu,bench_brt_lookups_thread1,639
bpu,bench_bypasses,5159
bpu,bench_collisions_brt,21
bpu,bench_collisions_lht,49
bpu,bench_collisions_pht,16
bpu,bench_cycles,4669
bpu,bench_loop_bypasses,0
bpu,bench_loop_lookups_after_exit,1149
bpu,bench_mispredicted_blocks,287
bpu,bench_ordering_errors,9
bpu,bench_pht_update_index_checks,1682
bpu,bench_pht_updates_observed,2135
bpu,bench_prediction_rate_pct,100
bpu,bench_predictions,4215
bpu,bench_redirect_latency_max_cycles,5
bpu,bench_redirects,287
bpu,bench_redirects_timed,410
bpu,bench_retires,3052
bpu,bench_ring_packets,231
bpu,bench_ring_packets_lost_at_reset,2
bpu,bench_sensitive_bypass_off,47
bpu,bench_sensitive_threshold_0,12
bpu,bench_sensitive_threshold_1,4
bpu,bench_sensitive_threshold_3,12
bpu,bench_stress_errors,2793
bpu,cell_area_um2,4983.91
bpu,core_area_um2,17204.8
bpu,die_area_um2,18381.7
bpu,excepted_endpoints,464
bpu,exceptions,6
bpu,hold_slack_ns,0.004792
bpu,max_delays_ns,1.111
bpu,period_ns,1.111
bpu,power_mw,141.712
bpu,setup_slack_ns,0.084873
bpu,synth_cells,17718
bpu,timed_endpoints,42322
bpu,wire_length_um,333251
bpu_1ghz,bench_alternating_bypasses,0
bpu_1ghz,bench_alternating_predictions,190
bpu_1ghz,bench_brt_hit_rate_pct,51
bpu_1ghz,bench_brt_hit_rate_thread0_pct,93.6
bpu_1ghz,bench_brt_hit_rate_thread1_pct,92.8
bpu_1ghz,bench_brt_lookups_thread0,643
bpu_1ghz,bench_brt_lookups_thread1,639
bpu_1ghz,bench_bypasses,5156
bpu_1ghz,bench_collisions_brt,22
bpu_1ghz,bench_collisions_lht,55
bpu_1ghz,bench_collisions_pht,17
bpu_1ghz,bench_cycles,4707
bpu_1ghz,bench_loop_bypasses,0
bpu_1ghz,bench_loop_lookups_after_exit,1130
bpu_1ghz,bench_mispredicted_blocks,329
bpu_1ghz,bench_ordering_errors,9
bpu_1ghz,bench_pht_update_index_checks,1677
bpu_1ghz,bench_pht_updates_observed,2151
bpu_1ghz,bench_prediction_rate_pct,100
bpu_1ghz,bench_predictions,4207
bpu_1ghz,bench_redirect_latency_max_cycles,5
bpu_1ghz,bench_redirects,329
bpu_1ghz,bench_redirects_timed,416
bpu_1ghz,bench_retires,2828
bpu_1ghz,bench_ring_packets,231
bpu_1ghz,bench_ring_packets_lost_at_reset,2
bpu_1ghz,bench_sensitive_bypass_off,40
bpu_1ghz,bench_sensitive_threshold_0,12
bpu_1ghz,bench_sensitive_threshold_1,4
bpu_1ghz,bench_sensitive_threshold_3,13
bpu_1ghz,bench_stress_errors,3010
bpu_1ghz,cell_area_um2,5079.13
bpu_1ghz,core_area_um2,17204.8
bpu_1ghz,die_area_um2,18381.7
bpu_1ghz,excepted_endpoints,464
bpu_1ghz,exceptions,6
bpu_1ghz,hold_slack_ns,0.008503
bpu_1ghz,max_delays_ns,1
bpu_1ghz,period_ns,1
bpu_1ghz,power_mw,153.445
bpu_1ghz,setup_slack_ns,0.039692
bpu_1ghz,synth_cells,17660
bpu_1ghz,timed_endpoints,42322
bpu_1ghz,wire_length_um,329278
bpu_1ghz_fix,bench_alternating_bypasses,0
bpu_1ghz_fix,bench_alternating_predictions,190
bpu_1ghz_fix,bench_brt_hit_rate_pct,51
bpu_1ghz_fix,bench_brt_hit_rate_thread0_pct,93.6
bpu_1ghz_fix,bench_brt_hit_rate_thread1_pct,92.8
bpu_1ghz_fix,bench_brt_lookups_thread0,643
bpu_1ghz_fix,bench_brt_lookups_thread1,639
bpu_1ghz_fix,bench_bypasses,5156
bpu_1ghz_fix,bench_collisions_brt,22
bpu_1ghz_fix,bench_collisions_lht,55
bpu_1ghz_fix,bench_collisions_pht,17
bpu_1ghz_fix,bench_cycles,4707
bpu_1ghz_fix,bench_loop_bypasses,0
bpu_1ghz_fix,bench_loop_lookups_after_exit,1130
bpu_1ghz_fix,bench_mispredicted_blocks,329
bpu_1ghz_fix,bench_ordering_errors,9
bpu_1ghz_fix,bench_pht_update_index_checks,1677
bpu_1ghz_fix,bench_pht_updates_observed,2151
bpu_1ghz_fix,bench_prediction_rate_pct,100
bpu_1ghz_fix,bench_predictions,4207
bpu_1ghz_fix,bench_redirect_latency_max_cycles,5
bpu_1ghz_fix,bench_redirects,329
bpu_1ghz_fix,bench_redirects_timed,416
bpu_1ghz_fix,bench_retires,2828
bpu_1ghz_fix,bench_ring_packets,231
bpu_1ghz_fix,bench_ring_packets_lost_at_reset,2
bpu_1ghz_fix,bench_sensitive_bypass_off,40
bpu_1ghz_fix,bench_sensitive_threshold_0,12
bpu_1ghz_fix,bench_sensitive_threshold_1,4
bpu_1ghz_fix,bench_sensitive_threshold_3,13
bpu_1ghz_fix,bench_stress_errors,3010
bpu_1ghz_fix,cell_area_um2,5079.13
bpu_1ghz_fix,core_area_um2,17204.8
bpu_1ghz_fix,die_area_um2,18381.7
bpu_1ghz_fix,excepted_endpoints,468
bpu_1ghz_fix,exceptions,6
bpu_1ghz_fix,hold_slack_ns,0.008503
bpu_1ghz_fix,max_delays_ns,1
bpu_1ghz_fix,period_ns,1
bpu_1ghz_fix,power_mw,153.447
bpu_1ghz_fix,setup_slack_ns,0.039692
bpu_1ghz_fix,synth_cells,17791
bpu_1ghz_fix,timed_endpoints,42324
bpu_1ghz_fix,wire_length_um,329598
bpu_compact,bench_alternating_bypasses,0
bpu_compact,bench_alternating_predictions,194
bpu_compact,bench_brt_hit_rate_pct,56.6
bpu_compact,bench_brt_hit_rate_thread0_pct,93
bpu_compact,bench_brt_hit_rate_thread1_pct,95.8
bpu_compact,bench_brt_lookups_thread0,640
bpu_compact,bench_brt_lookups_thread1,639
bpu_compact,bench_bypasses,5159
bpu_compact,bench_collisions_brt,21
bpu_compact,bench_collisions_lht,49
bpu_compact,bench_collisions_pht,16
bpu_compact,bench_cycles,4669
bpu_compact,bench_loop_bypasses,0
bpu_compact,bench_loop_lookups_after_exit,1149
bpu_compact,bench_mispredicted_blocks,287
bpu_compact,bench_ordering_errors,9
bpu_compact,bench_pht_update_index_checks,1682
bpu_compact,bench_pht_updates_observed,2135
bpu_compact,bench_prediction_rate_pct,100
bpu_compact,bench_predictions,4215
bpu_compact,bench_redirect_latency_max_cycles,5
bpu_compact,bench_redirects,287
bpu_compact,bench_redirects_timed,410
bpu_compact,bench_retires,3052
bpu_compact,bench_ring_packets,231
bpu_compact,bench_ring_packets_lost_at_reset,2
bpu_compact,bench_sensitive_bypass_off,47
bpu_compact,bench_sensitive_threshold_0,12
bpu_compact,bench_sensitive_threshold_1,4
bpu_compact,bench_sensitive_threshold_3,12
bpu_compact,bench_stress_errors,2793
bpu_compact,cell_area_um2,5085.77
bpu_compact,core_area_um2,14381.7
bpu_compact,die_area_um2,15459.5
bpu_compact,excepted_endpoints,468
bpu_compact,exceptions,6
bpu_compact,hold_slack_ns,0.008195
bpu_compact,max_delays_ns,1.111
bpu_compact,period_ns,1.111
bpu_compact,power_mw,81.1733
bpu_compact,setup_slack_ns,0.076762
bpu_compact,synth_cells,17819
bpu_compact,timed_endpoints,42398
bpu_compact,wire_length_um,335583
bpu_eco,bench_alternating_bypasses,0
bpu_eco,bench_alternating_predictions,194
bpu_eco,bench_brt_hit_rate_pct,56.6
bpu_eco,bench_brt_hit_rate_thread0_pct,93
bpu_eco,bench_brt_hit_rate_thread1_pct,95.8
bpu_eco,bench_brt_lookups_thread0,640
bpu_eco,bench_brt_lookups_thread1,639
bpu_eco,bench_bypasses,5159
bpu_eco,bench_collisions_brt,21
bpu_eco,bench_collisions_lht,49
bpu_eco,bench_collisions_pht,16
bpu_eco,bench_cycles,4669
bpu_eco,bench_loop_bypasses,0
bpu_eco,bench_loop_lookups_after_exit,1149
bpu_eco,bench_mispredicted_blocks,287
bpu_eco,bench_ordering_errors,9
bpu_eco,bench_pht_update_index_checks,1682
bpu_eco,bench_pht_updates_observed,2135
bpu_eco,bench_prediction_rate_pct,100
bpu_eco,bench_predictions,4215
bpu_eco,bench_redirect_latency_max_cycles,5
bpu_eco,bench_redirects,287
bpu_eco,bench_redirects_timed,410
bpu_eco,bench_retires,3052
bpu_eco,bench_ring_packets,231
bpu_eco,bench_ring_packets_lost_at_reset,2
bpu_eco,bench_sensitive_bypass_off,47
bpu_eco,bench_sensitive_threshold_0,12
bpu_eco,bench_sensitive_threshold_1,4
bpu_eco,bench_sensitive_threshold_3,12
bpu_eco,bench_stress_errors,2793
bpu_eco,cell_area_um2,5002.85
bpu_eco,core_area_um2,17204.8
bpu_eco,die_area_um2,18381.7
bpu_eco,excepted_endpoints,464
bpu_eco,exceptions,6
bpu_eco,hold_slack_ns,0.004875
bpu_eco,max_delays_ns,1.111
bpu_eco,period_ns,1.111
bpu_eco,power_mw,142.632
bpu_eco,setup_slack_ns,0.068345
bpu_eco,synth_cells,17718
bpu_eco,timed_endpoints,42322
bpu_eco,wire_length_um,362382
bpu_eco_fix,bench_alternating_bypasses,0
bpu_eco_fix,bench_alternating_predictions,194
bpu_eco_fix,bench_brt_hit_rate_pct,56.6
bpu_eco_fix,bench_brt_hit_rate_thread0_pct,93
bpu_eco_fix,bench_brt_hit_rate_thread1_pct,95.8
bpu_eco_fix,bench_brt_lookups_thread0,640
bpu_eco_fix,bench_brt_lookups_thread1,639
bpu_eco_fix,bench_bypasses,5159
bpu_eco_fix,bench_collisions_brt,21
bpu_eco_fix,bench_collisions_lht,49
bpu_eco_fix,bench_collisions_pht,16
bpu_eco_fix,bench_cycles,4669
bpu_eco_fix,bench_loop_bypasses,0
bpu_eco_fix,bench_loop_lookups_after_exit,1149
bpu_eco_fix,bench_mispredicted_blocks,287
bpu_eco_fix,bench_ordering_errors,9
bpu_eco_fix,bench_pht_update_index_checks,1682
bpu_eco_fix,bench_pht_updates_observed,2135
bpu_eco_fix,bench_prediction_rate_pct,100
bpu_eco_fix,bench_predictions,4215
bpu_eco_fix,bench_redirect_latency_max_cycles,5
bpu_eco_fix,bench_redirects,287
bpu_eco_fix,bench_redirects_timed,410
bpu_eco_fix,bench_retires,3052
bpu_eco_fix,bench_ring_packets,231
bpu_eco_fix,bench_ring_packets_lost_at_reset,2
bpu_eco_fix,bench_sensitive_bypass_off,47
bpu_eco_fix,bench_sensitive_threshold_0,12
bpu_eco_fix,bench_sensitive_threshold_1,4
bpu_eco_fix,bench_sensitive_threshold_3,12
bpu_eco_fix,bench_stress_errors,2793
bpu_eco_fix,cell_area_um2,5002.85
bpu_eco_fix,core_area_um2,17204.8
bpu_eco_fix,die_area_um2,18381.7
bpu_eco_fix,excepted_endpoints,468
bpu_eco_fix,exceptions,6
bpu_eco_fix,hold_slack_ns,0.003987
bpu_eco_fix,max_delays_ns,1.111
bpu_eco_fix,period_ns,1.111
bpu_eco_fix,power_mw,142.633
bpu_eco_fix,setup_slack_ns,0.068345
bpu_eco_fix,synth_cells,17667
bpu_eco_fix,timed_endpoints,42324
bpu_eco_fix,wire_length_um,362664
bpu_fix,bench_alternating_bypasses,0
bpu_fix,bench_alternating_predictions,194
bpu_fix,bench_brt_hit_rate_pct,56.6
bpu_fix,bench_brt_hit_rate_thread0_pct,93
bpu_fix,bench_brt_hit_rate_thread1_pct,95.8
bpu_fix,bench_brt_lookups_thread0,640
bpu_fix,bench_brt_lookups_thread1,639
bpu_fix,bench_bypasses,5159
bpu_fix,bench_collisions_brt,21
bpu_fix,bench_collisions_lht,49
bpu_fix,bench_collisions_pht,16
bpu_fix,bench_cycles,4669
bpu_fix,bench_loop_bypasses,0
bpu_fix,bench_loop_lookups_after_exit,1149
bpu_fix,bench_mispredicted_blocks,287
bpu_fix,bench_ordering_errors,9
bpu_fix,bench_pht_update_index_checks,1682
bpu_fix,bench_pht_updates_observed,2135
bpu_fix,bench_prediction_rate_pct,100
bpu_fix,bench_predictions,4215
bpu_fix,bench_redirect_latency_max_cycles,5
bpu_fix,bench_redirects,287
bpu_fix,bench_redirects_timed,410
bpu_fix,bench_retires,3052
bpu_fix,bench_ring_packets,231
bpu_fix,bench_ring_packets_lost_at_reset,2
bpu_fix,bench_sensitive_bypass_off,47
bpu_fix,bench_sensitive_threshold_0,12
bpu_fix,bench_sensitive_threshold_1,4
bpu_fix,bench_sensitive_threshold_3,12
bpu_fix,bench_stress_errors,2793
bpu_fix,cell_area_um2,4983.91
bpu_fix,core_area_um2,17204.8
bpu_fix,die_area_um2,18381.7
bpu_fix,excepted_endpoints,468
bpu_fix,exceptions,6
bpu_fix,hold_slack_ns,0.004792
bpu_fix,max_delays_ns,1.111
bpu_fix,period_ns,1.111
bpu_fix,power_mw,141.713
bpu_fix,setup_slack_ns,0.084873
bpu_fix,synth_cells,17667
bpu_fix,timed_endpoints,42324
bpu_fix,wire_length_um,333514
bpu_lp,bench_alternating_bypasses,0
bpu_lp,bench_alternating_predictions,194
bpu_lp,bench_brt_hit_rate_pct,56.6
bpu_lp,bench_brt_hit_rate_thread0_pct,93
bpu_lp,bench_brt_hit_rate_thread1_pct,95.8
bpu_lp,bench_brt_lookups_thread0,640
bpu_lp,bench_brt_lookups_thread1,639
bpu_lp,bench_bypasses,5159
bpu_lp,bench_collisions_brt,21
bpu_lp,bench_collisions_lht,49
bpu_lp,bench_collisions_pht,16
bpu_lp,bench_cycles,4669
bpu_lp,bench_loop_bypasses,0
bpu_lp,bench_loop_lookups_after_exit,1149
bpu_lp,bench_mispredicted_blocks,287
bpu_lp,bench_ordering_errors,9
bpu_lp,bench_pht_update_index_checks,1682
bpu_lp,bench_pht_updates_observed,2135
bpu_lp,bench_prediction_rate_pct,100
bpu_lp,bench_predictions,4215
bpu_lp,bench_redirect_latency_max_cycles,5
bpu_lp,bench_redirects,287
bpu_lp,bench_redirects_timed,410
bpu_lp,bench_retires,3052
bpu_lp,bench_ring_packets,231
bpu_lp,bench_ring_packets_lost_at_reset,2
bpu_lp,bench_sensitive_bypass_off,47
bpu_lp,bench_sensitive_threshold_0,12
bpu_lp,bench_sensitive_threshold_1,4
bpu_lp,bench_sensitive_threshold_3,12
bpu_lp,bench_stress_errors,2793
bpu_lp,cell_area_um2,5012.39
bpu_lp,core_area_um2,17204.8
bpu_lp,die_area_um2,18381.7
bpu_lp,excepted_endpoints,468
bpu_lp,exceptions,6
bpu_lp,hold_slack_ns,0.002952
bpu_lp,max_delays_ns,1.111
bpu_lp,period_ns,1.111
bpu_lp,power_mw,81.1957
bpu_lp,setup_slack_ns,0.055132
bpu_lp,synth_cells,17819
bpu_lp,timed_endpoints,42406
bpu_lp,wire_length_um,333576
