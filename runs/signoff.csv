name,figure,value
smiltene_tlb,bench_cycles,10051
smiltene_tlb,bench_hit_latency_cycles,8
smiltene_tlb,bench_hit_lookups_per_cycle,1
smiltene_tlb,cell_area_um2,9049.94
smiltene_tlb,core_area_um2,31914.5
smiltene_tlb,die_area_um2,34032.2
smiltene_tlb,excepted_endpoints,600
smiltene_tlb,exceptions,11
smiltene_tlb,hold_slack_ns,0.002254
smiltene_tlb,max_delays_ns,11
smiltene_tlb,period_ns,1
smiltene_tlb,power_mw,68.3959
smiltene_tlb,setup_slack_ns,0.007715
smiltene_tlb,synth_cells,57582
smiltene_tlb,timed_endpoints,47953
smiltene_tlb,wire_length_um,683137
