name,figure,value
lens_deconv,bench_latency_excess_cycles,18
lens_deconv,bench_pixels_per_clock,1
lens_deconv,cell_area_um2,434302
lens_deconv,core_area_um2,6.73915e+06
lens_deconv,die_area_um2,6.99089e+06
lens_deconv,excepted_endpoints,13067
lens_deconv,exceptions,17
lens_deconv,hold_slack_ns,0.050788
lens_deconv,max_delays_ns,12.5
lens_deconv,period_ns,12.5
lens_deconv,pixel_rate_mpix_s,80
lens_deconv,power_mw,151.565
lens_deconv,setup_slack_ns,0.304814
lens_deconv,synth_cells,44170
lens_deconv,timed_endpoints,28265
lens_deconv,wire_length_um,2.94598e+06
