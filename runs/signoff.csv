name,figure,value
tlb_bank,bench_hit_latency_max,8
tlb_bank,bench_lookups_per_kcycle,4000
tlb_bank,bench_lookups_per_kcycle_16_waiting,4000
tlb_bank,bench_lookups_per_kcycle_20_waiting,3000
tlb_bank,cell_area_um2,2269.73
tlb_bank,core_area_um2,8128.93
tlb_bank,die_area_um2,8524.69
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.006841
tlb_bank,period_ns,0.943
tlb_bank,power_mw,21.7983
tlb_bank,setup_slack_ns,0.002719
tlb_bank,synth_cells,11606
tlb_bank,timed_endpoints,13568
tlb_bank,wire_length_um,110763
tlb_bank_a1,bench_hit_latency_max,8
tlb_bank_a1,bench_lookups_per_kcycle,4000
tlb_bank_a1,bench_lookups_per_kcycle_16_waiting,4000
tlb_bank_a1,bench_lookups_per_kcycle_20_waiting,3000
tlb_bank_a1,cell_area_um2,2269.77
tlb_bank_a1,cells_added_pct,0
tlb_bank_a1,cells_moved_pct,0.00642096
tlb_bank_a1,core_area_um2,8128.93
tlb_bank_a1,die_area_um2,8524.69
tlb_bank_a1,excepted_endpoints,0
tlb_bank_a1,exceptions,2
tlb_bank_a1,hold_slack_ns,0.001826
tlb_bank_a1,period_ns,0.943
tlb_bank_a1,power_mw,21.7983
tlb_bank_a1,setup_slack_ns,0.008011
tlb_bank_a1,synth_cells,11606
tlb_bank_a1,timed_endpoints,13568
tlb_bank_a1,wire_length_um,110762
tlb_fill,bench_hit_latency_max,8
tlb_fill,bench_lookups_per_kcycle,4000
tlb_fill,bench_lookups_per_kcycle_16_waiting,4000
tlb_fill,bench_lookups_per_kcycle_20_waiting,3000
tlb_fill,cell_area_um2,6875.53
tlb_fill,core_area_um2,12914.3
tlb_fill,die_area_um2,13461.1
tlb_fill,excepted_endpoints,0
tlb_fill,exceptions,2
tlb_fill,hold_slack_ns,0.008004
tlb_fill,period_ns,0.943
tlb_fill,power_mw,16.6361
tlb_fill,setup_slack_ns,0.00523
tlb_fill,synth_cells,31853
tlb_fill,timed_endpoints,33204
tlb_fill,wire_length_um,531450
tlb_fill_a1,bench_hit_latency_max,8
tlb_fill_a1,bench_lookups_per_kcycle,4000
tlb_fill_a1,bench_lookups_per_kcycle_16_waiting,4000
tlb_fill_a1,bench_lookups_per_kcycle_20_waiting,3000
tlb_fill_a1,cell_area_um2,6882.07
tlb_fill_a1,cells_added_pct,0.090637
tlb_fill_a1,cells_moved_pct,0.0843135
tlb_fill_a1,core_area_um2,12914.3
tlb_fill_a1,die_area_um2,13461.1
tlb_fill_a1,excepted_endpoints,0
tlb_fill_a1,exceptions,2
tlb_fill_a1,hold_slack_ns,0.00317
tlb_fill_a1,period_ns,0.943
tlb_fill_a1,power_mw,16.6417
tlb_fill_a1,setup_slack_ns,0.004926
tlb_fill_a1,synth_cells,31853
tlb_fill_a1,timed_endpoints,33204
tlb_fill_a1,wire_length_um,531596
wooler_tlb,bench_hit_latency_max,8
wooler_tlb,bench_lookups_per_kcycle,4000
wooler_tlb,bench_lookups_per_kcycle_16_waiting,4000
wooler_tlb,bench_lookups_per_kcycle_20_waiting,3000
wooler_tlb,cell_area_um2,4276.46
wooler_tlb,core_area_um2,82435.9
wooler_tlb,die_area_um2,83715.3
wooler_tlb,excepted_endpoints,336
wooler_tlb,exceptions,14
wooler_tlb,hold_slack_ns,0.005403
wooler_tlb,max_delays_ns,10.943
wooler_tlb,period_ns,0.943
wooler_tlb,power_mw,118.258
wooler_tlb,setup_slack_ns,0.033575
wooler_tlb,synth_cells,15210
wooler_tlb,timed_endpoints,22626
wooler_tlb,wire_length_um,684046
wooler_tlb_a1,bench_hit_latency_max,8
wooler_tlb_a1,bench_lookups_per_kcycle,4000
wooler_tlb_a1,bench_lookups_per_kcycle_16_waiting,4000
wooler_tlb_a1,bench_lookups_per_kcycle_20_waiting,3000
wooler_tlb_a1,cell_area_um2,4276.49
wooler_tlb_a1,cells_added_pct,0
wooler_tlb_a1,cells_moved_pct,0
wooler_tlb_a1,core_area_um2,82435.9
wooler_tlb_a1,die_area_um2,83715.3
wooler_tlb_a1,excepted_endpoints,336
wooler_tlb_a1,exceptions,14
wooler_tlb_a1,hold_slack_ns,0.002405
wooler_tlb_a1,max_delays_ns,10.943
wooler_tlb_a1,period_ns,0.943
wooler_tlb_a1,power_mw,118.266
wooler_tlb_a1,setup_slack_ns,0.031712
wooler_tlb_a1,synth_cells,15210
wooler_tlb_a1,timed_endpoints,22626
wooler_tlb_a1,wire_length_um,684066
