name,figure,value
rob_bank,bench_cut_through_cycles,10
rob_bank,bench_descriptors_per_kcycle,4000
rob_bank,bench_reorder_all_swapped_4buckets_per_kcycle,2869
rob_bank,bench_reorder_all_swapped_per_kcycle,2768
rob_bank,bench_reorder_blocks64_per_kcycle,2978
rob_bank,bench_reorder_descriptors_per_kcycle,3574
rob_bank,bench_reorder_falling16_4buckets_per_kcycle,2192
rob_bank,bench_reorder_falling16_per_kcycle,2111
rob_bank,bench_reorder_half_swapped_4buckets_per_kcycle,3299
rob_bank,bench_reorder_random16_4buckets_per_kcycle,2856
rob_bank,bench_reorder_random16_per_kcycle,2780
rob_bank,bench_ring_latency_core_in_reset_cycles,10
rob_bank,bench_ring_latency_performed_cycles,13
rob_bank,bench_tag_latency_cycles,2
rob_bank,cell_area_um2,7740.35
rob_bank,core_area_um2,18265.8
rob_bank,die_area_um2,19303.5
rob_bank,excepted_endpoints,248
rob_bank,exceptions,10
rob_bank,hold_slack_ns,0.016924
rob_bank,max_delays_ns,0.851
rob_bank,period_ns,0.851
rob_bank,power_mw,109.763
rob_bank,setup_slack_ns,0.009614
rob_bank,synth_cells,46485
rob_bank,timed_endpoints,29866
rob_bank,wire_length_um,451146
rob_bank_eco,bench_cut_through_cycles,10
rob_bank_eco,bench_descriptors_per_kcycle,4000
rob_bank_eco,bench_reorder_all_swapped_4buckets_per_kcycle,2869
rob_bank_eco,bench_reorder_all_swapped_per_kcycle,2768
rob_bank_eco,bench_reorder_blocks64_per_kcycle,2978
rob_bank_eco,bench_reorder_descriptors_per_kcycle,3574
rob_bank_eco,bench_reorder_falling16_4buckets_per_kcycle,2192
rob_bank_eco,bench_reorder_falling16_per_kcycle,2111
rob_bank_eco,bench_reorder_half_swapped_4buckets_per_kcycle,3299
rob_bank_eco,bench_reorder_random16_4buckets_per_kcycle,2856
rob_bank_eco,bench_reorder_random16_per_kcycle,2780
rob_bank_eco,bench_ring_latency_core_in_reset_cycles,10
rob_bank_eco,bench_ring_latency_performed_cycles,13
rob_bank_eco,bench_tag_latency_cycles,2
rob_bank_eco,cell_area_um2,7742.59
rob_bank_eco,core_area_um2,18265.8
rob_bank_eco,die_area_um2,19303.5
rob_bank_eco,eco_changed_pct,0.148721
rob_bank_eco,excepted_endpoints,248
rob_bank_eco,exceptions,10
rob_bank_eco,hold_slack_ns,0.011924
rob_bank_eco,max_delays_ns,0.851
rob_bank_eco,period_ns,0.851
rob_bank_eco,power_mw,109.766
rob_bank_eco,setup_slack_ns,0.008012
rob_bank_eco,synth_cells,46485
rob_bank_eco,timed_endpoints,29866
rob_bank_eco,wire_length_um,451258
rob_tagger,bench_cut_through_cycles,10
rob_tagger,bench_descriptors_per_kcycle,4000
rob_tagger,bench_reorder_all_swapped_4buckets_per_kcycle,2869
rob_tagger,bench_reorder_all_swapped_per_kcycle,2768
rob_tagger,bench_reorder_blocks64_per_kcycle,2978
rob_tagger,bench_reorder_descriptors_per_kcycle,3574
rob_tagger,bench_reorder_falling16_4buckets_per_kcycle,2192
rob_tagger,bench_reorder_falling16_per_kcycle,2111
rob_tagger,bench_reorder_half_swapped_4buckets_per_kcycle,3299
rob_tagger,bench_reorder_random16_4buckets_per_kcycle,2856
rob_tagger,bench_reorder_random16_per_kcycle,2780
rob_tagger,bench_ring_latency_core_in_reset_cycles,10
rob_tagger,bench_ring_latency_performed_cycles,13
rob_tagger,bench_tag_latency_cycles,2
rob_tagger,cell_area_um2,3056.08
rob_tagger,core_area_um2,8273.51
rob_tagger,die_area_um2,8979.65
rob_tagger,excepted_endpoints,184
rob_tagger,exceptions,10
rob_tagger,hold_slack_ns,0.017382
rob_tagger,max_delays_ns,0.851
rob_tagger,period_ns,0.851
rob_tagger,power_mw,86.5542
rob_tagger,setup_slack_ns,0.025789
rob_tagger,synth_cells,15899
rob_tagger,timed_endpoints,16034
rob_tagger,wire_length_um,109755
rob_tagger_eco,bench_cut_through_cycles,10
rob_tagger_eco,bench_descriptors_per_kcycle,4000
rob_tagger_eco,bench_reorder_all_swapped_4buckets_per_kcycle,2869
rob_tagger_eco,bench_reorder_all_swapped_per_kcycle,2768
rob_tagger_eco,bench_reorder_blocks64_per_kcycle,2978
rob_tagger_eco,bench_reorder_descriptors_per_kcycle,3574
rob_tagger_eco,bench_reorder_falling16_4buckets_per_kcycle,2192
rob_tagger_eco,bench_reorder_falling16_per_kcycle,2111
rob_tagger_eco,bench_reorder_half_swapped_4buckets_per_kcycle,3299
rob_tagger_eco,bench_reorder_random16_4buckets_per_kcycle,2856
rob_tagger_eco,bench_reorder_random16_per_kcycle,2780
rob_tagger_eco,bench_ring_latency_core_in_reset_cycles,10
rob_tagger_eco,bench_ring_latency_performed_cycles,13
rob_tagger_eco,bench_tag_latency_cycles,2
rob_tagger_eco,cell_area_um2,3065.17
rob_tagger_eco,core_area_um2,8273.51
rob_tagger_eco,die_area_um2,8979.65
rob_tagger_eco,eco_changed_pct,0.928807
rob_tagger_eco,excepted_endpoints,184
rob_tagger_eco,exceptions,10
rob_tagger_eco,hold_slack_ns,0.012382
rob_tagger_eco,max_delays_ns,0.851
rob_tagger_eco,period_ns,0.851
rob_tagger_eco,power_mw,86.5532
rob_tagger_eco,setup_slack_ns,0.025181
rob_tagger_eco,synth_cells,15899
rob_tagger_eco,timed_endpoints,16034
rob_tagger_eco,wire_length_um,109876
rob_top,bench_cut_through_cycles,10
rob_top,bench_descriptors_per_kcycle,4000
rob_top,bench_reorder_all_swapped_4buckets_per_kcycle,2869
rob_top,bench_reorder_all_swapped_per_kcycle,2768
rob_top,bench_reorder_blocks64_per_kcycle,2978
rob_top,bench_reorder_descriptors_per_kcycle,3574
rob_top,bench_reorder_falling16_4buckets_per_kcycle,2192
rob_top,bench_reorder_falling16_per_kcycle,2111
rob_top,bench_reorder_half_swapped_4buckets_per_kcycle,3299
rob_top,bench_reorder_random16_4buckets_per_kcycle,2856
rob_top,bench_reorder_random16_per_kcycle,2780
rob_top,bench_ring_latency_core_in_reset_cycles,10
rob_top,bench_ring_latency_performed_cycles,13
rob_top,bench_tag_latency_cycles,2
rob_top,cell_area_um2,10052.2
rob_top,core_area_um2,203903
rob_top,die_area_um2,207510
rob_top,excepted_endpoints,192
rob_top,exceptions,14
rob_top,hold_slack_ns,0.012828
rob_top,max_delays_ns,0.851
rob_top,period_ns,0.851
rob_top,power_mw,549.985
rob_top,setup_slack_ns,0.01826
rob_top,synth_cells,32313
rob_top,timed_endpoints,64878
rob_top,wire_length_um,871614
rob_top_eco,bench_cut_through_cycles,10
rob_top_eco,bench_descriptors_per_kcycle,4000
rob_top_eco,bench_reorder_all_swapped_4buckets_per_kcycle,2869
rob_top_eco,bench_reorder_all_swapped_per_kcycle,2768
rob_top_eco,bench_reorder_blocks64_per_kcycle,2978
rob_top_eco,bench_reorder_descriptors_per_kcycle,3574
rob_top_eco,bench_reorder_falling16_4buckets_per_kcycle,2192
rob_top_eco,bench_reorder_falling16_per_kcycle,2111
rob_top_eco,bench_reorder_half_swapped_4buckets_per_kcycle,3299
rob_top_eco,bench_reorder_random16_4buckets_per_kcycle,2856
rob_top_eco,bench_reorder_random16_per_kcycle,2780
rob_top_eco,bench_ring_latency_core_in_reset_cycles,10
rob_top_eco,bench_ring_latency_performed_cycles,13
rob_top_eco,bench_tag_latency_cycles,2
rob_top_eco,cell_area_um2,10056
rob_top_eco,core_area_um2,203903
rob_top_eco,die_area_um2,207510
rob_top_eco,eco_changed_pct,0.630798
rob_top_eco,excepted_endpoints,192
rob_top_eco,exceptions,14
rob_top_eco,hold_slack_ns,0.011619
rob_top_eco,max_delays_ns,0.851
rob_top_eco,period_ns,0.851
rob_top_eco,power_mw,549.999
rob_top_eco,setup_slack_ns,0.022269
rob_top_eco,synth_cells,32313
rob_top_eco,timed_endpoints,64878
rob_top_eco,wire_length_um,871670
