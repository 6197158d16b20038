name,figure,value
beam_quad,bench_bin_read_cycles,6
beam_quad,bench_cycles,193355
beam_quad,bench_lane_mac_cycles,1
beam_quad,bench_packets_combined,30
beam_quad,bench_quad_sample_cycles,8
beam_quad,cell_area_um2,551017
beam_quad,core_area_um2,1.5043e+06
beam_quad,die_area_um2,1.52584e+06
beam_quad,excepted_endpoints,7602
beam_quad,exceptions,6
beam_quad,hold_slack_ns,0.007432
beam_quad,max_delays_ns,47.41
beam_quad,period_ns,7.41
beam_quad,power_mw,42.3516
beam_quad,setup_slack_ns,0.021558
beam_quad,synth_cells,22135
beam_quad,timed_endpoints,24271
beam_quad,wire_length_um,2.19898e+06
