source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

load_design 2_floorplan
set_parasitics
set block [ord::get_db_block]

# scan flops
# every DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en and SI on its own D until the
# chains are stitched, so placed timing sees the scan flop's setup and load
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm QN] connect $output
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

read_constraints func
check_constraints func

# global placement, first for the pins, then driven by timing
set density 0.60
global_placement -skip_io -density $density
source $flow_dir/pins.tcl
global_placement -timing_driven -routability_driven -density $density
# the timing-driven passes keep their buffers, which join the grid here
global_connect

check_macros
check_supplies 0
write_db $build_dir/3_gpl.odb
