# densest tiles of the core, each cell counted in the tile that holds its centre, against the tile's area
# outside the macros
proc report_tile_density {file tile_um count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {int($tile_um * $dbu)}]
  set core [$block getCoreArea]
  # tiles on a grid from the die's origin, like the router's marker summary
  set x0 [expr {[$core xMin] / $tile * $tile}]
  set y0 [expr {[$core yMin] / $tile * $tile}]
  set columns [expr {int(ceil(double([$core xMax] - $x0) / $tile))}]
  set rows [expr {int(ceil(double([$core yMax] - $y0) / $tile))}]

  # free area of each tile: the tile inside the core, less the macros over it
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set free {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {max($x0 + $column * $tile, [$core xMin])}]
      set bottom [expr {max($y0 + $row * $tile, [$core yMin])}]
      set right [expr {min($x0 + ($column + 1) * $tile, [$core xMax])}]
      set top [expr {min($y0 + ($row + 1) * $tile, [$core yMax])}]
      set area [expr {double($right - $left) * ($top - $bottom)}]
      foreach box $macros {
        set dx [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        set dy [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set area [expr {$area - double($dx) * $dy}]
        }
      }
      dict set free "$column,$row" $area
    }
  }

  set used {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $tile}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $tile}]
    dict incr used "$column,$row" [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    incr cells
  }
  if {!$cells} {
    error "tile density: no placed standard cells"
  }

  set ranked {}
  dict for {key area} $used {
    if {![dict exists $free $key]} {
      error "tile density: cells outside the core, in tile $key"
    }
    set room [dict get $free $key]
    if {$room < 0.25 * $tile * $tile} continue
    lappend ranked [list [expr {100.0 * $area / $room}] $key]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set channel [open $file w]
  puts $channel [format "cell density in %g um tiles, %d cells; densest tiles by lower left corner (um)" \
    $tile_um $cells]
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry density key
    lassign [split $key ,] column row
    puts $channel [format "%5.1f%%  x %6.1f  y %6.1f" $density \
      [expr {double($x0 + $column * $tile) / $dbu}] [expr {double($y0 + $row * $tile) / $dbu}]]
  }
  close $channel
  return [lindex $ranked 0 0]
}
