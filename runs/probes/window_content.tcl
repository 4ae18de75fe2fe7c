# standard cells and macro cover of every 10 um DRC window of a database, in the die's own grid of
# ceil(width / 10) x ceil(height / 10) equal windows:
#   DB=build/flow/6_final.odb OUT=windows.csv openroad -no_init -no_splash -exit runs/probes/window_content.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set columns [expr {int(ceil($width / 10.0))}]
set rows [expr {int(ceil($height / 10.0))}]
set step_x [expr {$width / $columns}]
set step_y [expr {$height / $rows}]

array set cells {}
array set macro {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    for {set c 0} {$c < $columns} {incr c} {
      for {set r 0} {$r < $rows} {incr r} {
        set dx [expr {min($x1, ($c + 1) * $step_x) - max($x0, $c * $step_x)}]
        set dy [expr {min($y1, ($r + 1) * $step_y) - max($y0, $r * $step_y)}]
        if {$dx > 0 && $dy > 0} {
          set key "$c,$r"
          set macro($key) [expr {[info exists macro($key)] ? $macro($key) + $dx * $dy : $dx * $dy}]
        }
      }
    }
  } else {
    set key "[expr {min($columns - 1, int(($x0 + $x1) / 2 / $step_x))}],[expr {min($rows - 1, int(($y0 + $y1) / 2 / $step_y))}]"
    set cells($key) [expr {[info exists cells($key)] ? $cells($key) + 1 : 1}]
  }
}

set out [open $::env(OUT) w]
puts $out "column,row,cells,macro_percent"
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    set key "$c,$r"
    set count [expr {[info exists cells($key)] ? $cells($key) : 0}]
    set cover [expr {[info exists macro($key)] ? 100.0 * $macro($key) / $step_x / $step_y : 0.0}]
    puts $out [format "%d,%d,%d,%.1f" $c $r $count $cover]
  }
}
close $out
puts "window-content: $columns x $rows windows of [format %.3f $step_x] x [format %.3f $step_y] um"
