# openroad -exit scripts/layout_boxes.tcl with DB and OUT in the environment
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} continue
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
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
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
