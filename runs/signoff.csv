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
wheatear_mbg,bench_bin_read_cycles,6
wheatear_mbg,bench_cycles,193355
wheatear_mbg,bench_lane_mac_cycles,1
wheatear_mbg,bench_packets_combined,30
wheatear_mbg,bench_quad_sample_cycles,8
wheatear_mbg,cell_area_um2,1.66959e+06
wheatear_mbg,core_area_um2,8.94202e+06
wheatear_mbg,die_area_um2,9.00376e+06
wheatear_mbg,excepted_endpoints,30884
wheatear_mbg,exceptions,10
wheatear_mbg,hold_slack_ns,0.019387
wheatear_mbg,max_delays_ns,47.41
wheatear_mbg,period_ns,7.41
wheatear_mbg,power_mw,255.364
wheatear_mbg,setup_slack_ns,0.060631
wheatear_mbg,synth_cells,54967
wheatear_mbg,timed_endpoints,91636
wheatear_mbg,wire_length_um,4.83916e+06
