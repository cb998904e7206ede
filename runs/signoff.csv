name,figure,value
palmela_ofe,bench_cycles_per_pixel,8
palmela_ofe,cell_area_um2,12802.9
palmela_ofe,core_area_um2,54442
palmela_ofe,die_area_um2,55475.9
palmela_ofe,excepted_endpoints,871
palmela_ofe,exceptions,16
palmela_ofe,hold_slack_ns,-0.044385
palmela_ofe,max_delays_ns,8.833
palmela_ofe,period_ns,0.8889
palmela_ofe,power_mw,109.937
palmela_ofe,setup_slack_ns,0.023232
palmela_ofe,synth_cells,62302
palmela_ofe,timed_endpoints,73385
palmela_ofe,wire_length_um,964472
