name,figure,value
smiltene_tlb,bench_cycles,10061
smiltene_tlb,bench_hit_latency_cycles,8
smiltene_tlb,bench_hit_lookups_per_cycle,1
smiltene_tlb,cell_area_um2,9049.84
smiltene_tlb,core_area_um2,31914.5
smiltene_tlb,die_area_um2,34032.2
smiltene_tlb,excepted_endpoints,776
smiltene_tlb,exceptions,10
smiltene_tlb,hold_slack_ns,0.002296
smiltene_tlb,max_delays_ns,11
smiltene_tlb,period_ns,1
smiltene_tlb,power_mw,68.2896
smiltene_tlb,setup_slack_ns,0.004831
smiltene_tlb,synth_cells,57533
smiltene_tlb,timed_endpoints,59838
smiltene_tlb,wire_length_um,696687
