name,figure,value
combiner-base,bench_cycles,36313
combiner-base,bench_pair_rate_msps,83.25
combiner-base,cell_area_um2,1.97024e+06
combiner-base,core_area_um2,4.11246e+06
combiner-base,die_area_um2,6.97274e+06
combiner-base,excepted_endpoints,4032
combiner-base,exceptions,18
combiner-base,hold_slack_ns,0.039161
combiner-base,max_delays_ns,9
combiner-base,multicycles,7
combiner-base,period_ns,9.009
combiner-base,power_mw,91.5706
combiner-base,setup_slack_ns,0.236792
combiner-base,synth_cells,109021
combiner-base,timed_endpoints,61558
combiner-base,wire_length_um,6.40346e+06
combiner-eco,bench_cycles,36313
combiner-eco,bench_pair_rate_msps,83.25
combiner-eco,cell_area_um2,1.97024e+06
combiner-eco,core_area_um2,4.11246e+06
combiner-eco,die_area_um2,6.97274e+06
combiner-eco,excepted_endpoints,4036
combiner-eco,exceptions,18
combiner-eco,hold_slack_ns,0.039479
combiner-eco,max_delays_ns,9
combiner-eco,multicycles,7
combiner-eco,period_ns,9.009
combiner-eco,power_mw,91.9377
combiner-eco,setup_slack_ns,0.076447
combiner-eco,synth_cells,109983
combiner-eco,timed_endpoints,61621
combiner-eco,wire_length_um,6.45969e+06
