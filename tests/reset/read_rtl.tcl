yosys -import

set build_dir $::env(RESET_BUILD)
set files $::env(RESET_RTL)
set models $::env(RESET_MODELS)

# the macro and clock gate models stay black boxes here, and the bench simulates them from the same files
set blackboxes {}
foreach master {fakeram7_64x256 fakeram_256x64 ICGx1_ASAP7_75t_L} {
  lappend blackboxes --blackboxed-module $master
}
read_slang --top tnr {*}$blackboxes {*}$files {*}$models

# no initial values, so every flop starts unknown
setattr -unset init
hierarchy -check -top tnr

yosys proc
flatten

# write_verilog has no form for a bitwise multiplexer, so those few become one multiplexer per bit
techmap t:\$bwmux
opt_clean
write_verilog -noattr $build_dir/tnr_read.v
write_json $build_dir/tnr_read.json
