name,figure,value
fft_engine,bench_chirp_interval_cycles,704
fft_engine,bench_config_handover_hclk,9
fft_engine,bench_latency_cycles,807
fft_engine,bench_window_read_wait_hclk,372
fft_engine,bench_window_write_wait_hclk,186
fft_engine,cell_area_um2,394452
fft_engine,core_area_um2,922537
fft_engine,die_area_um2,953533
fft_engine,excepted_endpoints,496
fft_engine,exceptions,8
fft_engine,hold_slack_ns,0.056322
fft_engine,max_delays_ns,57.2727
fft_engine,period_ns,7.2727
fft_engine,power_mw,26.0329
fft_engine,setup_slack_ns,1.04089
fft_engine,synth_cells,20671
fft_engine,timed_endpoints,13691
fft_engine,wire_length_um,805312
