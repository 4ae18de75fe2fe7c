proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set current_box [[lindex [plan_instances current] 0] getBBox]

# gaps between the bank pairs, west to east
set bank_edges {}
foreach bank [plan_instances bank] {
  lappend bank_edges [list [[$bank getBBox] xMin] [[$bank getBBox] xMax]]
}
set bank_edges [lsort -integer -index 0 $bank_edges]
set pair_gaps {}
for {set pair 0} {$pair < 3} {incr pair} {
  set west_end [lindex $bank_edges [expr {2 * $pair + 1}] 1]
  set east_start [lindex $bank_edges [expr {2 * $pair + 2}] 0]
  lappend pair_gaps [list [expr {double($west_end) / $dbu}] [expr {double($east_start) / $dbu}]]
}

set edge_names {north top south bottom east right west left}
set corner_clearance 2.0
foreach entry [dict get $plan pins] {
  set edge [dict get $entry edge]
  if {[dict exists $entry from]} {
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set start [expr {[dict get $entry from] * $length}]
    set end [expr {[dict get $entry to] * $length}]
  } elseif {[dict exists $entry beside]} {
    set start [expr {double([$current_box yMin]) / $dbu}]
    set end [expr {double([$current_box yMax]) / $dbu}]
  } else {
    lassign [lindex $pair_gaps [lindex [dict get $entry between] 0]] start end
    set start [expr {$start + $corner_clearance}]
    set end [expr {$end - $corner_clearance}]
  }
  set names [ports_matching [dict get $entry ports]]
  if {![llength $names]} {
    puts "ERROR: no port matches [dict get $entry ports]"
    exit 1
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.3f-%.3f" [dict get $edge_names $edge] $start $end]
}

set pin_layers [dict get $plan pin_layers]
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] \
  -min_distance 2 -min_distance_in_tracks
