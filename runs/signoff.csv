name,figure,value
rcg,bench_crop_interval,1024
rcg,bench_lanes,4
rcg,bench_projection_interval,3.001
rcg,bench_read_to_beat,7
rcg,cell_area_um2,18474.6
rcg,core_area_um2,54083.6
rcg,crop_interval_x_lanes,4096
rcg,die_area_um2,56407.1
rcg,excepted_endpoints,334
rcg,exceptions,37
rcg,hold_slack_ns,-0.01098
rcg,max_delays_ns,0.943
rcg,period_ns,0.943
rcg,power_mw,67.3571
rcg,setup_slack_ns,-0.006715
rcg,synth_cells,127265
rcg,timed_endpoints,65858
rcg,wire_length_um,946494
