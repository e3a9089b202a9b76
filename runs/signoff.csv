name,figure,value
demod_slice,bench_burst_cycles,39722
demod_slice,bench_cycles,117354
demod_slice,cell_area_um2,663169
demod_slice,core_area_um2,5.44872e+06
demod_slice,die_area_um2,5.5488e+06
demod_slice,die_aspect,1.33333
demod_slice,hold_slack_ns,0.076056
demod_slice,period_ns,12.5
demod_slice,power_mw,112.078
demod_slice,setup_slack_ns,0.771148
demod_slice,synth_cells,49968
