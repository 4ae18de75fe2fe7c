module tnr_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  // the byte offset within a register is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  // register port side
  logic        req_q;
  logic        launch_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        write_hold_q;
  logic [5:0]  addr_hold_q;
  logic [31:0] wdata_hold_q;
  logic        core_idle_sync;
  logic        launch;
  logic        hold_clk;
  logic        rdata_clk;
  logic        answer;
  logic        core_req_sync;
  logic        core_idle_q;
  logic        core_access;
  logic        core_rdata_clk;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  // a new access waits until the core has dropped its previous acknowledge
  assign launch = req_q && !ack_q && !launch_q && core_idle_sync;
  assign answer = launch_q && !core_idle_sync;

  // held under the handshake without reset, so a reset of either side cannot change them while the
  // other side samples them; their gates are not forced open in reset for the same reason
  tnr_clock_gate u_gate_hold (
    .clk       (cfg_clk),
    .enable    (launch),
    .force_open(1'b0),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold_q <= cfg_write;
    addr_hold_q <= cfg_addr[7:2];
    wdata_hold_q <= cfg_wdata;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      launch_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (launch) begin
        launch_q <= 1'b1;
      end else if (answer) begin
        launch_q <= 1'b0;
      end
      if (answer) begin
        ack_q <= 1'b1;
      end else if (!req_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  // read data is loaded with the acknowledge and cleared as it falls
  logic rdata_load;
  logic [31:0] core_rdata_q;

  assign rdata_load = answer || (ack_q && !req_q);

  tnr_clock_gate u_gate_rdata (
    .clk       (cfg_clk),
    .enable    (rdata_load),
    .force_open(cfg_rst),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst || !answer || write_hold_q) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= core_rdata_q;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

  tnr_sync u_sync_idle (
    .clk     (cfg_clk),
    .rst     (cfg_rst),
    .async_in(core_idle_q),
    .sync_out(core_idle_sync)
  );

  tnr_sync u_sync_irq (
    .clk     (cfg_clk),
    .rst     (cfg_rst),
    .async_in(irq),
    .sync_out(cfg_irq)
  );

  // core side
  tnr_sync u_sync_req (
    .clk     (clk),
    .rst     (rst),
    .async_in(launch_q),
    .sync_out(core_req_sync)
  );

  assign core_access = core_req_sync && core_idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle_q <= 1'b1;
    end else if (core_access) begin
      core_idle_q <= 1'b0;
    end else if (!core_req_sync) begin
      core_idle_q <= 1'b1;
    end
  end

  tnr_clock_gate u_gate_core_rdata (
    .clk       (clk),
    .enable    (core_access),
    .force_open(1'b0),
    .scan_en   (scan_en),
    .gated_clk (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata_q <= access_rdata;
  end

  assign access_valid = core_access;
  assign access_write = write_hold_q;
  assign access_addr = addr_hold_q;
  assign access_wdata = wdata_hold_q;

endmodule
