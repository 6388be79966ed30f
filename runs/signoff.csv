name,figure,value
spindletree_mmu,bench_cycles,3341
spindletree_mmu,bench_translations_per_ns,3.4014
spindletree_mmu,cell_area_um2,10541.1
spindletree_mmu,core_area_um2,39020.5
spindletree_mmu,die_area_um2,39885.9
spindletree_mmu,excepted_endpoints,3888
spindletree_mmu,exceptions,8
spindletree_mmu,hold_slack_ns,0.012745
spindletree_mmu,max_delays_ns,6.176
spindletree_mmu,period_ns,1.176
spindletree_mmu,setup_slack_ns,0.146507
spindletree_mmu,synth_cells,55751
spindletree_mmu,timed_endpoints,64160
spindletree_mmu,wire_length_um,500845
