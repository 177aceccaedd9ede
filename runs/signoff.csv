name,figure,value
rru,bench_egress_gbps,377.3
rru,bench_egress_window_end_ns,5954.7
rru,bench_egress_window_start_ns,1884
rru,bench_ingress_plane_gbps,256
rru,bench_overload_egress_gbps,377.6
rru,bench_port_latency_cycles,17.5
rru,bench_small_burst_credit_cycles,7
rru,bench_small_burst_peak_cells,32
rru,bench_small_burst_peak_stored,16
rru,bench_small_egress_gbps,375.3
rru,bench_small_saturated_credit_cycles,22
rru,bench_small_window_credit_cycles,7
rru,cell_area_um2,22997
rru,core_area_um2,53948.2
rru,die_area_um2,56475.8
rru,excepted_endpoints,10396
rru,exceptions,11
rru,hold_slack_ns,0.013496
rru,max_delays_ns,5.678
rru,period_ns,0.678
rru,power_mw,188.309
rru,setup_slack_ns,0.020658
rru,synth_cells,106839
rru,timed_endpoints,137742
rru,wire_length_um,1.3e+06
rru-1g475,bench_egress_gbps,377.2
rru-1g475,bench_egress_window_end_ns,5956.7
rru-1g475,bench_egress_window_start_ns,1884.6
rru-1g475,bench_full_slot_p645_credit_cycles,6
rru-1g475,bench_full_slot_p645_plane0_credit_cycles,6
rru-1g475,bench_full_slot_p645_plane1_credit_cycles,6
rru-1g475,bench_full_slot_p678_credit_cycles,7
rru-1g475,bench_full_slot_p678_plane0_credit_cycles,7
rru-1g475,bench_full_slot_p678_plane1_credit_cycles,7
rru-1g475,bench_ingress_plane_gbps,256
rru-1g475,bench_overload_egress_gbps,377.5
rru-1g475,bench_port_latency_cycles,17.5
rru-1g475,bench_ready_credit_cycles,7
rru-1g475,bench_ready_s10_credit_cycles,7
rru-1g475,bench_ready_s2_credit_cycles,7
rru-1g475,bench_ready_s4_credit_cycles,7
rru-1g475,bench_ready_s5_credit_cycles,7
rru-1g475,bench_ready_s8_credit_cycles,7
rru-1g475,bench_small_beyond_m1_s1_cells_per_cycle,0.99
rru-1g475,bench_small_beyond_m1_s1_credit_cycles,29
rru-1g475,bench_small_beyond_m1_s1_peak_cells,34
rru-1g475,bench_small_beyond_m1_s1_peak_stored,18
rru-1g475,bench_small_beyond_m1_s1_plane0_credit_cycles,29
rru-1g475,bench_small_beyond_m1_s1_plane1_credit_cycles,27
rru-1g475,bench_small_beyond_m1_s1_window_credit_cycles,7
rru-1g475,bench_small_beyond_m1_s26_cells_per_cycle,0.991
rru-1g475,bench_small_beyond_m1_s26_credit_cycles,29
rru-1g475,bench_small_beyond_m1_s26_peak_cells,34
rru-1g475,bench_small_beyond_m1_s26_peak_stored,18
rru-1g475,bench_small_beyond_m1_s26_plane0_credit_cycles,28
rru-1g475,bench_small_beyond_m1_s26_plane1_credit_cycles,29
rru-1g475,bench_small_beyond_m1_s26_window_credit_cycles,7
rru-1g475,bench_small_beyond_m2_s1_cells_per_cycle,0.992
rru-1g475,bench_small_beyond_m2_s1_credit_cycles,29
rru-1g475,bench_small_beyond_m2_s1_peak_cells,36
rru-1g475,bench_small_beyond_m2_s1_peak_stored,20
rru-1g475,bench_small_beyond_m2_s1_plane0_credit_cycles,27
rru-1g475,bench_small_beyond_m2_s1_plane1_credit_cycles,29
rru-1g475,bench_small_beyond_m2_s1_window_credit_cycles,7
rru-1g475,bench_small_beyond_m2_s2_cells_per_cycle,0.993
rru-1g475,bench_small_beyond_m2_s2_credit_cycles,29
rru-1g475,bench_small_beyond_m2_s2_peak_cells,36
rru-1g475,bench_small_beyond_m2_s2_peak_stored,20
rru-1g475,bench_small_beyond_m2_s2_plane0_credit_cycles,29
rru-1g475,bench_small_beyond_m2_s2_plane1_credit_cycles,28
rru-1g475,bench_small_beyond_m2_s2_window_credit_cycles,7
rru-1g475,bench_small_beyond_m2_s3_cells_per_cycle,0.993
rru-1g475,bench_small_beyond_m2_s3_credit_cycles,31
rru-1g475,bench_small_beyond_m2_s3_peak_cells,36
rru-1g475,bench_small_beyond_m2_s3_peak_stored,20
rru-1g475,bench_small_beyond_m2_s3_plane0_credit_cycles,31
rru-1g475,bench_small_beyond_m2_s3_plane1_credit_cycles,28
rru-1g475,bench_small_beyond_m2_s3_window_credit_cycles,7
rru-1g475,bench_small_beyond_m4_c2_s1_cells_per_cycle,0.995
rru-1g475,bench_small_beyond_m4_c2_s1_credit_cycles,41
rru-1g475,bench_small_beyond_m4_c2_s1_peak_cells,40
rru-1g475,bench_small_beyond_m4_c2_s1_peak_stored,12
rru-1g475,bench_small_beyond_m4_c2_s1_plane0_credit_cycles,41
rru-1g475,bench_small_beyond_m4_c2_s1_plane1_credit_cycles,37
rru-1g475,bench_small_beyond_m4_c2_s1_window_credit_cycles,7
rru-1g475,bench_small_burst_credit_cycles,7
rru-1g475,bench_small_burst_peak_cells,32
rru-1g475,bench_small_burst_peak_stored,16
rru-1g475,bench_small_burst_plane0_credit_cycles,7
rru-1g475,bench_small_burst_plane1_credit_cycles,7
rru-1g475,bench_small_egress_gbps,375.8
rru-1g475,bench_small_saturated_credit_cycles,36
rru-1g475,bench_small_saturated_plane0_credit_cycles,36
rru-1g475,bench_small_saturated_plane1_credit_cycles,9
rru-1g475,bench_small_window_credit_cycles,7
rru-1g475,bench_stall_behind_discards_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_behind_discards_s1_plane1_credit_cycles,7
rru-1g475,bench_stall_behind_discards_s1_probe_cycles,61
rru-1g475,bench_stall_crowded_jump_s1_credit_cycles,13
rru-1g475,bench_stall_crowded_jump_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_crowded_jump_s1_plane1_credit_cycles,13
rru-1g475,bench_stall_discard_k3_lost_packets,0
rru-1g475,bench_stall_discard_k3_plane0_credit_cycles,75
rru-1g475,bench_stall_discard_k3_plane0_stop_cycles,12
rru-1g475,bench_stall_discard_k3_plane1_credit_cycles,47
rru-1g475,bench_stall_discard_k3_plane1_stop_cycles,13
rru-1g475,bench_stall_discard_k7_lost_packets,0
rru-1g475,bench_stall_discard_k7_plane0_credit_cycles,127
rru-1g475,bench_stall_discard_k7_plane0_stop_cycles,23
rru-1g475,bench_stall_discard_k7_plane1_credit_cycles,47
rru-1g475,bench_stall_discard_k7_plane1_stop_cycles,22
rru-1g475,bench_stall_discard_k8_lost_packets,0
rru-1g475,bench_stall_discard_k8_plane0_credit_cycles,142
rru-1g475,bench_stall_discard_k8_plane0_stop_cycles,25
rru-1g475,bench_stall_discard_k8_plane1_credit_cycles,43
rru-1g475,bench_stall_discard_k8_plane1_stop_cycles,23
rru-1g475,bench_stall_lag_discard_s1_hold_full,0
rru-1g475,bench_stall_lag_discard_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_lag_discard_s1_plane1_credit_cycles,7
rru-1g475,bench_stall_lag_early_report_645_s10_credit_cycles,6
rru-1g475,bench_stall_lag_early_report_645_s10_drop_window,8
rru-1g475,bench_stall_lag_early_report_645_s10_hold_full,0
rru-1g475,bench_stall_lag_early_report_645_s10_plane0_credit_cycles,6
rru-1g475,bench_stall_lag_early_report_645_s10_plane1_credit_cycles,6
rru-1g475,bench_stall_lag_early_report_645_s5_credit_cycles,6
rru-1g475,bench_stall_lag_early_report_645_s5_drop_window,7
rru-1g475,bench_stall_lag_early_report_645_s5_hold_full,0
rru-1g475,bench_stall_lag_early_report_645_s5_plane0_credit_cycles,6
rru-1g475,bench_stall_lag_early_report_645_s5_plane1_credit_cycles,6
rru-1g475,bench_stall_lag_early_report_678_s12_credit_cycles,7
rru-1g475,bench_stall_lag_early_report_678_s12_drop_window,10
rru-1g475,bench_stall_lag_early_report_678_s12_hold_full,0
rru-1g475,bench_stall_lag_early_report_678_s12_plane0_credit_cycles,7
rru-1g475,bench_stall_lag_early_report_678_s12_plane1_credit_cycles,7
rru-1g475,bench_stall_lag_early_report_678_s7_credit_cycles,7
rru-1g475,bench_stall_lag_early_report_678_s7_drop_window,9
rru-1g475,bench_stall_lag_early_report_678_s7_hold_full,0
rru-1g475,bench_stall_lag_early_report_678_s7_plane0_credit_cycles,7
rru-1g475,bench_stall_lag_early_report_678_s7_plane1_credit_cycles,7
rru-1g475,bench_stall_lag_lost_s1_credit_cycles,7
rru-1g475,bench_stall_lag_lost_s1_drop_window,25
rru-1g475,bench_stall_lag_lost_s1_first_judged_cycles,44
rru-1g475,bench_stall_lag_lost_s1_hold_full,0
rru-1g475,bench_stall_lag_lost_s1_last_judged_cycles,52
rru-1g475,bench_stall_lag_lost_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_lag_lost_s1_plane1_credit_cycles,7
rru-1g475,bench_stall_lag_s14_credit_cycles,24
rru-1g475,bench_stall_lag_s14_drop_window,0
rru-1g475,bench_stall_lag_s14_hold_full,0
rru-1g475,bench_stall_lag_s14_plane0_credit_cycles,24
rru-1g475,bench_stall_lag_s14_plane1_credit_cycles,7
rru-1g475,bench_stall_lag_s1_credit_cycles,20
rru-1g475,bench_stall_lag_s1_drop_window,0
rru-1g475,bench_stall_lag_s1_hold_full,0
rru-1g475,bench_stall_lag_s1_plane0_credit_cycles,20
rru-1g475,bench_stall_lag_s1_plane1_credit_cycles,8
rru-1g475,bench_stall_lag_s33_credit_cycles,19
rru-1g475,bench_stall_lag_s33_drop_window,0
rru-1g475,bench_stall_lag_s33_hold_full,0
rru-1g475,bench_stall_lag_s33_plane0_credit_cycles,19
rru-1g475,bench_stall_lag_s33_plane1_credit_cycles,6
rru-1g475,bench_stall_lag_s4_credit_cycles,21
rru-1g475,bench_stall_lag_s4_drop_window,0
rru-1g475,bench_stall_lag_s4_hold_full,0
rru-1g475,bench_stall_lag_s4_plane0_credit_cycles,21
rru-1g475,bench_stall_lag_s4_plane1_credit_cycles,7
rru-1g475,bench_stall_old_held_s1_hold_full,0
rru-1g475,bench_stall_old_held_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_old_held_s1_plane0_stop_cycles,6
rru-1g475,bench_stall_old_held_s1_plane1_credit_cycles,7
rru-1g475,bench_stall_old_held_s1_plane1_stop_cycles,6
rru-1g475,bench_stall_old_kill_s1_hold_full,0
rru-1g475,bench_stall_old_kill_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_old_kill_s1_plane0_stop_cycles,6
rru-1g475,bench_stall_old_kill_s1_plane1_credit_cycles,9
rru-1g475,bench_stall_old_kill_s1_plane1_stop_cycles,6
rru-1g475,bench_stall_overtake_s21_credit_cycles,8
rru-1g475,bench_stall_overtake_s21_plane0_credit_cycles,7
rru-1g475,bench_stall_overtake_s21_plane1_credit_cycles,8
rru-1g475,bench_stall_overtake_s6_credit_cycles,8
rru-1g475,bench_stall_overtake_s6_plane0_credit_cycles,7
rru-1g475,bench_stall_overtake_s6_plane1_credit_cycles,8
rru-1g475,bench_stall_release_gap_s1_credit_cycles,7
rru-1g475,bench_stall_release_gap_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_release_gap_s1_plane1_credit_cycles,7
rru-1g475,bench_stall_tie_pairs_s1_credit_cycles,7
rru-1g475,bench_stall_tie_pairs_s1_peak_cells,30
rru-1g475,bench_stall_tie_pairs_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_tie_pairs_s1_plane1_credit_cycles,7
rru-1g475,bench_stall_tie_rate_s1_credit_cycles,7
rru-1g475,bench_stall_tie_rate_s1_peak_cells,30
rru-1g475,bench_stall_tie_rate_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_tie_rate_s1_plane1_credit_cycles,7
rru-1g475,bench_stall_uneven_s11_credit_cycles,7
rru-1g475,bench_stall_uneven_s11_peak_cells,30
rru-1g475,bench_stall_uneven_s11_plane0_credit_cycles,7
rru-1g475,bench_stall_uneven_s11_plane1_credit_cycles,7
rru-1g475,bench_stall_unheld_s1_plane0_credit_cycles,7
rru-1g475,bench_stall_unheld_s1_plane1_credit_cycles,7
rru-1g475,cell_area_um2,25052
rru-1g475,core_area_um2,53948.2
rru-1g475,die_area_um2,56475.8
rru-1g475,excepted_endpoints,10764
rru-1g475,exceptions,11
rru-1g475,hold_slack_ns,0.011931
rru-1g475,max_delays_ns,5.678
rru-1g475,period_ns,0.678
rru-1g475,power_mw,189.141
rru-1g475,setup_slack_ns,0.020115
rru-1g475,synth_cells,119014
rru-1g475,timed_endpoints,149392
rru-1g475,wire_length_um,1.43383e+06
rru-1g55,bench_egress_gbps,396.2
rru-1g55,bench_egress_window_end_ns,5871.3
rru-1g55,bench_egress_window_start_ns,1994.6
rru-1g55,bench_full_slot_p645_credit_cycles,6
rru-1g55,bench_full_slot_p645_plane0_credit_cycles,6
rru-1g55,bench_full_slot_p645_plane1_credit_cycles,6
rru-1g55,bench_full_slot_p678_credit_cycles,7
rru-1g55,bench_full_slot_p678_plane0_credit_cycles,7
rru-1g55,bench_full_slot_p678_plane1_credit_cycles,7
rru-1g55,bench_ingress_plane_gbps,256
rru-1g55,bench_overload_egress_gbps,396.2
rru-1g55,bench_port_latency_cycles,17.6
rru-1g55,bench_ready_credit_cycles,6
rru-1g55,bench_ready_s10_credit_cycles,6
rru-1g55,bench_ready_s2_credit_cycles,6
rru-1g55,bench_ready_s4_credit_cycles,6
rru-1g55,bench_ready_s5_credit_cycles,6
rru-1g55,bench_ready_s8_credit_cycles,6
rru-1g55,bench_small_beyond_m1_s1_cells_per_cycle,0.989
rru-1g55,bench_small_beyond_m1_s1_credit_cycles,39
rru-1g55,bench_small_beyond_m1_s1_peak_cells,34
rru-1g55,bench_small_beyond_m1_s1_peak_stored,18
rru-1g55,bench_small_beyond_m1_s1_plane0_credit_cycles,39
rru-1g55,bench_small_beyond_m1_s1_plane1_credit_cycles,21
rru-1g55,bench_small_beyond_m1_s1_window_credit_cycles,6
rru-1g55,bench_small_beyond_m1_s26_cells_per_cycle,0.99
rru-1g55,bench_small_beyond_m1_s26_credit_cycles,24
rru-1g55,bench_small_beyond_m1_s26_peak_cells,34
rru-1g55,bench_small_beyond_m1_s26_peak_stored,18
rru-1g55,bench_small_beyond_m1_s26_plane0_credit_cycles,23
rru-1g55,bench_small_beyond_m1_s26_plane1_credit_cycles,24
rru-1g55,bench_small_beyond_m1_s26_window_credit_cycles,6
rru-1g55,bench_small_beyond_m2_s1_cells_per_cycle,0.991
rru-1g55,bench_small_beyond_m2_s1_credit_cycles,35
rru-1g55,bench_small_beyond_m2_s1_peak_cells,36
rru-1g55,bench_small_beyond_m2_s1_peak_stored,20
rru-1g55,bench_small_beyond_m2_s1_plane0_credit_cycles,35
rru-1g55,bench_small_beyond_m2_s1_plane1_credit_cycles,29
rru-1g55,bench_small_beyond_m2_s1_window_credit_cycles,6
rru-1g55,bench_small_beyond_m2_s2_cells_per_cycle,0.991
rru-1g55,bench_small_beyond_m2_s2_credit_cycles,36
rru-1g55,bench_small_beyond_m2_s2_peak_cells,36
rru-1g55,bench_small_beyond_m2_s2_peak_stored,20
rru-1g55,bench_small_beyond_m2_s2_plane0_credit_cycles,24
rru-1g55,bench_small_beyond_m2_s2_plane1_credit_cycles,36
rru-1g55,bench_small_beyond_m2_s2_window_credit_cycles,6
rru-1g55,bench_small_beyond_m2_s3_cells_per_cycle,0.99
rru-1g55,bench_small_beyond_m2_s3_credit_cycles,28
rru-1g55,bench_small_beyond_m2_s3_peak_cells,36
rru-1g55,bench_small_beyond_m2_s3_peak_stored,20
rru-1g55,bench_small_beyond_m2_s3_plane0_credit_cycles,28
rru-1g55,bench_small_beyond_m2_s3_plane1_credit_cycles,27
rru-1g55,bench_small_beyond_m2_s3_window_credit_cycles,6
rru-1g55,bench_small_beyond_m4_c2_s1_cells_per_cycle,0.995
rru-1g55,bench_small_beyond_m4_c2_s1_credit_cycles,39
rru-1g55,bench_small_beyond_m4_c2_s1_peak_cells,40
rru-1g55,bench_small_beyond_m4_c2_s1_peak_stored,12
rru-1g55,bench_small_beyond_m4_c2_s1_plane0_credit_cycles,39
rru-1g55,bench_small_beyond_m4_c2_s1_plane1_credit_cycles,35
rru-1g55,bench_small_beyond_m4_c2_s1_window_credit_cycles,6
rru-1g55,bench_small_burst_credit_cycles,6
rru-1g55,bench_small_burst_peak_cells,32
rru-1g55,bench_small_burst_peak_stored,16
rru-1g55,bench_small_burst_plane0_credit_cycles,6
rru-1g55,bench_small_burst_plane1_credit_cycles,6
rru-1g55,bench_small_egress_gbps,393.5
rru-1g55,bench_small_saturated_credit_cycles,34
rru-1g55,bench_small_saturated_plane0_credit_cycles,34
rru-1g55,bench_small_saturated_plane1_credit_cycles,19
rru-1g55,bench_small_window_credit_cycles,6
rru-1g55,bench_stall_behind_discards_s1_plane0_credit_cycles,6
rru-1g55,bench_stall_behind_discards_s1_plane1_credit_cycles,6
rru-1g55,bench_stall_behind_discards_s1_probe_cycles,61
rru-1g55,bench_stall_crowded_jump_s1_credit_cycles,11
rru-1g55,bench_stall_crowded_jump_s1_plane0_credit_cycles,6
rru-1g55,bench_stall_crowded_jump_s1_plane1_credit_cycles,11
rru-1g55,bench_stall_discard_k3_lost_packets,0
rru-1g55,bench_stall_discard_k3_plane0_credit_cycles,71
rru-1g55,bench_stall_discard_k3_plane0_stop_cycles,11
rru-1g55,bench_stall_discard_k3_plane1_credit_cycles,44
rru-1g55,bench_stall_discard_k3_plane1_stop_cycles,12
rru-1g55,bench_stall_discard_k7_lost_packets,0
rru-1g55,bench_stall_discard_k7_plane0_credit_cycles,120
rru-1g55,bench_stall_discard_k7_plane0_stop_cycles,22
rru-1g55,bench_stall_discard_k7_plane1_credit_cycles,44
rru-1g55,bench_stall_discard_k7_plane1_stop_cycles,20
rru-1g55,bench_stall_discard_k8_lost_packets,0
rru-1g55,bench_stall_discard_k8_plane0_credit_cycles,146
rru-1g55,bench_stall_discard_k8_plane0_stop_cycles,24
rru-1g55,bench_stall_discard_k8_plane1_credit_cycles,41
rru-1g55,bench_stall_discard_k8_plane1_stop_cycles,21
rru-1g55,bench_stall_lag_discard_s1_hold_full,0
rru-1g55,bench_stall_lag_discard_s1_plane0_credit_cycles,6
rru-1g55,bench_stall_lag_discard_s1_plane1_credit_cycles,6
rru-1g55,bench_stall_lag_early_report_645_s10_credit_cycles,6
rru-1g55,bench_stall_lag_early_report_645_s10_drop_window,10
rru-1g55,bench_stall_lag_early_report_645_s10_hold_full,0
rru-1g55,bench_stall_lag_early_report_645_s10_plane0_credit_cycles,6
rru-1g55,bench_stall_lag_early_report_645_s10_plane1_credit_cycles,6
rru-1g55,bench_stall_lag_early_report_645_s5_credit_cycles,6
rru-1g55,bench_stall_lag_early_report_645_s5_drop_window,9
rru-1g55,bench_stall_lag_early_report_645_s5_hold_full,0
rru-1g55,bench_stall_lag_early_report_645_s5_plane0_credit_cycles,6
rru-1g55,bench_stall_lag_early_report_645_s5_plane1_credit_cycles,6
rru-1g55,bench_stall_lag_early_report_678_s12_credit_cycles,7
rru-1g55,bench_stall_lag_early_report_678_s12_drop_window,6
rru-1g55,bench_stall_lag_early_report_678_s12_hold_full,0
rru-1g55,bench_stall_lag_early_report_678_s12_plane0_credit_cycles,7
rru-1g55,bench_stall_lag_early_report_678_s12_plane1_credit_cycles,7
rru-1g55,bench_stall_lag_early_report_678_s7_credit_cycles,7
rru-1g55,bench_stall_lag_early_report_678_s7_drop_window,9
rru-1g55,bench_stall_lag_early_report_678_s7_hold_full,0
rru-1g55,bench_stall_lag_early_report_678_s7_plane0_credit_cycles,7
rru-1g55,bench_stall_lag_early_report_678_s7_plane1_credit_cycles,7
rru-1g55,bench_stall_lag_lost_s1_credit_cycles,6
rru-1g55,bench_stall_lag_lost_s1_drop_window,25
rru-1g55,bench_stall_lag_lost_s1_first_judged_cycles,44
rru-1g55,bench_stall_lag_lost_s1_hold_full,0
rru-1g55,bench_stall_lag_lost_s1_last_judged_cycles,24
rru-1g55,bench_stall_lag_lost_s1_plane0_credit_cycles,6
rru-1g55,bench_stall_lag_lost_s1_plane1_credit_cycles,6
rru-1g55,bench_stall_lag_s14_credit_cycles,25
rru-1g55,bench_stall_lag_s14_drop_window,0
rru-1g55,bench_stall_lag_s14_hold_full,0
rru-1g55,bench_stall_lag_s14_plane0_credit_cycles,25
rru-1g55,bench_stall_lag_s14_plane1_credit_cycles,11
rru-1g55,bench_stall_lag_s1_credit_cycles,34
rru-1g55,bench_stall_lag_s1_drop_window,0
rru-1g55,bench_stall_lag_s1_hold_full,0
rru-1g55,bench_stall_lag_s1_plane0_credit_cycles,34
rru-1g55,bench_stall_lag_s1_plane1_credit_cycles,11
rru-1g55,bench_stall_lag_s33_credit_cycles,39
rru-1g55,bench_stall_lag_s33_drop_window,0
rru-1g55,bench_stall_lag_s33_hold_full,0
rru-1g55,bench_stall_lag_s33_plane0_credit_cycles,39
rru-1g55,bench_stall_lag_s33_plane1_credit_cycles,7
rru-1g55,bench_stall_lag_s4_credit_cycles,24
rru-1g55,bench_stall_lag_s4_drop_window,0
rru-1g55,bench_stall_lag_s4_hold_full,0
rru-1g55,bench_stall_lag_s4_plane0_credit_cycles,24
rru-1g55,bench_stall_lag_s4_plane1_credit_cycles,7
rru-1g55,bench_stall_old_held_s1_hold_full,0
rru-1g55,bench_stall_old_held_s1_plane0_credit_cycles,6
rru-1g55,bench_stall_old_held_s1_plane0_stop_cycles,6
rru-1g55,bench_stall_old_held_s1_plane1_credit_cycles,6
rru-1g55,bench_stall_old_held_s1_plane1_stop_cycles,6
rru-1g55,bench_stall_old_kill_s1_hold_full,0
rru-1g55,bench_stall_old_kill_s1_plane0_credit_cycles,6
rru-1g55,bench_stall_old_kill_s1_plane0_stop_cycles,6
rru-1g55,bench_stall_old_kill_s1_plane1_credit_cycles,6
rru-1g55,bench_stall_old_kill_s1_plane1_stop_cycles,6
rru-1g55,bench_stall_overtake_s21_credit_cycles,31
rru-1g55,bench_stall_overtake_s21_plane0_credit_cycles,31
rru-1g55,bench_stall_overtake_s21_plane1_credit_cycles,6
rru-1g55,bench_stall_overtake_s6_credit_cycles,28
rru-1g55,bench_stall_overtake_s6_plane0_credit_cycles,28
rru-1g55,bench_stall_overtake_s6_plane1_credit_cycles,9
rru-1g55,bench_stall_release_gap_s1_credit_cycles,6
rru-1g55,bench_stall_release_gap_s1_plane0_credit_cycles,6
rru-1g55,bench_stall_release_gap_s1_plane1_credit_cycles,6
rru-1g55,cell_area_um2,25436.1
rru-1g55,core_area_um2,53948.2
rru-1g55,die_area_um2,56475.8
rru-1g55,excepted_endpoints,10764
rru-1g55,exceptions,11
rru-1g55,hold_slack_ns,0.012557
rru-1g55,max_delays_ns,5.645
rru-1g55,period_ns,0.645
rru-1g55,power_mw,199.312
rru-1g55,setup_slack_ns,-0.011134
rru-1g55,synth_cells,119793
rru-1g55,timed_endpoints,151404
rru-1g55,wire_length_um,1.38109e+06
rru-1g55-eco1,bench_egress_gbps,396.2
rru-1g55-eco1,bench_egress_window_end_ns,5872.6
rru-1g55-eco1,bench_egress_window_start_ns,1995.9
rru-1g55-eco1,bench_ingress_plane_gbps,256
rru-1g55-eco1,bench_overload_egress_gbps,396.2
rru-1g55-eco1,bench_port_latency_cycles,17.6
rru-1g55-eco1,bench_small_beyond_m1_s1_cells_per_cycle,0.99
rru-1g55-eco1,bench_small_beyond_m1_s1_credit_cycles,40
rru-1g55-eco1,bench_small_beyond_m1_s1_peak_cells,34
rru-1g55-eco1,bench_small_beyond_m1_s1_peak_stored,18
rru-1g55-eco1,bench_small_beyond_m1_s1_window_credit_cycles,6
rru-1g55-eco1,bench_small_beyond_m1_s26_cells_per_cycle,0.967
rru-1g55-eco1,bench_small_beyond_m1_s26_credit_cycles,22
rru-1g55-eco1,bench_small_beyond_m1_s26_peak_cells,34
rru-1g55-eco1,bench_small_beyond_m1_s26_peak_stored,18
rru-1g55-eco1,bench_small_beyond_m1_s26_window_credit_cycles,6
rru-1g55-eco1,bench_small_beyond_m2_s1_cells_per_cycle,0.97
rru-1g55-eco1,bench_small_beyond_m2_s1_credit_cycles,25
rru-1g55-eco1,bench_small_beyond_m2_s1_peak_cells,36
rru-1g55-eco1,bench_small_beyond_m2_s1_peak_stored,20
rru-1g55-eco1,bench_small_beyond_m2_s1_window_credit_cycles,6
rru-1g55-eco1,bench_small_beyond_m2_s2_cells_per_cycle,0.99
rru-1g55-eco1,bench_small_beyond_m2_s2_credit_cycles,35
rru-1g55-eco1,bench_small_beyond_m2_s2_peak_cells,36
rru-1g55-eco1,bench_small_beyond_m2_s2_peak_stored,20
rru-1g55-eco1,bench_small_beyond_m2_s2_window_credit_cycles,6
rru-1g55-eco1,bench_small_beyond_m2_s3_cells_per_cycle,0.991
rru-1g55-eco1,bench_small_beyond_m2_s3_credit_cycles,37
rru-1g55-eco1,bench_small_beyond_m2_s3_peak_cells,36
rru-1g55-eco1,bench_small_beyond_m2_s3_peak_stored,20
rru-1g55-eco1,bench_small_beyond_m2_s3_window_credit_cycles,6
rru-1g55-eco1,bench_small_beyond_m4_c2_s1_cells_per_cycle,0.995
rru-1g55-eco1,bench_small_beyond_m4_c2_s1_credit_cycles,122
rru-1g55-eco1,bench_small_beyond_m4_c2_s1_peak_cells,40
rru-1g55-eco1,bench_small_beyond_m4_c2_s1_peak_stored,12
rru-1g55-eco1,bench_small_beyond_m4_c2_s1_window_credit_cycles,6
rru-1g55-eco1,bench_small_burst_credit_cycles,6
rru-1g55-eco1,bench_small_burst_peak_cells,32
rru-1g55-eco1,bench_small_burst_peak_stored,16
rru-1g55-eco1,bench_small_egress_gbps,393.1
rru-1g55-eco1,bench_small_saturated_credit_cycles,32
rru-1g55-eco1,bench_small_window_credit_cycles,6
rru-1g55-eco1,cell_area_um2,22868.8
rru-1g55-eco1,core_area_um2,53948.2
rru-1g55-eco1,die_area_um2,56475.8
rru-1g55-eco1,excepted_endpoints,10412
rru-1g55-eco1,exceptions,11
rru-1g55-eco1,hold_slack_ns,0.012646
rru-1g55-eco1,max_delays_ns,5.645
rru-1g55-eco1,period_ns,0.645
rru-1g55-eco1,power_mw,196.688
rru-1g55-eco1,setup_slack_ns,0.010037
rru-1g55-eco1,synth_cells,102097
rru-1g55-eco1,timed_endpoints,137786
rru-1g55-eco1,wire_length_um,1.26033e+06
rru-eco1,bench_egress_gbps,377.3
rru-eco1,bench_egress_window_end_ns,5954.7
rru-eco1,bench_egress_window_start_ns,1884
rru-eco1,bench_ingress_plane_gbps,256
rru-eco1,bench_overload_egress_gbps,377.6
rru-eco1,bench_port_latency_cycles,17.5
rru-eco1,bench_small_burst_credit_cycles,7
rru-eco1,bench_small_burst_peak_cells,32
rru-eco1,bench_small_burst_peak_stored,16
rru-eco1,bench_small_egress_gbps,375.3
rru-eco1,bench_small_saturated_credit_cycles,22
rru-eco1,bench_small_window_credit_cycles,7
rru-eco1,cell_area_um2,23007.8
rru-eco1,core_area_um2,53948.2
rru-eco1,die_area_um2,56475.8
rru-eco1,excepted_endpoints,10412
rru-eco1,exceptions,11
rru-eco1,hold_slack_ns,0.013495
rru-eco1,max_delays_ns,5.678
rru-eco1,period_ns,0.678
rru-eco1,power_mw,188.247
rru-eco1,setup_slack_ns,0.020658
rru-eco1,synth_cells,104869
rru-eco1,timed_endpoints,137758
rru-eco1,wire_length_um,1.30074e+06
