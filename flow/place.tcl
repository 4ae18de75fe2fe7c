source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

if {$step eq "global"} {
  load_design 2_floorplan
  set_parasitics
  set block [ord::get_db_block]

  # scan flops
  # every DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en and SI on its own D until the
  # chains are stitched, so placed timing sees the scan flop's setup and load
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm SI] connect $data
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm QN] connect $output
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped"

  read_constraints func
  check_constraints func

  # global placement, first for the pins, then driven by timing
  set density 0.60
  global_placement -skip_io -density $density
  source $flow_dir/pins.tcl
  global_placement -timing_driven -routability_driven -density $density
  # the timing-driven passes keep their buffers, which join the grid here
  global_connect

  check_macros
  check_supplies 0
  write_db $build_dir/3_gpl.odb
  exit 0
}

load_design 3_gpl
set_parasitics
read_constraints func
set block [ord::get_db_block]

# electrical repair
estimate_parasitics -placement
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs
repair_design
global_connect

# legal placement
detailed_placement
optimize_mirroring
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
