name,figure,value
tnr,bench_stripe_cycles,9865
tnr,bench_stripe_cycles_latency,9895
tnr,cell_area_um2,11372
tnr,core_area_um2,33785.5
tnr,die_area_um2,34731.6
tnr,excepted_endpoints,700
tnr,exceptions,12
tnr,hold_slack_ns,-0.119562
tnr,max_delays_ns,5
tnr,period_ns,1
tnr,power_mw,66.3211
tnr,setup_slack_ns,-0.006667
tnr,stripe_samples_per_cycle,3.11404
tnr,synth_cells,67323
tnr,timed_endpoints,62346
tnr,wire_length_um,545006
