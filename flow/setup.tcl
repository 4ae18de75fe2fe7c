set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/constraints.tcl
package require json

set channel [open $flow_dir/floorplan.json]
set plan [json::json2dict [read $channel]]
close $channel

# macros of one row of the plan, found by master and instance name
proc plan_instances {name} {
  global plan
  foreach entry [dict get $plan macros] {
    if {[dict get $entry name] ne $name} continue
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $entry master] &&
          [string match [dict get $entry instance] [$inst getName]]} {
        lappend found $inst
      }
    }
    set expected [expr {[dict exists $entry count] ? [dict get $entry count] : 1}]
    if {[llength $found] != $expected} {
      puts "ERROR: [llength $found] instances of [dict get $entry master] match [dict get $entry instance], $expected expected"
      exit 1
    }
    return $found
  }
  error "no macro row $name in the plan"
}

set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
suppress_message ORD 2056

# corners
# the fakeram macros have one typical view, read at both corners
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach lib [concat [kit_libs $kit_corner LVT] [kit_libs $kit_corner SLVT]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

proc load_design {stage} {
  global build_dir dont_use
  if {$stage eq "synth"} {
    read_verilog $build_dir/synth.v
    link_design $::env(TOP)
  } else {
    read_db $build_dir/$stage.odb
    # signals stay on M7 and below, M8 and M9 carry only the grid
    set_routing_layers -signal M2-M7 -clock M4-M7
  }

  # the RVT buffer is read only as the port driver that the constraints name, and has no LEF here
  set_dont_use $dont_use

}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # clock trunks run on M5, whose resistance is far below the platform's clock estimate
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_constraints {mode} {
  global build_dir
  set sdc [constraint_file $mode]
  tee -quiet -variable messages [list read_sdc $sdc]
  set missing [regexp -all -line {\[WARNING STA-[0-9]+\].*not found} $messages]
  if {$missing} {
    puts $messages
    puts "ERROR: $missing names in [file tail $sdc] match nothing"
    exit 1
  }

  # fanout bound for every repair
  # the timing-driven placement put one BUFx10 before all 97 loads of a decoder pointer bit, and its routed wire
  # tree then gave 0.40 ns of slew against the 0.32 ns limit (backend-6); 60 nets had more than 64 loads
  set_max_fanout 48 [current_design]
}
