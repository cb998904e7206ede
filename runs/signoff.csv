name,figure,value
palmela_ofe,bench_cycles_per_pixel,8
palmela_ofe,bench_cycles_per_pixel_l0,8
palmela_ofe,bench_cycles_per_pixel_l1,8
palmela_ofe,bench_cycles_per_pixel_l2,8
palmela_ofe,cell_area_um2,12124.5
palmela_ofe,core_area_um2,54442
palmela_ofe,die_area_um2,55475.9
palmela_ofe,excepted_endpoints,871
palmela_ofe,exceptions,18
palmela_ofe,hold_slack_ns,0.001353
palmela_ofe,max_delays_ns,8.833
palmela_ofe,period_ns,0.8889
palmela_ofe,power_mw,100.206
palmela_ofe,setup_slack_ns,0.008354
palmela_ofe,synth_cells,62302
palmela_ofe,timed_endpoints,73385
palmela_ofe,wire_length_um,853398
palmela_ofe_eco,bench_cycles_per_pixel,8
palmela_ofe_eco,bench_cycles_per_pixel_l0,8
palmela_ofe_eco,bench_cycles_per_pixel_l1,8
palmela_ofe_eco,bench_cycles_per_pixel_l2,8
palmela_ofe_eco,cell_area_um2,12132.3
palmela_ofe_eco,core_area_um2,54442
palmela_ofe_eco,die_area_um2,55475.9
palmela_ofe_eco,excepted_endpoints,871
palmela_ofe_eco,exceptions,18
palmela_ofe_eco,hold_slack_ns,0.001353
palmela_ofe_eco,max_delays_ns,8.833
palmela_ofe_eco,period_ns,0.8889
palmela_ofe_eco,power_mw,100.198
palmela_ofe_eco,setup_slack_ns,0.005689
palmela_ofe_eco,synth_cells,62424
palmela_ofe_eco,timed_endpoints,73389
palmela_ofe_eco,wire_length_um,853958
palmela_ofe_gating,bench_cycles_per_pixel,8
palmela_ofe_gating,bench_cycles_per_pixel_l0,8
palmela_ofe_gating,bench_cycles_per_pixel_l1,8
palmela_ofe_gating,bench_cycles_per_pixel_l2,8
palmela_ofe_gating,cell_area_um2,11817.9
palmela_ofe_gating,core_area_um2,54442
palmela_ofe_gating,die_area_um2,55475.9
palmela_ofe_gating,excepted_endpoints,871
palmela_ofe_gating,exceptions,18
palmela_ofe_gating,hold_slack_ns,0.002803
palmela_ofe_gating,max_delays_ns,8.833
palmela_ofe_gating,period_ns,0.8889
palmela_ofe_gating,power_mw,74.3416
palmela_ofe_gating,setup_slack_ns,0.031255
palmela_ofe_gating,synth_cells,56601
palmela_ofe_gating,timed_endpoints,73821
palmela_ofe_gating,wire_length_um,844196
palmela_ofe_metal,bench_cycles_per_pixel,8
palmela_ofe_metal,bench_cycles_per_pixel_l0,8
palmela_ofe_metal,bench_cycles_per_pixel_l1,8
palmela_ofe_metal,bench_cycles_per_pixel_l2,8
palmela_ofe_metal,cell_area_um2,12033.2
palmela_ofe_metal,core_area_um2,54442
palmela_ofe_metal,die_area_um2,55475.9
palmela_ofe_metal,excepted_endpoints,213
palmela_ofe_metal,exceptions,18
palmela_ofe_metal,hold_slack_ns,0.001025
palmela_ofe_metal,max_delays_ns,18.7499
palmela_ofe_metal,period_ns,0.8333
palmela_ofe_metal,power_mw,78.2288
palmela_ofe_metal,setup_slack_ns,0.010349
palmela_ofe_metal,synth_cells,56750
palmela_ofe_metal,timed_endpoints,73872
palmela_ofe_metal,wire_length_um,887407
palmela_ofe_spare,bench_cycles_per_pixel,8
palmela_ofe_spare,bench_cycles_per_pixel_l0,8
palmela_ofe_spare,bench_cycles_per_pixel_l1,8
palmela_ofe_spare,bench_cycles_per_pixel_l2,8
palmela_ofe_spare,cell_area_um2,12033.2
palmela_ofe_spare,core_area_um2,54442
palmela_ofe_spare,die_area_um2,55475.9
palmela_ofe_spare,excepted_endpoints,213
palmela_ofe_spare,exceptions,18
palmela_ofe_spare,hold_slack_ns,0.001025
palmela_ofe_spare,max_delays_ns,18.7499
palmela_ofe_spare,period_ns,0.8333
palmela_ofe_spare,power_mw,78.2283
palmela_ofe_spare,setup_slack_ns,0.010349
palmela_ofe_spare,synth_cells,56934
palmela_ofe_spare,timed_endpoints,73872
palmela_ofe_spare,wire_length_um,887011
palmela_ofe_speed,bench_cycles_per_pixel,8
palmela_ofe_speed,bench_cycles_per_pixel_l0,8
palmela_ofe_speed,bench_cycles_per_pixel_l1,8
palmela_ofe_speed,bench_cycles_per_pixel_l2,8
palmela_ofe_speed,cell_area_um2,11835.1
palmela_ofe_speed,core_area_um2,54442
palmela_ofe_speed,die_area_um2,55475.9
palmela_ofe_speed,excepted_endpoints,213
palmela_ofe_speed,exceptions,18
palmela_ofe_speed,hold_slack_ns,0.001022
palmela_ofe_speed,max_delays_ns,18.7499
palmela_ofe_speed,period_ns,0.8333
palmela_ofe_speed,power_mw,78.2218
palmela_ofe_speed,setup_slack_ns,0.010352
palmela_ofe_speed,synth_cells,56934
palmela_ofe_speed,timed_endpoints,73872
palmela_ofe_speed,wire_length_um,885600
