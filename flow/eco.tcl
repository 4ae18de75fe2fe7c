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

proc eco_slacks {} {
  return [list [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] \
    [worst_slack -corner ss -min]]
}

# the cells of a path's data part: with propagated clocks a path's pins also hold the launch clock's tree, so only
# the pins strictly between the startpoint and the endpoint count, in whichever order the path lists them
proc eco_data_cells {end} {
  set pins {}
  foreach pin [[$end path] pins] {
    lappend pins [get_full_name $pin]
  }
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set from [lsearch -exact $pins $start]
  set to [lsearch -exact $pins $stop]
  if {$from < 0 || $to < 0} {
    fail "eco: the path to $stop does not hold its own startpoint and endpoint"
  }
  if {$from > $to} {
    lassign [list $to $from] from to
  }
  set names {}
  foreach name [lrange $pins [expr {$from + 1}] [expr {$to - 1}]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return $names
}

# the worst slack_min or slack_max at a cell's outputs, in ps; a cell with no timed output gives 1e9
proc eco_output_slack {name property} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# setup repair that keeps every cell's outline and pins: LVT cells on the failing paths at SS take their SLVT twins,
# so no wire has to move. Registers keep their Vt, since a faster clock-to-output eats the hold slack of every path
# they start, and so does a cell with less than hold_keep ps of hold slack: without that bound, 86 swaps on
# backend-5 took hold at SS from +4.0 ps to -7.0 ps.
proc eco_vt_swap {max_rounds {hold_keep 20}} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0]
    if {![llength $ends]} break
    set names {}
    foreach end $ends {
      foreach name [eco_data_cells $end] {
        dict set names $name 1
      }
    }
    # every candidate is chosen before the first swap of the round: a trial that queried hold slack between swaps
    # read setup -1,245.8 ps in the session, where a new extraction afterwards gave +24.4 ps
    set chosen {}
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {![llength $cell]} continue
      if {[[$inst getMaster] isSequential]} continue
      # a faster cell also shortens the hold paths through it, so a cell with little hold slack keeps its Vt
      if {[eco_output_slack $name slack_min] < $hold_keep} continue
      lappend chosen $name [lindex $cell 0]
    }
    foreach {name cell} $chosen {
      replace_cell $name $cell
    }
    set count [expr {[llength $chosen] / 2}]
    puts [format "eco: vt swap round %d, %d cells to SLVT, setup %.1f ps at ss, hold %.1f ps at ff" $round $count \
      [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}

# hold repair that keeps every cell's outline and pins, the other way round: on the failing hold paths at each
# corner, data-path buffers and inverters take their RVT twins and SLVT cells their LVT twins, which are slower.
# The RVT twins are only the buffers and inverters, since those are the only RVT cells whose Liberty every stage
# reads. Paths under hold_target ps count as failing, which leaves a little room for sign-off's own extraction. A
# cell whose setup slack at SS is under setup_keep ps keeps its Vt. A round that leaves setup at SS negative and
# worse than before it is undone, and the repair stops there.
proc eco_hold_swap {max_rounds {hold_target 2} {setup_keep 40}} {
  global lef_dir
  set block [ord::get_db_block]
  # the flow reads no RVT layouts; this stage adds them to the database when it needs them
  if {[[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  }
  set swapped 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set setup_before [worst_slack -corner ss -max]
    set names {}
    foreach corner {ff ss} {
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max $hold_target] {
        foreach name [eco_data_cells $end] {
          dict set names $name 1
        }
      }
    }
    set chosen {}
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
        set cell [get_lib_cells -quiet */${base}_ASAP7_75t_L]
      } elseif {[regexp {^((HB[0-9]|BUF|INV)[^_]*)_ASAP7_75t_L$} $master -> base]} {
        set cell [get_lib_cells -quiet */${base}_ASAP7_75t_R]
      } else {
        continue
      }
      if {![llength $cell] || [[ord::get_db] findMaster [get_name [lindex $cell 0]]] eq "NULL"} continue
      if {[eco_output_slack $name slack_max] < $setup_keep} continue
      lappend chosen $name $master [lindex $cell 0]
    }
    foreach {name master cell} $chosen {
      replace_cell $name $cell
    }
    set count [expr {[llength $chosen] / 3}]
    set setup [worst_slack -corner ss -max]
    puts [format "eco: hold swap round %d, %d cells to a slower Vt, setup %.1f ps at ss, hold %.1f ps at ff, %.1f ps at ss" \
      $round $count $setup [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
    if {$count && $setup < 0 && $setup < $setup_before} {
      foreach {name master cell} $chosen {
        replace_cell $name [lindex [get_lib_cells */$master] 0]
      }
      puts [format "eco: hold swap round %d undone, setup %.1f ps at ss" $round [worst_slack -corner ss -max]]
      break
    }
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}

# extracted timing, from the SPEF that flow/eco_extract.tcl wrote from this database in a session of its own
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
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

# setup first, by threshold voltage alone
# an SLVT cell has the outline and pins of its LVT twin, so these swaps move no wire and need no routing
if {$setup < 0} {
  set swaps [eco_vt_swap 10]
  lassign [eco_slacks] setup tns hold hold_ss
  puts $summary [format "%d cells to SLVT: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" \
    $swaps $setup $tns $hold $hold_ss]
}
# then hold, by threshold voltage alone
if {$hold < 0 || $hold_ss < 0} {
  set swaps [eco_hold_swap 5]
  lassign [eco_slacks] setup tns hold hold_ss
  puts $summary [format "%d cells to a slower Vt: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" \
    $swaps $setup $tns $hold $hold_ss]
}
# the stage stops here, with the swaps alone, whatever is left, unless ECO_REROUTE=1 asks for the rerouting part,
# which has not yet run to its end on a full routed database
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
if {($setup >= 0 && $hold >= 0 && $hold_ss >= 0) || !$reroute} {
  puts $summary "no wire moved"
  close $summary
  write_db $build_dir/5_eco.odb
  exit
}

# repair with the routed cells locked, and routing again
# This part has not yet run to its end on a full routed database: on backend-5, with the extraction in the same
# session, the new router session counted 893,320 violations in its first pass. The incremental global route
# ends with -allow_congestion: as the router's incremental mode is documented, after an overflow it rips up and
# reroutes every net that crosses a crowded cell, and a net that it reroutes loses its detailed wires. In a new
# session on backend-5's routed database, the global router reported overflow and ran its extra iterations.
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
# the global router must not take the detailed wires of any other net
proc eco_wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [eco_wired_nets]
global_route -end_incremental -allow_congestion
set lost [expr {$wired - [eco_wired_nets]}]
if {$lost > 0} {
  fail "the incremental global route destroyed the detailed wires of $lost more nets; run make eco without ECO_REROUTE=1"
}
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 3 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations || ![design_is_routed -verbose]} {
  puts "WARNING: routing is not clean after the ECO ($violations violations), see $reports/5_eco_drc.rpt"
}
puts $summary "detailed route violations: $violations"

close $summary
# the slacks after the ECO come from a new extraction in a session of its own, see the make rule
write_db $build_dir/5_eco.odb
