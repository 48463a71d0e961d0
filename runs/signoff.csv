name,figure,value
lens_deconv,bench_latency_excess_cycles,18
lens_deconv,bench_pixels_per_clock,1
lens_deconv,cell_area_um2,409720
lens_deconv,core_area_um2,6.73915e+06
lens_deconv,die_area_um2,6.99089e+06
lens_deconv,excepted_endpoints,2414
lens_deconv,exceptions,15
lens_deconv,hold_slack_ns,0.046721
lens_deconv,max_delays_ns,12.5
lens_deconv,period_ns,12.5
lens_deconv,pixel_rate_mpix_s,80
lens_deconv,power_mw,145.594
lens_deconv,setup_slack_ns,0.470123
lens_deconv,synth_cells,44148
lens_deconv,timed_endpoints,23259
lens_deconv,wire_length_um,2.50485e+06
