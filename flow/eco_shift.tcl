source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/eco_procs.tcl

# hold in the shift mode, for the ECO stage
# The flow times the functional mode alone and sign-off both. In backend-8, a cfg_clk-to-core_clk path into a clock
# gate's enable, which only the shift mode times since both clocks run in phase there, missed hold by 0.093 ps at
# FF. This session reads the shift mode's constraints alone on the routed database and its SPEF, and lists the data
# cells of every hold path under hold_target ps at FF or SS with their slower twins. flow/eco.tcl swaps them where
# the functional setup slack at their outputs allows.
# ECO_STAGE and ECO_SPEF name another database and SPEF, as after the ECO, where only the summary counts
set hold_target 7
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_route"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_eco_before"}]
load_design $stage
set_parasitics
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$spef.spef
}
# after the SPEF, so that the port budgets take their reference from the extracted wires
read_constraints shift
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the scan enable's case analysis would
# leave every gated register of this mode untimed (hold +12.0 ps on backend-8, where sign-off read -0.093 ps). It
# is held on the scan flops' SE pins instead, which gives sign-off's figure, and the clock gates' SE pins stay free.
unset_case_analysis [get_ports scan_en]
set scan_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
if {![llength $scan_enables]} {
  fail "eco shift: no scan flop SE pin found"
}
set_case_analysis 1 $scan_enables
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set line [format "%s: shift mode: hold %.1f ps at ff, %.1f ps at ss" $stage [worst_slack -corner ff -min] \
  [worst_slack -corner ss -min]]
set swaps {}
set ends 0
foreach corner {ff ss} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    incr ends
    foreach name [eco_data_cells $end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      set cell [eco_slower_twin [[$inst getMaster] getName]]
      if {![llength $cell]} continue
      dict set swaps $name [get_name [lindex $cell 0]]
    }
  }
}
set channel [open $reports/${stage}_shift_swaps.txt w]
foreach {name cell} $swaps {
  puts $channel "$name $cell"
}
close $channel
set line "$line; $ends endpoints under $hold_target ps, [dict size $swaps] cells with a slower twin"
puts "eco: $line"
set channel [open $reports/${stage}_shift_summary.txt w]
puts $channel $line
close $channel
