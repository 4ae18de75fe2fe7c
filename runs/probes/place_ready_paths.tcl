# probe of a placed database at the functional constraints of DESIGN_JSON: worst setup at SS, its ten worst
# endpoints, the paths from the two ready inputs with their fanout, and each decoder's pointer loop. Run from the
# project's root, with the variables that the flow's make rules set (STAGE=4_cts reads the tree stage's database
# with propagated clocks instead):
#   BUILD_DIR=build/flow PROJECT_DIR=$PWD TOP=tnr THREADS=1 DESIGN_JSON=designs/tnr_1100.json \
#     openroad -no_init -no_splash -threads 1 -exit runs/probes/place_ready_paths.tcl
source [file join $::env(PROJECT_DIR) flow setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_design $stage
set_parasitics
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints func
estimate_parasitics -placement
puts "probe: database $stage, clock tree built $::clock_tree_built"

puts "probe: constraints [file tail [constraint_file func]], core_clk period [get_property [get_clocks core_clk] period] ps"
puts [format "probe: setup worst slack ss %.1f ps, total negative slack ss %.1f ps" \
  [worst_slack -corner ss -max] [total_negative_slack -corner ss -max]]

# ten worst endpoints
set ends [find_timing_paths -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $ends] 0 9]
foreach end $ends {
  puts [format "probe: endpoint %8.1f ps  %s <- %s" [get_property $end slack] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
set failing [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]
puts "probe: [llength $failing] endpoints below zero at ss"

# ready inputs: fanout of the port's net and of the buffer after it, then the worst paths
foreach port {axi_arready out_tready} {
  set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  puts "probe: $port net [get_full_name $net], [llength $loads] loads: [lmap pin $loads {get_full_name $pin}]"
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    set master [get_name [get_lib_cells -of_objects $cell]]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]]
    puts "probe: $port drives [get_full_name $cell] ($master), whose output has $fanout loads"
  }
  set paths [find_timing_paths -path_delay max -corner ss -from [get_ports $port] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set below [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0}}] 0]]
  puts "probe: $port reaches [llength $paths] endpoints, $below below zero, worst [format %.1f \
    [get_property [lindex $paths 0] slack]] ps"
  # endpoints by register, bit indices dropped, with the worst slack of each
  set groups {}
  foreach path $paths {
    regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]} name
    set slack [get_property $path slack]
    if {![dict exists $groups $name] || $slack < [lindex [dict get $groups $name] 1]} {
      dict set groups $name [list [expr {[dict exists $groups $name] ? [lindex [dict get $groups $name] 0] + 1 : 1}] $slack]
    } else {
      dict set groups $name [list [expr {[lindex [dict get $groups $name] 0] + 1}] [lindex [dict get $groups $name] 1]]
    }
  }
  dict for {name entry} $groups {
    puts [format "probe: %s to %-40s %3d endpoints, worst %7.1f ps" $port $name {*}$entry]
  }
  report_checks -path_delay max -corner ss -from [get_ports $port] -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}

# pointer loops of the decoders
foreach decoder {u_dec0 u_dec1} {
  set registers [get_cells $decoder.pointer_q*_reg]
  puts "probe: $decoder pointer loop, [llength $registers] registers"
  report_checks -path_delay max -corner ss -from $registers -to $registers -fields {fanout} -digits 1
}
