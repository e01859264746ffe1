name,figure,value
peccary,bench_beam_cycles,11980
peccary,bench_loop_cycles,55
peccary,cell_area_um2,996465
peccary,core_area_um2,3.95588e+06
peccary,die_area_um2,7.5076e+06
peccary,excepted_endpoints,5749
peccary,exceptions,31
peccary,hold_slack_ns,0.061779
peccary,max_delays_ns,8.68
peccary,multicycles,10
peccary,period_ns,8.68
peccary,power_mw,49.4189
peccary,setup_slack_ns,-0.915994
peccary,synth_cells,45388
peccary,timed_endpoints,48154
peccary,wire_length_um,3.65505e+06
