# registers at the ports and their clock arrivals, shared by the tree stage and the clock report

# late arrival of the clock's rising edge at a register clock pin
proc clock_arrival {pin clock corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 2 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_late]} {
        return $rise_late
      }
      if {[string is double -strict $fall_late]} {
        return $fall_late
      }
    }
  }
  fail "no arrival of $clock at [get_full_name $pin] at $corner"
}

# register clock pins by cell name, with their clock, the SRAM macros aside
proc clock_registers {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 && [string match spare_* [get_full_name $cell]]} continue
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    dict set registers [get_full_name $cell] [list $pin [get_name [lindex $clocks 0]]]
  }
  return $registers
}

proc is_buffer {cell} {
  get_property [get_lib_cells -of_objects $cell] is_buffer
}

proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  get_nets [$net getName]
}

# a register is on a port path when it is reached from an input port, or reaches an output port, through
# buffers and at most one other cell; "input" follows loads towards registers, "output" follows drivers back
proc walk_registers {registers net cells toward} {
  if {$net eq ""} {
    return {}
  }
  set found {}
  set near [expr {$toward eq "input" ? "input" : "output"}]
  set far [expr {$toward eq "input" ? "output" : "input"}]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $near"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      lappend found $name
      continue
    }
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    set buffer [is_buffer $cell]
    if {!$buffer && $cells == 0} continue
    set left [expr {$buffer ? $cells : $cells - 1}]
    foreach next [get_pins -quiet -of_objects $cell -filter "direction == $far"] {
      lappend found {*}[walk_registers $registers [get_nets -quiet -of_objects $next] $left $toward]
    }
  }
  return $found
}

# port registers by interface group, the scan, reset and clock ports aside
proc port_registers {registers groups} {
  set ignored {scan_* *_rst_n}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ignored [get_full_name $source]
    }
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set skip 0
    foreach pattern $ignored {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set group {}
    foreach {label patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group $label
        }
      }
    }
    if {$group eq {}} {
      fail "port $name is in no interface group"
    }
    foreach register [walk_registers $registers [port_net $port] 1 $direction] {
      dict set found $register $group 1
    }
  }
  return $found
}
