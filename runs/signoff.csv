name,figure,value
tlb_bank,bench_hit_latency_max,8
tlb_bank,bench_lookups_per_kcycle,4000
tlb_bank,bench_lookups_per_kcycle_16_waiting,4000
tlb_bank,bench_lookups_per_kcycle_20_waiting,3000
tlb_bank,cell_area_um2,2252.11
tlb_bank,core_area_um2,8120.04
tlb_bank,die_area_um2,8515.57
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.004711
tlb_bank,period_ns,0.943
tlb_bank,power_mw,45.5679
tlb_bank,setup_slack_ns,0.011369
tlb_bank,synth_cells,11533
tlb_bank,timed_endpoints,13548
tlb_bank,wire_length_um,110071
tlb_bank_a1,bench_hit_latency_max,8
tlb_bank_a1,bench_lookups_per_kcycle,4000
tlb_bank_a1,bench_lookups_per_kcycle_16_waiting,4000
tlb_bank_a1,bench_lookups_per_kcycle_20_waiting,3000
tlb_bank_a1,cell_area_um2,2252.11
tlb_bank_a1,cells_added_pct,0
tlb_bank_a1,cells_moved_pct,0
tlb_bank_a1,core_area_um2,8120.04
tlb_bank_a1,die_area_um2,8515.57
tlb_bank_a1,excepted_endpoints,0
tlb_bank_a1,exceptions,2
tlb_bank_a1,hold_slack_ns,0.003853
tlb_bank_a1,period_ns,0.943
tlb_bank_a1,power_mw,45.5679
tlb_bank_a1,setup_slack_ns,0.008436
tlb_bank_a1,synth_cells,11533
tlb_bank_a1,timed_endpoints,13548
tlb_bank_a1,wire_length_um,110071
tlb_fill,bench_hit_latency_max,8
tlb_fill,bench_lookups_per_kcycle,4000
tlb_fill,bench_lookups_per_kcycle_16_waiting,4000
tlb_fill,bench_lookups_per_kcycle_20_waiting,3000
tlb_fill,cell_area_um2,7008.62
tlb_fill,core_area_um2,12914.3
tlb_fill,die_area_um2,13461.1
tlb_fill,excepted_endpoints,0
tlb_fill,exceptions,2
tlb_fill,hold_slack_ns,0.003426
tlb_fill,period_ns,0.943
tlb_fill,power_mw,20.0509
tlb_fill,setup_slack_ns,0.002325
tlb_fill,synth_cells,31955
tlb_fill,timed_endpoints,33196
tlb_fill,wire_length_um,570695
tlb_fill_a1,bench_hit_latency_max,8
tlb_fill_a1,bench_lookups_per_kcycle,4000
tlb_fill_a1,bench_lookups_per_kcycle_16_waiting,4000
tlb_fill_a1,bench_lookups_per_kcycle_20_waiting,3000
tlb_fill_a1,cell_area_um2,7035.24
tlb_fill_a1,cells_added_pct,0.23478
tlb_fill_a1,cells_moved_pct,0.261091
tlb_fill_a1,core_area_um2,12914.3
tlb_fill_a1,die_area_um2,13461.1
tlb_fill_a1,excepted_endpoints,0
tlb_fill_a1,exceptions,2
tlb_fill_a1,hold_slack_ns,0.001033
tlb_fill_a1,period_ns,0.943
tlb_fill_a1,power_mw,20.0693
tlb_fill_a1,setup_slack_ns,0.004938
tlb_fill_a1,synth_cells,31955
tlb_fill_a1,timed_endpoints,33196
tlb_fill_a1,wire_length_um,571433
wooler_tlb,bench_hit_latency_max,8
wooler_tlb,bench_lookups_per_kcycle,4000
wooler_tlb,bench_lookups_per_kcycle_16_waiting,4000
wooler_tlb,bench_lookups_per_kcycle_20_waiting,3000
wooler_tlb,cell_area_um2,4273.34
wooler_tlb,core_area_um2,82386.9
wooler_tlb,die_area_um2,83665.7
wooler_tlb,excepted_endpoints,336
wooler_tlb,exceptions,14
wooler_tlb,hold_slack_ns,0.005365
wooler_tlb,max_delays_ns,10.943
wooler_tlb,period_ns,0.943
wooler_tlb,power_mw,216.857
wooler_tlb,setup_slack_ns,0.034776
wooler_tlb,synth_cells,15210
wooler_tlb,timed_endpoints,22626
wooler_tlb,wire_length_um,689407
wooler_tlb_a1,bench_hit_latency_max,8
wooler_tlb_a1,bench_lookups_per_kcycle,4000
wooler_tlb_a1,bench_lookups_per_kcycle_16_waiting,4000
wooler_tlb_a1,bench_lookups_per_kcycle_20_waiting,3000
wooler_tlb_a1,cell_area_um2,4274.29
wooler_tlb_a1,cells_added_pct,0.0275938
wooler_tlb_a1,cells_moved_pct,0.0183959
wooler_tlb_a1,core_area_um2,82386.9
wooler_tlb_a1,die_area_um2,83665.7
wooler_tlb_a1,excepted_endpoints,336
wooler_tlb_a1,exceptions,14
wooler_tlb_a1,hold_slack_ns,0.002848
wooler_tlb_a1,max_delays_ns,10.943
wooler_tlb_a1,period_ns,0.943
wooler_tlb_a1,power_mw,216.877
wooler_tlb_a1,setup_slack_ns,0.035079
wooler_tlb_a1,synth_cells,15210
wooler_tlb_a1,timed_endpoints,22626
wooler_tlb_a1,wire_length_um,689416
