# procs that the ECO stage's sessions share

# the cells of a path's data part: with propagated clocks a path's pins also hold the launch clock's tree, so only
# the pins strictly between the startpoint and the endpoint count, in whichever order the path lists them
proc eco_data_cells {end} {
  set pins {}
  foreach pin [[$end path] pins] {
    lappend pins [get_full_name $pin]
  }
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set from [lsearch -exact $pins $start]
  set to [lsearch -exact $pins $stop]
  if {$from < 0 || $to < 0} {
    fail "eco: the path to $stop does not hold its own startpoint and endpoint"
  }
  if {$from > $to} {
    lassign [list $to $from] from to
  }
  set names {}
  foreach name [lrange $pins [expr {$from + 1}] [expr {$to - 1}]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return $names
}

# the slower twin of a data cell for hold, as a library cell, or nothing: buffers, inverters and delay cells take
# their RVT twins and SLVT cells their LVT twins. The RVT twins are only the buffers and inverters, since those are
# the only RVT cells whose Liberty every stage reads.
proc eco_slower_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  } elseif {[regexp {^((HB[0-9]|BUF|INV)[^_]*)_ASAP7_75t_L$} $master -> base]} {
    return [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  }
  return {}
}
