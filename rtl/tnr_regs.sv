module tnr_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [5:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,
  output logic         irq,

  input  logic         frame_error,
  input  logic [1:0]   width_error,
  input  logic [1:0]   overrun_error,
  input  logic         axi_error,
  input  logic         block_done,
  input  logic         fetch_idle,
  input  logic         out_idle,

  output logic         pass_start,
  output logic         pass_abort,
  output logic         pass_busy,
  output logic         pass_draining,

  output logic [8:0]   cfg_pic_w,
  output logic [8:0]   cfg_pic_h,
  output logic [8:0]   cfg_rect_x,
  output logic [8:0]   cfg_rect_y,
  output logic [8:0]   cfg_rect_w,
  output logic [8:0]   cfg_rect_h,
  output logic [39:7]  cfg_ref_base,
  output logic [10:0]  cfg_ref_stride,
  output logic         cfg_chroma,
  output logic [3:0]   cfg_sad_shift,
  output logic [111:0] cfg_weight
);

  localparam logic [31:0] ID_VALUE = 32'h544E_5201;

  localparam logic [5:0] ADDR_ID = 6'd0;
  localparam logic [5:0] ADDR_CTRL = 6'd1;
  localparam logic [5:0] ADDR_STATUS = 6'd2;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'd3;
  localparam logic [5:0] ADDR_MODE = 6'd4;
  localparam logic [5:0] ADDR_PIC_SIZE = 6'd5;
  localparam logic [5:0] ADDR_RECT_ORIGIN = 6'd6;
  localparam logic [5:0] ADDR_RECT_SIZE = 6'd7;
  localparam logic [5:0] ADDR_REF_BASE_LO = 6'd8;
  localparam logic [5:0] ADDR_REF_BASE_HI = 6'd9;
  localparam logic [5:0] ADDR_REF_STRIDE = 6'd10;

  logic busy_q;
  logic draining_q;
  logic start_q;
  logic abort_q;
  logic irq_q;
  logic [7:1] sticky_q;
  logic [7:1] irq_enable_q;

  // write decode
  logic write;
  logic write_ctrl;
  logic write_status;
  logic write_config;
  logic config_open;
  logic [63:0] select;

  always_comb begin
    write = access_valid && access_write;
    for (int a = 0; a < 64; a++) begin
      select[a] = write && (access_addr == 6'(a));
    end
    write_ctrl = select[ADDR_CTRL];
    write_status = select[ADDR_STATUS];
    write_config = write && ((access_addr >= ADDR_MODE && access_addr <= ADDR_REF_STRIDE) || access_addr[5:4] == 2'b01);
    config_open = !busy_q;
  end

  // configuration registers, written only while idle
  logic       mode_chroma_q;
  logic [3:0] mode_shift_q;

  logic       mode_clk;
  logic       irq_enable_clk;

  tnr_clock_gate u_gate_mode (
    .clk       (clk),
    .enable    (select[ADDR_MODE] && config_open),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (mode_clk)
  );

  tnr_clock_gate u_gate_irq_enable (
    .clk       (clk),
    .enable    (select[ADDR_IRQ_ENABLE]),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (rst) begin
      mode_chroma_q <= 1'b0;
      mode_shift_q <= 4'd0;
    end else begin
      mode_chroma_q <= access_wdata[0];
      mode_shift_q <= access_wdata[7:4];
    end
  end

  always_ff @(posedge irq_enable_clk) begin
    if (rst) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= access_wdata[7:1];
    end
  end

  logic [17:0] pic_size_q;
  logic [17:0] rect_origin_q;
  logic [17:0] rect_size_q;
  logic [24:0] ref_base_lo_q;
  logic [7:0]  ref_base_hi_q;
  logic [10:0] ref_stride_q;
  logic        pic_size_clk;
  logic        rect_origin_clk;
  logic        rect_size_clk;
  logic        ref_base_lo_clk;
  logic        ref_base_hi_clk;
  logic        ref_stride_clk;

  tnr_clock_gate u_gate_pic_size (
    .clk       (clk),
    .enable    (select[ADDR_PIC_SIZE] && config_open),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (pic_size_clk)
  );

  always_ff @(posedge pic_size_clk) begin
    if (rst) begin
      pic_size_q <= '0;
    end else begin
      pic_size_q <= {access_wdata[24:16], access_wdata[8:0]};
    end
  end

  tnr_clock_gate u_gate_rect_origin (
    .clk       (clk),
    .enable    (select[ADDR_RECT_ORIGIN] && config_open),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (rect_origin_clk)
  );

  always_ff @(posedge rect_origin_clk) begin
    if (rst) begin
      rect_origin_q <= '0;
    end else begin
      rect_origin_q <= {access_wdata[24:16], access_wdata[8:0]};
    end
  end

  tnr_clock_gate u_gate_rect_size (
    .clk       (clk),
    .enable    (select[ADDR_RECT_SIZE] && config_open),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (rect_size_clk)
  );

  always_ff @(posedge rect_size_clk) begin
    if (rst) begin
      rect_size_q <= '0;
    end else begin
      rect_size_q <= {access_wdata[24:16], access_wdata[8:0]};
    end
  end

  tnr_clock_gate u_gate_ref_base_lo (
    .clk       (clk),
    .enable    (select[ADDR_REF_BASE_LO] && config_open),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (ref_base_lo_clk)
  );

  always_ff @(posedge ref_base_lo_clk) begin
    if (rst) begin
      ref_base_lo_q <= '0;
    end else begin
      ref_base_lo_q <= access_wdata[31:7];
    end
  end

  tnr_clock_gate u_gate_ref_base_hi (
    .clk       (clk),
    .enable    (select[ADDR_REF_BASE_HI] && config_open),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (ref_base_hi_clk)
  );

  always_ff @(posedge ref_base_hi_clk) begin
    if (rst) begin
      ref_base_hi_q <= '0;
    end else begin
      ref_base_hi_q <= access_wdata[7:0];
    end
  end

  tnr_clock_gate u_gate_ref_stride (
    .clk       (clk),
    .enable    (select[ADDR_REF_STRIDE] && config_open),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (ref_stride_clk)
  );

  always_ff @(posedge ref_stride_clk) begin
    if (rst) begin
      ref_stride_q <= '0;
    end else begin
      ref_stride_q <= access_wdata[10:0];
    end
  end

  // weight table, clamped to 64 on write
  logic [6:0] weight_q [16];
  logic [6:0] weight_written;

  assign weight_written = (access_wdata[6:0] > 7'd64) ? 7'd64 : access_wdata[6:0];

  for (genvar w = 0; w < 16; w++) begin : g_weight
    logic weight_clk;
    logic [6:0] value_q;

    tnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (select[16 + w] && config_open),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (rst) begin
        value_q <= '0;
      end else begin
        value_q <= weight_written;
      end
    end

    assign weight_q[w] = value_q;
    assign cfg_weight[7*w +: 7] = value_q;
  end

  // pass control
  logic start_request;
  logic abort_request;
  logic dropped;
  logic [8:0] column_q;
  logic [8:0] row_q;
  logic [3:0] drain_wait_q;
  logic last_block;
  logic empty_rect;
  logic finished;
  logic drained;
  logic ending_q;
  logic block_step;
  logic drain_start;
  logic drain_step;
  logic position_clk;
  logic drain_clk;

  always_comb begin
    start_request = write_ctrl && access_wdata[0];
    abort_request = write_ctrl && access_wdata[1];
    dropped = busy_q && (start_request || write_config);
    empty_rect = (rect_size_q[8:0] == 9'd0) || (rect_size_q[17:9] == 9'd0);
    last_block = (column_q == rect_size_q[8:0] - 9'd1) && (row_q == rect_size_q[17:9] - 9'd1);
    // a pass ends once the last block is out and every read burst has ended, so that the next pass start never
    // clears the count of an open burst
    finished = busy_q && !draining_q && ((start_q && empty_rect)
                                         || ((ending_q || (block_done && last_block)) && fetch_idle && out_idle));
    drained = draining_q && (drain_wait_q == 4'd0) && fetch_idle && out_idle;
    // the branches of the control block below that move the block position and the drain count
    block_step = busy_q && !draining_q && block_done && !last_block && !abort_request;
    drain_start = busy_q && !draining_q && abort_request && !finished;
    drain_step = draining_q && (drain_wait_q != 4'd0) && !(!busy_q && start_request);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      draining_q <= 1'b0;
      start_q <= 1'b0;
      abort_q <= 1'b0;
      ending_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      ending_q <= busy_q && !draining_q && !finished && (ending_q || (block_done && last_block));
      if (!busy_q && start_request) begin
        busy_q <= 1'b1;
        start_q <= 1'b1;
      end else if (finished || drained) begin
        busy_q <= 1'b0;
        draining_q <= 1'b0;
      end else if (busy_q && !draining_q && abort_request) begin
        draining_q <= 1'b1;
        abort_q <= 1'b1;
      end
    end
  end

  tnr_clock_gate u_gate_position (
    .clk       (clk),
    .enable    ((!busy_q && start_request) || block_step),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst || (!busy_q && start_request)) begin
      column_q <= '0;
      row_q <= '0;
    end else begin
      if (column_q == rect_size_q[8:0] - 9'd1) begin
        column_q <= '0;
        row_q <= row_q + 9'd1;
      end else begin
        column_q <= column_q + 9'd1;
      end
    end
  end

  tnr_clock_gate u_gate_drain (
    .clk       (clk),
    .enable    (drain_start || drain_step),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      drain_wait_q <= '0;
    end else if (drain_start) begin
      // lane results still in flight are dropped by the output before the pass may end
      drain_wait_q <= 4'd15;
    end else begin
      drain_wait_q <= drain_wait_q - 4'd1;
    end
  end

  // sticky status, an event wins over a clear in the same cycle
  logic [7:1] events;
  logic [7:1] clear;

  always_comb begin
    events[1] = finished;
    events[2] = drained;
    events[3] = frame_error;
    events[4] = |width_error;
    events[5] = |overrun_error;
    events[6] = axi_error;
    events[7] = dropped;
    clear = write_status ? access_wdata[7:1] : 7'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_q <= '0;
      irq_q <= 1'b0;
    end else begin
      sticky_q <= (sticky_q & ~clear) | events;
      irq_q <= |(sticky_q & irq_enable_q);
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_STATUS: access_rdata = {24'd0, sticky_q, busy_q};
      ADDR_IRQ_ENABLE: access_rdata = {24'd0, irq_enable_q, 1'b0};
      ADDR_MODE: access_rdata = {24'd0, mode_shift_q, 3'd0, mode_chroma_q};
      ADDR_PIC_SIZE: access_rdata = {7'd0, pic_size_q[17:9], 7'd0, pic_size_q[8:0]};
      ADDR_RECT_ORIGIN: access_rdata = {7'd0, rect_origin_q[17:9], 7'd0, rect_origin_q[8:0]};
      ADDR_RECT_SIZE: access_rdata = {7'd0, rect_size_q[17:9], 7'd0, rect_size_q[8:0]};
      ADDR_REF_BASE_LO: access_rdata = {ref_base_lo_q, 7'd0};
      ADDR_REF_BASE_HI: access_rdata = {24'd0, ref_base_hi_q};
      ADDR_REF_STRIDE: access_rdata = {21'd0, ref_stride_q};
      default: begin
        if (access_addr[5:4] == 2'b01) begin
          access_rdata = {25'd0, weight_q[access_addr[3:0]]};
        end
      end
    endcase
  end

  assign irq = irq_q;
  assign pass_start = start_q;
  assign pass_abort = abort_q;
  assign pass_busy = busy_q;
  assign pass_draining = draining_q;
  assign cfg_pic_w = pic_size_q[8:0];
  assign cfg_pic_h = pic_size_q[17:9];
  assign cfg_rect_x = rect_origin_q[8:0];
  assign cfg_rect_y = rect_origin_q[17:9];
  assign cfg_rect_w = rect_size_q[8:0];
  assign cfg_rect_h = rect_size_q[17:9];
  assign cfg_ref_base = {ref_base_hi_q, ref_base_lo_q};
  assign cfg_ref_stride = ref_stride_q;
  assign cfg_chroma = mode_chroma_q;
  assign cfg_sad_shift = mode_shift_q;

endmodule
