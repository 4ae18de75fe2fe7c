`timescale 1ns / 1ps

// Icarus does not elaborate the RTL (variable indices into packed arrays of vectors, unpacked array
// assignments), so this bench runs on Yosys's reading of it: read_slang, proc and flatten, with no
// optimization. The macros and the clock gate cell stay black boxes and are simulated from their models.
module reset_tb;

  localparam real CORE_HALF = 0.5;
  localparam real CFG_HALF = 2.0;
  localparam real CFG_PHASE = 0.3;
  localparam real RESET_END = 20.2;
  localparam real CHECK_START = 16.0;
  localparam int CHECK_CYCLES = 60;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  // inputs held idle: no request, no response, no stream, sinks ready, no test
  logic         axi_arready = 1'b1;
  logic         axi_rvalid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         mv_valid = 1'b0;
  logic [6:0]   mv_x = '0;
  logic [6:0]   mv_y = '0;
  logic         cur_tvalid = 1'b0;
  logic [63:0]  cur_tdata = '0;
  logic         cur_tlast = 1'b0;
  logic         out_tready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rready;
  logic         mv_ready;
  logic         cur_tready;
  logic         out_tvalid;
  logic [63:0]  out_tdata;
  logic         out_tlast;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;
  logic [15:0]  scan_out;

  tnr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arid   (axi_arid),
    .axi_arlen  (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rid    (axi_rid),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast),
    .mv_valid   (mv_valid),
    .mv_ready   (mv_ready),
    .mv_x       (mv_x),
    .mv_y       (mv_y),
    .cur_tvalid (cur_tvalid),
    .cur_tready (cur_tready),
    .cur_tdata  (cur_tdata),
    .cur_tlast  (cur_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, with the cfg_clk edges kept off the core_clk edges and the samples
  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_HALF) cfg_clk = !cfg_clk;
  end

  // Both resets fall at time zero, before any clock edge, so the synchronizers are cleared
  // asynchronously and every clock gate is forced open before it first passes an edge. They are held
  // for five cfg_clk cycles and released off every clock edge.
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_END);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  int failures = 0;
  int samples = 0;
  int failing_samples = 0;
  bit printing = 1'b1;

  task automatic report(input string message, inout int count);
    count++;
    if (printing) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic report_unknown(input string name, inout int count);
    report({"unknown ", name}, count);
  endtask

  `include "reset_flops.svh"

  // Data outputs are left out because a partner reads them only with their qualifier high, and their
  // registers have no reset: axi_araddr and axi_arid with axi_arvalid, out_tdata and out_tlast with
  // out_tvalid, cfg_rdata with cfg_ack. Each is checked in every sample in which its qualifier is high.
  // axi_arlen, axi_arsize and axi_arburst are constants, so they are held to the control rule.
  task automatic check_outputs(inout int count);
    if ($isunknown(axi_arvalid)) report_unknown("axi_arvalid", count);
    if ($isunknown(axi_arlen)) report_unknown("axi_arlen", count);
    if ($isunknown(axi_arsize)) report_unknown("axi_arsize", count);
    if ($isunknown(axi_arburst)) report_unknown("axi_arburst", count);
    if ($isunknown(axi_rready)) report_unknown("axi_rready", count);
    if ($isunknown(mv_ready)) report_unknown("mv_ready", count);
    if ($isunknown(cur_tready)) report_unknown("cur_tready", count);
    if ($isunknown(out_tvalid)) report_unknown("out_tvalid", count);
    if ($isunknown(cfg_ack)) report_unknown("cfg_ack", count);
    if ($isunknown(cfg_irq)) report_unknown("cfg_irq", count);
    if ($isunknown(scan_out)) report_unknown("scan_out", count);
    if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arid})) report_unknown("axi_araddr or axi_arid", count);
    if (out_tvalid === 1'b1 && $isunknown({out_tdata, out_tlast})) report_unknown("out_tdata or out_tlast", count);
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) report_unknown("cfg_rdata", count);
  endtask

  // Every ready and valid is low in reset, and with no pass, request or status after it, except
  // axi_rready, which rises once the R skid buffer leaves reset.
  task automatic check_idle(input bit in_reset, inout int count);
    if (axi_arvalid !== 1'b0) report("axi_arvalid not low", count);
    if (in_reset && axi_rready !== 1'b0) report("axi_rready not low in reset", count);
    if (mv_ready !== 1'b0) report("mv_ready not low", count);
    if (cur_tready !== 1'b0) report("cur_tready not low", count);
    if (out_tvalid !== 1'b0) report("out_tvalid not low", count);
    if (cfg_ack !== 1'b0) report("cfg_ack not low", count);
    if (cfg_irq !== 1'b0) report("cfg_irq not low", count);
  endtask

  // Icarus takes a rising edge from 0 to X as a clock edge, so a flop behind a clock gate with an
  // unknown enable still takes its reset value. An unknown gated clock at any time is a failure
  // instead, because that group may miss the reset in silicon.
  int gate_failures = 0;

  always @(gated_clocks) begin
    if ($isunknown(gated_clocks)) begin
      check_gated_clocks(gate_failures);
      printing = 1'b0;
    end
  end

  // samples on core_clk falling edges, from the fourth cfg_clk edge in reset to 60 cycles after release
  initial begin
    int earlier;
    #(CHECK_START - CORE_HALF / 2);
    while ($realtime < RESET_END + CHECK_CYCLES) begin
      @(negedge core_clk);
      earlier = failures;
      check_outputs(failures);
      check_idle($realtime < RESET_END, failures);
      check_reset_flops(failures);
      samples++;
      if (failures != earlier) begin
        failing_samples++;
        printing = 1'b0;
      end
    end

    if (failures == 0 && gate_failures == 0) begin
      $display("RESET-X PASS: %0d samples from %0.1f ns, 11 control outputs known and idle, %0d reset flop bits known, %0d gated clocks never unknown",
               samples, CHECK_START, RESET_FLOP_BITS, GATE_COUNT);
    end else begin
      $display("RESET-X FAIL: %0d unknown or wrong values in %0d of %0d samples, %0d unknown gated clock events",
               failures, failing_samples, samples, gate_failures);
      $fatal(1, "unknown values after reset");
    end
    $finish;
  end

endmodule
