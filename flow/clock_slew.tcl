# clock pin slew at the typical corner, where sign-off judges it
# The stages time only SS and FF, so the tree builder and the repairs never see TT. This session reads the TT
# libraries alone and writes, for the database of CLOCK_SLEW_STAGE, every clock pin over the target with its net;
# the ECO stage splits the nets that it lists.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/constraints.tcl

set build_dir $::env(BUILD_DIR)
set stage $::env(CLOCK_SLEW_STAGE)
set spef [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : ""}]
set limit 60.0
set target 54.0
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $platform_dir/liberty_suppressions.tcl
suppress_message ORD 2056

define_corners tt
foreach lib [concat [kit_libs TT LVT] [kit_libs TT SLVT]] {
  read_liberty -corner tt $lib
}
read_liberty -corner tt $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach lib $macro_libs {
  read_liberty -corner tt $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/$stage.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc [constraint_file func]
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "ERROR: no SPEF $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clock pins of registers, latches, clock gates and SRAMs
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend pins [get_pins [$inst getName]/CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend pins [get_pins [$inst getName]/clk]
  }
}

set worst_slew 0
set worst_pin ""
set over_limit 0
set over_target 0
set nets {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    puts "ERROR: no slew at [get_full_name $pin]; is it clocked?"
    exit 1
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over_limit
  }
  if {$slew > $target} {
    incr over_target
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
      dict set nets $net $slew
    }
  }
}

set reports $build_dir/reports
file mkdir $reports
set report [open $reports/${stage}_clock_slew_tt.txt w]
set line [format "%s: clock pin slew at tt (%s), worst %.1f ps at %s, %d of %d pins over %.0f ps, %d over %.0f ps" \
  $stage $parasitics $worst_slew $worst_pin $over_target [llength $pins] $target $over_limit $limit]
puts $report $line
foreach {net slew} $nets {
  puts $report [format "net %s %.1f" $net $slew]
}
close $report
puts $line
