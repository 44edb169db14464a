name,figure,value
ornans_rle,bench_cycles,8424
ornans_rle,bench_fail_bits_per_cycle,128
ornans_rle,cell_area_um2,243209
ornans_rle,core_area_um2,7.25895e+06
ornans_rle,die_area_um2,7.48422e+06
ornans_rle,energy_per_cycle_pj,837.514
ornans_rle,excepted_endpoints,770
ornans_rle,exceptions,8
ornans_rle,hold_slack_ns,0.078201
ornans_rle,max_delays_ns,8
ornans_rle,period_ns,8
ornans_rle,power_mw,104.689
ornans_rle,setup_slack_ns,0.740299
ornans_rle,synth_cells,5387
ornans_rle,timed_endpoints,11781
ornans_rle,wire_length_um,2.06131e+06
ornans_rle_115,bench_cycles,8424
ornans_rle_115,bench_fail_bits_per_cycle,128
ornans_rle_115,cell_area_um2,243209
ornans_rle_115,core_area_um2,7.25895e+06
ornans_rle_115,die_area_um2,7.48422e+06
ornans_rle_115,energy_per_cycle_pj,838.442
ornans_rle_115,excepted_endpoints,770
ornans_rle_115,exceptions,8
ornans_rle_115,hold_slack_ns,0.078201
ornans_rle_115,max_delays_ns,8.695
ornans_rle_115,period_ns,8.695
ornans_rle_115,power_mw,96.4281
ornans_rle_115,setup_slack_ns,1.4353
ornans_rle_115,synth_cells,5387
ornans_rle_115,timed_endpoints,11781
ornans_rle_115,wire_length_um,2.06131e+06
ornans_rle_eco,bench_cycles,8424
ornans_rle_eco,bench_fail_bits_per_cycle,128
ornans_rle_eco,cell_area_um2,247188
ornans_rle_eco,core_area_um2,7.25895e+06
ornans_rle_eco,die_area_um2,7.48422e+06
ornans_rle_eco,excepted_endpoints,762
ornans_rle_eco,exceptions,8
ornans_rle_eco,hold_slack_ns,0.082238
ornans_rle_eco,max_delays_ns,8.695
ornans_rle_eco,period_ns,8.695
ornans_rle_eco,power_mw,137.748
ornans_rle_eco,setup_slack_ns,0.956105
ornans_rle_eco,synth_cells,5465
ornans_rle_eco,timed_endpoints,11763
ornans_rle_eco,wire_length_um,2.09724e+06
rle_part,bench_cycles,10674
rle_part,bench_fail_bits_per_cycle,32
rle_part,cell_area_um2,346251
rle_part,core_area_um2,1.34266e+06
rle_part,die_area_um2,1.36341e+06
rle_part,energy_per_cycle_pj,169.452
rle_part,excepted_endpoints,0
rle_part,exceptions,1
rle_part,hold_slack_ns,0.060939
rle_part,period_ns,8
rle_part,power_mw,21.1815
rle_part,setup_slack_ns,0.276619
rle_part,synth_cells,11811
rle_part,timed_endpoints,18829
rle_part,wire_length_um,882326
rle_part_115,bench_cycles,10674
rle_part_115,bench_fail_bits_per_cycle,32
rle_part_115,cell_area_um2,346251
rle_part_115,core_area_um2,1.34266e+06
rle_part_115,die_area_um2,1.36341e+06
rle_part_115,energy_per_cycle_pj,169.451
rle_part_115,excepted_endpoints,0
rle_part_115,exceptions,1
rle_part_115,hold_slack_ns,0.060939
rle_part_115,period_ns,8.695
rle_part_115,power_mw,19.4883
rle_part_115,setup_slack_ns,0.601855
rle_part_115,synth_cells,11811
rle_part_115,timed_endpoints,18829
rle_part_115,wire_length_um,882326
