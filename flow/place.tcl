source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

load_design 3_gpl
set_parasitics
read_constraints func
set block [ord::get_db_block]

# electrical repair
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
global_connect

# spare cells
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/monitor.tcl
source $flow_dir/spares.tcl

# legal placement
detailed_placement
optimize_mirroring

# spares fixed before the tree; the flops stay free of dont_touch, which stops the tree builder
foreach inst [concat $spare_cells $spare_flops] {
  $inst setPlacementStatus FIRM
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_placement -verbose
check_supplies
estimate_parasitics -placement

# reports
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
tee -quiet -variable area report_design_area
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup worst slack ss: %.1f ps" [worst_slack -corner ss -max]]
puts $summary [format "setup total negative slack ss: %.1f ps" [total_negative_slack -corner ss -max]]
puts $summary [format "hold worst slack ff: %.1f ps" [worst_slack -corner ff -min]]
puts $summary "cells: $logic_cells"
puts $summary [format "slvt share: %.1f%% (%d cells)" [expr {100.0 * $slvt_cells / $logic_cells}] $slvt_cells]
puts $summary [string trim $area]
close $summary
puts [exec cat $reports/3_place_summary.txt]

write_db $build_dir/3_place.odb
