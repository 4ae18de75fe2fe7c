source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/repair.tcl

load_design 5_route
set_parasitics
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc eco_extract {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc eco_slacks {} {
  return [list [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] \
    [worst_slack -corner ss -min]]
}

# extracted timing
define_process_corner -ext_model_index 0 X
eco_extract 5_eco_before
lassign [eco_slacks] setup tns hold hold_ss
puts [format "eco: before, setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" $setup $tns $hold \
  $hold_ss]
set summary [open $reports/5_eco_summary.txt w]
puts $summary [format "before: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" $setup $tns \
  $hold $hold_ss]

if {$setup >= 0 && $hold >= 0 && $hold_ss >= 0} {
  puts $summary "nothing to repair"
  close $summary
  write_db $build_dir/5_eco.odb
  exit
}

# repair with the routed cells locked
# every cell is recorded first, so that the new, resized and moved ones lose their wires afterwards
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_setup_hold 2 2

# only new and resized cells move in legalization
detailed_placement
check_placement -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
  lappend changed $inst
}
set nets {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets to route again"
puts $summary "[llength $changed] new, resized or moved cells, [dict size $nets] nets routed again"
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 3 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations || ![design_is_routed -verbose]} {
  puts "WARNING: routing is not clean after the ECO ($violations violations), see $reports/5_eco_drc.rpt"
}
puts $summary "detailed route violations: $violations"

eco_extract 5_eco_after
lassign [eco_slacks] setup tns hold hold_ss
puts [format "eco: after, setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" $setup $tns $hold \
  $hold_ss]
puts $summary [format "after: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" $setup $tns \
  $hold $hold_ss]
close $summary
write_db $build_dir/5_eco.odb
