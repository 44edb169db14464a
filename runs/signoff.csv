name,figure,value
rle_part,bench_cycles,8424
rle_part,bench_fail_bits_per_cycle,128
rle_part,cell_area_um2,336519
rle_part,core_area_um2,1.34266e+06
rle_part,die_area_um2,1.36341e+06
rle_part,excepted_endpoints,0
rle_part,exceptions,1
rle_part,hold_slack_ns,0.064191
rle_part,period_ns,8.695
rle_part,power_mw,32.3678
rle_part,setup_slack_ns,1.11606
rle_part,synth_cells,12056
rle_part,timed_endpoints,18669
rle_part,wire_length_um,879911
