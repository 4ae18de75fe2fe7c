proc fail {message} {
  puts "CLOCK-REPORT FAIL: $message"
  exit 1
}

# the RTL part is printed with the database part, or alone when it fails
set rtl_report {}
proc say {line} {
  global rtl_report
  lappend rtl_report $line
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

# clock gating of the RTL
# The flop list is Yosys's reading of the RTL after proc, opt and memory mapping, flattened with its scopes and cut
# down to flops, multiplexers and clock gates. A flop is gated when its clock comes from a clock gate. An ungated
# flop has an enable when opt gave it one, or when its D input returns to its own Q through multiplexers alone,
# which opt leaves as a plain flop when a multiplexer has other loads.
package require json

set rtl_json [expr {[info exists ::env(RTL_JSON)] ? $::env(RTL_JSON) : ""}]
if {$rtl_json eq "" || ![file exists $rtl_json]} {
  fail "no RTL flop list '$rtl_json'"
}
set channel [open $rtl_json]
set text [read $channel]
close $channel
if {[catch {json::json2dict $text} rtl]} {
  fail "cannot parse the RTL flop list $rtl_json: [lindex [split $rtl "\n"] 0]"
}
unset text
set rtl_top {}
if {[catch {
  dict for {name module} [dict get $rtl modules] {
    if {[dict exists $module attributes top] && [scan [dict get $module attributes top] %d] == 1} {
      set rtl_top $name
    }
  }
}]} {
  fail "no modules section in $rtl_json"
}
foreach section {ports cells netnames} {
  if {$rtl_top eq {} || ![dict exists $rtl modules $rtl_top $section]} {
    fail "no top module with $section in $rtl_json"
  }
}
set rtl_module [dict get $rtl modules $rtl_top]
unset rtl

set input_bits {}
dict for {name port} [dict get $rtl_module ports] {
  if {[dict get $port direction] eq "input"} {
    foreach bit [dict get $port bits] {
      dict set input_bits $bit $name
    }
  }
}

# cells by kind
set gate_outputs {}
set mux_cells {}
set mux_outputs {}
set scope_modules {}
set rtl_flops {}
dict for {name cell} [dict get $rtl_module cells] {
  set type [dict get $cell type]
  set connections [dict get $cell connections]
  switch -glob -- $type {
    ICG*_ASAP7_* {
      dict set gate_outputs [lindex [dict get $connections GCLK] 0] $name
    }
    {$mux} - {$pmux} - {$bwmux} {
      set width [llength [dict get $connections A]]
      dict set mux_cells $name [list $type [dict get $connections A] [dict get $connections B] \
        [dict get $connections S] $width]
      set index 0
      foreach bit [dict get $connections Y] {
        dict set mux_outputs $bit [list $name $index]
        incr index
      }
    }
    {$scopeinfo} {
      dict set scope_modules $name [lindex [split [dict get $cell attributes module] $] 0]
    }
    {$dff} - {$dffe} - {$sdff} - {$sdffe} - {$sdffce} - {$adff} - {$adffe} - {$aldff} - {$aldffe} -
    {$dffsr} - {$dffsre} {
      dict set rtl_flops $name $cell
    }
    default {
      fail "cell $name of type $type in $rtl_json is neither a flop, a multiplexer nor a clock gate"
    }
  }
}
if {[dict size $rtl_flops] == 0} {
  fail "no flops in $rtl_json"
}

# feedback from D to Q through a multiplexer tree, as opt looks for it but whatever the multiplexers'
# other loads; each pattern is a list of select bits and the values that hold the flop
proc hold_patterns {d q path depth} {
  global mux_cells mux_outputs
  if {$d eq $q} {
    set pattern {}
    dict for {select value} $path {
      lappend pattern "$select=$value"
    }
    return [list [lsort $pattern]]
  }
  if {$depth > 32 || ![dict exists $mux_outputs $d]} {
    return {}
  }
  lassign [dict get $mux_outputs $d] name index
  lassign [dict get $mux_cells $name] type a b s width
  if {$type eq {$bwmux}} {
    set selects [list [lindex $s $index]]
    set inputs [list [lindex $b $index]]
  } else {
    set selects $s
    set inputs {}
    for {set i 0} {$i < [llength $s]} {incr i} {
      lappend inputs [lindex $b [expr {$i * $width + $index}]]
    }
  }
  set default [lindex $a $index]
  set found {}
  set path_else $path
  foreach select $selects input $inputs {
    if {$select eq "1" || ([dict exists $path $select] && [dict get $path $select] == 1)} {
      return [hold_patterns $input $q $path [expr {$depth + 1}]]
    }
    if {$select eq "0" || [dict exists $path $select]} continue
    dict set path_else $select 0
    set path_this $path
    dict set path_this $select 1
    lappend found {*}[hold_patterns $input $q $path_this [expr {$depth + 1}]]
  }
  lappend found {*}[hold_patterns $default $q $path_else [expr {$depth + 1}]]
  return $found
}

# flops by unit, and ungated flops with an enable by scope, clock and enable
set rtl_units {}
set gated_units {}
set groups {}
set named_bits {}
set bit_units {}
dict for {name cell} $rtl_flops {
  set connections [dict get $cell connections]
  set attributes [dict get $cell attributes]
  set scope [expr {[dict exists $attributes scopename] ? [dict get $attributes scopename] : ""}]
  set unit [expr {$scope eq "" ? $rtl_top : [lindex $scope 0]}]
  set clock [lindex [dict get $connections CLK] 0]
  set q [dict get $connections Q]
  set width [llength $q]
  dict incr rtl_units $unit $width
  dict incr gated_units $unit 0
  foreach bit $q {
    dict set named_bits $bit 1
    dict set bit_units $bit $unit
  }
  if {[dict exists $gate_outputs $clock]} {
    dict incr gated_units $unit $width
    continue
  }
  if {![dict exists $input_bits $clock]} {
    fail "clock from neither a clock gate nor an input port at flop $name"
  }
  set source [expr {[dict exists $attributes src] ? [regsub {\.\d+$} [dict get $attributes src] ""] : "?"}]
  if {[dict exists $connections EN]} {
    set enable [lindex [dict get $connections EN] 0]
    set polarity [scan [dict get $cell parameters EN_POLARITY] %d]
    dict set named_bits $enable 1
    dict lappend groups [list $scope $clock enable $enable $polarity] {*}[lmap bit $q {list $bit $source}]
    continue
  }
  foreach d [dict get $connections D] bit $q {
    set patterns [lsort -unique [hold_patterns $d $bit {} 0]]
    if {[llength $patterns]} {
      dict lappend groups [list $scope $clock hold $patterns] [list $bit $source]
    }
  }
}

# names of flop outputs and enables, within their own scope where they have one
set bit_names {}
dict for {name net} [dict get $rtl_module netnames] {
  if {[string index $name 0] eq "$"} continue
  foreach bit [dict get $net bits] {
    if {[dict exists $named_bits $bit]} {
      dict lappend bit_names $bit $name
    }
  }
}
unset rtl_module

# a flop's unit by any name of its output, for database names that lost their unit
set unit_of_name {}
dict for {bit names} $bit_names {
  if {![dict exists $bit_units $bit]} continue
  foreach name $names {
    dict set unit_of_name $name [dict get $bit_units $bit]
  }
}

proc local_name {bit scope} {
  global bit_names
  if {![dict exists $bit_names $bit]} {
    return {}
  }
  set prefix [expr {$scope eq "" ? "" : "[join $scope .]."}]
  set names [lsort -command {apply {{x y} {expr {[string length $x] - [string length $y]}}}} [dict get $bit_names $bit]]
  set local {}
  foreach name $names {
    if {$prefix eq "" || [string first $prefix $name] == 0} {
      lappend local [string range $name [string length $prefix] end]
    }
  }
  # a name of the scope itself before a port name of a module inside it
  foreach name $local {
    if {![regexp {^u_\w+\.} $name]} {
      return $name
    }
  }
  return [lindex [concat $local $names] 0]
}

# groups with their module, registers and reason
set group_rows {}
set misses 0
set short_bits 0
set ungated_units {}
dict for {key members} $groups {
  lassign $key scope clock kind enable polarity
  set module [expr {$scope eq "" ? $rtl_top :
    ([dict exists $scope_modules [join $scope .]] ? [dict get $scope_modules [join $scope .]] : "?")}]
  set registers {}
  set sources {}
  foreach member $members {
    lassign $member bit source
    set register [local_name $bit $scope]
    lappend registers [expr {$register eq "" ? "(unnamed)" : $register}]
    lappend sources $source
  }
  set width [llength $members]
  if {$kind eq "enable"} {
    set enable_name [local_name $enable $scope]
    if {$enable_name eq ""} {
      set enable_name "(derived by opt)"
    } elseif {!$polarity} {
      set enable_name "!$enable_name"
    }
  } else {
    set enable_name "(shared hold multiplexer)"
  }
  set unit [expr {$scope eq "" ? $rtl_top : [lindex $scope 0]}]
  dict incr ungated_units $unit $width
  if {$width < 4} {
    set reason "under four bits"
    incr short_bits $width
  } else {
    set reason "none, a miss"
    incr misses
  }
  lappend group_rows [list $module [join $scope .] $width $enable_name [lsort -unique $registers] \
    [lsort -unique $sources] $reason]
}

say ""
say "clock gating in the RTL ([dict size $rtl_flops] flop cells from $rtl_json)"
say [format "%-12s %7s %7s %7s %7s" unit flops gated share enable]
set all_flops 0
set all_gated 0
foreach unit [lsort [dict keys $rtl_units]] {
  set flops [dict get $rtl_units $unit]
  set gated [dict get $gated_units $unit]
  set enabled [expr {[dict exists $ungated_units $unit] ? [dict get $ungated_units $unit] : 0}]
  incr all_flops $flops
  incr all_gated $gated
  say [format "%-12s %7d %7d %6.1f%% %7d" $unit $flops $gated [expr {100.0 * $gated / $flops}] $enabled]
}
say [format "%-12s %7d %7d %6.1f%%" all $all_flops $all_gated [expr {100.0 * $all_gated / $all_flops}]]
say "  enable: flops that have an enable and no clock gate"

say ""
say "register groups with a shared enable and no clock gate, in the RTL"
say [format "%-16s %6s %4s  %-15s  %-26s %s" module groups bits reason enable "registers (source)"]
set collapsed {}
foreach row $group_rows {
  lassign $row module scope width enable_name registers sources reason
  dict lappend collapsed [list $module $width $enable_name $registers $sources $reason] $scope
}
foreach key [lsort -index 0 [lsort -integer -decreasing -index 1 [dict keys $collapsed]]] {
  lassign $key module width enable_name registers sources reason
  set scopes [dict get $collapsed $key]
  say [format "%-16s %6d %4d  %-15s  %-26s %s (%s)" $module [llength $scopes] $width $reason $enable_name \
    [join $registers " "] [join $sources " "]]
}
say [format "%d groups, %d under four bits with %d flops, %d of four bits or more" [llength $group_rows] \
  [expr {[llength $group_rows] - $misses}] $short_bits $misses]
if {$misses} {
  foreach line $rtl_report {
    puts $line
  }
  fail "register groups of four bits or more with an enable and no clock gate: $misses"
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

source [file join $::env(PROJECT_DIR) flow port_registers.tcl]

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

# register clock pins by clock and port registers by group; the spare flops have no clock and are left out
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
set registers [clock_registers]
set groups {axi axi_* west {mv_* cur_*} east out_* cfg cfg_*}
set port_registers [port_registers $registers $groups]
if {[dict size $port_registers] == 0} {
  fail "no port registers found"
}

foreach line $rtl_report {
  puts $line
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
    set value [clock_arrival $pin $clock $corner]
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

# clock gating in the database: a flop is gated when a clock gate drives its clock pin through buffers and
# inverters alone. A flop whose name lost its unit in synthesis takes the unit of the RTL register that
# has its name.
set clock_sources {}
proc clock_source {net} {
  global clock_sources
  set path {}
  while {1} {
    if {[dict exists $clock_sources $net]} {
      set source [dict get $clock_sources $net]
      break
    }
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source "no driver on net [$net getName]"
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set source port
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source gate
      break
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master] || [llength $path] > 64} {
      set source "[$inst getName] ($master)"
      break
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      set source "[$inst getName] ($master) with no input"
      break
    }
  }
  foreach step $path {
    dict set clock_sources $step $source
  }
  return $source
}

set flop_masters {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
  dict set flop_masters [get_property $cell ref_name] 1
}
set db_units {}
set db_gated {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![dict exists $flop_masters [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    incr spare_flops
    continue
  }
  if {![regexp {^(u_[^.]+)\.} $name -> unit]} {
    set register [regsub {\[\d+\]$} [regsub {_reg$} $name ""] ""]
    set unit [expr {[dict exists $unit_of_name $register] ? [dict get $unit_of_name $register] : "(not in the RTL)"}]
  }
  dict incr db_units $unit
  dict incr db_gated $unit 0
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    fail "flop $name has no clock net"
  }
  set source [clock_source [$clock_pin getNet]]
  if {$source eq "gate"} {
    dict incr db_gated $unit
  } elseif {$source ne "port"} {
    fail "the clock of flop $name comes through $source, neither a clock gate nor a buffer from a port"
  }
}
if {[dict size $db_units] == 0} {
  fail "no flops in $db"
}

puts ""
puts "clock gating in the database, flops by unit"
puts [format "%-17s %7s %7s %7s" unit flops gated share]
set db_flops 0
set db_gated_all 0
foreach unit [lsort [dict keys $db_units]] {
  set flops [dict get $db_units $unit]
  set gated [dict get $db_gated $unit]
  incr db_flops $flops
  incr db_gated_all $gated
  puts [format "%-17s %7d %7d %6.1f%%" $unit $flops $gated [expr {100.0 * $gated / $flops}]]
}
set db_share [expr {100.0 * $db_gated_all / $db_flops}]
puts [format "%-17s %7d %7d %6.1f%%" all $db_flops $db_gated_all $db_share]
puts "spare flops (spare_*), clock pins tied low, not counted above: $spare_flops"

# spare cells by name, with their area and leakage
set dbu [$block getDbUnitsPerMicron]
set spare_cells {}
set spare_area 0.0
set spare_insts {}
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} continue
  set master [$inst getMaster]
  dict incr spare_cells [$master getName]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend spare_insts [get_cells [$inst getName]]
}
puts ""
puts "spare cells (names starting spare)"
puts [format "%-24s %6s" cell count]
set spare_count 0
foreach master [lsort [dict keys $spare_cells]] {
  puts [format "%-24s %6d" $master [dict get $spare_cells $master]]
  incr spare_count [dict get $spare_cells $master]
}
set leakage {}
foreach corner $corners {
  set total 0.0
  foreach inst $spare_insts {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::find_scene $corner]] 2]}]
  }
  lappend leakage [format "%.3f uW at %s" [expr {$total * 1e6}] $corner]
}
puts [format "%-24s %6d, %.1f um2, leakage %s" all $spare_count $spare_area [join $leakage ", "]]

puts ""
set slvt_pass [expr {$slvt_share <= $slvt_limit}]
puts [format "SLVT share: %d of %d standard cells, %.2f%%, limit %s%%: %s" $slvt $standard $slvt_share $slvt_limit \
  [expr {$slvt_pass ? "PASS" : "FAIL"}]]
if {!$slvt_pass} {
  fail [format "SLVT share %.2f%% is over %s%%" $slvt_share $slvt_limit]
}
puts [format "CLOCK-REPORT DONE: %d corners, %d port registers, %.1f%% of %d flops behind a clock gate, %d spare cells\
  apart" [llength $corners] [dict size $port_registers] $db_share $db_flops $spare_count]
