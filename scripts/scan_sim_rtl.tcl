yosys -import

# the macros and the clock gate cell stay black boxes
set blackboxes {}
foreach master {fakeram7_64x256 fakeram_256x64 ICGx1_ASAP7_75t_L} {
  lappend blackboxes --blackboxed-module $master
}
read_slang --top tnr {*}$blackboxes {*}$::env(SCAN_RTL) {*}$::env(SCAN_MODELS)
setattr -unset init
hierarchy -check -top tnr

yosys proc
flatten
opt_clean
write_json $::env(SCAN_RTL_JSON)
