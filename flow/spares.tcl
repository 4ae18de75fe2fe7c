# spare cell groups for a metal-only change: each group has its own tie cell, which holds every input and
# clock pin low, and its outputs stay open
set spare_pitch 20.0
set spare_reach 20.0
set spare_mix {
  dff DFFHQNx1_ASAP7_75t_L 2
  nand NAND2x1_ASAP7_75t_L 1
  nor NOR2x1_ASAP7_75t_L 1
  xor XOR2x2_ASAP7_75t_L 1
  and AND2x2_ASAP7_75t_L 1
  ao AO21x1_ASAP7_75t_L 1
  aoi AOI21x1_ASAP7_75t_L 1
  oai OAI21x1_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# free places: inside a row, clear of the macros and the keep-out by 2 um
set spare_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend spare_obstacles [monitor_keepout $block]
proc spare_free {x y} {
  global spare_obstacles block dbu
  set margin [expr {2 * $dbu}]
  foreach box $spare_obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] + $margin && $x <= [$box xMax] - $margin && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# regular grid
set core [$block getCoreArea]
set step [expr {round($spare_pitch * $dbu)}]
set spare_sites {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[spare_free $x $y]} {
      lappend spare_sites [list $x $y]
    }
  }
}
set grid_groups [llength $spare_sites]

# further groups where a row lies beyond reach of the grid, such as beside the macros, farthest first
set reach [expr {round($spare_reach * $dbu)}]
set samples {}
set sample_step [expr {round(2.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) % (4 * [$box dy])} continue
  for {set x [expr {[$box xMin] + $sample_step / 2}]} {$x < [$box xMax]} {incr x $sample_step} {
    lappend samples [list $x [$box yMin]]
  }
}
proc spare_distance {point sites} {
  lassign $point x y
  set nearest {}
  foreach site $sites {
    set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
while 1 {
  set worst {}
  set worst_distance 0
  foreach sample $samples {
    set distance [spare_distance $sample $spare_sites]
    if {$distance > $worst_distance} {
      set worst $sample
      set worst_distance $distance
    }
  }
  if {$worst_distance <= $reach} break
  lappend spare_sites $worst
}

# groups, each laid out in two rows around its place and legalized with the rest
set height [expr {round(0.270 * $dbu)}]
set spare_cells {}
set spare_flops {}
set index 0
foreach site $spare_sites {
  lassign $site x y
  set group [format spare_%02d $index]
  incr index
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${group}_tie]
  set net [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spare_cells $tie
  set offset [[$tie getMaster] getWidth]
  set row 0
  foreach {kind master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $height}]
      $inst setPlacementStatus PLACED
      set row [expr {1 - $row}]
      if {!$row} {
        incr offset [[$inst getMaster] getWidth]
      }
      if {$kind eq "dff"} {
        lappend spare_flops $inst
      } else {
        lappend spare_cells $inst
      }
    }
  }
}
global_connect
puts [format "spares: %d groups (%d on the %.0f um grid), %d cells, every row within %.0f um of a group" \
  [llength $spare_sites] $grid_groups $spare_pitch [expr {[llength $spare_cells] + [llength $spare_flops]}] \
  $spare_reach]
