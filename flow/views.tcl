set flow_dir [file dirname [file normalize [info script]]]
set step $::env(VIEWS_STEP)
set out_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set generator "flow/views.tcl"

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# a view is written beside its name and renamed once whole, with a comment line naming its source
proc finish_view {name comment} {
  global out_dir
  set written [open $out_dir/$name.tmp r]
  set view [open $out_dir/$name.part w]
  fconfigure $written -translation binary
  fconfigure $view -translation binary
  puts $view $comment
  fcopy $written $view
  close $written
  close $view
  file delete $out_dir/$name.tmp
  file rename -force $out_dir/$name.part $out_dir/$name
  puts "views: $name [file size $out_dir/$name] bytes"
}

proc load_views_design {} {
  global database
  set database $::env(VIEWS_DB)
  if {![file exists $database]} {
    fail "no database $database"
  }
  read_db $database
}

# extracted parasitics when the flow has them, else the placement estimate
proc load_parasitics {corners} {
  global spef source_note
  set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      fail "no parasitics $spef"
    }
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set source_note "extracted parasitics [file tail $spef]"
    return
  }
  puts "WARNING: no extracted parasitics, the views' timing uses placement estimates"
  estimate_parasitics -placement
  set source_note "placement estimates, no extracted parasitics"
}

if {$step in {ss ff}} {
  source $flow_dir/kit.tcl
  source $platform_dir/liberty_suppressions.tcl
  suppress_message ORD 2056
  set corner $step
  set kit_corner [string toupper $corner]

  # this corner alone, with the flow's libraries for it
  define_corners $corner
  foreach lib [concat [kit_libs $kit_corner LVT] [kit_libs $kit_corner SLVT]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  load_views_design

  # same wire estimate as the flow's set_parasitics
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  load_parasitics $corner

  set ::clock_tree_built 1
  set sdc [file join $::env(PROJECT_DIR) constraints tnr_func.sdc]
  tee -quiet -variable messages [list read_sdc $sdc]
  if {[regexp -line {\[WARNING STA-[0-9]+\].*not found} $messages]} {
    puts $messages
    fail "names in tnr_func.sdc match nothing"
  }

  # input drivers off
  # the model counts a port's driving cell into every arc from that port, and the clock port's into every
  # arc of the block, while the integrator's timing adds its own driver again. OpenSTA has no command that
  # removes a driving cell (set_drive and set_input_transition leave it in force), so each input is given
  # a drive without a cell, which leaves it an ideal edge.
  foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }

  set name tnr_$corner.lib
  write_timing_model -library_name tnr_$corner -cell_name $top $out_dir/$name.tmp

  # footprint and supply pins
  # the model gives the cells' area without its semicolon and makes the supply ports plain inputs, so
  # the area becomes the block's outline and the supplies become pg_pins at the corner's voltage
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [$block getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $scale / $scale}]
  set channel [open $out_dir/$name.tmp]
  set model [read $channel]
  close $channel
  if {![regsub {\n    area : [0-9.]+ *\n} $model [format "\n    area : %.3f ;\n" $area] model]} {
    fail "no area in the timing model"
  }
  if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $model -> voltage]} {
    fail "no nominal voltage in the timing model"
  }
  set voltages ""
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set supply [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltages "  voltage_map ($supply, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
    set pin "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n"
    set pg_pin "\n    pg_pin (\"$supply\") {\n      pg_type : $pg_type;\n      voltage_name : \"$supply\";\n    }\n"
    if {![regsub $pin $model $pg_pin model]} {
      fail "supply port $supply is not a plain input pin in the timing model"
    }
  }
  if {$voltages eq ""} {
    fail "the block has no supply port"
  }
  regsub {\n  nom_voltage} $model "\n$voltages  nom_voltage" model
  set channel [open $out_dir/$name.tmp w]
  puts -nonewline $channel $model
  close $channel
  finish_view $name "/* $top at [string toupper $corner], functional mode, from [file tail $database] with $source_note, written by $generator */"
  exit 0
}

if {$step in {func shift}} {
  set mode $step
  source $flow_dir/setup.tcl
  load_views_design
  set_parasitics
  load_parasitics {ss ff}
  set ::clock_tree_built 1
  read_constraints $mode

  set name tnr_$mode.sdc
  write_sdc -no_timestamp -digits 2 $out_dir/$name.tmp
  finish_view $name "# $top constraints, $mode mode, resolved on [file tail $database] by $generator"
  if {$mode eq "shift"} {
    exit 0
  }

  # abstract
  # M1 to M7 are taken whole by the routing, so each occupied layer becomes one blockage over the block
  write_abstract_lef -bloat_occupied_layers $out_dir/tnr.lef.tmp

  # blockages over M8 and M9
  # the bloated abstract also covers M8 and M9 whole, which buries the M9 supply pins and closes both
  # layers to the top level, so M8 keeps only its straps and M9 holds nothing but the pins
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set straps ""
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        append straps [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double([$box xMin]) / $scale}] \
          [expr {double([$box yMin]) / $scale}] [expr {double([$box xMax]) / $scale}] \
          [expr {double([$box yMax]) / $scale}]]
      }
    }
  }
  if {$straps eq ""} {
    fail "no supply straps on M8"
  }
  set channel [open $out_dir/tnr.lef.tmp]
  set abstract [read $channel]
  close $channel
  set whole {\n     RECT  0 0 [0-9.]+ [0-9.]+ ;\n}
  if {![regsub "    LAYER M8 ;$whole" $abstract "    LAYER M8 ;\n$straps" abstract] ||
      ![regsub "    LAYER M9 ;$whole" $abstract "" abstract]} {
    fail "the abstract has no whole-block blockage on M8 or M9 to replace"
  }
  set channel [open $out_dir/tnr.lef.tmp w]
  puts -nonewline $channel $abstract
  close $channel
  finish_view tnr.lef "# $top abstract from [file tail $database], written by $generator"

  # netlist
  write_verilog $out_dir/tnr.v.tmp
  finish_view tnr.v "// $top netlist from [file tail $database], written by $generator"
  exit 0
}

if {$step eq "check"} {
  source $flow_dir/kit.tcl
  source $platform_dir/liberty_suppressions.tcl
  suppress_message ORD 2056
  set problems {}
  foreach name {tnr.lef tnr_ss.lib tnr_ff.lib tnr.v tnr_func.sdc tnr_shift.sdc} {
    if {![file exists $out_dir/$name]} {
      fail "no view $name in $out_dir"
    }
    set channel [open $out_dir/$name]
    set first [gets $channel]
    close $channel
    if {[string first $generator $first] < 0} {
      lappend problems "$name does not begin with a line naming $generator"
    }
  }

  # netlist and constraints, read against the kit's slow corner
  foreach lib [concat [kit_libs SS LVT] [kit_libs SS SLVT] $macro_libs] {
    read_liberty $lib
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $out_dir/tnr.v
  link_design $top
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  set clocks {}
  foreach mode {func shift} {
    tee -quiet -variable messages [list read_sdc $out_dir/tnr_$mode.sdc]
    if {[regexp -line {\[WARNING STA-[0-9]+\].*} $messages line]} {
      lappend problems "tnr_$mode.sdc: $line"
    }
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
      }
    }
  }
  set clocks [lsort -unique $clocks]

  # parasitics, when the flow had them
  if {[file exists $out_dir/tnr.spef]} {
    tee -quiet -variable messages [list read_spef $out_dir/tnr.spef]
    if {[regexp -line {\[WARNING [A-Z]+-[0-9]+\].*} $messages line]} {
      lappend problems "tnr.spef: $line"
    }
  }
  if {![llength $clocks]} {
    lappend problems "the constraints create no clock on a port"
  }

  # timing models
  set supply_pins {}
  foreach corner {ss ff} {
    set name tnr_$corner.lib
    read_liberty $out_dir/$name
    set cell [get_lib_cells -quiet tnr_$corner/$top]
    if {$cell eq ""} {
      lappend problems "$name has no cell $top in library tnr_$corner"
      continue
    }
    set pins {}
    set members [$cell liberty_port_iterator]
    while {[$members has_next]} {
      set pin [$members next]
      if {[$pin is_pwr_gnd]} {
        dict lappend supply_pins $name [get_property $pin name]
      } elseif {[$pin is_bus]} {
        set bits [$pin member_iterator]
        while {[$bits has_next]} {
          set bit [$bits next]
          dict set pins [get_property $bit name] $bit
        }
        $bits finish
      } else {
        dict set pins [get_property $pin name] $pin
      }
    }
    $members finish
    dict for {port direction} $ports {
      if {![dict exists $pins $port]} {
        lappend problems "port $port is missing from $name"
        continue
      }
      set pin [dict get $pins $port]
      if {[get_property $pin direction] ne $direction} {
        lappend problems "$port is [get_property $pin direction] in $name, $direction in the netlist"
      }
      set marked [get_property $pin is_clock]
      if {$port in $clocks && !$marked} {
        lappend problems "$port is not marked as a clock in $name"
      } elseif {$port ni $clocks && $marked} {
        lappend problems "$port is marked as a clock in $name but is no clock source"
      }
    }
    foreach pin [dict keys $pins] {
      if {![dict exists $ports $pin]} {
        lappend problems "$name has a pin $pin that the netlist lacks"
      }
    }
  }

  # abstract, with signal pins for every port and the supply on M9 alone
  read_lef $out_dir/tnr.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "tnr.lef has no macro $top"
  }
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer ne "M9"} {
            lappend problems "supply pin $name has a shape on $layer in tnr.lef"
          }
        }
      }
      continue
    }
    lappend pins $name
  }
  foreach port [dict keys $ports] {
    if {$port ni $pins} {
      lappend problems "port $port is missing from tnr.lef"
    }
  }
  foreach pin $pins {
    if {![dict exists $ports $pin]} {
      lappend problems "tnr.lef has a pin $pin that the netlist lacks"
    }
  }
  if {[llength $supplies] < 2} {
    lappend problems "tnr.lef has [llength $supplies] supply pins, power and ground expected"
  }
  foreach name {tnr_ss.lib tnr_ff.lib} {
    set found [expr {[dict exists $supply_pins $name] ? [dict get $supply_pins $name] : {}}]
    if {[lsort $found] ne [lsort $supplies]} {
      lappend problems "$name has supply pins [list $found], tnr.lef [list $supplies]"
    }
  }

  foreach problem $problems {
    puts "ERROR: $problem"
  }
  if {[llength $problems]} {
    exit 1
  }
  puts "views-check: [dict size $ports] ports, clocks [join $clocks {, }], supply pins [join $supplies {, }] on M9"
  puts "views-check: passed"
  exit 0
}

fail "unknown step '$step'"
