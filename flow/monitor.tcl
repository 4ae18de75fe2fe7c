# the monitor keep-out is the block's one hard placement blockage without an instance
proc monitor_keepout {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 1} {
    error "the block has [llength $boxes] hard placement blockages, and the monitor keep-out must be the only one"
  }
  return [lindex $boxes 0]
}

# the die edge nearest the keep-out, and its distance
proc monitor_nearest_edge {block keepout} {
  set die [$block getDieArea]
  lassign $keepout x1 y1 x2 y2
  set best {}
  foreach {edge distance} [list south [expr {$y1 - [$die yMin]}] north [expr {[$die yMax] - $y2}] \
      west [expr {$x1 - [$die xMin]}] east [expr {[$die xMax] - $x2}]] {
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $edge $distance]
    }
  }
  return $best
}

# corridor width: the signal wires at the layer's pitch and the supply pair at its own width and spacing,
# on the coarsest of the corridor's layers, rounded up to two placement sites
proc monitor_corridor_width {corridor} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set widest 0
  foreach name [dict get $corridor layers] {
    set layer [$tech findLayer $name]
    set pitch [expr {double([$layer getPitch]) / $dbu}]
    set spacing [expr {double([$layer getSpacing]) / $dbu}]
    set supply_spacing [expr {max($spacing, [dict get $corridor supply_spacing])}]
    set width [expr {[dict get $corridor signals] * $pitch \
      + 2 * ([dict get $corridor supply_width] + $supply_spacing) + $supply_spacing}]
    set widest [expr {max($widest, $width)}]
  }
  expr {ceil($widest / 0.108 - 1e-9) * 0.108}
}

# box of the corridor from the keep-out's middle to the nearest die edge, in database units
proc monitor_corridor_box {block keepout corridor} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $keepout x1 y1 x2 y2
  set half [expr {round([monitor_corridor_width $corridor] * $dbu / 2)}]
  set middle_x [expr {($x1 + $x2) / 2}]
  set middle_y [expr {($y1 + $y2) / 2}]
  switch [lindex [monitor_nearest_edge $block $keepout] 0] {
    north { list [expr {$middle_x - $half}] $y2 [expr {$middle_x + $half}] [$die yMax] }
    south { list [expr {$middle_x - $half}] [$die yMin] [expr {$middle_x + $half}] $y1 }
    west { list [$die xMin] [expr {$middle_y - $half}] $x1 [expr {$middle_y + $half}] }
    east { list $x2 [expr {$middle_y - $half}] [$die xMax] [expr {$middle_y + $half}] }
  }
}

# the corridor is the routing blockage that abuts the keep-out and reaches the die edge
proc monitor_corridor {block} {
  set keepout [monitor_keepout $block]
  lassign $keepout x1 y1 x2 y2
  set die [$block getDieArea]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $shape bx1 by1 bx2 by2
    set abuts [expr {($by1 == $y2 || $by2 == $y1) && $bx1 >= $x1 && $bx2 <= $x2 ||
      ($bx1 == $x2 || $bx2 == $x1) && $by1 >= $y1 && $by2 <= $y2}]
    set reaches [expr {$bx1 == [$die xMin] || $by1 == [$die yMin] || $bx2 == [$die xMax] || $by2 == [$die yMax]}]
    if {$abuts && $reaches} {
      dict lappend found $shape [[$box getTechLayer] getName]
    }
  }
  if {[dict size $found] != 1} {
    error "the block has [dict size $found] corridor boxes from the monitor keep-out to its edge, and one is expected"
  }
  dict for {shape layers} $found {
    return [list $shape [lsort $layers]]
  }
}
