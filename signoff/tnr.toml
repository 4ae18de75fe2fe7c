include = "signoff/tnr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]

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
