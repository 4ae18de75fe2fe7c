proc fail {message} {
  puts "CLOCK-REPORT FAIL: $message"
  exit 1
}

set db $::env(DB)
if {![file exists $db]} {
  fail "no database $db"
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32}]

# extracted SPEF at both corners, or none
set spef_ss [expr {[info exists ::env(SPEF_SS)] ? $::env(SPEF_SS) : ""}]
set spef_ff [expr {[info exists ::env(SPEF_FF)] ? $::env(SPEF_FF) : ""}]
if {$spef_ss ne "" || $spef_ff ne ""} {
  foreach {corner spef} [list ss $spef_ss ff $spef_ff] {
    if {$spef eq "" || ![file exists $spef]} {
      fail "SPEF for corner $corner missing: '$spef'"
    }
  }
}

source $::env(PROJECT_DIR)/flow/setup.tcl
foreach corner $corners {
  if {[sta::find_scene $corner] in {NULL {}}} {
    fail "no corner $corner in the flow setup"
  }
}
read_db $db
set block [ord::get_db_block]

# SLVT share of the standard cells
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr standard
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$standard == 0} {
  fail "no standard cells in $db"
}
set slvt_share [expr {100.0 * $slvt / $standard}]

# a database has its tree when at least half of the nets on CLK pins are driven by a buffer or inverter
set tree_nets 0
set clock_nets 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [info exists seen($net)]} continue
  set seen($net) 1
  incr clock_nets
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
    incr tree_nets
  }
}
array unset seen
if {$clock_nets == 0 || 2 * $tree_nets < $clock_nets} {
  fail "no clock tree in $db ($tree_nets of $clock_nets nets on CLK pins are driven by a buffer or inverter)"
}
set ::clock_tree_built 1
read_constraints func

# parasitics: extracted SPEF at both corners, or estimates from placement
set_parasitics
if {$spef_ss ne ""} {
  foreach {corner spef} [list ss $spef_ss ff $spef_ff] {
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF [file tail $spef_ss] at ss, [file tail $spef_ff] at ff"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# late arrival of the clock's rising edge at a register clock pin
proc arrival {pin clock corner} {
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

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

# register clock pins by clock, the SRAM macros aside
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  dict set registers [get_full_name $cell] [list $pin [get_name [lindex $clocks 0]]]
}

# port registers
# a register is on a port path when it is reached from an input port, or reaches an output port,
# through buffers and at most one other cell
set groups {axi axi_* west {mv_* cur_*} east out_* cfg cfg_*}
set ignored {scan_* *_rst_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ignored [get_full_name $source]
  }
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

# walk: "input" follows loads towards registers, "output" follows drivers back to them
proc walk_registers {net cells toward} {
  global registers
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
      lappend found {*}[walk_registers [get_nets -quiet -of_objects $next] $left $toward]
    }
  }
  return $found
}

set port_registers {}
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
  foreach register [walk_registers [port_net $port] 1 $direction] {
    dict set port_registers $register $group 1
  }
}
if {[dict size $port_registers] == 0} {
  fail "no port registers found"
}

puts ""
puts "clock report of $db, parasitics: $parasitics"
puts "arrivals are the late arrival of the rising clock edge at the register clock pin, in ps"

foreach corner $corners {
  # every register clock pin at this corner
  set arrivals {}
  set by_clock {}
  dict for {register entry} $registers {
    lassign $entry pin clock
    set value [arrival $pin $clock $corner]
    dict set arrivals $register $value
    dict lappend by_clock $clock $value
  }

  puts ""
  puts "insertion delay at $corner"
  puts [format "%-10s %9s %10s %8s %8s %8s" clock "period" registers min mean max]
  foreach clock $clock_names {
    if {![dict exists $by_clock $clock]} {
      fail "no register is clocked by $clock"
    }
    set values [dict get $by_clock $clock]
    lassign [summary $values] low mean high
    set period [get_property [get_clocks $clock] period]
    puts [format "%-10s %9.0f %10d %8.1f %8.1f %8.1f" $clock $period [llength $values] $low $mean $high]
  }

  # port registers of each clock against the mean of all of that clock's port registers; these are
  # figures only, because the sign-off clocks check holds port registers to their bar
  puts ""
  puts "port registers at $corner, distance from the mean of the clock's port registers"
  puts [format "%-10s %-6s %6s %8s %8s %8s %9s" clock group count min mean max distance]
  foreach clock $clock_names {
    set members {}
    dict for {register labels} $port_registers {
      if {[lindex [dict get $registers $register] 1] eq $clock} {
        lappend members $register
      }
    }
    if {![llength $members]} continue
    set values {}
    foreach register $members {
      lappend values [dict get $arrivals $register]
    }
    set clock_mean [lindex [summary $values] 1]
    foreach {label patterns} $groups {
      set values {}
      set distance 0.0
      foreach register $members {
        if {![dict exists $port_registers $register $label]} continue
        set value [dict get $arrivals $register]
        lappend values $value
        set distance [expr {max($distance, abs($value - $clock_mean))}]
      }
      if {![llength $values]} continue
      lassign [summary $values] low mean high
      puts [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %9.1f" $clock $label [llength $values] $low $mean $high $distance]
    }
    set ranked {}
    foreach register $members {
      set value [dict get $arrivals $register]
      lappend ranked [list [expr {abs($value - $clock_mean)}] $value $register]
    }
    puts [format "  %s mean %.1f over %d port registers, farthest:" $clock $clock_mean [llength $members]]
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
      lassign $entry distance value register
      puts [format "    %8.1f %8.1f  %s" $value $distance $register]
    }
  }
}

puts ""
set slvt_pass [expr {$slvt_share <= $slvt_limit}]
puts [format "SLVT share: %d of %d standard cells, %.2f%%, limit %s%%: %s" $slvt $standard $slvt_share $slvt_limit \
  [expr {$slvt_pass ? "PASS" : "FAIL"}]]
if {!$slvt_pass} {
  fail [format "SLVT share %.2f%% is over %s%%" $slvt_share $slvt_limit]
}
puts "CLOCK-REPORT DONE: [llength $corners] corners, [dict size $port_registers] port registers"
