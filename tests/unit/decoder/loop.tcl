read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob build/unit/decoder/lib/*.lib] {
  read_liberty $lib
}
read_verilog build/unit/decoder/tnr_decoder.netlist.v
link_design tnr_decoder

create_clock -name core_clk -period 1000 [get_ports clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *ASRHQN* DFFLQ* DHL* DLL*}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -setup_margin 200

report_checks -from [get_cells pointer_q*_reg] -to [get_cells pointer_q*_reg] -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 8 -format end -digits 1
report_checks -path_delay max -fields {fanout} -digits 1
report_tns
report_design_area
