name,figure,value
tnr,bench_stripe_cycles,9865
tnr,bench_stripe_cycles_latency,9895
tnr,cell_area_um2,11562.4
tnr,core_area_um2,33735.2
tnr,die_area_um2,34680.6
tnr,excepted_endpoints,1038
tnr,exceptions,16
tnr,hold_slack_ns,0.005616
tnr,max_delays_ns,10
tnr,period_ns,1
tnr,power_mw,65.6194
tnr,setup_slack_ns,0.029093
tnr,stripe_samples_per_cycle,3.11404
tnr,synth_cells,66643
tnr,timed_endpoints,62766
tnr,wire_length_um,551812
