name,figure,value
peccary,bench_beam_cycles,11980
peccary,bench_frame_bytes,530
peccary,bench_loop_cycles,55
peccary,bench_peak_from_ns,6.2094e+06
peccary,bench_peak_to_ns,6.7427e+06
peccary,cell_area_um2,993246
peccary,core_area_um2,3.95588e+06
peccary,die_area_um2,7.5076e+06
peccary,excepted_endpoints,6019
peccary,exceptions,30
peccary,hold_slack_ns,0.066791
peccary,max_delays_ns,8.68
peccary,multicycles,10
peccary,period_ns,8.68
peccary,power_mw,70.0365
peccary,setup_slack_ns,0.121354
peccary,synth_cells,45745
peccary,timed_endpoints,55042
peccary,wire_length_um,3.70295e+06
peccary_eco1,bench_beam_cycles,11980
peccary_eco1,bench_frame_bytes,530
peccary_eco1,bench_loop_cycles,55
peccary_eco1,bench_peak_from_ns,6.2094e+06
peccary_eco1,bench_peak_to_ns,6.7427e+06
peccary_eco1,cell_area_um2,995750
peccary_eco1,core_area_um2,3.95588e+06
peccary_eco1,die_area_um2,7.5076e+06
peccary_eco1,excepted_endpoints,5785
peccary_eco1,exceptions,31
peccary_eco1,hold_slack_ns,0.072595
peccary_eco1,max_delays_ns,8.68
peccary_eco1,multicycles,10
peccary_eco1,period_ns,8.68
peccary_eco1,power_mw,70.4732
peccary_eco1,setup_slack_ns,0.102942
peccary_eco1,synth_cells,45624
peccary_eco1,timed_endpoints,48300
peccary_eco1,wire_length_um,3.66459e+06
