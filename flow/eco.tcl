source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/repair.tcl
source $flow_dir/clock_leaves.tcl
source $flow_dir/eco_procs.tcl

load_design 5_route
set_parasitics
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# every reading after a swap follows a full timing update, since the incremental one is the suspect in two
# readings of the same three swaps that differed by over 40 ps (backend-10)
proc eco_slacks {} {
  sta::find_timing -full_update
  return [list [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] \
    [worst_slack -corner ss -min]]
}

# the edited database and the nets that it leaves without wires, for flow/eco_route.tcl
proc write_eco_edit {nets} {
  global build_dir
  set channel [open $build_dir/5_eco_nets.txt w]
  foreach name $nets {
    puts $channel $name
  }
  close $channel
  write_db $build_dir/5_eco_edit.odb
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
      set cell [eco_slower_twin $master]
      if {![llength $cell] || [[ord::get_db] findMaster [get_name [lindex $cell 0]]] eq "NULL"} continue
      if {[eco_output_slack $name slack_max] < $setup_keep} continue
      lappend chosen $name $master [lindex $cell 0]
    }
    foreach {name master cell} $chosen {
      replace_cell $name $cell
    }
    set count [expr {[llength $chosen] / 3}]
    sta::find_timing -full_update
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

# nets whose worst load slew, over both corners, is above target ps
proc eco_slew_nets {target} {
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    # the database's name, since the timer drops the escapes of bracketed names
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] 1
  }
  return [dict keys $nets]
}

# loads of one net in groups along its longer side, each group behind a buffer of its own at the group's centre
proc eco_split_net {name max_loads} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  set groups [expr {max(int(ceil(double([llength $loads]) / $max_loads)), 2)}]
  set buffers {}
  foreach group [pin_parts $loads [$net getTermBBox] $groups] {
    lassign $group members centre_x centre_y
    set index 0
    while {[$block findInst eco_split_$index] ne "NULL"} {
      incr index
    }
    set master [expr {[llength $members] > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_split_$index]
    set group_net [odb::dbNet_create $block eco_split_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach pin $members {
      $pin disconnect
      $pin connect $group_net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

# extracted timing, from the SPEF that flow/eco_extract.tcl wrote from this database in a session of its own
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
# the port budgets again on the extracted wires: the constraints set each port's delay from the mean clock
# arrival, whose reference pin is chosen when they are read, so read before the SPEF they keep the estimate's
# pin; on backend-7's final database that left input hold at FF 13.3 ps optimistic against sign-off
# (scan_in[4] to a tag register's SI: +5.6 ps before, -7.6 ps after, sign-off -7.9 ps)
read_constraints func
# hold at both corners is kept at hold_floor ps or more, the margin that the block leaves for flat timing at the top
set hold_floor 5
lassign [eco_slacks] setup tns hold hold_ss
puts [format "eco: before, setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" $setup $tns $hold \
  $hold_ss]
set summary [open $reports/5_eco_summary.txt w]
puts $summary [format "before: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" $setup $tns \
  $hold $hold_ss]

# slew on the extracted wires
# sign-off's limit is the kit's 320 ps at every corner; nets within 10% of it are split as well
set slew_nets [eco_slew_nets 288]
puts $summary "[llength $slew_nets] nets over 288 ps of slew at ss or ff: [lrange $slew_nets 0 9]"

# clock pins over the target at tt, from flow/clock_slew.tcl on this database and SPEF
set clock_nets {}
set channel [open $reports/5_route_clock_slew_tt.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^net (\S+) } $line -> name]} {
    lappend clock_nets $name
  }
}
close $channel
puts $summary "[llength $clock_nets] clock nets with pins over the target at tt: $clock_nets"

# nets at the markers that detailed routing left, which lose their wires and are routed again
set marker_nets {}
set channel [open $reports/5_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set marker_nets $name 1
  }
}
close $channel
set marker_nets [dict keys $marker_nets]
puts $summary "[llength $marker_nets] nets at the markers of detailed routing: $marker_nets"

# cells on hold paths of the shift mode under its target, from flow/eco_shift.tcl
set shift_swaps {}
set channel [open $reports/5_route_shift_swaps.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    lappend shift_swaps {*}$line
  } elseif {[string trim $line] ne ""} {
    fail "eco: unreadable line in 5_route_shift_swaps.txt: $line"
  }
}
close $channel
puts $summary "[expr {[llength $shift_swaps] / 2}] cells on hold paths of the shift mode with a slower twin"

if {$setup >= 0 && $hold >= $hold_floor && $hold_ss >= $hold_floor && ![llength $slew_nets] && ![llength $clock_nets] &&
    ![llength $marker_nets] && ![llength $shift_swaps]} {
  puts $summary "nothing to repair"
  close $summary
  write_eco_edit {}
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
if {$hold < $hold_floor || $hold_ss < $hold_floor} {
  set swaps [eco_hold_swap 5 [expr {$hold_floor + 2}]]
  lassign [eco_slacks] setup tns hold hold_ss
  puts $summary [format "%d cells to a slower Vt: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" \
    $swaps $setup $tns $hold $hold_ss]
}
# then hold in the shift mode, by threshold voltage alone, where the functional setup slack at a cell's outputs is
# 40 ps or more
# Each swap is timed on its own and only one that leaves functional setup negative and worse is undone. In
# backend-10's first ECO the three listed swaps, timed together, read setup at SS below zero and were all undone,
# which left shift-mode hold at -1.0 ps at FF; timed one at a time, the same three kept setup at +40.8 ps.
if {[llength $shift_swaps]} {
  if {[[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  }
  set done 0
  foreach {name cell} $shift_swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[ord::get_db] findMaster $cell] eq "NULL"} continue
    if {[eco_output_slack $name slack_max] < 40} continue
    set master [[$inst getMaster] getName]
    set setup_before $setup
    replace_cell $name [lindex [get_lib_cells */$cell] 0]
    lassign [eco_slacks] setup tns hold hold_ss
    if {$setup < 0 && $setup < $setup_before} {
      set worse $setup
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      lassign [eco_slacks] setup tns hold hold_ss
      puts $summary [format "shift-mode hold swap of %s to %s undone: functional setup %.1f ps with it" $name $cell \
        $worse]
      continue
    }
    incr done
  }
  puts $summary [format "%d cells to a slower Vt for the shift mode: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at\
    ff, %.1f ps at ss" $done $setup $tns $hold $hold_ss]
}
if {$setup >= 0 && $hold >= 0 && $hold_ss >= 0 && ![llength $slew_nets] && ![llength $clock_nets] &&
    ![llength $marker_nets]} {
  puts $summary "no wire moved"
  close $summary
  write_eco_edit {}
  exit
}
# ECO_REROUTE=0 keeps every wire: what needs new cells or new wires is reported above and left as it is
# In backend-8 the detailed router, started on the routed database, flagged about 1,500 markers in its first pass
# after a change of 18 cells and 27 nets (314 M1 and 776 M2 spacing), as in backend-7's ECO, where the routed
# database itself had none.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "0"} {
  puts $summary "ECO_REROUTE=0: no wire moved; [llength $slew_nets] slow nets, [llength $clock_nets] clock nets and\
    [llength $marker_nets] marker nets left as they are"
  close $summary
  write_eco_edit {}
  exit
}

# changes that move wires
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
set touched {}
foreach name $marker_nets {
  dict set touched $name 1
}

foreach name $slew_nets {
  set buffers [eco_split_net $name 24]
  puts $summary "net $name split behind [llength $buffers] buffers"
  dict set touched $name 1
}

foreach report_name $clock_nets {
  # the report gives the timer's names, which drop the escapes of bracketed names that the database keeps
  set net [$block findNet $report_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ {\[} ] {\]}} $report_name]]
  }
  if {$net eq "NULL"} {
    fail "eco: no net $report_name in the database"
  }
  set name [$net getName]
  lassign [clock_net_loads $net] driver sinks branches
  if {[llength $branches]} {
    foreach pin $sinks {
      dict set touched [[$pin getNet] getName] 1
    }
    set moved [move_trunk_sinks $net]
    foreach pin $sinks {
      dict set touched [[$pin getNet] getName] 1
    }
    puts $summary "clock net $name: $moved register pins moved to leaf nets"
  } else {
    set copies [split_leaf $net 2 eco]
    puts $summary "clock net $name: split in two, [llength $copies] buffer added"
  }
  dict set touched $name 1
}

if {$setup < 0 || $hold < 0 || $hold_ss < 0} {
  repair_setup_hold 2 2
}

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
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new, resized or moved cells, [dict size $touched] nets to route again"
puts $summary "[llength $changed] new, resized or moved cells, [dict size $touched] nets routed again"
global_connect

# global routing of the touched nets alone
# The incremental global route gives new guides to the nets that changed. Every other net keeps the guides of the
# route stage in the database that this stage writes, so that flow/eco_route.tcl can route one of them again
# after a pin without an access point (DRT-1231); it clears the guides of the nets that it does not route.
global_route -end_incremental -verbose
set guided 0
foreach name [dict keys $touched] {
  if {[llength [[$block findNet $name] getGuides]]} {
    incr guided
  }
}
puts "eco: $guided of [dict size $touched] touched nets have guides for the detailed router"
puts $summary "$guided of [dict size $touched] touched nets have guides for the detailed router"
close $summary
# detailed routing runs in sessions of its own, see flow/eco_route.tcl and the make rule
write_eco_edit [dict keys $touched]
