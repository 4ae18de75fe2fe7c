`timescale 1ns / 1ps

module scan_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam real SETTLE = 1.0;
  localparam real SAMPLE = 3.0;
  localparam real HALF = 5.0;

  // both clocks come from the tester clock, in phase
  logic tester_clk = 1'b0;
  logic core_clk;
  logic cfg_clk;

  assign core_clk = tester_clk;
  assign cfg_clk = tester_clk;

  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;

  // functional inputs held idle
  logic         axi_arready = 1'b0;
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
  logic         out_tready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;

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

  // one line a tester cycle: {scan_en, core_rst_n, cfg_rst_n, scan_in}
  logic [18:0] vectors [MAX_CYCLES];
  string vector_file;
  string result_file;
  int cycles;
  int results;

  // Inputs change a little after the falling edge, so the lockup latch and the clock gate latches,
  // which open on that edge, see them settle in the low phase. scan_out is written just before the
  // rising edge, and the script that wrote the vectors compares it, because it knows the chains.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("results=%s", result_file)) begin
      $fatal(1, "no +results= file");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "+cycles= missing or out of range");
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    results = $fopen(result_file, "w");
    if (results == 0) begin
      $fatal(1, "cannot write %s", result_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SETTLE);
      {scan_en, core_rst_n, cfg_rst_n, scan_in} = vectors[cycle];
      #(SAMPLE);
      $fwrite(results, "%h\n", scan_out);
      #(HALF - SETTLE - SAMPLE);
      tester_clk = 1'b1;
      #(HALF);
      tester_clk = 1'b0;
    end

    $fwrite(results, "done %0d\n", cycles);
    $fclose(results);
    $finish;
  end

endmodule
