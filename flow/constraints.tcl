package require json

# constraint file of a mode; the functional mode's is the one that the flow's design file (DESIGN_JSON, set by
# make) names, so the layout is built to that speed grade and signed off at the others
proc constraint_file {mode} {
  if {$mode ne "func"} {
    return [file join $::env(PROJECT_DIR) constraints tnr_$mode.sdc]
  }
  if {![info exists ::env(DESIGN_JSON)]} {
    error "DESIGN_JSON is not set, so the flow's functional constraints are not known"
  }
  set name $::env(DESIGN_JSON)
  set channel [open [file join $::env(PROJECT_DIR) $name]]
  set design [json::json2dict [read $channel]]
  close $channel
  set files [dict get $design flow sdc]
  if {[llength $files] != 1} {
    error "$name gives the flow [llength $files] constraint files, and one is expected"
  }
  file join $::env(PROJECT_DIR) [lindex $files 0]
}
