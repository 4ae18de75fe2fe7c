yosys -import

set lib_dir build/unit/decoder/lib
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach name {SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  lappend logic_libs -liberty $lib_dir/asap7sc7p5t_$name.lib
}

read_liberty -lib $seq_lib
read_slang rtl/tnr_decoder.sv rtl/tnr_clock_gate.sv --top tnr_decoder
hierarchy -top tnr_decoder
synth -top tnr_decoder -flatten
yosys rename -wire -suffix _reg {t:$_*FF*}

dfflibmap -liberty $seq_lib -dont_use *ASRHQN* -dont_use *LQN* -dont_use *DFFHQx4*
abc -D 1000 -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$logic_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o build/unit/decoder/synth_stat.txt stat {*}$logic_libs -liberty $seq_lib
write_verilog -noattr build/unit/decoder/tnr_decoder.netlist.v
