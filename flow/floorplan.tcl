source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

load_design synth
set_parasitics
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline of release 1.1, fixed since the RTL freeze
set row_height 0.270
set site_width 0.054
lassign [dict get $plan die] die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
initialize_floorplan -site asap7sc7p5t -die_area [dict get $plan die] -core_area [dict get $plan core]
source $platform_dir/openRoad/make_tracks.tcl

# utilization of the synthesized cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

source $flow_dir/macros.tcl

# monitor keep-out
set keepout [dict get $plan keepout]
set keepout_x1 [expr {[dict get $keepout across] * $die_width - [dict get $keepout width] / 2}]
set keepout_y1 [expr {[dict get $keepout up] * $die_height - [dict get $keepout height] / 2}]
set keepout_x2 [expr {$keepout_x1 + [dict get $keepout width]}]
set keepout_y2 [expr {$keepout_y1 + [dict get $keepout height]}]
set keepout_box [list \
  [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
  [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$keepout_box]

# monitor corridor
# the SoC reaches the monitor on the corridor's layers from the nearest edge and drops its vias over the
# keep-out, so those layers are blocked over both; the grid below is built around them
source $flow_dir/monitor.tcl
set corridor [dict get $plan corridor]
set corridor_box [monitor_corridor_box $block $keepout_box $corridor]
foreach name [concat [dict get $keepout layers] [dict get $corridor layers]] {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout_box
}
foreach name [dict get $corridor layers] {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$corridor_box
}
puts [format "monitor corridor: %s edge, %.3f %.3f %.3f %.3f um on %s" \
  [lindex [monitor_nearest_edge $block $keepout_box] 0] {*}[lmap value $corridor_box {expr {double($value) / $dbu}}] \
  [join [dict get $corridor layers] {, }]]

# rows end at the keep-out, so no cell, tap or rail lands inside it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box yMin] >= [lindex $keepout_box 3]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set end_x [$box xMax]
  set pitch [$site getWidth]
  odb::dbRow_destroy $row
  set left_sites [expr {([lindex $keepout_box 0] - $origin_x) / $pitch}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $pitch
  }
  set right_x [expr {$origin_x + (([lindex $keepout_box 2] - $origin_x + $pitch - 1) / $pitch) * $pitch}]
  set right_sites [expr {($end_x - $right_x) / $pitch}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $pitch
  }
}

# taps, cut back from the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# no signal pin in the corridor's span of its edge
lassign $corridor_box corridor_x1 corridor_y1 corridor_x2 corridor_y2
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] < $corridor_x2 && [$box xMax] > $corridor_x1 && [$box yMin] < $corridor_y2 && [$box yMax] > $corridor_y1} {
      puts "ERROR: pin [$bterm getName] lies in the monitor corridor"
      exit 1
    }
  }
}

check_macros
check_supplies
check_constraints func
write_db $build_dir/2_floorplan.odb
