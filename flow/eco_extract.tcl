# extraction for the ECO stage, in a session of its own
# OpenRCX rewrites the wires that it extracts and drops the router's patches, so a database that was extracted
# must not be routed again or written out. On backend-5, the ECO stage extracted and then rerouted in one
# session, and its detailed routing counted 893,320 violations at 40% of its first pass. This session writes
# only the SPEF and the slacks; flow/eco.tcl reads the SPEF.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

set stage $::env(ECO_STAGE)
set name $::env(ECO_SPEF)
load_design $stage
set_parasitics
set ::clock_tree_built 1
read_constraints func
set reports $build_dir/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$name.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$name.spef
}
# the port budgets again on the extracted wires: the constraints set each port's delay from the mean clock
# arrival, whose reference pin is chosen when they are read, so read before the SPEF they keep the estimate's
# pin; on backend-7's final database that left input hold at FF 13.3 ps optimistic against sign-off
# (scan_in[4] to a tag register's SI: +5.6 ps before, -7.6 ps after, sign-off -7.9 ps)
read_constraints func
set line [format "%s: setup %.1f ps (tns %.1f ps) at ss, hold %.1f ps at ff, %.1f ps at ss" $stage \
  [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] [worst_slack -corner ff -min] \
  [worst_slack -corner ss -min]]
puts "eco: $line"
set channel [open $reports/${name}_slacks.txt w]
puts $channel $line
close $channel

# slew, capacitance and fanout of every net on the extracted wires, at both corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${name}_electrical.txt
set line [format "%s: %d slew, %d capacitance and %d fanout violations at ss and ff on the extracted wires" $stage \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "eco: $line"
set channel [open $reports/${name}_electrical.txt a]
puts $channel $line
close $channel
