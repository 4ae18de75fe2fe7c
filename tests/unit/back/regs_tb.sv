`timescale 1ns / 1ps

module regs_tb;

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst;
  logic core_rst;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;

  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        irq;

  logic        frame_error;
  logic        event_at_access = 1'b0;
  logic        block_done = 1'b0;
  logic        fetch_idle = 1'b1;
  logic        out_idle = 1'b1;
  logic        pass_start;
  logic        pass_abort;
  logic        pass_busy;
  logic        pass_draining;
  logic [8:0]  cfg_pic_w;
  logic [8:0]  cfg_pic_h;
  logic [8:0]  cfg_rect_x;
  logic [8:0]  cfg_rect_y;
  logic [8:0]  cfg_rect_w;
  logic [8:0]  cfg_rect_h;
  logic [39:7] cfg_ref_base;
  logic [10:0] cfg_ref_stride;
  logic        cfg_chroma;
  logic [3:0]  cfg_sad_shift;
  logic [111:0] cfg_weight;

  always #2 cfg_clk = !cfg_clk;
  always #0.5 core_clk = !core_clk;

  tnr_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .scan_mode(1'b0),
    .rst      (core_rst)
  );

  tnr_reset_sync u_cfg_rst (
    .clk      (cfg_clk),
    .rst_n_pin(cfg_rst_n),
    .scan_mode(1'b0),
    .rst      (cfg_rst)
  );

  tnr_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst     (cfg_rst),
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (1'b0),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_irq     (cfg_irq),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .irq         (irq)
  );

  // a frame error in the very cycle of a status write, to check that the event wins
  assign frame_error = event_at_access && access_valid;

  tnr_regs u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (1'b0),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .irq           (irq),
    .frame_error   (frame_error),
    .width_error   (2'b00),
    .overrun_error (2'b00),
    .axi_error     (1'b0),
    .block_done    (block_done),
    .fetch_idle    (fetch_idle),
    .out_idle      (out_idle),
    .pass_start    (pass_start),
    .pass_abort    (pass_abort),
    .pass_busy     (pass_busy),
    .pass_draining (pass_draining),
    .cfg_pic_w     (cfg_pic_w),
    .cfg_pic_h     (cfg_pic_h),
    .cfg_rect_x    (cfg_rect_x),
    .cfg_rect_y    (cfg_rect_y),
    .cfg_rect_w    (cfg_rect_w),
    .cfg_rect_h    (cfg_rect_h),
    .cfg_ref_base  (cfg_ref_base),
    .cfg_ref_stride(cfg_ref_stride),
    .cfg_chroma    (cfg_chroma),
    .cfg_sad_shift (cfg_sad_shift),
    .cfg_weight    (cfg_weight)
  );

  int errors = 0;
  int checks = 0;
  int starts = 0;
  int aborts = 0;

  always @(posedge core_clk) begin
    if (pass_start) begin
      starts++;
    end
    if (pass_abort) begin
      aborts++;
    end
  end

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("regs: %s: got %08h, expected %08h", what, got, want);
      errors++;
    end
  endtask

  // four-phase access on cfg_clk
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 200);
    if (!cfg_ack) begin
      $display("regs: no acknowledge for address %02h", addr);
      errors++;
    end
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_write <= 1'b0;
    cfg_addr <= 8'hxx;
    cfg_wdata <= 32'hxxxx_xxxx;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 200);
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
    check($sformatf("write data return at %02h", addr), rdata, 32'd0);
  endtask

  task automatic read_check(logic [7:0] addr, logic [31:0] want);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    check($sformatf("read %02h", addr), rdata, want);
  endtask

  task automatic pulse_block_done();
    @(posedge core_clk);
    block_done <= 1'b1;
    @(posedge core_clk);
    block_done <= 1'b0;
  endtask

  task automatic release_resets();
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
  endtask

  initial begin
    logic [31:0] rdata;

    // watchdog
    fork
      begin
        #200us;
        $display("regs: watchdog expired");
        $display("TEST FAIL");
        $finish;
      end
    join_none

    repeat (3) @(posedge cfg_clk);
    release_resets();

    // identification and reset values
    read_check(8'h00, 32'h544E_5201);
    read_check(8'h03, 32'h544E_5201);
    read_check(8'h04, 32'd0);
    read_check(8'h08, 32'd0);
    read_check(8'h14, 32'd0);
    read_check(8'h40, 32'd0);

    // register map
    write_reg(8'h10, 32'hFFFF_FFFF);
    read_check(8'h10, 32'h0000_00F1);
    write_reg(8'h14, 32'hFFFF_FFFF);
    read_check(8'h14, 32'h01FF_01FF);
    write_reg(8'h18, 32'h0123_0045);
    read_check(8'h18, 32'h0123_0045);
    write_reg(8'h1C, 32'h0002_0003);
    read_check(8'h1C, 32'h0002_0003);
    write_reg(8'h20, 32'hFFFF_FFFF);
    read_check(8'h20, 32'hFFFF_FF80);
    write_reg(8'h24, 32'h1234_56AB);
    read_check(8'h24, 32'h0000_00AB);
    write_reg(8'h28, 32'hFFFF_FFFF);
    read_check(8'h28, 32'h0000_07FF);
    write_reg(8'h0C, 32'hFFFF_FFFF);
    read_check(8'h0C, 32'h0000_00FE);
    write_reg(8'h0C, 32'd0);
    check("reference base", {24'd0, cfg_ref_base[39:32]}, 32'hAB);
    check("rectangle width", {23'd0, cfg_rect_w}, 32'd3);
    check("rectangle height", {23'd0, cfg_rect_h}, 32'd2);

    // unlisted addresses
    write_reg(8'h2C, 32'hFFFF_FFFF);
    read_check(8'h2C, 32'd0);
    write_reg(8'h80, 32'hFFFF_FFFF);
    read_check(8'h80, 32'd0);
    read_check(8'hFC, 32'd0);
    read_check(8'h40, 32'd0);

    // weight clamp
    write_reg(8'h40, 32'd64);
    read_check(8'h40, 32'd64);
    write_reg(8'h44, 32'd65);
    read_check(8'h44, 32'd64);
    write_reg(8'h48, 32'h7F);
    read_check(8'h48, 32'd64);
    write_reg(8'h4C, 32'h85);
    read_check(8'h4C, 32'd5);
    write_reg(8'h7C, 32'd63);
    read_check(8'h7C, 32'd63);
    check("weight table", {25'd0, cfg_weight[7*15 +: 7]}, 32'd63);
    check("weight table", {25'd0, cfg_weight[7*3 +: 7]}, 32'd5);

    // a pass of 3 x 2 blocks, with writes while busy dropped
    write_reg(8'h04, 32'h1);
    check("start pulses", starts, 1);
    read_check(8'h08, 32'h1);
    write_reg(8'h10, 32'h1);
    read_check(8'h10, 32'h0000_00F1);
    read_check(8'h08, 32'h81);
    write_reg(8'h08, 32'h80);
    read_check(8'h08, 32'h1);
    write_reg(8'h04, 32'h1);
    read_check(8'h08, 32'h81);
    check("start pulses", starts, 1);
    write_reg(8'h50, 32'd9);
    read_check(8'h50, 32'd0);
    write_reg(8'h08, 32'hFF);
    repeat (5) pulse_block_done();
    read_check(8'h08, 32'h1);
    pulse_block_done();
    repeat (3) @(posedge core_clk);
    read_check(8'h08, 32'h2);

    // event in the same cycle as its clear stays set
    event_at_access = 1'b1;
    write_reg(8'h08, 32'h08);
    event_at_access = 1'b0;
    read_check(8'h08, 32'h0A);
    write_reg(8'h08, 32'hFE);
    read_check(8'h08, 32'h00);

    // abort while busy, and the end waits for the idle reports
    write_reg(8'h04, 32'h3);
    check("start with abort while idle", aborts, 0);
    read_check(8'h08, 32'h1);
    fetch_idle = 1'b0;
    write_reg(8'h04, 32'h2);
    check("abort pulses", aborts, 1);
    repeat (40) @(posedge core_clk);
    check("draining", {31'd0, pass_draining}, 32'd1);
    read_check(8'h08, 32'h1);
    fetch_idle = 1'b1;
    repeat (4) @(posedge core_clk);
    read_check(8'h08, 32'h4);
    write_reg(8'h04, 32'h2);
    check("abort while idle", aborts, 1);

    // interrupt follows sticky bits and their enables
    check("interrupt idle", {31'd0, cfg_irq}, 32'd0);
    write_reg(8'h0C, 32'h04);
    repeat (6) @(posedge cfg_clk);
    check("interrupt on aborted", {31'd0, cfg_irq}, 32'd1);
    write_reg(8'h08, 32'h04);
    repeat (6) @(posedge cfg_clk);
    check("interrupt cleared", {31'd0, cfg_irq}, 32'd0);
    write_reg(8'h0C, 32'h00);

    // an empty rectangle ends at once
    write_reg(8'h1C, 32'h0002_0000);
    write_reg(8'h04, 32'h1);
    read_check(8'h08, 32'h2);
    write_reg(8'h08, 32'hFE);

    // core reset alone: an access in progress completes on reset values
    write_reg(8'h14, 32'h0005_0007);
    fork
      begin
        @(posedge access_valid);
        #0.2 core_rst_n = 1'b0;
        #20 core_rst_n = 1'b1;
      end
    join_none
    access(1'b0, 8'h14, 32'd0, rdata);
    // the read is either taken before the reset or repeated after it
    checks++;
    if (rdata !== 32'h0005_0007 && rdata !== 32'd0) begin
      $display("regs: read across core reset gave %08h", rdata);
      errors++;
    end
    read_check(8'h14, 32'd0);

    // a write waiting on the core while it is held in reset
    core_rst_n = 1'b0;
    fork
      begin
        #60 core_rst_n = 1'b1;
      end
    join_none
    write_reg(8'h14, 32'h0009_000A);
    read_check(8'h14, 32'h0009_000A);

    // the first access after the core reset ends
    core_rst_n = 1'b0;
    #10 core_rst_n = 1'b1;
    read_check(8'h14, 32'd0);

    // read data held through a core reset after the core has answered
    fork
      begin
        @(negedge u_cfg_port.core_idle_q);
        #1.2 core_rst_n = 1'b0;
        #30 core_rst_n = 1'b1;
      end
    join_none
    read_check(8'h00, 32'h544E_5201);
    repeat (20) @(posedge cfg_clk);

    // cfg reset alone: the core keeps its registers
    write_reg(8'h28, 32'h155);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= 8'h28;
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req <= 1'b0;
    repeat (2) @(posedge cfg_clk);
    check("ack in cfg reset", {31'd0, cfg_ack}, 32'd0);
    check("interrupt in cfg reset", {31'd0, cfg_irq}, 32'd0);
    cfg_rst_n = 1'b1;
    read_check(8'h28, 32'h155);

    // cfg reset in the middle of a write that the core has taken
    fork
      begin
        @(posedge access_valid);
        #2 cfg_rst_n = 1'b0;
      end
    join_none
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= 8'h28;
    cfg_wdata <= 32'h2AA;
    wait (!cfg_rst_n);
    cfg_req <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    read_check(8'h28, 32'h2AA);

    $display("regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
