yosys -import
package require json

set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/constraints.tcl

set build_dir $::env(BUILD_DIR)
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# kit cells and macros as black boxes
set libs [concat [kit_libs SS LVT] $macro_libs]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
# SYNTH_UNITS=1 keeps the units apart, for a count of cells by unit and no netlist
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
set hierarchy [expr {$units ? "--keep-hierarchy" : ""}]
read_slang -D SYNTHESIS --top $top {*}$hierarchy {*}$blackboxes {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# flop outputs outrank other names of their net after flattening, so each flop keeps the name of its
# own register rather than that of the wire it feeds in the module above
yosys proc
setattr -set register_output 1 t:\$*dff* %x:+\[Q\] t:\$*dff* %d

# generic synthesis, without the adder map and without the early abc
synth -top $top {*}[expr {$units ? "" : "-flatten"}] -noabc
opt -purge

# register names follow their RTL wires
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_libs SS LVT] end] {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay at the core clock period of the flow's constraints
set channel [open [constraint_file func]]
set functional [read $channel]
close $channel
if {![regexp -line {^set core_period ([0-9]+)$} $functional -> core_period]} {
  error "no core_period in [constraint_file func]"
}
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set lib_args {}
foreach lib [kit_libs SS LVT] {
  lappend lib_args -liberty $lib
}
abc -D $core_period -script $flow_dir/abc.script {*}$lib_args {*}$dont_use_args -constr $build_dir/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# reports and netlist
if {$units} {
  tee -o $build_dir/synth_units.txt stat -top $top
  exit
}
tee -o $build_dir/synth_check.txt check -mapped
tee -o $build_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
