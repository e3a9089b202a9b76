name,figure,value
demod_slice,bench_burst_cycles,39722
demod_slice,bench_cycles,117356
demod_slice,cell_area_um2,665890
demod_slice,core_area_um2,5.44872e+06
demod_slice,die_area_um2,5.5488e+06
demod_slice,die_aspect,1.33333
demod_slice,excepted_endpoints,2456
demod_slice,exceptions,10
demod_slice,hold_slack_ns,0.069689
demod_slice,max_delays_ns,52.5
demod_slice,period_ns,12.5
demod_slice,power_mw,115.559
demod_slice,setup_slack_ns,0.712173
demod_slice,synth_cells,48793
demod_slice,timed_endpoints,32507
demod_slice,wire_length_um,3.68052e+06
demod_slice_eco,bench_burst_cycles,39722
demod_slice_eco,bench_cycles,117354
demod_slice_eco,cell_area_um2,669747
demod_slice_eco,core_area_um2,5.44872e+06
demod_slice_eco,die_area_um2,5.5488e+06
demod_slice_eco,die_aspect,1.33333
demod_slice_eco,excepted_endpoints,2428
demod_slice_eco,exceptions,10
demod_slice_eco,hold_slack_ns,0.103943
demod_slice_eco,max_delays_ns,52.5
demod_slice_eco,period_ns,12.5
demod_slice_eco,power_mw,117.865
demod_slice_eco,setup_slack_ns,0.58943
demod_slice_eco,synth_cells,49103
demod_slice_eco,timed_endpoints,32455
demod_slice_eco,wire_length_um,3.67501e+06
