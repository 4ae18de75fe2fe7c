set flow_dir [file dirname [file normalize [info script]]]
set step $::env(VIEWS_STEP)
set out_dir $::env(VIEWS_DIR)
set work_dir [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$out_dir/work"}]
set top $::env(TOP)
set generator "flow/views.tcl"
source $flow_dir/monitor.tcl
source $flow_dir/constraints.tcl

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# the messages of a command, which are printed when it fails
proc captured {command} {
  if {[catch {tee -quiet -variable messages $command} error]} {
    puts $messages
    fail "[lindex $command 0] failed: $error"
  }
  return $messages
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# a view is written beside its name and renamed once whole, behind a comment that names its source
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

# kit libraries of one corner with the SRAMs' typical view, and the physical views; the RVT buffers are
# the ones that the ECO stage's hold repair may bring in
proc read_kit {kit_corner {corner ""}} {
  global lib_dir lef_dir macro_libs tech_lef cell_lefs macro_lefs
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach lib [concat [kit_libs $kit_corner LVT] [kit_libs $kit_corner SLVT] \
      $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz $macro_libs] {
    read_liberty {*}$option $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $macro_lefs] {
    read_lef $lef
  }
}

# masters without a signal pin (taps and fillers)
proc physical_masters {block} {
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $names $name]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      dict set names $name 1
    }
  }
  return [lsort [dict keys $names]]
}

# the monitor keep-out and its corridor, in database units from the die's corner, with the layers that the
# block's routing blockages close over each
proc monitor_openings {block} {
  if {[catch {list [monitor_keepout $block] [monitor_corridor $block]} found]} {
    fail $found
  }
  lassign $found keepout corridor
  set keepout_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
      lappend keepout_layers [[$box getTechLayer] getName]
    }
  }
  if {![llength $keepout_layers]} {
    fail "no routing blockage of the block covers the monitor keep-out"
  }
  set die [$block getDieArea]
  set origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]]
  dict create keepout [lmap value $keepout offset $origin {expr {$value - $offset}}] \
    keepout_layers [lsort -unique $keepout_layers] \
    corridor [lmap value [lindex $corridor 0] offset $origin {expr {$value - $offset}}] \
    corridor_layers [lindex $corridor 1]
}

proc supply_ports {block} {
  set supplies {}
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supplies [$bterm getName] $type
    }
  }
  return $supplies
}

# the functional constraints from copies without set_driving_cell
# a model counts a port's driving cell into every arc from that port, and the clock port's into every arc of
# the block, while the integrator's timing adds its own driver at the pin again. The models and the flat timing
# that they are held against therefore read copies of the constraints with set_driving_cell left out.
proc read_driverless_constraints {folder {others {}}} {
  file mkdir $folder
  set dropped 0
  foreach source [glob [file join $::env(PROJECT_DIR) constraints *.sdc]] {
    set kept {}
    foreach line [split [read_text $source] \n] {
      if {[regexp {^\s*(\S+)} $line -> command] && $command in [concat set_driving_cell $others]} {
        if {[string index [string trimright $line] end] eq "\\"} {
          fail "$command in [file tail $source] runs over more than one line"
        }
        if {$command eq "set_driving_cell"} {
          incr dropped
        }
        continue
      }
      lappend kept $line
    }
    write_text $folder/[file tail $source] [join $kept \n]
  }
  if {!$dropped} {
    fail "no set_driving_cell found in the constraints"
  }
  set ::clock_tree_built 1
  set functional [file tail [constraint_file func]]
  set messages [captured [list read_sdc $folder/$functional]]
  if {[regexp -line {\[WARNING STA-[0-9]+\].*not found} $messages]} {
    puts $messages
    fail "names in $functional match nothing"
  }
  return $dropped
}

# earliest and latest arrival at each output by clock, in ps
proc output_arrivals {} {
  # report_arrival reads the arrivals as they stand, so the timing is brought up to date first
  captured {report_worst_slack -max}
  captured {report_worst_slack -min}
  set found {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach line [split [string trim [captured [list report_arrival -digits 5 $port]]] \n] {
      if {[string trim $line] eq ""} continue
      if {![regexp {^\((.+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} {
        fail "cannot read the arrival '$line' at $name"
      }
      set figures [list $rise_min $rise_max $fall_min $fall_max]
      if {[lsearch -not -regexp $figures {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} continue
      if {[get_clocks -quiet $clock] eq ""} {
        fail "$name has an arrival from $clock, which no clocked arc of a model can carry"
      }
      # every register behind a port launches on a rising edge, so the edge time is the waveform's first
      if {$edge ne "^"} {
        fail "$name is launched on the falling edge of $clock, which the models are not checked for"
      }
      set source [get_full_name [get_property [get_clocks $clock] sources]]
      dict set found $name $source rise [list $rise_min $rise_max]
      dict set found $name $source fall [list $fall_min $fall_max]
    }
  }
  return $found
}

# port arcs as write_timing_model sums them, one line each, in ps
proc port_arc_figures {path header} {
  set lines $header

  # clock to output
  dict for {name clocks} [output_arrivals] {
    dict for {clock edges} $clocks {
      dict for {rf figures} $edges {
        lappend lines [format "output %s %s rise %s %.5f %.5f" $name $clock $rf {*}$figures]
      }
    }
  }

  # setup and hold at the inputs
  # each input is launched by OpenSTA's default arrival clock at 0, as write_timing_model launches it, so that no
  # exception between the clocks applies, and takes the largest margin to each clock over all its paths
  sta::set_use_default_arrival_clock 1
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
      set_input_delay 0 $port
    }
  }

  foreach port $inputs {
    set name [get_full_name $port]
    set margins {}
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 \
          -endpoint_path_count 1] {
        set clock [$end target_clk]
        if {$clock eq "NULL" || $clock eq ""} continue
        set edge [expr {[[$end target_clk_edge] transition] in {rise ^} ? "rise" : "fall"}]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set kind setup
          set margin [expr {($arrival - $latency + [$end margin]) * 1e12}]
        } else {
          set kind hold
          set margin [expr {($latency - $arrival + [$end margin]) * 1e12}]
        }
        set key [list $kind [get_full_name [get_property $clock sources]] $edge $rf]
        if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
          dict set margins $key $margin
        }
      }
    }
    dict for {key margin} $margins {
      lassign $key kind clock edge rf
      lappend lines [format "%s %s %s %s %s %.5f" $kind $name $clock $edge $rf $margin]
    }
  }
  lappend lines end
  write_text $path.part "[join $lines \n]\n"
  file rename -force $path.part $path
  puts "views-flat: [file tail $path]: [expr {[llength $lines] - [llength $header] - 1}] arcs"
}

if {$step in {ss ff}} {
  source $flow_dir/kit.tcl
  source $platform_dir/liberty_suppressions.tcl
  suppress_message ORD 2056
  set corner $step
  set kit_corner [string toupper $corner]

  # this corner alone, with the flow's libraries for it
  define_corners $corner
  read_kit $kit_corner $corner
  load_views_design

  # same wire estimate as the flow's set_parasitics
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  load_parasitics $corner

  # constraints without input drivers, see read_driverless_constraints, and without the output load
  # write_timing_model times each clock-to-output arc with the port's load and then adds the SoC's load from its
  # table on top. With a SPEF read, OpenSTA keeps each net's reduced load once it is timed, and the constraints
  # time the design, so the load is left out of the copies rather than set to 0 afterwards.
  set dropped [read_driverless_constraints $work_dir/sdc_$corner set_load]
  puts "views: $corner model from the functional constraints without $dropped set_driving_cell line(s) and the\
    output load, see $work_dir/sdc_$corner"

  set name tnr_$corner.lib
  write_timing_model -library_name tnr_$corner -cell_name $top $out_dir/$name.tmp

  # footprint, supply pins and the estimate note
  # the model gives the cells' area without its semicolon and makes the supply ports plain inputs, so
  # the area becomes the block's outline and the supplies become pg_pins at the corner's voltage
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [$block getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $scale / $scale}]
  set model [read_text $out_dir/$name.tmp]
  if {![regsub {\n    area : [0-9.]+ *\n} $model [format "\n    area : %.3f ;\n" $area] model]} {
    fail "no area in the timing model"
  }
  if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $model -> voltage] ||
      ![regexp {\n  nom_temperature +: ([-0-9.]+);\n} $model -> temperature]} {
    fail "no nominal voltage or temperature in the timing model"
  }
  set supplies [supply_ports $block]
  set voltages ""
  set related {}
  dict for {supply type} $supplies {
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltages "  voltage_map ($supply, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
    set pin "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n"
    set pg_pin "\n    pg_pin (\"$supply\") {\n      pg_type : $pg_type;\n      voltage_name : \"$supply\";\n    }\n"
    if {![regsub $pin $model $pg_pin model]} {
      fail "supply port $supply is not a plain input pin in the timing model"
    }
    dict lappend related $type $supply
  }
  if {[llength [dict get $related POWER]] != 1 || [llength [dict get $related GROUND]] != 1} {
    fail "the block needs exactly one power and one ground port, it has [list $related]"
  }
  regsub {\n  nom_voltage} $model "\n$voltages  nom_voltage" model
  set signal_pins [expr {[llength [$block getBTerms]] - [dict size $supplies]}]
  set tagged [regsub -all {(\n    pin\("[^"]+"\) \{\n      direction : [a-z]+;)} $model \
    "\\1\n      related_power_pin : \"[dict get $related POWER]\";\n      related_ground_pin : \"[dict get $related GROUND]\";" model]
  if {$tagged != $signal_pins} {
    fail "$tagged pins of the timing model took their supplies, the block has $signal_pins signal ports"
  }
  set macros [lsort -unique [lmap lib $macro_libs {file rootname [file tail $lib]}]]
  set note "the SRAM macros ([join $macros {, }]) have one typical Liberty view, read at this corner too,\
    so every arc through a macro and the clock tree's load at the macros are estimates"
  if {![regsub {\n  comment +: "";\n} $model "\n  comment : \"$note\";\n" model]} {
    fail "no empty comment attribute in the timing model"
  }
  write_text $out_dir/$name.tmp $model
  finish_view $name [join [list \
    "/* $top at $kit_corner ($voltage V, $temperature C), functional mode, from [file tail $database] with $source_note,\
       without input drivers, written by $generator" \
    "   estimate: $note */"] \n]

  # min view
  # write_timing_model gives each clock-to-output table the latest arrival at the port, which the SoC would
  # take for hold as well. The min view lowers each table by the spread from the earliest to the latest
  # arrival at that port, timed as the model was, without the derates.
  unset_timing_derate
  set arrivals [output_arrivals]
  set lowered {}
  set kept {}
  set pin ""
  set clock ""
  set kind ""
  set table ""
  foreach line [split $model \n] {
    regexp {^    pin\("([^"]+)"\) \{} $line -> pin
    regexp {^\s+related_pin : "([^"]+)";} $line -> clock
    regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    if {[regexp {^\s+timing_type : (\S+);} $line -> kind] &&
        ![regexp {^(setup_|hold_)(rising|falling)$|^rising_edge$|^(min|max)_clock_tree_path$} $kind]} {
      fail "$pin has a $kind arc in $name, for which the min view has no earliest figure"
    }
    if {$kind eq "rising_edge" && $table in {cell_rise cell_fall} &&
        [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> before values after]} {
      set rf [string range $table 5 end]
      if {![dict exists $arrivals $pin $clock $rf]} {
        fail "no arrival at $pin from $clock for the $table table in $name"
      }
      lassign [dict get $arrivals $pin $clock $rf] earliest latest
      set spread [expr {$latest - $earliest}]
      set line $before[join [lmap value [split $values ,] {format %.5f [expr {$value - $spread}]}] ,]$after
      lappend lowered [list $spread $pin]
    }
    lappend kept $line
  }
  if {![llength $lowered]} {
    fail "no clock-to-output table in $name to lower"
  }
  set min_model [join $kept \n]
  if {![regsub "\nlibrary \\(tnr_$corner\\) \{" "\n$min_model" "\nlibrary (tnr_${corner}_min) \{" min_model]} {
    fail "no library tnr_$corner in $name"
  }
  set min_name tnr_${corner}_min.lib
  write_text $out_dir/$min_name.tmp [string range $min_model 1 end]
  lassign [lindex [lsort -real -index 0 $lowered] end] largest largest_pin
  finish_view $min_name [join [list \
    "/* $top at $kit_corner ($voltage V, $temperature C), functional mode, min view for hold: $name with each\
       clock-to-output table lowered by the spread from the earliest to the latest arrival at its port, from\
       [file tail $database] with $source_note, without input drivers, written by $generator" \
    "   estimate: $note */"] \n]
  puts [format "views: %s: %d clock-to-output tables lowered by %.1f to %.1f ps (the most at %s)" $min_name \
    [llength $lowered] [lindex [lsort -real -index 0 $lowered] 0 0] $largest $largest_pin]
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
  set abstract [read_text $out_dir/tnr.lef.tmp]
  set whole {\n     RECT  0 0 [0-9.]+ [0-9.]+ ;\n}
  if {![regsub "    LAYER M8 ;$whole" $abstract "    LAYER M8 ;\n$straps" abstract] ||
      ![regsub "    LAYER M9 ;$whole" $abstract "" abstract]} {
    fail "the abstract has no whole-block blockage on M8 or M9 to replace"
  }

  # monitor keep-out and corridor
  # each layer that the block's routing blockages close over the keep-out (M1 to M7) or the corridor (M5 to
  # M7) is opened there for the SoC's monitor, and its blockages cover the rest of the outline once
  set openings [monitor_openings $block]
  set die [$block getDieArea]
  set die_x [$die dx]
  set die_y [$die dy]
  foreach layer [lsort -unique [concat [dict get $openings keepout_layers] [dict get $openings corridor_layers]]] {
    set holes {}
    foreach place {keepout corridor} {
      if {$layer in [dict get $openings ${place}_layers]} {
        lappend holes [dict get $openings $place]
      }
    }

    # the outline less the open boxes, in x-slabs; an interval that the next slab shares grows into it
    set edges [list 0 $die_x]
    foreach hole $holes {
      lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set growing {}
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set cuts {}
      foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left} {
          lappend cuts [list $y1 $y2]
        }
      }
      set free {}
      set y 0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut y1 y2
        if {$y1 > $y} {
          lappend free [list $y $y1]
        }
        set y [expr {max($y, $y2)}]
      }
      if {$y < $die_y} {
        lappend free [list $y $die_y]
      }
      set next {}
      foreach interval $free {
        dict set next $interval [expr {[dict exists $growing $interval] ? [dict get $growing $interval] : $left}]
      }
      dict for {interval start} $growing {
        if {![dict exists $next $interval]} {
          lappend rects [list $start [lindex $interval 0] $left [lindex $interval 1]]
        }
      }
      set growing $next
    }
    dict for {interval start} $growing {
      lappend rects [list $start [lindex $interval 0] $die_x [lindex $interval 1]]
    }
    set blockages ""
    foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
      append blockages [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {double($value) / $scale}}]]
    }
    if {![regsub "    LAYER $layer ;$whole" $abstract "    LAYER $layer ;\n$blockages" abstract]} {
      fail "the abstract has no whole-block blockage on $layer to open over the monitor keep-out or corridor"
    }
  }
  puts [format "views: tnr.lef open on %s over the monitor keep-out (%.3f %.3f %.3f %.3f um) and on %s over the\
    monitor corridor (%.3f %.3f %.3f %.3f um)" \
    [join [dict get $openings keepout_layers] {, }] {*}[lmap value [dict get $openings keepout] {expr {double($value) / $scale}}] \
    [join [dict get $openings corridor_layers] {, }] {*}[lmap value [dict get $openings corridor] {expr {double($value) / $scale}}]]

  write_text $out_dir/tnr.lef.tmp $abstract
  finish_view tnr.lef "# $top abstract from [file tail $database], written by $generator"

  # netlists
  # the plain netlist is what timing and simulation read, so it leaves out the cells without a signal pin
  # and the supplies; the other one has every cell and the supply connections
  set physical [physical_masters $block]
  write_verilog -remove_cells $physical $out_dir/tnr.v.tmp
  finish_view tnr.v "// $top netlist from [file tail $database] without supply ports and without the cells\
    [join $physical {, }], written by $generator"
  write_verilog -include_pwr_gnd $out_dir/tnr.pg.v.tmp
  finish_view tnr.pg.v "// $top netlist from [file tail $database] with every cell and the supply ports\
    [join [dict keys [supply_ports $block]] {, }], written by $generator"
  exit 0
}

# flat timing of the plain netlist with a corner's parasitics, against which the models are held
if {[regexp {^flat-(ss|ff)$} $step -> corner]} {
  source $flow_dir/kit.tcl
  source $platform_dir/liberty_suppressions.tcl
  suppress_message ORD 2056
  foreach view [list tnr.v tnr_$corner.spef] {
    if {![file exists $out_dir/$view]} {
      fail "no view $view in $out_dir, made by make views"
    }
  }
  read_kit [string toupper $corner]
  captured [list read_verilog $out_dir/tnr.v]
  captured [list link_design $top]
  set messages [captured [list read_spef $out_dir/tnr_$corner.spef]]
  if {[regexp -line {\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*} $messages line]} {
    fail "tnr_$corner.spef: $line"
  }
  # the load that the models are looked up at, set before the constraints time the design since a SPEF net's
  # load is kept once timed (see the ss and ff steps)
  set load $::env(VIEWS_FLAT_LOAD)
  if {![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} \
      [read_text [file join $::env(PROJECT_DIR) constraints tnr_common.sdc]] -> constrained] || $constrained != $load} {
    fail "the constraints do not load every output with VIEWS_FLAT_LOAD, $load fF"
  }
  set_load $load [all_outputs]

  # the input delays go too, since each input is timed from an ideal edge at its pin below, and the checker's
  # constraints refuse to replace an input delay that has a reference pin
  read_driverless_constraints $work_dir/flat_sdc_$corner {set_input_delay set_load}

  # write_timing_model sets the derates aside
  unset_timing_derate
  file mkdir $::env(VIEWS_FLAT)
  port_arc_figures $::env(VIEWS_FLAT)/flat_$corner.txt [list "corner $corner" "timing flat tnr.v tnr_$corner.spef" \
    "load $::env(VIEWS_FLAT_LOAD)"]
  exit 0
}

# the models as the SoC reads them: a top level with the block as one cell, the max view for setup and the min
# view for hold
if {[regexp {^model-(ss|ff)$} $step -> corner]} {
  source $flow_dir/kit.tcl
  package require json
  foreach view [list tnr.v tnr.lef tnr_$corner.lib tnr_${corner}_min.lib] {
    if {![file exists $out_dir/$view]} {
      fail "no view $view in $out_dir, made by make views"
    }
  }

  # top level from the ports of tnr.v
  set ports {}
  set declarations {}
  set channel [open $out_dir/tnr.v]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+)\s*;$} $line -> direction range port]} {
      lappend ports $port
      lappend declarations "  $direction $range$port;"
    }
  }
  close $channel
  if {![llength $ports]} {
    fail "no port declarations in tnr.v"
  }
  file mkdir $::env(VIEWS_FLAT)
  set wrapper $::env(VIEWS_FLAT)/model_top_$corner.v
  set connections [join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]
  write_text $wrapper [join [list "module ${top}_top ([join $ports {, }]);" {*}$declarations \
    "  $top u_$top ($connections);" endmodule ""] \n]

  read_lef $tech_lef
  captured [list read_lef $out_dir/tnr.lef]
  foreach {flag view} [list -max tnr_$corner.lib -min tnr_${corner}_min.lib] {
    set messages [captured [list read_liberty $flag $out_dir/$view]]
    if {[regexp -line {\[(WARNING|ERROR) STA-[0-9]+\].*} $messages line]} {
      fail "$view: $line"
    }
  }
  captured [list read_verilog $wrapper]
  captured [list link_design ${top}_top]
  set design [json::json2dict [read_text [file join $::env(PROJECT_DIR) design.json]]]
  foreach clock [dict get $design clocks] {
    create_clock -name [dict get $clock port] -period [expr {[dict get $clock period_ns] * 1000}] \
      [get_ports [dict get $clock port]]
  }
  set_propagated_clock [all_clocks]
  set_load $::env(VIEWS_FLAT_LOAD) [all_outputs]
  port_arc_figures $::env(VIEWS_FLAT)/model_$corner.txt [list "corner $corner" \
    "timing model tnr_$corner.lib (max) tnr_${corner}_min.lib (min)" "load $::env(VIEWS_FLAT_LOAD)"]
  exit 0
}

# read-back checks, each a session of its own

proc reference {} {
  global work_dir
  set path $work_dir/block.txt
  if {![file exists $path]} {
    fail "no reference $path, made by the block check"
  }
  set found [dict create ports {} supplies {} clocks {} physical {} spares {}]
  foreach line [split [read_text $path] \n] {
    switch -- [lindex $line 0] {
      port {
        lassign $line - name direction type
        if {$type eq "signal"} {
          dict set found ports $name $direction
        } else {
          dict set found supplies $name $type
        }
      }
      clock { dict lappend found clocks [lindex $line 1] }
      outline { dict set found outline [lrange $line 1 2] }
      cells { dict set found cells [lindex $line 1] }
      keepout { dict set found keepout [lrange $line 1 4]; dict set found keepout_layers [lrange $line 5 end] }
      corridor { dict set found corridor [lrange $line 1 4]; dict set found corridor_layers [lrange $line 5 end] }
      physical { dict set found physical [lrange $line 2 end]; dict set found physical_cells [lindex $line 1] }
      spares { dict set found spare_count [lindex $line 1] }
      spare { dict set found spares [lindex $line 1] [lrange $line 2 3] }
    }
  }
  foreach key {outline cells physical_cells keepout corridor spare_count} {
    if {![dict exists $found $key]} {
      fail "the reference $path has no $key record"
    }
  }
  if {[dict size [dict get $found spares]] != [dict get $found spare_count]} {
    fail "the reference $path lists [dict size [dict get $found spares]] spare cells of [dict get $found spare_count]"
  }
  return $found
}

proc spare_counts {spares} {
  set groups {}
  set flops 0
  dict for {name cell} $spares {
    regexp {^(spare_[0-9]+)_} $name -> group
    dict set groups $group 1
    if {[lindex $cell 1] eq "flop"} {
      incr flops
    }
  }
  return "[dict size $spares] spare cells in [dict size $groups] groups ($flops flops)"
}

# spare cells of a netlist against the block's: each with its master, every input and the tie cell's output on
# the group's own net, which nothing else touches, and every other output open
proc spare_problems {name block reference problems_name} {
  upvar $problems_name problems
  set spares [dict get $reference spares]
  set found {}
  set nets {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![string match spare_* $cell]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $spares $cell]} {
      lappend problems "$name has a spare cell $cell that the block lacks"
      continue
    }
    dict set found $cell 1
    lassign [dict get $spares $cell] expected kind
    if {$master ne $expected} {
      lappend problems "spare cell $cell is $master in $name, $expected in the block"
    }
    regexp {^(spare_[0-9]+)_} $cell -> group
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
      if {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} {
        if {$net ne "${group}_low"} {
          lappend problems "pin [$mterm getName] of spare cell $cell is on '$net' in $name, not ${group}_low"
        }
      } elseif {$net ne ""} {
        lappend problems "output [$mterm getName] of spare cell $cell is on $net in $name, not open"
      }
      if {$net ne ""} {
        dict set nets $net [list $group [$iterm getNet]]
      }
    }
  }
  dict for {net place} $nets {
    lassign $place group object
    foreach other [$object getITerms] {
      if {![string match ${group}_* [[$other getInst] getName]]} {
        lappend problems "$net of the spare cells of $group reaches [[$other getInst] getName] in $name"
      }
    }
  }
  dict for {cell -} $spares {
    if {![dict exists $found $cell]} {
      lappend problems "spare cell $cell is missing from $name"
    }
  }
}

proc header_problem {name} {
  global out_dir
  set path $out_dir/$name
  if {![file exists $path]} {
    fail "no view $name in $out_dir"
  }
  set channel [open $path]
  set first [gets $channel]
  close $channel
  if {![regexp {(flow/views\.tcl|mk/views\.mk)} $first] || [string first .odb $first] < 0} {
    return "$name does not begin with a line naming its database and flow/views.tcl or mk/views.mk"
  }
  return ""
}

proc normal_direction {direction} {
  string map {bidirect inout INPUT input OUTPUT output INOUT inout} $direction
}

proc finish_check {name problems summary} {
  foreach problem $problems {
    puts "ERROR: $problem"
  }
  if {[llength $problems]} {
    exit 1
  }
  foreach line $summary {
    puts "views-check: $line"
  }
  puts "views-check: $name passed"
  exit 0
}

# netlist ports against the reference, and the written constraints of both modes against the netlist
proc netlist_ports {name ports problems_name} {
  upvar $problems_name problems
  set found {}
  foreach port [get_ports *] {
    dict set found [get_full_name $port] [normal_direction [get_property $port direction]]
  }
  dict for {port direction} $ports {
    if {![dict exists $found $port]} {
      lappend problems "port $port is missing from $name"
    } elseif {[dict get $found $port] ne $direction} {
      lappend problems "$port is [dict get $found $port] in $name, $direction in the block"
    }
  }
  foreach port [dict keys $found] {
    if {![dict exists $ports $port]} {
      lappend problems "$name has a port $port that the block lacks"
    }
  }
}

if {$step eq "check-block"} {
  package require json
  load_views_design
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lines [list [format "outline %.3f %.3f" [expr {double([$die dx]) / $scale}] [expr {double([$die dy]) / $scale}]]]
  foreach bterm [$block getBTerms] {
    set type [string map {POWER power GROUND ground} [$bterm getSigType]]
    if {$type ni {power ground}} {
      set type signal
    }
    lappend lines "port [$bterm getName] [normal_direction [$bterm getIoType]] $type"
  }
  set design [json::json2dict [read_text [file join $::env(PROJECT_DIR) design.json]]]
  foreach clock [dict get $design clocks] {
    lappend lines "clock [dict get $clock port]"
  }
  set physical [physical_masters $block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      incr count
    }
  }
  lappend lines "cells [llength [$block getInsts]]" "physical $count $physical"

  # keep-out and corridor from the database, held against the floorplan settings
  set plan [json::json2dict [read_text [file join $::env(PROJECT_DIR) flow floorplan.json]]]
  set openings [monitor_openings $block]
  set problems {}
  set planned [lsort -unique [concat [dict get $plan keepout layers] [dict get $plan corridor layers]]]
  if {[dict get $openings keepout_layers] ne $planned} {
    lappend problems "the block closes [dict get $openings keepout_layers] over the monitor keep-out, the floorplan\
      settings $planned"
  }
  if {[dict get $openings corridor_layers] ne [lsort [dict get $plan corridor layers]]} {
    lappend problems "the block closes [dict get $openings corridor_layers] over the monitor corridor, the\
      floorplan settings [dict get $plan corridor layers]"
  }
  foreach place {keepout corridor} {
    lappend lines [format "$place %.3f %.3f %.3f %.3f %s" \
      {*}[lmap value [dict get $openings $place] {expr {double($value) / $scale}}] [dict get $openings ${place}_layers]]
  }

  # spare cells by name, with the tie cell of each group and the flops by the scan settings' masters
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set kind tie
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        set kind gate
      }
    }
    foreach pattern [dict get $plan scan flop_masters] {
      if {[string match $pattern [$master getName]]} {
        set kind flop
      }
    }
    lappend spares "spare [$inst getName] [$master getName] $kind"
  }
  lappend lines "spares [llength $spares]" {*}[lsort $spares]
  if {[llength $problems]} {
    finish_check block $problems {}
  }
  file mkdir $work_dir
  write_text $work_dir/block.txt "[join $lines \n]\n"
  set reference [reference]
  finish_check block {} [list "the block has [dict size [dict get $reference ports]] signal ports, supplies\
    [join [dict keys [dict get $reference supplies]] {, }], clocks [join [dict get $reference clocks] {, }],\
    [dict get $reference cells] cells of which $count have no signal pin, outline [join [dict get $reference outline] { x }] um" \
    "monitor keep-out [join [dict get $reference keepout] { }] um open on [join [dict get $reference keepout_layers] {, }],\
    monitor corridor [join [dict get $reference corridor] { }] um open on [join [dict get $reference corridor_layers] {, }]" \
    [spare_counts [dict get $reference spares]]]
}

if {$step eq "check-lef"} {
  source $flow_dir/kit.tcl
  set reference [reference]
  set problems [header_problem tnr.lef]
  read_lef $tech_lef
  set messages [captured [list read_lef $out_dir/tnr.lef]]
  if {[regexp -line {\[(WARNING|ERROR) ODB-[0-9]+\].*} $messages line]} {
    lappend problems "tnr.lef: $line"
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "tnr.lef has no macro $top"
  }
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [list [format %.3f [expr {double([$master getWidth]) / $scale}]] \
    [format %.3f [expr {double([$master getHeight]) / $scale}]]]
  if {$size ne [dict get $reference outline]} {
    lappend problems "tnr.lef is [join $size { x }] um, the block [join [dict get $reference outline] { x }] um"
  }
  if {[regexp {\n\s*ORIGIN\s+(\S+)\s+(\S+)\s*;} [read_text $out_dir/tnr.lef] -> x y] && ($x != 0 || $y != 0)} {
    lappend problems "tnr.lef has its origin at $x $y"
  }
  if {[$master getType] ne "BLOCK"} {
    lappend problems "tnr.lef is of class [$master getType], not BLOCK"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # pins: names, directions, kinds, and an edge for every signal pin
  set ports [dict get $reference ports]
  set supplies [dict get $reference supplies]
  set seen {}
  set edges {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set seen $name 1
    set direction [normal_direction [$mterm getIoType]]
    set type [string map {POWER power GROUND ground} [$mterm getSigType]]
    if {$type in {power ground}} {
      if {![dict exists $supplies $name]} {
        lappend problems "tnr.lef has a supply pin $name that the block lacks"
      } elseif {[dict get $supplies $name] ne $type} {
        lappend problems "supply pin $name is $type in tnr.lef, [dict get $supplies $name] in the block"
      }
      set straps 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer ne "M9"} {
            lappend problems "supply pin $name has a shape on $layer in tnr.lef"
          }
          incr straps
        }
      }
      dict set edges $name [list $straps]
      continue
    }
    if {![dict exists $ports $name]} {
      lappend problems "tnr.lef has a pin $name that the block lacks"
      continue
    }
    if {$direction ne [dict get $ports $name]} {
      lappend problems "$name is $direction in tnr.lef, [dict get $ports $name] in the block"
    }
    set placed {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set side [expr {[$box yMax] == $height ? "north" : [$box yMin] == 0 ? "south" :
          [$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : "inside"}]
        set along [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
        lappend placed [list $side [[$box getTechLayer] getName] [expr {$along / $scale}]]
      }
    }
    if {[llength $placed] != 1 || [lindex $placed 0 0] eq "inside"} {
      lappend problems "pin $name of tnr.lef is not one shape on the outline: [list $placed]"
    }
    dict set edges $name [lindex $placed 0]
  }
  foreach name [concat [dict keys $ports] [dict keys $supplies]] {
    if {![dict exists $seen $name]} {
      lappend problems "port $name is missing from tnr.lef"
    }
  }

  # blockages: M1 to M7 whole but over the monitor keep-out and corridor on their open layers, M8 only
  # where the straps run, none on M9
  set places {}
  foreach {place title} {keepout "monitor keep-out" corridor "monitor corridor"} {
    dict set places $place [list $title [lmap value [dict get $reference $place] {expr {round($value * $scale)}}] \
      [dict get $reference ${place}_layers]]
  }
  set open_layers [lsort -unique [concat [dict get $reference keepout_layers] [dict get $reference corridor_layers]]]
  set covered {}
  set parts {}
  foreach layer $open_layers {
    dict set parts $layer {}
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer in $open_layers} {
      dict lappend parts $layer $shape
    } elseif {$shape eq [list 0 0 $width $height]} {
      lappend covered $layer
    } elseif {$layer in {M9}} {
      lappend problems "tnr.lef has a blockage on $layer"
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered && $layer ni $open_layers} {
      lappend problems "tnr.lef does not block $layer over the whole block"
    }
  }
  foreach layer {M8 M9} {
    if {$layer in $covered} {
      lappend problems "tnr.lef blocks $layer over the whole block"
    }
  }

  # on an open layer no blockage may touch the inside of a box that the layer opens, a box that it does not
  # open must be blocked whole, and the blockages must cover the rest of the block once. The last holds when
  # they lie inside the outline, do not overlap and add up to its area less the open boxes', which only abut.
  dict for {layer shapes} $parts {
    set area 0
    set inside {}
    for {set index 0} {$index < [llength $shapes]} {incr index} {
      set shape [lindex $shapes $index]
      lassign $shape x1 y1 x2 y2
      set microns [join [lmap value $shape {format %.3f [expr {double($value) / $scale}]}] { }]
      dict for {place entry} $places {
        lassign $entry title box layers
        lassign $box box_x1 box_y1 box_x2 box_y2
        set overlap [expr {max(0, min($x2, $box_x2) - max($x1, $box_x1)) * max(0, min($y2, $box_y2) - max($y1, $box_y1))}]
        if {!$overlap} continue
        if {$layer in $layers} {
          lappend problems "tnr.lef blocks $layer over the $title ($microns um)"
        } else {
          dict incr inside $place $overlap
        }
      }
      if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
        lappend problems "tnr.lef has a blockage on $layer outside the block ($microns um)"
      }
      foreach other [lrange $shapes [expr {$index + 1}] end] {
        lassign $other other_x1 other_y1 other_x2 other_y2
        if {$x1 < $other_x2 && $x2 > $other_x1 && $y1 < $other_y2 && $y2 > $other_y1} {
          lappend problems "tnr.lef has overlapping blockages on $layer, one at $microns um"
        }
      }
      set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set open_area 0
    set opened {}
    dict for {place entry} $places {
      lassign $entry title box layers
      lassign $box box_x1 box_y1 box_x2 box_y2
      set box_area [expr {($box_x2 - $box_x1) * ($box_y2 - $box_y1)}]
      if {$layer in $layers} {
        set open_area [expr {$open_area + $box_area}]
        lappend opened $title
      } elseif {![dict exists $inside $place] || [dict get $inside $place] < $box_area} {
        lappend problems "tnr.lef leaves $layer open over the $title, which only [join $layers {, }] may be"
      }
    }
    set missing [expr {$width * $height - $open_area - $area}]
    if {$missing > 0} {
      lappend problems [format "tnr.lef leaves %.3f um2 of %s open outside the %s" \
        [expr {double($missing) / $scale / $scale}] $layer [join $opened " and the "]]
    }
  }

  # pin sides and layers by port group
  set groups {}
  dict for {name place} $edges {
    if {[llength $place] == 1} continue
    regexp {^([a-z]+_?)} $name -> group
    lassign $place side layer along
    dict lappend groups [list $group $side $layer] $along
  }
  set summary [list "tnr.lef: [join [dict get $reference outline] { x }] um, [dict size $ports] signal pins,\
    blockages on [join [lsort -unique $covered] { }] over the whole block, on [join $open_layers { }] around the\
    open boxes" \
    "tnr.lef: open on [join [dict get $reference keepout_layers] { }] over the monitor keep-out\
    ([join [dict get $reference keepout] { }] um), on [join [dict get $reference corridor_layers] { }] over the\
    monitor corridor ([join [dict get $reference corridor] { }] um)"]
  dict for {key positions} $groups {
    lassign $key group side layer
    set positions [lsort -real $positions]
    lappend summary [format "pins %-6s %-5s %s %3d, from %.3f to %.3f um along the edge" $group $side $layer \
      [llength $positions] [lindex $positions 0] [lindex $positions end]]
  }
  dict for {name type} $supplies {
    if {[dict exists $edges $name]} {
      lappend summary "supply $name: [lindex [dict get $edges $name] 0] shapes on M9"
    }
  }
  finish_check lef $problems $summary
}

if {[regexp {^check-lib_((ss|ff)(_min)?)$} $step -> view corner]} {
  set reference [reference]
  set name tnr_$view.lib
  set problems [header_problem $name]
  set messages [captured [list read_liberty $out_dir/$name]]
  if {[regexp -line {\[(WARNING|ERROR) STA-[0-9]+\].*} $messages line]} {
    lappend problems "$name: $line"
  }
  set cell [get_lib_cells -quiet tnr_$view/$top]
  if {$cell eq ""} {
    fail "$name has no cell $top in library tnr_$view"
  }
  set pins {}
  set supply_pins {}
  set members [$cell liberty_port_iterator]
  while {[$members has_next]} {
    set pin [$members next]
    if {[$pin is_pwr_gnd]} {
      lappend supply_pins [get_property $pin name]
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
  set clocks [dict get $reference clocks]
  dict for {port direction} [dict get $reference ports] {
    if {![dict exists $pins $port]} {
      lappend problems "port $port is missing from $name"
      continue
    }
    set pin [dict get $pins $port]
    set found [normal_direction [get_property $pin direction]]
    if {$found ne $direction} {
      lappend problems "$port is $found in $name, $direction in the block"
    }
    set marked [get_property $pin is_clock]
    if {$port in $clocks && !$marked} {
      lappend problems "$port is not marked as a clock in $name"
    } elseif {$port ni $clocks && $marked} {
      lappend problems "$port is marked as a clock in $name but is no clock of the block"
    }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $reference ports $pin]} {
      lappend problems "$name has a pin $pin that the block lacks"
    }
  }
  set supplies [dict get $reference supplies]
  if {[lsort $supply_pins] ne [lsort [dict keys $supplies]]} {
    lappend problems "$name has supply pins [list [lsort $supply_pins]], the block [list [lsort [dict keys $supplies]]]"
  }

  # what the reader keeps no property of: supply kinds, related supplies, area, the estimate note, arcs
  set text [read_text $out_dir/$name]
  dict for {supply type} $supplies {
    set pg_type [expr {$type eq "power" ? "primary_power" : "primary_ground"}]
    if {![regexp [format {pg_pin \("%s"\) \{\s+pg_type : %s;} $supply $pg_type] $text]} {
      lappend problems "$supply is no $pg_type pg_pin in $name"
    }
  }
  set signal_pins [regexp -all {\n    pin\("[^"]+"\) \{} $text]
  foreach kind {power ground} {
    set tagged [regexp -all "\n      related_${kind}_pin : \"\[^\"\]+\";" $text]
    if {$tagged != $signal_pins} {
      lappend problems "$tagged of $signal_pins pins in $name name a related $kind pin"
    }
  }
  set area [expr [join [dict get $reference outline] *]]
  if {![regexp {\n    area : ([0-9.]+) ;} $text -> found] || abs($found - $area) > 0.01} {
    lappend problems "the area of $top in $name is not the outline's [format %.3f $area] um2"
  }
  if {![regexp {\n  comment : "[^"]*estimates[^"]*";} $text]} {
    lappend problems "$name has no comment that marks the SRAM figures as estimates"
  }
  set current ""
  set arcs {}
  foreach line [split $text \n] {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> current]} continue
    if {$current ne "" && [regexp {^\s+timing_type : (\S+);} $line -> kind]} {
      dict set arcs $current $kind 1
    }
  }
  set constrained 0
  set driven 0
  set bare {}
  dict for {port direction} [dict get $reference ports] {
    if {![dict exists $arcs $port]} {
      lappend bare $port
    } elseif {$direction eq "input"} {
      incr constrained
    } else {
      incr driven
    }
  }
  if {!$constrained || !$driven} {
    lappend problems "$name has $constrained inputs and $driven outputs with timing arcs"
  }
  set summary [list "$name: [dict size $pins] pins, clocks [join $clocks {, }], pg_pins [join $supply_pins {, }],\
    $constrained inputs and $driven outputs with arcs, [llength $bare] ports without: [lrange $bare 0 5] ..."]

  # a min view is its max view with the clock-to-output tables lowered and nothing else changed
  if {$view ne $corner} {
    set max_name tnr_$corner.lib
    if {![file exists $out_dir/$max_name]} {
      fail "no view $max_name in $out_dir for $name"
    }
    set min_lines [lrange [split $text \n] [lsearch -regexp [split $text \n] {^library \(}] end]
    set max_text [read_text $out_dir/$max_name]
    set max_lines [lrange [split $max_text \n] [lsearch -regexp [split $max_text \n] {^library \(}] end]
    if {[llength $min_lines] != [llength $max_lines]} {
      lappend problems "$name has [llength $min_lines] lines from its library group, $max_name [llength $max_lines]"
    } else {
      set lowered 0
      set kind ""
      set table ""
      set pin ""
      foreach min_line $min_lines max_line $max_lines {
        regexp {^    pin\("([^"]+)"\) \{} $max_line -> pin
        regexp {^\s+timing_type : (\S+);} $max_line -> kind
        regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $max_line \
          -> table
        if {$min_line eq $max_line} continue
        if {[regexp {^library \(} $max_line] && $min_line eq "library (tnr_$view) \{"} continue
        if {$kind eq "rising_edge" && $table in {cell_rise cell_fall} &&
            [regexp {^\s+values\("([^"]+)"\);$} $min_line -> min_values] &&
            [regexp {^\s+values\("([^"]+)"\);$} $max_line -> max_values] &&
            [llength [split $min_values ,]] == [llength [split $max_values ,]]} {
          foreach low [split $min_values ,] high [split $max_values ,] {
            if {$low > $high} {
              lappend problems "the $table table of $pin is later in $name than in $max_name"
              break
            }
          }
          incr lowered
          continue
        }
        lappend problems "$name differs from $max_name outside the clock-to-output tables: '[string trim $min_line]'"
        break
      }
      if {!$lowered} {
        lappend problems "$name lowers no clock-to-output table of $max_name"
      }
      lappend summary "$name: $lowered clock-to-output tables lowered from $max_name, every other line the same"
    }
  }
  finish_check lib_$view $problems $summary
}

if {$step eq "check-netlist"} {
  source $flow_dir/kit.tcl
  source $platform_dir/liberty_suppressions.tcl
  suppress_message ORD 2056
  set reference [reference]
  set problems {}
  foreach name {tnr.v tnr_func.sdc tnr_shift.sdc} {
    set problem [header_problem $name]
    if {$problem ne ""} {
      lappend problems $problem
    }
  }
  read_kit SS
  set messages [captured [list read_verilog $out_dir/tnr.v]][captured [list link_design $top]]
  if {[regexp -line {\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*} $messages line]} {
    lappend problems "tnr.v: $line"
  }
  netlist_ports tnr.v [dict get $reference ports] problems
  set block [ord::get_db_block]
  set cells [expr {[dict get $reference cells] - [dict get $reference physical_cells]}]
  if {[llength [$block getInsts]] != $cells} {
    lappend problems "tnr.v has [llength [$block getInsts]] cells, the block $cells without taps and fillers"
  }
  set clocks {}
  foreach mode {func shift} {
    set messages [captured [list read_sdc $out_dir/tnr_$mode.sdc]]
    if {[regexp -line {\[WARNING STA-[0-9]+\].*} $messages line]} {
      lappend problems "tnr_$mode.sdc: $line"
    }
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    if {[lsort $sources] ne [lsort [dict get $reference clocks]]} {
      lappend problems "tnr_$mode.sdc creates clocks on [list $sources], the block's clocks are [dict get $reference clocks]"
    }
  }
  spare_problems tnr.v $block $reference problems
  finish_check netlist $problems [list "tnr.v: [llength [$block getInsts]] cells, [llength [get_ports *]] ports;\
    tnr_func.sdc and tnr_shift.sdc read on it with clocks on [join [dict get $reference clocks] {, }]" \
    "tnr.v: [spare_counts [dict get $reference spares]] as in the block, inputs held by their group's tie cell,\
    outputs open"]
}

if {$step eq "check-pg"} {
  source $flow_dir/kit.tcl
  source $platform_dir/liberty_suppressions.tcl
  suppress_message ORD 2056
  set reference [reference]
  set problems [header_problem tnr.pg.v]
  read_kit SS
  set messages [captured [list read_verilog $out_dir/tnr.pg.v]][captured [list link_design $top]]
  set block [ord::get_db_block]

  # the SRAMs' Liberty has no supply pins, so the reader drops their supply connections; the text is counted below
  set macros [lmap lib $macro_libs {file rootname [file tail $lib]}]
  set macro_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
      lappend macro_insts [string map {\\ {}} [$inst getName]]
    }
  }
  foreach line [split $messages \n] {
    if {[regexp {\[WARNING STA-0201\] .* instance (\S+)\s+port (\S+) not found} $line -> inst port] &&
        [dict exists $reference supplies $port] && [string map {\\ {}} $inst] in $macro_insts} continue
    if {[regexp {\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> master] &&
        $master in [dict get $reference physical]} continue
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
      lappend problems "tnr.pg.v: $line"
    }
  }
  set ports [dict get $reference ports]
  dict for {supply type} [dict get $reference supplies] {
    dict set ports $supply inout
  }
  netlist_ports tnr.pg.v $ports problems
  set physical 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict get $reference physical]} {
      incr physical
    }
  }
  if {[llength [$block getInsts]] != [dict get $reference cells] || $physical != [dict get $reference physical_cells]} {
    lappend problems "tnr.pg.v has [llength [$block getInsts]] cells ($physical taps and fillers),\
      the block [dict get $reference cells] ([dict get $reference physical_cells])"
  }
  set channel [open $out_dir/tnr.pg.v]
  set counts {}
  while {[gets $channel line] >= 0} {
    foreach {- pin net} [regexp -all -inline {\.(\w+)\((\w+)\)} $line] {
      if {[dict exists $reference supplies $pin]} {
        dict incr counts "$pin $net"
      }
    }
  }
  close $channel
  dict for {supply type} [dict get $reference supplies] {
    set tied [expr {[dict exists $counts "$supply $supply"] ? [dict get $counts "$supply $supply"] : 0}]
    if {$tied != [dict get $reference cells]} {
      lappend problems "$tied of [dict get $reference cells] cells in tnr.pg.v tie $supply to $supply"
    }
  }
  spare_problems tnr.pg.v $block $reference problems
  finish_check pg $problems [list "tnr.pg.v: [llength [$block getInsts]] cells, $physical of them taps and fillers,\
    every cell tied to [join [dict keys [dict get $reference supplies]] { and }]" \
    "tnr.pg.v: [spare_counts [dict get $reference spares]] as in the block, inputs held by their group's tie cell,\
    outputs open"]
}

if {[regexp {^check-spef_(ss|ff)$} $step -> corner]} {
  source $flow_dir/kit.tcl
  source $platform_dir/liberty_suppressions.tcl
  suppress_message ORD 2056
  set reference [reference]
  set name tnr_$corner.spef
  set problems [header_problem $name]

  # header and ports as written
  set channel [open $out_dir/$name]
  set design ""
  set in_ports 0
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN "([^"]*)"} $line -> design]} continue
    if {[string match {\*PORTS*} $line]} {
      set in_ports 1
    } elseif {[string match {\*D_NET*} $line]} {
      break
    } elseif {$in_ports && [regexp {^(\S+) ([IOB])} $line -> port kind]} {
      dict set ports $port [string map {I input O output B inout} $kind]
    }
  }
  close $channel
  if {$design ne $top} {
    lappend problems "$name is for design '$design', not $top"
  }
  dict for {port direction} [dict get $reference ports] {
    if {![dict exists $ports $port]} {
      lappend problems "port $port is missing from the *PORTS of $name"
    } elseif {[dict get $ports $port] ne $direction} {
      lappend problems "$port is [dict get $ports $port] in $name, $direction in the block"
    }
  }
  foreach port [dict keys $ports] {
    if {![dict exists $reference ports $port]} {
      lappend problems "$name has a port $port that the block lacks"
    }
  }

  # every net of the plain netlist annotated
  read_kit [string toupper $corner]
  read_verilog $out_dir/tnr.v
  link_design $top
  set messages [captured [list read_spef $out_dir/$name]]
  if {[regexp -line {\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*} $messages line]} {
    lappend problems "$name: $line"
  }
  # drivers without a load (unread inputs, unused macro outputs, the tree's load cells) have no wire to annotate
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated listed partial]} {
    puts $annotation
    fail "no annotation figures for $name"
  }
  set loaded {}
  foreach driver [split [string trim $listed] \n] {
    set driver [string trim $driver]
    if {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } elseif {[get_pins -quiet $driver] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    } else {
      lappend problems "unannotated driver $driver of $name is neither a port nor a pin of tnr.v"
      continue
    }
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend loaded $driver
    }
  }
  if {[llength $loaded] || $partial} {
    lappend problems "$name leaves [llength $loaded] loaded drivers of tnr.v without parasitics ([lrange $loaded 0 4])\
      and $partial in part"
  }
  finish_check spef_$corner $problems [list "$name: [dict size $ports] ports, every loaded net of tnr.v annotated,\
    $unannotated drivers without a load have no parasitics"]
}

if {$step eq "check-reports"} {
  set problems {}
  set reports $out_dir/reports
  set summary {}
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      foreach kind {setup hold} {
        set path $reports/timing/$mode/$corner/$kind.rpt
        if {![file exists $path]} {
          lappend problems "no $kind report for $mode at $corner in $reports"
          continue
        }
        set slacks [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read_text $path]]
        if {![llength $slacks]} {
          lappend problems "no slack in $path"
          continue
        }
        set worst [tcl::mathfunc::min {*}[lmap {- slack} $slacks {set slack}]]
        lappend summary [format "%-5s %-2s %-5s %+.1f ps, the least slack of the %d paths reported" $mode $corner $kind \
          [expr {$worst * 1000}] [expr {[llength $slacks] / 2}]]
      }
    }
  }
  foreach net {VDD VSS} {
    set path $reports/ir/$net.log
    if {![file exists $path] || ![regexp {Worstcase IR drop: (\S+) V\nPercentage drop  : (\S+) %} [read_text $path] -> drop share]} {
      lappend problems "no static IR drop of $net in $reports/ir"
      continue
    }
    lappend summary [format "IR drop %s %.2f mV, %s%%" $net [expr {$drop * 1000}] $share]
  }
  if {![file exists $reports/report.json]} {
    lappend problems "no report.json in $reports"
  }
  finish_check reports $problems $summary
}

fail "unknown step '$step'"
