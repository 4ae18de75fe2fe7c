proc fail {message} {
  puts "POINTER-LOOP FAIL: $message"
  exit 1
}

set db $::env(DB)
if {![file exists $db]} {
  fail "no database $db"
}
set decoders [expr {[info exists ::env(DECODERS)] ? $::env(DECODERS) : {u_dec0 u_dec1}}]
set setup_corner [expr {[info exists ::env(SETUP_CORNER)] ? $::env(SETUP_CORNER) : "ss"}]
set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]

source $::env(PROJECT_DIR)/flow/setup.tcl
foreach corner [list $setup_corner $hold_corner] {
  if {[sta::find_scene $corner] in {NULL {}}} {
    fail "no corner $corner in the flow setup"
  }
}
read_db $db
set block [ord::get_db_block]
foreach decoder $decoders {
  if {[llength [get_cells -quiet "$decoder.pointer_q*_reg"]] == 0} {
    fail "no pointer_q registers in $decoder"
  }
}

# a routed database has its clock tree
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_constraints func

# parasitics: extracted SPEF at both corners, or estimates from placement
set_parasitics
set spef_ss [expr {[info exists ::env(SPEF_SS)] ? $::env(SPEF_SS) : ""}]
set spef_ff [expr {[info exists ::env(SPEF_FF)] ? $::env(SPEF_FF) : ""}]
if {$spef_ss ne "" || $spef_ff ne ""} {
  foreach {corner spef} [list ss $spef_ss ff $spef_ff] {
    if {$spef eq "" || ![file exists $spef]} {
      fail "SPEF for corner $corner missing: '$spef'"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF [file tail $spef_ss] at ss, [file tail $spef_ff] at ff"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
  if {$routed} {
    set parasitics "placement estimate of a routed database"
  }
}

proc short_name {pin} {
  regsub {^u_dec[0-9]+\.} [get_full_name $pin] {} name
  regsub {_reg/.*$} $name {} name
  return $name
}

# worst path of one check: slack, logic depth between the flops and SLVT cells among all cells
proc loop_path {flops delay corner} {
  set paths [find_timing_paths -from $flops -to $flops -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  set slvt 0
  foreach cell $cells {
    if {[string match *_SL [get_property $cell ref_name]]} {
      incr slvt
    }
  }
  set points [get_property $path points]
  set from [short_name [get_property [lindex $points 0] pin]]
  set to [short_name [get_property [lindex $points end] pin]]
  return [list [get_property $path slack] [expr {[llength $cells] - 2}] $slvt [llength $cells] "$from -> $to"]
}

puts ""
puts "pointer loop of $db, parasitics: $parasitics"
puts "depth counts the cells between the flops; SLVT counts every cell of the path, both flops included"
puts [format "%-8s %-6s %-6s %10s %6s %14s  %s" decoder check corner "slack ps" depth "SLVT" path]
foreach decoder $decoders {
  set flops [get_cells "$decoder.pointer_q*_reg"]
  foreach {check delay corner} [list setup max $setup_corner hold min $hold_corner] {
    set result [loop_path $flops $delay $corner]
    if {$result eq {}} {
      fail "no $check path from pointer_q to pointer_q in $decoder at $corner"
    }
    lassign $result slack depth slvt cells path
    set share [format "%d/%d %3.0f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
    puts [format "%-8s %-6s %-6s %10.1f %6d %14s  %s" $decoder $check $corner $slack $depth $share $path]
  }
}
puts "POINTER-LOOP DONE: [llength $decoders] decoders, [llength [get_cells -quiet u_dec*.pointer_q*_reg]] pointer flops"
