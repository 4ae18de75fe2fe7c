source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/repair.tcl

load_design 4_cts
set_parasitics
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# global routing
# M2 carries most pin access under the M1 pins of the cells, so the global router leaves it more room
# than the layers above; a flat 0.25 crowded M2 and M3 and left M7 almost unused, which slowed detailed
# routing (run backend-1)
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the routed estimate
# the SRAM clock pins take 18 ps of hold uncertainty during hold repair, and nets with under 110 ps of setup slack
# get no hold buffer, see repair.tcl
# The margins allow for legalization and detailed routing: with none on setup and 5 ps on hold, repair reached
# +0.5 ps and +5.0 ps, legalization and the incremental global route gave -3.2 ps and -2.8 ps, and extraction
# of the routed block -6.7 ps and -5.8 ps; repair_design without a margin left 55 pins over the 0.32 ns slew
# limit after routing, worst 0.382 ns (run backend-5).
global_route -start_incremental
# scan_en and scan_mode are constant in the functional constraints, so their trees are repaired with the holds
# lifted, as in the tree stage; on backend-7 the fanout repair's BUFx2 branches of scan_en reached 0.39 ns after
# routing, unseen by this repair
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_constraints func
repair_setup_hold 15 15 18 110
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_global_congestion_repaired.rpt
estimate_parasitics -global_routing
# hold again on the legal placement
# legalization and the incremental global route after that repair move clock arrivals on the direct scan hops
# between registers far apart on the tree: on backend-7's clock-tree database with the scan trees repaired, hold
# went from the repaired +15.0 ps to -7.1 ps at FF on a QN-to-SI hop with 52 ps of skew. Up to two more rounds
# on the legal placement bring it back while it reads under 5 ps at either corner.
for {set round 1} {$round <= 2} {incr round} {
  set hold_ff [worst_slack -corner ff -min]
  set hold_ss [worst_slack -corner ss -min]
  if {$hold_ff >= 5 && $hold_ss >= 5} break
  puts [format "global route: hold %.1f ps at ff, %.1f ps at ss, repair round %d" $hold_ff $hold_ss $round]
  global_route -start_incremental
  repair_setup_hold 15 15 18 110
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/5_global_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/5_global_hold.txt
set global_setup [worst_slack -corner ss -max]
set global_tns [total_negative_slack -corner ss -max]
set global_hold [worst_slack -corner ff -min]
puts [format "global route: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff" $global_setup $global_tns $global_hold]
write_db $build_dir/5_global.odb

# ROUTE_STOP=global ends the stage here, to judge a change at global route
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  exit
}

# antennas
# the technology LEF states no antenna rule and the kit has no diode, so this only confirms that
set antenna_nets [check_antennas -report_file $reports/5_global_antennas.txt]
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rules after global routing"
}

# detailed routing
# a marker report after each pass shows where the router spends its passes; the pass count is bounded so a
# run that does not converge still ends with a database for sign-off to judge. In run backend-6 at 12
# threads, iterations 0 to 5 took 56, 80, 49, 30, 17 and 10 minutes and left 21,564, 2,762, 2,027, 65, 9
# and 9 markers; iterations 4 and 5 rework the guide tiles and changed nothing. The bound of 7 keeps one
# stubborn-tiles pass (iteration 6) and ends routing after about four and a half hours, so that make
# signoff from a clean checkout ends within six hours; markers left after it go to the ECO stage.
# ROUTE_ITERATIONS=1 stops after the first pass, to judge a placement or grid change by its markers
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 7}]
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations \
  -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations || ![design_is_routed -verbose]} {
  puts "WARNING: routing is not clean ($violations violations), see $reports/5_route_drc.rpt"
}
write_db $build_dir/5_route.odb
