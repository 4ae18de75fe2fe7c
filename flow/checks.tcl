proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# macros placed, fixed, inside the core, on the grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} {
    set grid 1
  }
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {![llength $macros]} {
    fail "the design holds no macro"
  }
  puts "check: [llength $macros] macros legal"
}

# every supply pin on its net, and both nets whole; before legal placement only the grid itself is judged
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      fail "$net grid: $message"
    }
  }
  puts "check: supplies connected"
}

# constraints complete: the timer's own setup checks, then every timing endpoint of the main mode bound
proc check_constraints {mode} {
  tee -quiet -variable found {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks}
  if {[string trim $found] ne ""} {
    puts $found
    fail "check_setup is not clean in $mode"
  }
  if {$mode ne "func"} {
    return
  }
  set endpoints [all_registers -data_pins]
  foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} {
      lappend endpoints $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![string match */clk [get_full_name $pin]]} {
        lappend endpoints $pin
      }
    }
  }
  set unconstrained 0
  foreach pin $endpoints {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[get_property $pin slack_max] eq "INF"} {
      incr unconstrained
      if {$unconstrained <= 10} {
        puts "unconstrained endpoint [get_full_name $pin]"
      }
    }
  }
  if {$unconstrained} {
    fail "$unconstrained endpoints are unconstrained in $mode"
  }
  puts "check: [llength $endpoints] endpoints constrained in $mode"
}
