name,figure,value
tlb_bank,bench_hit_latency_max,7
tlb_bank,bench_lookups_per_kcycle,4000
tlb_bank,cell_area_um2,2259
tlb_bank,core_area_um2,8124.49
tlb_bank,die_area_um2,8520.13
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.006357
tlb_bank,period_ns,0.943
tlb_bank,power_mw,45.5246
tlb_bank,setup_slack_ns,0.005184
tlb_bank,synth_cells,11533
tlb_bank,timed_endpoints,13548
tlb_bank,wire_length_um,110417
tlb_fill,bench_hit_latency_max,7
tlb_fill,bench_lookups_per_kcycle,4000
tlb_fill,cell_area_um2,6818.93
tlb_fill,core_area_um2,12914.3
tlb_fill,die_area_um2,13461.1
tlb_fill,excepted_endpoints,0
tlb_fill,exceptions,2
tlb_fill,hold_slack_ns,0.002999
tlb_fill,period_ns,0.943
tlb_fill,power_mw,19.8975
tlb_fill,setup_slack_ns,0.006343
tlb_fill,synth_cells,31998
tlb_fill,timed_endpoints,32994
tlb_fill,wire_length_um,543245
