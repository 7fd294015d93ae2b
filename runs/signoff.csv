name,figure,value
mrc_channel,bench_frame_epochs,32
mrc_channel,bench_sample_cycles,7
mrc_channel,cell_area_um2,492274
mrc_channel,core_area_um2,1.07558e+06
mrc_channel,die_area_um2,1.09387e+06
mrc_channel,excepted_endpoints,0
mrc_channel,exceptions,4
mrc_channel,hold_slack_ns,0.052976
mrc_channel,period_ns,8.695
mrc_channel,power_mw,15.1038
mrc_channel,setup_slack_ns,0.64572
mrc_channel,synth_cells,16690
mrc_channel,timed_endpoints,26312
mrc_channel,wire_length_um,1.25364e+06
mrc_top,bench_frame_epochs,32
mrc_top,bench_sample_cycles,7
mrc_top,cell_area_um2,1.06975e+06
mrc_top,core_area_um2,7.20848e+06
mrc_top,die_area_um2,7.31761e+06
mrc_top,excepted_endpoints,98
mrc_top,exceptions,17
mrc_top,hold_slack_ns,0.044372
mrc_top,max_delays_ns,8.695
mrc_top,period_ns,8.695
mrc_top,power_mw,87.0003
mrc_top,setup_slack_ns,0.060153
mrc_top,synth_cells,37356
mrc_top,timed_endpoints,34643
mrc_top,wire_length_um,4.00621e+06
