# setup, then hold at both corners
# the fakeram inputs need about 50 ps of hold, so the delay cells are allowed for this repair only; scan_en is
# left free while hold is repaired, so the shift paths from each flop to the next one's scan input get their
# hold buffers too, and the functional constraints hold it low again afterwards.
# macro_hold, when given, is the hold uncertainty at the SRAM clock pins during hold repair, in place of the clock's
# 8 ps: the SRAM write data pins lost the most hold from the global-route estimate to the routed extraction
# (backend-10: +14.6 ps at global route, +1.4 ps routed, into bank 1's write data), so their repair aims higher
proc repair_setup_hold {setup_margin hold_margin {macro_hold 0}} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  if {$macro_hold > 0} {
    set_clock_uncertainty -hold $macro_hold [macro_clock_pins]
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  if {$macro_hold > 0} {
    unset_clock_uncertainty -hold [macro_clock_pins]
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
