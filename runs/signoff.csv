name,figure,value
axbridge_tlb,bench_cycles,5393
axbridge_tlb,bench_feedthrough_cycles,2
axbridge_tlb,bench_hit_translations_per_cycle,3
axbridge_tlb,bench_l1_hit_cycles,2
axbridge_tlb,bench_l2_hit_completion_cycles,5
axbridge_tlb,bench_walk_completion_cycles,41
axbridge_tlb,cell_area_um2,12413.2
axbridge_tlb,core_area_um2,47774.7
axbridge_tlb,die_area_um2,48814.6
axbridge_tlb,die_aspect,1.2
axbridge_tlb,excepted_endpoints,808
axbridge_tlb,exceptions,10
axbridge_tlb,hold_slack_ns,0.002625
axbridge_tlb,max_delays_ns,10.8333
axbridge_tlb,period_ns,0.83333
axbridge_tlb,power_mw,186.994
axbridge_tlb,setup_slack_ns,0.020887
axbridge_tlb,standard_cell_power_mw,33.8683
axbridge_tlb,synth_cells,63519
axbridge_tlb,timed_endpoints,64924
axbridge_tlb,wire_length_um,1.09067e+06
