name,figure,value
ornans_rle,bench_cycles,8424
ornans_rle,bench_fail_bits_per_cycle,128
ornans_rle,cell_area_um2,246962
ornans_rle,core_area_um2,7.25895e+06
ornans_rle,die_area_um2,7.48422e+06
ornans_rle,energy_per_cycle_pj,847.988
ornans_rle,excepted_endpoints,770
ornans_rle,exceptions,8
ornans_rle,hold_slack_ns,0.057155
ornans_rle,max_delays_ns,8
ornans_rle,period_ns,8
ornans_rle,power_mw,105.998
ornans_rle,setup_slack_ns,0.787887
ornans_rle,synth_cells,5384
ornans_rle,timed_endpoints,11781
ornans_rle,wire_length_um,2.05756e+06
ornans_rle_115,bench_cycles,8424
ornans_rle_115,bench_fail_bits_per_cycle,128
ornans_rle_115,cell_area_um2,246962
ornans_rle_115,core_area_um2,7.25895e+06
ornans_rle_115,die_area_um2,7.48422e+06
ornans_rle_115,energy_per_cycle_pj,848.729
ornans_rle_115,excepted_endpoints,770
ornans_rle_115,exceptions,8
ornans_rle_115,hold_slack_ns,0.057155
ornans_rle_115,max_delays_ns,8.695
ornans_rle_115,period_ns,8.695
ornans_rle_115,power_mw,97.6112
ornans_rle_115,setup_slack_ns,1.48289
ornans_rle_115,synth_cells,5384
ornans_rle_115,timed_endpoints,11781
ornans_rle_115,wire_length_um,2.05756e+06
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
rle_part,cell_area_um2,344092
rle_part,core_area_um2,1.34266e+06
rle_part,die_area_um2,1.36341e+06
rle_part,energy_per_cycle_pj,168.918
rle_part,excepted_endpoints,0
rle_part,exceptions,1
rle_part,hold_slack_ns,0.052084
rle_part,period_ns,8
rle_part,power_mw,21.1147
rle_part,setup_slack_ns,0.248037
rle_part,synth_cells,11861
rle_part,timed_endpoints,18817
rle_part,wire_length_um,916066
rle_part_115,bench_cycles,10674
rle_part_115,bench_fail_bits_per_cycle,32
rle_part_115,cell_area_um2,344092
rle_part_115,core_area_um2,1.34266e+06
rle_part_115,die_area_um2,1.36341e+06
rle_part_115,energy_per_cycle_pj,168.917
rle_part_115,excepted_endpoints,0
rle_part_115,exceptions,1
rle_part_115,hold_slack_ns,0.052084
rle_part_115,period_ns,8.695
rle_part_115,power_mw,19.4269
rle_part_115,setup_slack_ns,0.421786
rle_part_115,synth_cells,11861
rle_part_115,timed_endpoints,18817
rle_part_115,wire_length_um,916066
