[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at placement and the chains are stitched after it, so the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted at its pin and released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan_mode each synchronized reset comes from its pin through a multiplexer, and the tester holds it inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.launch_q*", "u_cfg_port.core_idle_q*", "u_regs.irq_q*"]
reason = "register port request, the core's idle answer that acknowledges it, and the interrupt, each a single registered bit"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write_hold_q*", "u_cfg_port.addr_hold_q*", "u_cfg_port.wdata_hold_q*", "u_cfg_port.core_rdata_q*"]
reason = "held under the four-phase handshake: the core samples the request fields only after the synchronized request, and the register port loads read data only after the synchronized idle answer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk to core_clk flops, open while cfg_clk is low"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_araddr[6]", "axi_arlen", "axi_arsize", "axi_arburst", "out_tdata[10]", "out_tdata[11]",
         "out_tdata[12]", "out_tdata[13]", "out_tdata[14]", "out_tdata[15]", "out_tdata[26]", "out_tdata[27]",
         "out_tdata[28]", "out_tdata[29]", "out_tdata[30]", "out_tdata[31]", "out_tdata[42]", "out_tdata[43]",
         "out_tdata[44]", "out_tdata[45]", "out_tdata[46]", "out_tdata[47]", "out_tdata[58]", "out_tdata[59]",
         "out_tdata[60]", "out_tdata[61]", "out_tdata[62]", "out_tdata[63]"]
reason = "every read is one INCR burst of four 32-byte beats from a 128-byte aligned tile slot, so the low seven address bits, ARLEN, ARSIZE and ARBURST are fixed; the upper six bits of each 16-bit output sample field are zero"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "cfg_addr[0]", "cfg_addr[1]", "cur_tdata[10]", "cur_tdata[11]", "cur_tdata[12]",
         "cur_tdata[13]", "cur_tdata[14]", "cur_tdata[15]", "cur_tdata[26]", "cur_tdata[27]", "cur_tdata[28]",
         "cur_tdata[29]", "cur_tdata[30]", "cur_tdata[31]", "cur_tdata[42]", "cur_tdata[43]", "cur_tdata[44]",
         "cur_tdata[45]", "cur_tdata[46]", "cur_tdata[47]", "cur_tdata[58]", "cur_tdata[59]", "cur_tdata[60]",
         "cur_tdata[61]", "cur_tdata[62]", "cur_tdata[63]"]
reason = "read beats are counted per ARID, and a count is cleared only by a core reset, which the read port's partner shares, or by a pass start, which comes only after the previous pass has seen the last beat of every burst, so RLAST carries nothing new; registers are 32-bit words, so the two low address bits are not decoded; the upper six bits of each 16-bit current sample field are ignored"
