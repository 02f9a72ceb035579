name,figure,value
combiner-base,bench_cycles,36313
combiner-base,bench_pair_rate_msps,83.25
combiner-base,cell_area_um2,1.84719e+06
combiner-base,core_area_um2,6.88936e+06
combiner-base,die_area_um2,6.97274e+06
combiner-base,excepted_endpoints,4032
combiner-base,exceptions,15
combiner-base,hold_slack_ns,0.03072
combiner-base,max_delays_ns,9
combiner-base,multicycles,7
combiner-base,period_ns,9.009
combiner-base,power_mw,142.417
combiner-base,setup_slack_ns,0.193594
combiner-base,synth_cells,103277
combiner-base,timed_endpoints,51266
combiner-base,wire_length_um,5.93641e+06
