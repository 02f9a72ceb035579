name,figure,value
combiner-base,bench_cycles,36313
combiner-base,bench_pair_rate_msps,83.25
combiner-base,cell_area_um2,2.01587e+06
combiner-base,core_area_um2,4.11246e+06
combiner-base,die_area_um2,6.97274e+06
combiner-base,excepted_endpoints,4032
combiner-base,exceptions,18
combiner-base,hold_slack_ns,0.037206
combiner-base,max_delays_ns,9
combiner-base,multicycles,7
combiner-base,period_ns,9.009
combiner-base,power_mw,91.7614
combiner-base,setup_slack_ns,0.555343
combiner-base,synth_cells,113892
combiner-base,timed_endpoints,61489
combiner-base,wire_length_um,6.46346e+06
combiner-eco,bench_cycles,36313
combiner-eco,bench_pair_rate_msps,83.25
combiner-eco,cell_area_um2,2.01587e+06
combiner-eco,core_area_um2,4.11246e+06
combiner-eco,die_area_um2,6.97274e+06
combiner-eco,excepted_endpoints,4036
combiner-eco,exceptions,18
combiner-eco,hold_slack_ns,0.036127
combiner-eco,max_delays_ns,9
combiner-eco,multicycles,7
combiner-eco,period_ns,9.009
combiner-eco,power_mw,92.0535
combiner-eco,setup_slack_ns,0.504772
combiner-eco,synth_cells,114089
combiner-eco,timed_endpoints,61552
combiner-eco,wire_length_um,6.51322e+06
