source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/repair.tcl
source $flow_dir/clock_leaves.tcl

load_design 3_place
set_parasitics
read_constraints func
set block [ord::get_db_block]

# scan enable and test mode trees
# both ports are held by case analysis in every mode, so placement repair left each driving every scan
# flop or test mux on its own; the holds are lifted while they are buffered
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_constraints func

# SRAM clock pins off the tree
# the tree builder puts macros on a tree of their own and clocks them well ahead of the registers, so
# their pins are taken off here and joined to the register tree's leaves once it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# clock trees of core_clk and cfg_clk
# the buffers are LVT like the flops, and the wire estimate is M5's (set_parasitics)
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels
set_propagated_clock [all_clocks]

# small gated nets on one leaf buffer, see gated_leaves.tcl
source $flow_dir/gated_leaves.tcl
collapse_gated_trees 20 80

# SRAM clock pins on the register tree
# each SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest
# leaf buffer, so the pin sees a leaf's arrival and slew without loading the leaf net
proc clock_leaf_buffers {net} {
  set found {}
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      # dummy loads balance the tree and drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[clock_leaf_buffers $output]
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend found [$pin getInst]
      }
    }
  }
  return $found
}

set dbu [$block getDbUnitsPerMicron]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 0
  foreach leaf [clock_leaf_buffers [$block findNet $root_name]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    fail "no register leaf of $root_name for [[$pin getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from %s, beside %s (%.1f um away)" [[$pin getInst] getName] [$feed getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr sram_index
}
# register pins on trunks, see clock_leaves.tcl
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr moved [move_trunk_sinks $net]
  }
}
puts "trunk sinks: $moved register pins moved to leaf nets"

# long register leaves split
# a leaf of a gated clock can hold registers spread along a 130 um strip, which gives clock pin slews near
# 100 ps at SS; such a leaf is cut along its length, each part on a copy of its buffer fed from the same net
set longest_leaf [expr {60 * $dbu}]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [clock_net_loads $net] driver sinks branches
  if {[llength $branches] || $driver eq {} || ![string match BUF* [[$driver getMaster] getName]] ||
      [llength $sinks] < 4} continue
  set registers 1
  foreach pin $sinks {
    set registers [expr {$registers && [clock_register $pin]}]
  }
  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {!$registers || $span <= $longest_leaf} continue
  set parts [expr {int(ceil(double($span) / $longest_leaf))}]
  incr split_count [llength [split_leaf $net $parts split]]
  puts [format "leaf split: %s, %.0f um, %d registers in %d parts" [$net getName] [expr {double($span) / $dbu}] \
    [llength $sinks] $parts]
}
puts "leaf split: $split_count buffers added"
global_connect
repair_clock_nets
estimate_parasitics -placement
detailed_placement

# scan chains in leaf order, see scan_reorder.tcl
source $flow_dir/scan.tcl
source $flow_dir/scan_reorder.tcl
scan_reorder

# constraints again with the tree, so the port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# port registers near the mean arrival
# sign-off holds the registers at ports to within 5% of the period (45 ps at 909 ps) of the mean arrival of all
# registers of their clock. The port registers of a leaf that arrive more than balance_window ps from the mean at SS
# move: early ones to a buffer of their own fed from the leaf net; late ones to a buffer fed from one or two buffer
# levels higher up, or, behind a clock gate, the gate's clock pin to a net one or two levels higher up. A move is
# taken only if it lands within the window and leaves the worst setup slack at the moved registers' data pins no
# lower than before or zero: on the clean run of aafe076, moving the late axi leaves 54 ps to 16 ps early (a window
# of 8 ps) took the input path from axi_arready its margin, and setup after the tree read -87.6 ps.
source $flow_dir/port_registers.tcl
set balance_window 20
proc leaf_offset {pins clock mean} {
  set total 0.0
  foreach entry $pins {
    set total [expr {$total + [clock_arrival [lindex $entry 1] $clock ss]}]
  }
  expr {$total / [llength $pins] - $mean}
}

# worst setup slack at the data pins (inputs and outputs) of the registers of pins
proc leaf_slack {pins} {
  set worst 1e9
  foreach entry $pins {
    set cell [get_cells -of_objects [lindex $entry 1]]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_full_name $pin] eq [get_full_name [lindex $entry 1]]} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# the port registers on a buffer of their own fed from net feed, and their offset from the mean
proc balance_trial {pins feed master clock mean} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clkbuf_port_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clkbuf_port_$index]
  set port_net [odb::dbNet_create $block clknet_port_$index]
  $port_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $port_net
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $port_net
  }
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  list $buffer $port_net [leaf_offset $pins $clock $mean] [leaf_slack $pins]
}

proc balance_undo {pins net buffer port_net} {
  foreach entry $pins {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $port_net
  estimate_parasitics -placement
}

# the clock gate's clock pin moved to net feed, and the offset of the port registers below it
proc gate_trial {pins gate feed clock mean} {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $feed
  estimate_parasitics -placement
  list [leaf_offset $pins $clock $mean] [leaf_slack $pins]
}

proc gate_undo {gate net} {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
}

# nets one and two buffer levels above a net, through plain buffers only, so that no gate or inversion is passed
proc balance_feeds {net} {
  set feeds {}
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
    lappend feeds $net
  }
  return $feeds
}

# the clock gate that drives a leaf net through plain buffers, or NULL
proc leaf_gate {net} {
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![string match BUF* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return NULL
}

set registers [clock_registers]
set port_set [port_registers $registers {axi axi_* west {mv_* cur_*} east out_* cfg cfg_*}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach clock {core_clk cfg_clk} {
  set total 0.0
  set count 0
  dict for {name entry} $registers {
    lassign $entry pin register_clock
    if {$register_clock ne $clock} continue
    set total [expr {$total + [clock_arrival $pin $clock ss]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set leaves {}
  dict for {name groups} $port_set {
    lassign [dict get $registers $name] pin register_clock
    if {$register_clock ne $clock} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $pin]
  }
  set moved 0
  set gates_moved {}
  dict for {leaf pins} $leaves {
    set offset [leaf_offset $pins $clock $mean]
    if {abs($offset) <= $balance_window} continue
    set net [$block findNet $leaf]
    set slack [leaf_slack $pins]
    set floor [expr {min($slack, 0.0)}]
    set best {}
    if {$offset < 0} {
      set trials [list [list $net $delay_master]]
    } else {
      set trials {}
      foreach feed [balance_feeds $net] {
        lappend trials [list $feed [[[$net getFirstOutput] getInst] getMaster]]
      }
    }
    foreach trial $trials {
      lassign $trial feed master
      lassign [balance_trial $pins $feed $master $clock $mean] buffer port_net after after_slack
      balance_undo $pins $net $buffer $port_net
      puts [format "port registers: %s on a buffer fed from %s: %.1f ps off the mean, setup %.1f ps (before %.1f, %.1f)" \
        $leaf [$feed getName] $after $after_slack $offset $slack]
      if {abs($after) <= $balance_window && abs($after) < abs($offset) - 3 && $after_slack >= $floor &&
          ($best eq {} || abs($after) < abs([lindex $best 3]))} {
        set best [list buffer $feed $master $after]
      }
    }
    set gate [leaf_gate $net]
    if {$offset > 0 && $gate ne "NULL" && [lsearch -exact $gates_moved [$gate getName]] < 0} {
      set gate_net [[$gate findITerm CLK] getNet]
      foreach feed [balance_feeds $gate_net] {
        lassign [gate_trial $pins $gate $feed $clock $mean] after after_slack
        gate_undo $gate $gate_net
        puts [format "port registers: %s with gate %s fed from %s: %.1f ps off the mean, setup %.1f ps (before %.1f, %.1f)" \
          $leaf [$gate getName] [$feed getName] $after $after_slack $offset $slack]
        if {abs($after) <= $balance_window && abs($after) < abs($offset) - 3 && $after_slack >= $floor &&
            ($best eq {} || abs($after) < abs([lindex $best 3]))} {
          set best [list gate $feed $gate $after]
        }
      }
    }
    if {$best eq {}} {
      puts [format "port registers: %d on %s stay %.1f ps from the mean of %s at ss" [llength $pins] $leaf $offset \
        $clock]
      continue
    }
    lassign $best kind feed master
    if {$kind eq "gate"} {
      set gate $master
      lassign [gate_trial $pins $gate $feed $clock $mean] after after_slack
      lappend gates_moved [$gate getName]
      puts [format "port registers: %d on %s from %.1f to %.1f ps off the mean of %s at ss, gate %s fed from %s" \
        [llength $pins] $leaf $offset $after $clock [$gate getName] [$feed getName]]
    } else {
      lassign [balance_trial $pins $feed $master $clock $mean] buffer port_net after after_slack
      puts [format "port registers: %d on %s from %.1f to %.1f ps off the mean of %s at ss, on %s fed from %s" \
        [llength $pins] $leaf $offset $after $clock [$buffer getName] [$feed getName]]
    }
    incr moved
  }
  puts [format "port registers: %s mean arrival %.1f ps at ss over %d registers, %d of %d port leaves moved" \
    $clock $mean $count $moved [dict size $leaves]]
}
global_connect
detailed_placement
# the buffers tried and removed above leave the estimator out of step with the database (EST-0104 in repair)
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_clock_latency -digits 1 > $reports/4_cts_latency_pre_repair.txt
source $flow_dir/density.tcl
puts [format "densest 10 um tile before repair: %.1f%%" \
  [report_tile_density $reports/4_cts_density_pre_repair.txt 10 20]]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold at both corners, with nets under 110 ps of setup slack kept from hold buffers as in the route
# stage: at 909 ps a delay cell on the input net of axi_arready took 110 ps from its port stage
repair_setup_hold 10 10 18 110

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# reports
set densest [report_tile_density $reports/4_cts_density.txt 10 20]
report_clock_latency -digits 1 > $reports/4_cts_latency.txt
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/4_cts_skew.txt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/4_cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/4_cts_hold.txt
set cells 0
set tree_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_cells
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
tee -quiet -variable area report_design_area
set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "setup worst slack ss: %.1f ps" [worst_slack -corner ss -max]]
puts $summary [format "setup total negative slack ss: %.1f ps" [total_negative_slack -corner ss -max]]
puts $summary [format "hold worst slack ff: %.1f ps" [worst_slack -corner ff -min]]
puts $summary [format "hold worst slack ss: %.1f ps" [worst_slack -corner ss -min]]
puts $summary "cells: $cells, tree buffers $tree_cells, hold buffers $hold_cells"
puts $summary [format "densest 10 um tile: %.1f%% (4_cts_density.txt)" $densest]
puts $summary [string trim $area]
close $summary
puts [exec cat $reports/4_cts_summary.txt $reports/4_cts_skew.txt]

write_db $build_dir/4_cts.odb
