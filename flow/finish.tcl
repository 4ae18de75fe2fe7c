source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

load_design 5_eco
set_parasitics
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires. The placer fills
# beside an SLVT cell with a filler of the same Vt, so both flavours are listed, and the RVT ones when the ECO
# stage's hold repair has brought RVT cells into the database.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[[ord::get_db] findMaster FILLER_ASAP7_75t_R] ne "NULL"} {
  lappend fillers FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# the database and DEF go out before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
# the port budgets again on the extracted wires: the constraints set each port's delay from the mean clock
# arrival, whose reference pin is chosen when they are read, so read before the SPEF they keep the estimate's
# pin; on backend-7's final database that left input hold at FF 13.3 ps optimistic against sign-off
# (scan_in[4] to a tag register's SI: +5.6 ps before, -7.6 ps after, sign-off -7.9 ps)
read_constraints func

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/6_final_hold.txt
report_clock_latency -digits 1 > $reports/6_final_latency.txt
report_clock_skew -setup -digits 1 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/6_final_skew.txt
tee -quiet -variable area report_design_area
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
}
set summary [open $reports/6_final_summary.txt w]
puts $summary [format "setup worst slack ss: %.1f ps" [worst_slack -corner ss -max]]
puts $summary [format "setup total negative slack ss: %.1f ps" [total_negative_slack -corner ss -max]]
puts $summary [format "hold worst slack ff: %.1f ps" [worst_slack -corner ff -min]]
puts $summary [format "hold worst slack ss: %.1f ps" [worst_slack -corner ss -min]]
puts $summary "cells: $cells (fill and taps aside)"
puts $summary [string trim $area]
close $summary
puts [exec cat $reports/6_final_summary.txt]
