name,figure,value
spindletree_mmu,bench_after_invalidation_translations_per_ns,3.4014
spindletree_mmu,bench_cycles,12909
spindletree_mmu,bench_first_fill_translations_per_ns,3.4014
spindletree_mmu,bench_l2_hit_cycles,9
spindletree_mmu,bench_large_page_translations_per_ns,3.4014
spindletree_mmu,bench_micro_tlb_hit_cycles,4
spindletree_mmu,bench_translations_per_ns,3.4014
spindletree_mmu,bench_virus_l2_lookup_share,0.911
spindletree_mmu,bench_virus_walkers_busy_share,0.976
spindletree_mmu,cell_area_um2,10670.7
spindletree_mmu,core_area_um2,38746.9
spindletree_mmu,die_area_um2,39609.2
spindletree_mmu,die_aspect,1.29555
spindletree_mmu,excepted_endpoints,3972
spindletree_mmu,exceptions,7
spindletree_mmu,hold_slack_ns,0.005534
spindletree_mmu,max_delays_ns,6.176
spindletree_mmu,period_ns,1.176
spindletree_mmu,power_mw,32.6017
spindletree_mmu,setup_slack_ns,0.2295
spindletree_mmu,synth_cells,59666
spindletree_mmu,timed_endpoints,82801
spindletree_mmu,wire_length_um,521371
spindletree_mmu_1ghz,bench_after_invalidation_translations_per_ns,4
spindletree_mmu_1ghz,bench_cycles,12909
spindletree_mmu_1ghz,bench_first_fill_translations_per_ns,4
spindletree_mmu_1ghz,bench_l2_hit_cycles,9
spindletree_mmu_1ghz,bench_large_page_translations_per_ns,4
spindletree_mmu_1ghz,bench_micro_tlb_hit_cycles,4
spindletree_mmu_1ghz,bench_translations_per_ns,4
spindletree_mmu_1ghz,bench_virus_l2_lookup_share,0.911
spindletree_mmu_1ghz,bench_virus_walkers_busy_share,0.976
spindletree_mmu_1ghz,cell_area_um2,10670.7
spindletree_mmu_1ghz,core_area_um2,38746.9
spindletree_mmu_1ghz,die_area_um2,39609.2
spindletree_mmu_1ghz,die_aspect,1.29555
spindletree_mmu_1ghz,excepted_endpoints,3972
spindletree_mmu_1ghz,exceptions,7
spindletree_mmu_1ghz,hold_slack_ns,0.005534
spindletree_mmu_1ghz,max_delays_ns,6
spindletree_mmu_1ghz,period_ns,1
spindletree_mmu_1ghz,power_mw,38.3418
spindletree_mmu_1ghz,setup_slack_ns,0.0535
spindletree_mmu_1ghz,synth_cells,59666
spindletree_mmu_1ghz,timed_endpoints,82801
spindletree_mmu_1ghz,wire_length_um,521371
spindletree_mmu_compact,bench_after_invalidation_translations_per_ns,3.4014
spindletree_mmu_compact,bench_cycles,12909
spindletree_mmu_compact,bench_first_fill_translations_per_ns,3.4014
spindletree_mmu_compact,bench_l2_hit_cycles,9
spindletree_mmu_compact,bench_large_page_translations_per_ns,3.4014
spindletree_mmu_compact,bench_micro_tlb_hit_cycles,4
spindletree_mmu_compact,bench_translations_per_ns,3.4014
spindletree_mmu_compact,bench_virus_l2_lookup_share,0.911
spindletree_mmu_compact,bench_virus_walkers_busy_share,0.976
spindletree_mmu_compact,cell_area_um2,10681.7
spindletree_mmu_compact,core_area_um2,30886.4
spindletree_mmu_compact,die_area_um2,31656.8
spindletree_mmu_compact,die_aspect,1.29534
spindletree_mmu_compact,excepted_endpoints,3972
spindletree_mmu_compact,exceptions,7
spindletree_mmu_compact,hold_slack_ns,0.00755
spindletree_mmu_compact,max_delays_ns,6.176
spindletree_mmu_compact,period_ns,1.176
spindletree_mmu_compact,power_mw,32.5567
spindletree_mmu_compact,setup_slack_ns,0.091262
spindletree_mmu_compact,synth_cells,59779
spindletree_mmu_compact,timed_endpoints,82801
spindletree_mmu_compact,wire_length_um,547109
spindletree_mmu_eco1,bench_cycles,12909
spindletree_mmu_eco1,bench_l2_hit_cycles,9
spindletree_mmu_eco1,bench_micro_tlb_hit_cycles,4
spindletree_mmu_eco1,bench_translations_per_ns,3.4014
spindletree_mmu_eco1,bench_virus_l2_lookup_share,0.911
spindletree_mmu_eco1,bench_virus_walkers_busy_share,0.976
spindletree_mmu_eco1,cell_area_um2,10481.7
spindletree_mmu_eco1,core_area_um2,38746.9
spindletree_mmu_eco1,die_area_um2,39609.2
spindletree_mmu_eco1,die_aspect,1.29555
spindletree_mmu_eco1,excepted_endpoints,3972
spindletree_mmu_eco1,exceptions,8
spindletree_mmu_eco1,hold_slack_ns,0.003799
spindletree_mmu_eco1,max_delays_ns,6.176
spindletree_mmu_eco1,period_ns,1.176
spindletree_mmu_eco1,power_mw,32.0789
spindletree_mmu_eco1,setup_slack_ns,0.065854
spindletree_mmu_eco1,synth_cells,59037
spindletree_mmu_eco1,timed_endpoints,66250
spindletree_mmu_eco1,wire_length_um,507457
spindletree_mmu_eco2,bench_cycles,12909
spindletree_mmu_eco2,bench_l2_hit_cycles,9
spindletree_mmu_eco2,bench_micro_tlb_hit_cycles,4
spindletree_mmu_eco2,bench_translations_per_ns,3.4014
spindletree_mmu_eco2,bench_virus_l2_lookup_share,0.911
spindletree_mmu_eco2,bench_virus_walkers_busy_share,0.976
spindletree_mmu_eco2,cell_area_um2,10606.5
spindletree_mmu_eco2,core_area_um2,38746.9
spindletree_mmu_eco2,die_area_um2,39609.2
spindletree_mmu_eco2,die_aspect,1.29555
spindletree_mmu_eco2,excepted_endpoints,3974
spindletree_mmu_eco2,exceptions,8
spindletree_mmu_eco2,hold_slack_ns,0.001216
spindletree_mmu_eco2,max_delays_ns,6.176
spindletree_mmu_eco2,period_ns,1.176
spindletree_mmu_eco2,power_mw,32.3343
spindletree_mmu_eco2,setup_slack_ns,0.050078
spindletree_mmu_eco2,synth_cells,59109
spindletree_mmu_eco2,timed_endpoints,66210
spindletree_mmu_eco2,wire_length_um,513346
spindletree_mmu_large_tlb,bench_after_invalidation_translations_per_ns,3.4014
spindletree_mmu_large_tlb,bench_cycles,12909
spindletree_mmu_large_tlb,bench_first_fill_translations_per_ns,3.4014
spindletree_mmu_large_tlb,bench_l2_hit_cycles,9
spindletree_mmu_large_tlb,bench_large_page_translations_per_ns,3.4014
spindletree_mmu_large_tlb,bench_micro_tlb_hit_cycles,4
spindletree_mmu_large_tlb,bench_translations_per_ns,3.4014
spindletree_mmu_large_tlb,bench_virus_l2_lookup_share,0.911
spindletree_mmu_large_tlb,bench_virus_walkers_busy_share,0.976
spindletree_mmu_large_tlb,cell_area_um2,10821.8
spindletree_mmu_large_tlb,core_area_um2,51142.5
spindletree_mmu_large_tlb,die_area_um2,52132.5
spindletree_mmu_large_tlb,die_aspect,1.2968
spindletree_mmu_large_tlb,excepted_endpoints,3980
spindletree_mmu_large_tlb,exceptions,7
spindletree_mmu_large_tlb,hold_slack_ns,0.008879
spindletree_mmu_large_tlb,max_delays_ns,6.176
spindletree_mmu_large_tlb,period_ns,1.176
spindletree_mmu_large_tlb,power_mw,42.3778
spindletree_mmu_large_tlb,setup_slack_ns,0.071638
spindletree_mmu_large_tlb,synth_cells,59706
spindletree_mmu_large_tlb,timed_endpoints,83933
spindletree_mmu_large_tlb,wire_length_um,611154
