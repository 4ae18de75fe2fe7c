# setup, then hold at both corners
# the fakeram inputs need about 50 ps of hold, so the delay cells are allowed for this repair only; scan_en is
# left free while hold is repaired, so the shift paths from each flop to the next one's scan input get their
# hold buffers too, and the functional constraints hold it low again afterwards
proc repair_setup_hold {setup_margin hold_margin} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  read_constraints func
  set_dont_use {HB*xp67_ASAP7_75t_L}
}
