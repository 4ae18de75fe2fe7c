# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test control held inactive in the functional mode
set_case_analysis 0 [get_ports scan_mode]
# scan enable held low, so every scan flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tnr_common.sdc]

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4 read port
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 550 $axi_in
set_input_delay {*}$core_outside -min 0 $axi_in
set_output_delay {*}$core_outside -max 550 $axi_out
set_output_delay {*}$core_outside -min 0 $axi_out

# vector link and current stream
set west_in [get_ports {mv_* cur_*} -filter "direction == input"]
set west_out [get_ports {mv_* cur_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $west_in
set_input_delay {*}$core_outside -min 0 $west_in
set_output_delay {*}$core_outside -max 400 $west_out
set_output_delay {*}$core_outside -min 0 $west_out

# output stream
set east_in [get_ports out_* -filter "direction == input"]
set east_out [get_ports out_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 350 $east_in
set_input_delay {*}$core_outside -min 0 $east_in
set_output_delay {*}$core_outside -max 350 $east_out
set_output_delay {*}$core_outside -min 0 $east_out

# scan ports, idle in this mode
set scan_inputs [get_ports scan_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# register port
set cfg_in [get_ports cfg_* -filter "direction == input && name != cfg_clk"]
set cfg_out [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 1600 $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set_output_delay {*}$cfg_outside -max 1600 $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

# core reset, with the register port reset among the ports above
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
# the reset is asserted asynchronously and released through a two-stage synchronizer, so the pin need
# only reach the synchronizer within one period, and its release has no removal check
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers -async_pins]
# removal is left to the synchronizer, see the bound above
set_false_path -hold -from [get_ports core_rst_n]
# the register port reset is handled alike, bounded to one period of its own clock
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [all_registers -async_pins]
# removal is left to the synchronizer, see the bound above
set_false_path -hold -from [get_ports cfg_rst_n]

# register port crossings
# address, write data and read data are held under a request and an acknowledge that each pass two
# synchronizer stages, so a crossing must only settle within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# held data is sampled two edges after it settles, so there is no hold check across the handshake
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# read data and the acknowledge back to the register port, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# no hold check on the way back either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
