name,figure,value
tnr,bench_stripe_cycles,9865
tnr,bench_stripe_cycles_latency,9895
tnr,cell_area_um2,11473.9
tnr,core_area_um2,33785.5
tnr,die_area_um2,34731.6
tnr,excepted_endpoints,1030
tnr,exceptions,16
tnr,hold_slack_ns,0.008804
tnr,max_delays_ns,10
tnr,period_ns,1
tnr,power_mw,66.0313
tnr,setup_slack_ns,0.024517
tnr,stripe_samples_per_cycle,3.11404
tnr,synth_cells,67151
tnr,timed_endpoints,62354
tnr,wire_length_um,545210
