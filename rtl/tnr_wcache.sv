module tnr_wcache (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic [8:0]        cfg_pic_w,

  input  logic [1:0]        wr_valid,
  input  logic [1:0][2:0]   wr_bank,
  input  logic [1:0][7:0]   wr_addr,
  input  logic [1:0][39:0]  wr_data,
  output logic [1:0]        wr_stall,

  input  logic              ref_rd_valid,
  // the row selects a word by its tile row bits only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]       ref_rd_y,
  input  logic [13:0]       ref_rd_x,
  input  logic [9:0]        ref_rd_tx0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]        ref_rd_ways,
  output logic              ref_row_valid,
  output logic [179:0]      ref_row,

  output logic [7:0]        half_done,
  output logic [7:0][4:0]   half_set,
  output logic [7:0][1:0]   half_way
);

  logic [7:0]        queue_push;
  logic [7:0]        queue_pop;
  logic [7:0]        head_valid;
  logic [7:0][7:0]   head_addr;
  logic [7:0][39:0]  head_data;
  logic [7:0]        full_next;

  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [7:0][63:0]  bank_read_data;

  logic [7:0]        read_enable_q;
  logic [7:0][7:0]   read_address_q;
  logic [7:0]        read_enable_d;
  logic [7:0][7:0]   read_address_d;

  logic [1:0]        wr_stall_q;
  logic [7:0]        half_done_q;
  logic [7:0][4:0]   half_set_q;
  logic [7:0][1:0]   half_way_q;

  // write queues, decoder d owns the banks with bank[1] = d
  for (genvar b = 0; b < 8; b++) begin : g_queue
    localparam int Owner = (b >> 1) & 1;

    // a word offered during a stall stays with the decoder
    assign queue_push[b] = wr_valid[Owner] && !wr_stall_q[Owner] && (wr_bank[Owner] == b[2:0]);
    assign queue_pop[b] = !read_enable_q[b];

    tnr_wcache_queue u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .flush     (pass_start),
      .push      (queue_push[b]),
      .push_addr (wr_addr[Owner]),
      .push_data (wr_data[Owner]),
      .pop       (queue_pop[b]),
      .head_valid(head_valid[b]),
      .head_addr (head_addr[b]),
      .head_data (head_data[b]),
      .full_next (full_next[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_stall_q <= 2'b00;
    end else begin
      wr_stall_q[0] <= full_next[0] || full_next[1] || full_next[4] || full_next[5];
      wr_stall_q[1] <= full_next[2] || full_next[3] || full_next[6] || full_next[7];
    end
  end

  assign wr_stall = wr_stall_q;

  // banks, a read wins over the queued write
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_enable[b] = read_enable_q[b] || head_valid[b];
    assign bank_write[b] = !read_enable_q[b];
    assign bank_address[b] = read_enable_q[b] ? read_address_q[b] : head_addr[b];

    tnr_sram_256x64 u_bank (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .address   (bank_address[b]),
      .write_data({24'd0, head_data[b]}),
      .read_data (bank_read_data[b])
    );
  end

  // tile halves done when row 7 reaches the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      half_done_q <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        half_done_q[b] <= head_valid[b] && !read_enable_q[b] && (head_addr[b][2:0] == 3'd7);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      half_set_q[b] <= {head_addr[b][7:5], b[2:1]};
      half_way_q[b] <= head_addr[b][4:3];
    end
  end

  assign half_done = half_done_q;
  assign half_set = half_set_q;
  assign half_way = half_way_q;

  // read request
  // the column range is -65 to 8222, so a value above 8191 arrives wrapped and is taken back here
  logic signed [14:0] column;
  logic signed [12:0] first_word_raw;
  logic [10:0]        last_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]        first_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] right_room;
  logic [17:0]        left_edge;
  logic [17:0]        right_edge;

  assign column = {ref_rd_x[13] && (ref_rd_x[12:7] == 6'h3f), ref_rd_x};
  assign first_word_raw = column[14:2];
  assign last_word = {cfg_pic_w, 2'b00} - 11'd1;
  assign right_room = $signed({2'b00, cfg_pic_w, 4'h0}) - 15'sd1 - column;

  always_comb begin
    if (first_word_raw < 0) begin
      first_word = 11'd0;
    end else if (first_word_raw > $signed({2'b00, last_word})) begin
      first_word = last_word;
    end else begin
      first_word = first_word_raw[10:0];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      logic       wrap;
      logic [1:0] footprint_column;
      logic [1:0] way;

      offset = 3'(b) - first_word[2:0];
      wrap = (3'(b) < first_word[2:0]);
      footprint_column = 2'(b >> 1) - ref_rd_tx0[1:0];
      case (footprint_column)
        2'd0: way = ref_rd_ways[1:0];
        2'd1: way = ref_rd_ways[3:2];
        2'd2: way = ref_rd_ways[5:4];
        default: way = ref_rd_ways[7:6];
      endcase
      read_enable_d[b] = ref_rd_valid && (offset < 3'd6);
      read_address_d[b] = {ref_rd_y[4:3], first_word[3] ^ wrap, way, ref_rd_y[2:0]};
    end
  end

  always_comb begin
    for (int j = 0; j < 18; j++) begin
      left_edge[j] = (column < -$signed(15'(j)));
      right_edge[j] = (right_room < $signed(15'(j)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 8'd0;
    end else begin
      read_enable_q <= read_enable_d;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address_d;
  end

  // aligner pipeline, request, bank read, bank word register, row register
  logic [3:0]        row_valid_q;
  logic [2:0][4:0]   shift_q;
  logic [2:0][17:0]  left_q;
  logic [2:0][17:0]  right_q;
  logic [2:0]        edge_bank_q;
  logic [7:0][39:0]  word_q;
  logic [179:0]      row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 4'd0;
    end else begin
      row_valid_q <= {row_valid_q[2:0], ref_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= {shift_q[1:0], column[4:0]};
    left_q <= {left_q[1:0], left_edge};
    right_q <= {right_q[1:0], right_edge};
    edge_bank_q <= {edge_bank_q[1:0], !cfg_pic_w[0]};
  end

  // bank outputs registered before the rotator
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      word_q[b] <= bank_read_data[b][39:0];
    end
  end

  logic [31:0][9:0] rotate [6];
  logic [9:0]       left_sample;
  logic [9:0]       right_sample;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotate[0][i] = word_q[i >> 2][10 * (i & 3) +: 10];
    end
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 32; i++) begin
        rotate[k + 1][i] = shift_q[2][k] ? rotate[k][(i + (1 << k)) & 31] : rotate[k][i];
      end
    end
  end

  assign left_sample = word_q[0][9:0];
  assign right_sample = edge_bank_q[2] ? word_q[7][39:30] : word_q[3][39:30];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 18; j++) begin
      if (left_q[2][j]) begin
        row_q[10 * j +: 10] <= left_sample;
      end else if (right_q[2][j]) begin
        row_q[10 * j +: 10] <= right_sample;
      end else begin
        row_q[10 * j +: 10] <= rotate[5][j];
      end
    end
  end

  assign ref_row_valid = row_valid_q[3];
  assign ref_row = row_q;

endmodule
