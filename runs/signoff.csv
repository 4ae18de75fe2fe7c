name,figure,value
tnr,bench_stripe_cycles,9865
tnr,bench_stripe_cycles_latency,9895
tnr,cell_area_um2,11474.3
tnr,core_area_um2,33735.2
tnr,die_area_um2,34680.6
tnr,excepted_endpoints,1038
tnr,exceptions,16
tnr,hold_slack_ns,0.006379
tnr,max_delays_ns,10
tnr,period_ns,1
tnr,power_mw,65.4664
tnr,setup_slack_ns,0.041217
tnr,stripe_samples_per_cycle,3.11404
tnr,synth_cells,66754
tnr,timed_endpoints,62434
tnr,wire_length_um,548669
