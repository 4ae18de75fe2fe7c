source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

# detailed routing of the nets that flow/eco.tcl left without wires
# The router can stop on a pin of an untouched net that has no access point (DRT-1231), and the session ends
# with it. The make rule then collects such pins from the log into 5_eco_access.txt and starts this script
# again: their nets lose their wires too and are routed on their guides from the route stage.
load_design 5_eco_edit
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# a line of the stage's summary, also in the log
proc note {channel line} {
  puts $channel $line
  puts "eco route: $line"
}

proc read_lines {path} {
  set lines {}
  if {![file exists $path]} {
    return $lines
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

if {![file exists $build_dir/5_eco_nets.txt]} {
  fail "eco route: $build_dir/5_eco_nets.txt is missing"
}
set nets [read_lines $build_dir/5_eco_nets.txt]
set summary [open $reports/5_eco_route_summary.txt w]
if {![llength $nets]} {
  note $summary "no net to route"
  close $summary
  write_db $build_dir/5_eco.odb
  exit
}

# nets of the pins that an earlier attempt found without an access point
set extra {}
foreach pin_name [read_lines $build_dir/5_eco_access.txt] {
  set cut [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  if {$cut < 0 || $inst eq "NULL"} {
    fail "eco route: no instance for the pin $pin_name"
  }
  set pin [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "eco route: no net on the pin $pin_name"
  }
  set net [$pin getNet]
  if {![llength [$net getGuides]]} {
    fail "eco route: the net [$net getName] of $pin_name has no guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set extra [$net getName] 1
}
note $summary "[llength $nets] nets without wires from the ECO, [dict size $extra] more after pins without access points: [dict keys $extra]"

# only the nets to route keep their guides
# The track assignment and the detailed router take every net that has guides as one to route, on top of any
# wires that it has: with every guide kept, the track assignment on backend-7's ECO took all 627,500 wires of
# the block again.
set route {}
foreach name [concat $nets [dict keys $extra]] {
  dict set route $name 1
}
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $route [$net getName]]} {
    $net clearGuides
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
note $summary "$guided of [dict size $route] nets to route have guides"

# the nets that are not routed again lose their non-default rule while the router runs, and get it back after
# A router session started on backend-8's routed database, with nothing changed, flagged 1,082 spacing markers on
# M1 and M2, each involving a clock net that carries the tree's rule of double spacing, where the route stage had
# ended with none; with the rule taken off the 563 nets that carry it, the same session flagged none. Sign-off
# holds such nets to the LEF's spacing. Tried on that session only, not yet on an ECO that routes.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $route [$net getName]]} continue
  dict set rules [$net getName] $rule
  $net setNonDefaultRule NULL
}
note $summary "[dict size $rules] nets not routed again lose their non-default rule while the router runs"

set start [clock seconds]
detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 5 -verbose 1
set violations [detailed_route_num_drvs]
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
note $summary [format "detailed route: %d violations, %.1f min" $violations [expr {([clock seconds] - $start) / 60.0}]]
if {$violations || ![design_is_routed -verbose]} {
  puts "WARNING: routing is not clean after the ECO ($violations violations), see $reports/5_eco_drc.rpt"
}
close $summary
write_db $build_dir/5_eco.odb
