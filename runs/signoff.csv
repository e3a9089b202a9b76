name,figure,value
demod_slice,bench_burst_cycles,39722
demod_slice,bench_cycles,117354
demod_slice,cell_area_um2,669747
demod_slice,core_area_um2,5.44872e+06
demod_slice,die_area_um2,5.5488e+06
demod_slice,die_aspect,1.33333
demod_slice,excepted_endpoints,2424
demod_slice,exceptions,10
demod_slice,hold_slack_ns,0.103943
demod_slice,max_delays_ns,52.5
demod_slice,period_ns,12.5
demod_slice,power_mw,117.862
demod_slice,setup_slack_ns,0.589432
demod_slice,synth_cells,49058
demod_slice,timed_endpoints,32451
demod_slice,wire_length_um,3.67256e+06
