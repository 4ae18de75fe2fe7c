proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

set macro_plan {}
foreach entry [dict get $plan macros] {
  dict set macro_plan [dict get $entry name] $entry
}

# staging buffer in the north-west corner, pins facing the fetch logic to the east
set staging [plan_instances staging]
lassign [macro_size $staging] buffer_width buffer_height
set staging_y [snap_down [expr {$core_y2 - $buffer_height}] $row_height]
place_macro -macro_name [$staging getName] -location [list $core_x1 $staging_y] \
  -orientation [dict get $macro_plan staging orientation]

# window cache banks in mirrored pairs, pin edges facing a shared channel
set banks [lsort -command {apply {{a b} {
  regexp {bank[^0-9]*([0-9]+)} [$a getName] -> first
  regexp {bank[^0-9]*([0-9]+)} [$b getName] -> second
  expr {$first - $second}
}}} [plan_instances bank]]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set channel_width [dict get $plan channel]
set pair_width [expr {2 * $bank_width + $channel_width}]
set gap_min 2.16

# the first pair goes under the current buffer when the west column can hold all three
if {$core_y2 - $core_y1 >= 2 * $buffer_height + $bank_height + 2 * $gap_min} {
  set row_x1 $core_x1
  set current_floor [expr {$core_y1 + $bank_height}]
} else {
  set row_x1 [expr {$core_x1 + $buffer_width + [dict get $plan hold_band]}]
  set current_floor $core_y1
}
set pair_gap [expr {($core_x2 - $row_x1 - 4 * $pair_width) / 3}]
if {$pair_gap < 2 * $gap_min} {
  puts [format "ERROR: the bank row needs %.1f um and has %.1f um" [expr {4 * $pair_width}] [expr {$core_x2 - $row_x1}]]
  exit 1
}
set bank_pitch [expr {$bank_width + $channel_width}]
set pair_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [snap_down [expr {$row_x1 + $pair * ($pair_width + $pair_gap)}] $site_width]
  lappend pair_x $x
  foreach side {0 1} orientation [list [dict get $macro_plan bank orientation_even] [dict get $macro_plan bank orientation_odd]] {
    set bank [lindex $banks [expr {2 * $pair + $side}]]
    place_macro -macro_name [$bank getName] -location [list [expr {$x + $side * $bank_pitch}] $core_y1] \
      -orientation $orientation
  }
}

# current buffer in the middle of the west edge, pins facing east like the staging buffer
set current [plan_instances current]
set current_y [snap_down [expr {($current_floor + $staging_y - $buffer_height) / 2}] $row_height]
place_macro -macro_name [$current getName] -location [list $core_x1 $current_y] \
  -orientation [dict get $macro_plan current orientation]

# soft blockages keep the global placer out of the channels and out of a band in front of the other
# pin edges, which leaves room there for the hold buffers of every macro input; the legalizer and
# later repair may still use them
set band [dict get $plan hold_band]
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
foreach y [list $staging_y $current_y] {
  set x [expr {$core_x1 + $buffer_width}]
  soft_blockage $x $y [expr {$x + $band}] [expr {$y + $buffer_height}]
}
foreach x $pair_x {
  soft_blockage [expr {$x + $bank_width}] $core_y1 [expr {$x + $bank_width + $channel_width}] \
    [expr {$core_y1 + $bank_height}]
}

# channel mouths
# each pair's bank pins leave its channel upward, and in run backend-4 the detailed router's marker clusters
# sat on the logic just above the mouths, so the placer also leaves a region above each channel free
set mouth_side 4.0
set mouth_height 10.0
foreach x $pair_x {
  soft_blockage [expr {$x + $bank_width - $mouth_side}] [expr {$core_y1 + $bank_height}] \
    [expr {$x + $bank_width + $channel_width + $mouth_side}] [expr {$core_y1 + $bank_height + $mouth_height}]
}

foreach inst [concat $staging $current $banks] {
  $inst setPlacementStatus FIRM
}
