name,figure,value
spindletree_mmu,bench_cycles,12909
spindletree_mmu,bench_l2_hit_cycles,9
spindletree_mmu,bench_micro_tlb_hit_cycles,4
spindletree_mmu,bench_translations_per_ns,3.4014
spindletree_mmu,bench_virus_l2_lookup_share,0.911
spindletree_mmu,bench_virus_walkers_busy_share,0.976
spindletree_mmu,cell_area_um2,11160.3
spindletree_mmu,core_area_um2,40052.6
spindletree_mmu,die_area_um2,40929.3
spindletree_mmu,die_aspect,1.29596
spindletree_mmu,excepted_endpoints,3968
spindletree_mmu,exceptions,8
spindletree_mmu,hold_slack_ns,0.013259
spindletree_mmu,max_delays_ns,6.176
spindletree_mmu,period_ns,1.176
spindletree_mmu,power_mw,34.0155
spindletree_mmu,setup_slack_ns,0.128143
spindletree_mmu,synth_cells,59817
spindletree_mmu,timed_endpoints,67252
spindletree_mmu,wire_length_um,515573
