source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

load_design 2_floorplan
set_parasitics
set block [ord::get_db_block]

# scan flops, see scan.tcl
source $flow_dir/scan.tcl
scan_swap
global_connect

read_constraints func
check_constraints func

# global placement, first for the pins, then driven by timing
set density 0.60
global_placement -skip_io -density $density
source $flow_dir/pins.tcl
# chains follow the first placement, and the timing-driven passes then see their wires
scan_stitch
global_connect
global_placement -timing_driven -routability_driven -density $density
# the timing-driven passes keep their buffers, which join the grid here
global_connect

check_macros
check_supplies 0
write_db $build_dir/3_gpl.odb
