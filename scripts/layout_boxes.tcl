# openroad -exit scripts/layout_boxes.tcl with DB and OUT in the environment
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

source [file join [file dirname [info script]] .. flow monitor.tcl]
puts $out "keepout [monitor_keepout $block]"
if {![catch {monitor_corridor $block} corridor]} {
  puts $out "corridor [lindex $corridor 0]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    set group other
  } else {
    set group [lindex [split [$inst getName] .] 0]
    regsub {\\?\[[0-9]+\\?\]$} $group {} group
    if {[string match spare_* $group]} {
      set group spare
    }
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
