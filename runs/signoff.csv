name,figure,value
combiner-base,bench_cycles,36313
combiner-base,bench_pair_rate_msps,83.25
combiner-base,cell_area_um2,1.83441e+06
combiner-base,core_area_um2,4.11246e+06
combiner-base,die_area_um2,6.97274e+06
combiner-base,excepted_endpoints,4032
combiner-base,exceptions,15
combiner-base,hold_slack_ns,0.02436
combiner-base,max_delays_ns,9
combiner-base,multicycles,7
combiner-base,period_ns,9.009
combiner-base,power_mw,140.829
combiner-base,setup_slack_ns,0.483221
combiner-base,synth_cells,103277
combiner-base,timed_endpoints,51266
combiner-base,wire_length_um,5.83374e+06
combiner-eco,bench_cycles,36313
combiner-eco,bench_pair_rate_msps,83.25
combiner-eco,cell_area_um2,1.84272e+06
combiner-eco,core_area_um2,4.11246e+06
combiner-eco,die_area_um2,6.97274e+06
combiner-eco,excepted_endpoints,4036
combiner-eco,exceptions,15
combiner-eco,hold_slack_ns,0.024282
combiner-eco,max_delays_ns,9
combiner-eco,multicycles,7
combiner-eco,period_ns,9.009
combiner-eco,power_mw,141.662
combiner-eco,setup_slack_ns,0.47735
combiner-eco,synth_cells,102985
combiner-eco,timed_endpoints,51318
combiner-eco,wire_length_um,5.93016e+06
