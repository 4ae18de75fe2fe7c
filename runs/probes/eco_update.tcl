# probe for the run record "Release 1.1", section Repeatability: does a reading of slack after Vt swaps differ
# between OpenSTA's incremental timing update and a full one? Run on a routed database with the ECO stage's
# extraction, from the project's root, with the variables that the flow's make rules set:
#   BUILD_DIR=build/flow PROJECT_DIR=$PWD TOP=tnr THREADS=2 DESIGN_JSON=design.json PROBE=setup|hold \
#     openroad -no_init -no_splash -threads 2 -exit runs/probes/eco_update.tcl
source [file join $::env(PROJECT_DIR) flow setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/eco_procs.tcl
load_design 5_route
set_parasitics
set ::clock_tree_built 1
read_constraints func
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
read_constraints func

# setup wns and tns at ss, hold wns at ff and ss, first as the incremental update gives them, then after a full one
proc readings {tag} {
  set figures {}
  foreach update {incremental full} {
    if {$update eq "full"} {
      sta::find_timing -full_update
    }
    lappend figures [list [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
      [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
  }
  lassign $figures a b
  puts [format "probe: %-36s incremental %s | full %s | %s" $tag [join [lmap x $a {format %.3f $x}]] \
    [join [lmap x $b {format %.3f $x}]] [expr {$a eq $b ? "same" : "DIFFER"}]]
}

# the data cells of the given paths, each with its master and the twin that the swap gives it; this copies the
# candidate choice of the ECO stage's Vt swaps rather than sharing it, so that the flow's own files stay as release
# 1.1 built them
proc swaps {ends twin} {
  set block [ord::get_db_block]
  set names {}
  foreach end $ends {
    foreach name [eco_data_cells $end] {
      dict set names $name 1
    }
  }
  set chosen {}
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    set master [[$inst getMaster] getName]
    set cell [$twin $master]
    if {![llength $cell] || [[ord::get_db] findMaster [get_name [lindex $cell 0]]] eq "NULL"} continue
    lappend chosen $name $master [lindex $cell 0]
  }
  return $chosen
}

proc faster_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  }
  return {}
}

proc apply_swaps {chosen} {
  foreach {name master cell} $chosen {
    replace_cell $name $cell
  }
}

proc undo_swaps {chosen} {
  foreach {name master cell} $chosen {
    replace_cell $name [lindex [get_lib_cells */$master] 0]
  }
}

readings start
if {$::env(PROBE) eq "setup"} {
  # the setup swaps of the ECO's first round: LVT cells on the failing paths at ss to their SLVT twins
  set chosen [swaps [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0] faster_twin]
  apply_swaps $chosen
  readings "[expr {[llength $chosen] / 3}] setup swaps together"
  undo_swaps $chosen
  readings "setup swaps undone"
  set count 0
  foreach {name master cell} $chosen {
    replace_cell $name $cell
    if {[incr count] % 8 == 0} {
      readings "setup swaps one by one, $count"
    }
  }
  readings "setup swaps one by one, all"
  undo_swaps $chosen
  readings "setup swaps undone again"
} else {
  # the RVT layouts, read in mid-session as the ECO stage reads them before its hold swaps
  read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  readings "after reading the RVT layouts"
  set chosen [swaps [find_timing_paths -path_delay min -corner ff -group_path_count 200 -endpoint_path_count 1] \
    eco_slower_twin]
  apply_swaps $chosen
  readings "[expr {[llength $chosen] / 3}] hold swaps together"
  undo_swaps $chosen
  readings "hold swaps undone"
  apply_swaps $chosen
  readings "hold swaps again"
  undo_swaps [lrange $chosen 0 8]
  readings "three hold swaps undone"
}
