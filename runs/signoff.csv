name,figure,value
fft_engine,bench_cycles,8907
fft_engine,bench_engine_latency_cycles,279
fft_engine,cell_area_um2,398333
fft_engine,core_area_um2,922537
fft_engine,die_area_um2,953533
fft_engine,excepted_endpoints,498
fft_engine,exceptions,6
fft_engine,hold_slack_ns,0.064276
fft_engine,max_delays_ns,50
fft_engine,period_ns,6.25
fft_engine,power_mw,51.7477
fft_engine,setup_slack_ns,0.176604
fft_engine,synth_cells,20801
fft_engine,timed_endpoints,13683
fft_engine,wire_length_um,898556
fft_engine_eco,bench_cycles,8907
fft_engine_eco,bench_engine_latency_cycles,279
fft_engine_eco,cell_area_um2,399611
fft_engine_eco,core_area_um2,922537
fft_engine_eco,die_area_um2,953533
fft_engine_eco,excepted_endpoints,508
fft_engine_eco,exceptions,8
fft_engine_eco,hold_slack_ns,0.052296
fft_engine_eco,max_delays_ns,56.25
fft_engine_eco,period_ns,6.25
fft_engine_eco,power_mw,51.5535
fft_engine_eco,setup_slack_ns,0.130985
fft_engine_eco,synth_cells,20671
fft_engine_eco,timed_endpoints,13687
fft_engine_eco,wire_length_um,864761
fft_engine_eco2,bench_cycles,8907
fft_engine_eco2,bench_engine_latency_cycles,279
fft_engine_eco2,cell_area_um2,399611
fft_engine_eco2,core_area_um2,922537
fft_engine_eco2,die_area_um2,953533
fft_engine_eco2,excepted_endpoints,508
fft_engine_eco2,exceptions,8
fft_engine_eco2,hold_slack_ns,0.052578
fft_engine_eco2,max_delays_ns,56.25
fft_engine_eco2,period_ns,6.25
fft_engine_eco2,power_mw,51.5845
fft_engine_eco2,setup_slack_ns,0.130983
fft_engine_eco2,synth_cells,20636
fft_engine_eco2,timed_endpoints,13687
fft_engine_eco2,wire_length_um,870187
range_top,bench_chirp_interval_cycles,704
range_top,bench_config_handover_hclk,9
range_top,bench_latency_cycles,807
range_top,bench_window_read_wait_hclk,324
range_top,bench_window_write_wait_hclk,161
range_top,cell_area_um2,337743
range_top,core_area_um2,5.03985e+06
range_top,die_area_um2,5.13946e+06
range_top,excepted_endpoints,1578
range_top,exceptions,16
range_top,hold_slack_ns,0.075217
range_top,max_delays_ns,56.25
range_top,own_power_mw,24.9836
range_top,period_ns,6.25
range_top,power_mw,231.974
range_top,setup_slack_ns,0.078417
range_top,synth_cells,6729
range_top,timed_endpoints,18131
range_top,wire_length_um,1.67512e+06
range_top_eco,bench_chirp_interval_cycles,704
range_top_eco,bench_config_handover_hclk,9
range_top_eco,bench_latency_cycles,807
range_top_eco,bench_window_read_wait_hclk,324
range_top_eco,bench_window_write_wait_hclk,161
range_top_eco,cell_area_um2,339360
range_top_eco,core_area_um2,5.03985e+06
range_top_eco,die_area_um2,5.13946e+06
range_top_eco,excepted_endpoints,1574
range_top_eco,exceptions,16
range_top_eco,hold_slack_ns,0.030605
range_top_eco,max_delays_ns,56.25
range_top_eco,own_power_mw,25.2737
range_top_eco,period_ns,6.25
range_top_eco,power_mw,231.488
range_top_eco,setup_slack_ns,0.098495
range_top_eco,synth_cells,6747
range_top_eco,timed_endpoints,18121
range_top_eco,wire_length_um,1.72656e+06
range_top_eco2,bench_chirp_interval_cycles,704
range_top_eco2,bench_config_handover_hclk,9
range_top_eco2,bench_latency_cycles,807
range_top_eco2,bench_window_read_wait_hclk,324
range_top_eco2,bench_window_write_wait_hclk,161
range_top_eco2,cell_area_um2,339360
range_top_eco2,core_area_um2,5.03985e+06
range_top_eco2,die_area_um2,5.13946e+06
range_top_eco2,excepted_endpoints,1574
range_top_eco2,exceptions,16
range_top_eco2,hold_slack_ns,0.030605
range_top_eco2,max_delays_ns,56.25
range_top_eco2,own_power_mw,25.2737
range_top_eco2,period_ns,6.25
range_top_eco2,power_mw,231.612
range_top_eco2,setup_slack_ns,0.098495
range_top_eco2,synth_cells,6747
range_top_eco2,timed_endpoints,18121
range_top_eco2,wire_length_um,1.72656e+06
