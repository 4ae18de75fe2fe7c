# setup, then hold at both corners
# the fakeram inputs need about 50 ps of hold, so the delay cells are allowed for this repair only; scan_en is
# left free while hold is repaired, so the shift paths from each flop to the next one's scan input get their
# hold buffers too, and the functional constraints hold it low again afterwards.
# macro_hold, when given, is the hold uncertainty at the SRAM clock pins during hold repair, in place of the clock's
# 8 ps: the SRAM write data pins lost the most hold from the global-route estimate to the routed extraction
# (backend-10: +14.6 ps at global route, +1.4 ps routed, into bank 1's write data), so their repair aims higher.
# setup_keep, when given, holds the nets with less setup slack than that out of hold repair, see below
proc repair_setup_hold {setup_margin hold_margin {macro_hold 0} {setup_keep 0}} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set kept_nets {}
  if {$setup_keep > 0} {
    set kept_nets [setup_critical_nets $setup_keep]
  }
  unset_case_analysis [get_ports scan_en]
  if {$macro_hold > 0} {
    set_clock_uncertainty -hold $macro_hold [macro_clock_pins]
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  if {$macro_hold > 0} {
    unset_clock_uncertainty -hold [macro_clock_pins]
  }
  if {[llength $kept_nets]} {
    unset_dont_touch $kept_nets
  }
  read_constraints func
  set_dont_use {HB*xp67_ASAP7_75t_L}
}

# clock pins of the SRAM macros
proc macro_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no SRAM clock pin found"
  }
  return $pins
}

# nets held from hold repair
# repair_timing -hold weighs a buffer against the best setup slack of the loads it would delay, and its own check
# afterwards looks only at the design's worst slack. On the route stage of 8cca552 it put an HB4 (104 ps at SS) on
# the net of axi_arready's input buffer, which feeds both the short paths to axi_arvalid_reg and the long ones to
# u_fetch's queue registers, and setup at global route fell from +14.9 ps to -72.9 ps. Nets whose setup slack at SS
# is under limit ps, the delay of the slowest hold cell, stay dont_touch while hold is repaired. On the same
# clock-tree database this gave +5.6 ps of setup and +5.5 ps of hold at FF at global route.
proc setup_critical_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend nets [get_nets -of_objects $pin]
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend nets [get_nets [get_full_name $port]]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  puts "hold repair: [llength $nets] nets with setup slack under $limit ps held"
  return $nets
}
