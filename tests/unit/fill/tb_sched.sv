module tb_sched;

  localparam int Stride = 128;
  localparam logic [39:0] Base = 40'h00_8000_0000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        pass_start = 1'b0;
  logic        pass_abort = 1'b0;
  logic        pass_busy = 1'b0;
  logic        pass_draining = 1'b0;
  logic [8:0]  cfg_pic_w = 9'd4;
  logic [8:0]  cfg_pic_h = 9'd3;
  logic [8:0]  cfg_rect_x = 9'd0;
  logic [8:0]  cfg_rect_y = 9'd0;
  logic [8:0]  cfg_rect_w = 9'd4;
  logic [8:0]  cfg_rect_h = 9'd3;
  logic        cfg_chroma = 1'b0;

  logic        mv_valid = 1'b0;
  logic        mv_ready;
  logic [6:0]  mv_x = '0;
  logic [6:0]  mv_y = '0;

  logic             lookup_valid;
  logic [9:0]       lookup_tx;
  logic [9:0]       lookup_ty;
  logic             reply_valid;
  logic             reply_stall;
  logic [1:0]       reply_way;
  logic             unpin_valid;
  logic [31:0]      unpin_sets;
  logic [31:0][1:0] unpin_ways;
  logic [31:0][3:0] line_ready;

  logic        blk_valid;
  logic        blk_take = 1'b0;
  logic [8:0]  blk_x;
  logic [8:0]  blk_y;
  logic [6:0]  blk_vx;
  logic [6:0]  blk_vy;
  logic [9:0]  blk_tx0;
  logic [9:0]  blk_ty0;
  logic [31:0] blk_ways;
  logic        blk_retire = 1'b0;

  logic        fill_valid;
  logic [3:0]  fill_slot;
  logic [4:0]  fill_set;
  logic [1:0]  fill_way;
  logic [9:0]  fill_tx;
  logic [9:0]  fill_ty;
  logic [15:0] slot_free;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic [1:0]        tile_valid;
  logic [1:0]        tile_ready;
  logic [1:0][3:0]   tile_slot;
  logic [1:0][4:0]   tile_set;
  logic [1:0][1:0]   tile_way;
  logic [1:0]        tile_bypass;
  logic [255:0]      tile_beat0;
  logic [63:0]       written;
  logic [1:0]        stage_rd_req;
  logic [1:0][5:0]   stage_rd_addr;
  logic [1:0]        stage_rd_grant;
  logic [255:0]      stage_rd_data;
  logic [1:0]        slot_release;
  logic [1:0][3:0]   slot_release_id;
  logic [1:0]        decoder_idle;
  logic              axi_error;
  logic              fetch_idle;

  logic [1:0]        wr_valid;
  logic [1:0][2:0]   wr_bank;
  logic [1:0][7:0]   wr_addr;
  logic [1:0][39:0]  wr_data;
  logic [1:0]        wr_stall;
  logic [1:0]        width_error;
  logic [1:0]        overrun_error;

  logic              ref_rd_valid = 1'b0;
  logic [12:0]       ref_rd_y = '0;
  logic [13:0]       ref_rd_x = '0;
  logic [9:0]        ref_rd_tx0 = '0;
  logic [7:0]        ref_rd_ways = '0;
  logic              ref_row_valid;
  logic [179:0]      ref_row;
  logic [7:0]        half_done;
  logic [7:0][4:0]   half_set;
  logic [7:0][1:0]   half_way;

  tnr_sched u_sched (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .pass_start   (pass_start),
    .pass_abort   (pass_abort),
    .pass_busy    (pass_busy),
    .pass_draining(pass_draining),
    .cfg_pic_w    (cfg_pic_w),
    .cfg_pic_h    (cfg_pic_h),
    .cfg_rect_x   (cfg_rect_x),
    .cfg_rect_y   (cfg_rect_y),
    .cfg_rect_w   (cfg_rect_w),
    .cfg_rect_h   (cfg_rect_h),
    .cfg_chroma   (cfg_chroma),
    .mv_valid     (mv_valid),
    .mv_ready     (mv_ready),
    .mv_x         (mv_x),
    .mv_y         (mv_y),
    .lookup_valid (lookup_valid),
    .lookup_tx    (lookup_tx),
    .lookup_ty    (lookup_ty),
    .reply_valid  (reply_valid),
    .reply_stall  (reply_stall),
    .reply_way    (reply_way),
    .unpin_valid  (unpin_valid),
    .unpin_sets   (unpin_sets),
    .unpin_ways   (unpin_ways),
    .line_ready   (line_ready),
    .blk_valid    (blk_valid),
    .blk_take     (blk_take),
    .blk_x        (blk_x),
    .blk_y        (blk_y),
    .blk_vx       (blk_vx),
    .blk_vy       (blk_vy),
    .blk_tx0      (blk_tx0),
    .blk_ty0      (blk_ty0),
    .blk_ways     (blk_ways),
    .blk_retire   (blk_retire)
  );

  tnr_tags u_tags (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .pass_start  (pass_start),
    .lookup_valid(lookup_valid),
    .lookup_tx   (lookup_tx),
    .lookup_ty   (lookup_ty),
    .reply_valid (reply_valid),
    .reply_stall (reply_stall),
    .reply_way   (reply_way),
    .unpin_valid (unpin_valid),
    .unpin_sets  (unpin_sets),
    .unpin_ways  (unpin_ways),
    .line_ready  (line_ready),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_set    (fill_set),
    .fill_way    (fill_way),
    .fill_tx     (fill_tx),
    .fill_ty     (fill_ty),
    .slot_free   (slot_free),
    .half_done   (half_done),
    .half_set    (half_set),
    .half_way    (half_way)
  );

  tnr_fetch u_fetch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .pass_draining  (pass_draining),
    .cfg_ref_base   (Base[39:7]),
    .cfg_ref_stride (11'(Stride)),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_tx        (fill_tx),
    .fill_ty        (fill_ty),
    .slot_free      (slot_free),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_slot      (tile_slot),
    .tile_set       (tile_set),
    .tile_way       (tile_way),
    .tile_bypass    (tile_bypass),
    .tile_beat0     (tile_beat0),
    .written        (written),
    .stage_rd_req   (stage_rd_req),
    .stage_rd_addr  (stage_rd_addr),
    .stage_rd_grant (stage_rd_grant),
    .stage_rd_data  (stage_rd_data),
    .slot_release   (slot_release),
    .slot_release_id(slot_release_id),
    .decoder_idle   (decoder_idle),
    .axi_error      (axi_error),
    .fetch_idle     (fetch_idle)
  );

  for (genvar d = 0; d < 2; d++) begin : g_decoder
    tnr_decoder u_dec (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .tile_valid     (tile_valid[d]),
      .tile_ready     (tile_ready[d]),
      .tile_slot      (tile_slot[d]),
      .tile_set       (tile_set[d]),
      .tile_way       (tile_way[d]),
      .tile_bypass    (tile_bypass[d]),
      .tile_beat0     (tile_beat0),
      .written        (written),
      .stage_rd_req   (stage_rd_req[d]),
      .stage_rd_addr  (stage_rd_addr[d]),
      .stage_rd_grant (stage_rd_grant[d]),
      .stage_rd_data  (stage_rd_data),
      .slot_release   (slot_release[d]),
      .slot_release_id(slot_release_id[d]),
      .wr_valid       (wr_valid[d]),
      .wr_bank        (wr_bank[d]),
      .wr_addr        (wr_addr[d]),
      .wr_data        (wr_data[d]),
      .wr_stall       (wr_stall[d]),
      .width_error    (width_error[d]),
      .overrun_error  (overrun_error[d]),
      .idle           (decoder_idle[d])
    );
  end

  tnr_wcache u_wcache (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .pass_start   (pass_start),
    .cfg_pic_w    (cfg_pic_w),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_stall     (wr_stall),
    .ref_rd_valid (ref_rd_valid),
    .ref_rd_y     (ref_rd_y),
    .ref_rd_x     (ref_rd_x),
    .ref_rd_tx0   (ref_rd_tx0),
    .ref_rd_ways  (ref_rd_ways),
    .ref_row_valid(ref_row_valid),
    .ref_row      (ref_row),
    .half_done    (half_done),
    .half_set     (half_set),
    .half_way     (half_way)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // tiles coded as the Staffa-TNR specification, section Reference tiles, gives
  logic [9:0]    tile_sample [int][8][8];
  logic [1023:0] tile_code [int];

  function automatic int needed_width(input int value);
    int bits;

    if (value == 0) begin
      return 0;
    end
    bits = 1;
    while (!((value >= -(1 << (bits - 1))) && (value < (1 << (bits - 1))))) begin
      bits++;
    end
    return bits;
  endfunction

  task automatic make_tile(input int index, input int spread);
    logic [1023:0] code;
    int            pointer;
    int            header;

    header = $urandom_range(0, 1023);
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        int base;

        base = (r == 0) ? header : int'(tile_sample[index][r - 1][c]);
        tile_sample[index][r][c] = 10'(base + $urandom_range(0, 2 * spread) - spread);
      end
    end
    code = '0;
    code[11:0] = {2'(spread), 10'(header)};
    pointer = 3;
    for (int g = 0; g < 16; g++) begin
      int r;
      int residual [4];
      int width;

      r = g / 2;
      width = 0;
      for (int q = 0; q < 4; q++) begin
        int above;
        int c;

        c = 4 * (g % 2) + q;
        above = (r == 0) ? header : int'(tile_sample[index][r - 1][c]);
        residual[q] = (int'(tile_sample[index][r][c]) - above) & 1023;
        if (residual[q] >= 512) begin
          residual[q] -= 1024;
        end
        if (needed_width(residual[q]) > width) begin
          width = needed_width(residual[q]);
        end
      end
      width += $urandom_range(0, 1);
      code[4 * pointer +: 4] = 4'(width);
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < width; k++) begin
          code[4 * (pointer + 1) + width * q + k] = residual[q][k];
        end
      end
      pointer += 1 + width;
    end
    tile_code[index] = code;
  endtask

  // read port: latency from the request, reordered and interleaved by ID, gaps on rvalid
  int          read_latency = 10;
  int          gap_percent = 0;
  int          arready_percent = 100;
  int          error_percent = 0;
  bit          burst_active [16];
  int          burst_due [16];
  int          burst_beat [16];
  int          burst_tile [16];
  int          burst_error [16];
  int          errors_sent = 0;
  logic        arready_q = 1'b0;
  logic        rvalid_q = 1'b0;
  logic [255:0] rdata_q = '0;
  logic [3:0]  rid_q = '0;
  logic [1:0]  rresp_q = '0;
  logic        rlast_q = 1'b0;

  assign axi_arready = arready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rid = rid_q;
  assign axi_rresp = rresp_q;
  assign axi_rlast = rlast_q;

  always @(posedge clk) begin
    if (rst) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bit          free;
      int          candidates [$];

      candidates.delete();

      if (axi_arvalid && arready_q) begin
        int index;

        if (burst_active[axi_arid]) begin
          failed++;
          $display("FAIL ARID %0d reused before its burst ended", axi_arid);
        end
        if ((axi_arlen != 8'd3) || (axi_arsize != 3'd5) || (axi_arburst != 2'd1) || (axi_araddr[6:0] != 7'd0)) begin
          failed++;
          $display("FAIL AR fields %0d %0d %0d %h", axi_arlen, axi_arsize, axi_arburst, axi_araddr);
        end
        index = int'((axi_araddr - Base) >> 7);
        burst_active[axi_arid] = 1'b1;
        burst_due[axi_arid] = cycle + read_latency;
        burst_beat[axi_arid] = 0;
        burst_tile[axi_arid] = index;
        burst_error[axi_arid] = ($urandom_range(0, 99) < error_percent) ? $urandom_range(0, 3) : 4;
      end
      arready_q <= ($urandom_range(0, 99) < arready_percent);

      free = !rvalid_q;
      if (rvalid_q && axi_rready) begin
        burst_beat[rid_q]++;
        if (burst_beat[rid_q] == 4) begin
          burst_active[rid_q] = 1'b0;
        end
        free = 1'b1;
      end
      if (free) begin
        rvalid_q <= 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (burst_active[i] && (burst_due[i] <= cycle)) begin
            candidates.push_back(i);
          end
        end
        if ((candidates.size() > 0) && ($urandom_range(0, 99) >= gap_percent)) begin
          int pick;
          int beat;

          pick = candidates[$urandom_range(0, candidates.size() - 1)];
          beat = burst_beat[pick];
          rvalid_q <= 1'b1;
          rid_q <= 4'(pick);
          rdata_q <= tile_code[burst_tile[pick]][256 * beat +: 256];
          rlast_q <= (beat == 3);
          rresp_q <= (burst_error[pick] == beat) ? 2'b10 : 2'b00;
          if (burst_error[pick] == beat) begin
            errors_sent++;
          end
        end
      end
    end
  end

  // reference picture sample, clamped
  function automatic logic [9:0] picture(input int y, input int x);
    int cy;
    int cx;

    cy = y < 0 ? 0 : (y > 16 * cfg_pic_h - 1 ? 16 * cfg_pic_h - 1 : y);
    cx = x < 0 ? 0 : (x > 16 * cfg_pic_w - 1 ? 16 * cfg_pic_w - 1 : x);
    return tile_sample[(cy / 8) * Stride + cx / 8][cy % 8][cx % 8];
  endfunction

  function automatic int halve(input int value);
    return cfg_chroma ? ((value < 0) ? -((-value) / 2) : value / 2) : value;
  endfunction

  function automatic int signed7(input logic [6:0] value);
    return int'($signed(value));
  endfunction

  // vectors of the pass, in order, random unless a preset list is given
  int vector_x [$];
  int vector_y [$];
  int preset_x [$];
  int preset_y [$];
  int vectors_sent = 0;
  int vector_gap = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (mv_valid && mv_ready_seen) begin
        mv_valid = 1'b0;
        vectors_sent++;
      end
      if (!mv_valid && (vectors_sent < vector_x.size()) && ($urandom_range(0, 99) >= vector_gap)) begin
        mv_valid = 1'b1;
        mv_x = 7'(vector_x[vectors_sent]);
        mv_y = 7'(vector_y[vectors_sent]);
      end
    end
  end

  // handshake as the port saw it at the last edge
  logic mv_ready_seen = 1'b0;

  always @(posedge clk) begin
    mv_ready_seen <= mv_ready;
  end

  // window: takes blocks in order, reads 18 rows, and retires later
  int blocks_taken = 0;
  int blocks_retired = 0;
  int rows_checked = 0;
  int rows_wrong = 0;
  int take_gap = 0;
  int retire_delay = 0;
  int read_queue [$];
  logic [179:0] expected_rows [$];
  int retire_due [$];

  always @(posedge clk) begin
    if (ref_row_valid) begin
      logic [179:0] expected;

      expected = expected_rows.pop_front();
      rows_checked++;
      if (ref_row !== expected) begin
        rows_wrong++;
        if (rows_wrong < 5) begin
          $display("FAIL row %0d differs", rows_checked);
        end
      end
    end
  end

  task automatic window_block();
    int bx;
    int by;
    int vx;
    int vy;
    int index;
    int tx0;
    int ty0;
    logic [31:0] ways;

    index = blocks_taken;
    bx = int'(cfg_rect_x) + index % int'(cfg_rect_w);
    by = int'(cfg_rect_y) + index / int'(cfg_rect_w);
    vx = halve(vector_x[index]);
    vy = halve(vector_y[index]);
    tx0 = (bx * 16 - 1 + vx < 0 ? 0 : (bx * 16 - 1 + vx > 16 * cfg_pic_w - 1 ? 16 * cfg_pic_w - 1 : bx * 16 - 1 + vx)) / 8;
    ty0 = (by * 16 - 1 + vy < 0 ? 0 : (by * 16 - 1 + vy > 16 * cfg_pic_h - 1 ? 16 * cfg_pic_h - 1 : by * 16 - 1 + vy)) / 8;
    check((blk_x == 9'(bx)) && (blk_y == 9'(by)) && (signed7(blk_vx) == vx) && (signed7(blk_vy) == vy)
          && (blk_tx0 == 10'(tx0)) && (blk_ty0 == 10'(ty0)),
          $sformatf("block %0d offered as (%0d, %0d) v (%0d, %0d) tiles (%0d, %0d), expected (%0d, %0d) v (%0d, %0d) tiles (%0d, %0d)",
                    index, blk_x, blk_y, signed7(blk_vx), signed7(blk_vy), blk_tx0, blk_ty0, bx, by, vx, vy, tx0, ty0));
    ways = blk_ways;
    blk_take = 1'b1;
    @(negedge clk);
    blk_take = 1'b0;
    blocks_taken++;
    for (int i = 0; i < 18; i++) begin
      int y;
      int x;
      int a;
      logic [179:0] expected;

      y = by * 16 - 1 + i + vy;
      y = y < 0 ? 0 : (y > 16 * cfg_pic_h - 1 ? 16 * cfg_pic_h - 1 : y);
      x = bx * 16 - 1 + vx;
      a = y / 8 - ty0;
      for (int j = 0; j < 18; j++) begin
        expected[10 * j +: 10] = picture(y, x + j);
      end
      expected_rows.push_back(expected);
      ref_rd_valid = 1'b1;
      ref_rd_y = 13'(y);
      ref_rd_x = 14'(x);
      ref_rd_tx0 = 10'(tx0);
      ref_rd_ways = ways[8 * a +: 8];
      @(negedge clk);
      ref_rd_valid = 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
    end
    repeat (5) @(negedge clk);
    retire_due.push_back(cycle + retire_delay);
  endtask

  bit window_on = 1'b0;
  bit serial_window = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (window_on && blk_valid && ($urandom_range(0, 99) >= take_gap) && !(serial_window && (retire_due.size() > 0))) begin
        window_block();
      end
    end
  end

  int retire_cycle [$];
  int stalls = 0;
  int hits = 0;
  int misses = 0;

  // the tags write a lookup's result a cycle late, so two lookups in a row must name different sets
  logic       last_lookup = 1'b0;
  logic [4:0] last_set = '0;
  int         same_set = 0;

  always @(posedge clk) begin
    if (lookup_valid && last_lookup && ({lookup_ty[1:0], lookup_tx[2:0]} == last_set) && !reply_stall) begin
      same_set++;
    end
    last_lookup <= lookup_valid && !reply_stall;
    last_set <= {lookup_ty[1:0], lookup_tx[2:0]};
  end

  // a victim was neither pinned nor pending when it was chosen; its line is written in the cycle fill_valid shows
  int bad_victims = 0;
  int victims_skipped = 0;

  always @(posedge clk) begin
    if (fill_valid) begin
      if ((u_tags.line_pin[fill_set][fill_way] != 3'd0)
          || (u_tags.line_valid[fill_set][fill_way] && (u_tags.line_half[fill_set][fill_way] != 2'b11))) begin
        bad_victims++;
      end
      if ((u_tags.line_valid[fill_set] == 4'hf)
          && (fill_way != {u_tags.set_lru[fill_set][0], u_tags.set_lru[fill_set][0] ? u_tags.set_lru[fill_set][2] : u_tags.set_lru[fill_set][1]})) begin
        victims_skipped++;
      end
    end
  end

  always @(posedge clk) begin
    stalls += int'(reply_stall);
    misses += int'(fill_valid);
    hits += int'(reply_valid && !fill_valid);
  end

  initial begin
    forever begin
      @(negedge clk);
      blk_retire = 1'b0;
      if (window_on && (retire_due.size() > 0) && (retire_due[0] <= cycle)) begin
        void'(retire_due.pop_front());
        blk_retire = 1'b1;
        blocks_retired++;
        retire_cycle.push_back(cycle);
      end
    end
  end

  // pins and slots must all be back once every block has retired
  task automatic check_quiet(input string name);
    int pins;
    int slots_busy;

    pins = 0;
    for (int s = 0; s < 32; s++) begin
      for (int w = 0; w < 4; w++) begin
        pins += int'(u_tags.line_pin[s][w]);
      end
    end
    slots_busy = 0;
    for (int i = 0; i < 16; i++) begin
      slots_busy += int'(!u_tags.slot_idle_q[i]);
    end
    check((pins == 0) && (slots_busy == 0) && fetch_idle, $sformatf("%s: %0d pins, %0d slots busy, fetch idle %0d", name, pins, slots_busy, fetch_idle));
  endtask

  task automatic run_pass(input string name, input int pic_w, input int pic_h, input int rect_x, input int rect_y,
                          input int rect_w, input int rect_h, input bit chroma, input int spread, input int abort_at);
    int blocks;
    int waited;
    int start_cycle;
    int accepted_after;

    cfg_pic_w = 9'(pic_w);
    cfg_pic_h = 9'(pic_h);
    cfg_rect_x = 9'(rect_x);
    cfg_rect_y = 9'(rect_y);
    cfg_rect_w = 9'(rect_w);
    cfg_rect_h = 9'(rect_h);
    cfg_chroma = chroma;
    blocks = rect_w * rect_h;
    vector_x.delete();
    vector_y.delete();
    for (int i = 0; i < blocks; i++) begin
      vector_x.push_back(int'($urandom_range(0, 2 * spread - 1)) - spread);
      vector_y.push_back(int'($urandom_range(0, 2 * spread - 1)) - spread);
    end
    if ((blocks > 2) && (spread == 64)) begin
      vector_x[1] = -64;
      vector_y[1] = 63;
      vector_x[2] = 63;
      vector_y[2] = -64;
    end
    if (preset_x.size() == blocks) begin
      vector_x = preset_x;
      vector_y = preset_y;
    end
    if (spread < 0) begin
      for (int i = 0; i < blocks; i++) begin
        vector_x[i] = 0;
        vector_y[i] = 0;
      end
    end
    retire_cycle.delete();
    vectors_sent = 0;
    blocks_taken = 0;
    blocks_retired = 0;
    rows_checked = 0;
    rows_wrong = 0;
    expected_rows.delete();
    retire_due.delete();

    pass_start = 1'b1;
    pass_busy = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    window_on = 1'b1;
    start_cycle = cycle;
    waited = 0;
    while ((blocks_retired < blocks) && (waited < 400 * blocks + 2000)) begin
      @(negedge clk);
      waited++;
      if ((abort_at >= 0) && (blocks_taken == abort_at) && !pass_draining) begin
        break;
      end
    end
    if (abort_at >= 0) begin
      pass_abort = 1'b1;
      pass_draining = 1'b1;
      window_on = 1'b0;
      @(negedge clk);
      pass_abort = 1'b0;
      accepted_after = vectors_sent;
      waited = 0;
      while (!fetch_idle && (waited < 3000)) begin
        @(negedge clk);
        waited++;
      end
      repeat (20) @(negedge clk);
      check(fetch_idle && (vectors_sent == accepted_after) && !blk_valid && !mv_ready,
            $sformatf("%s: after abort idle %0d, vectors %0d then %0d, block offered %0d", name, fetch_idle, accepted_after,
                      vectors_sent, blk_valid));
      pass_draining = 1'b0;
      pass_busy = 1'b0;
      mv_valid = 1'b0;
      vectors_sent = blocks;
      repeat (10) @(negedge clk);
      return;
    end
    repeat (30) @(negedge clk);
    window_on = 1'b0;
    pass_busy = 1'b0;
    $display("FIGURE %s_cycles_per_block %0d", name, (cycle - start_cycle) / blocks);
    check(blocks_retired == blocks, $sformatf("%s: %0d of %0d blocks retired", name, blocks_retired, blocks));
    check((rows_checked == 18 * blocks) && (rows_wrong == 0),
          $sformatf("%s: %0d rows read, %0d wrong", name, rows_checked, rows_wrong));
    check(vectors_sent == blocks, $sformatf("%s: %0d vectors taken of %0d", name, vectors_sent, blocks));
    check(!mv_ready, $sformatf("%s: vector ready after the last vector", name));
    check_quiet(name);
  endtask

  initial begin
    for (int i = 0; i < 16 * Stride; i++) begin
      make_tile(i, (i % 3 == 0) ? 200 : 6);
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // a horizontal pan with a vertical vector of 0 needs eight new tiles a block, here at 80 cycles of read latency.
    // The window holds each block for about 68 cycles of fill and lane steps before it takes the next.
    read_latency = 80;
    serial_window = 1'b1;
    retire_delay = 45;
    run_pass("pan", 60, 4, 0, 1, 60, 1, 1'b0, -1, -1);
    begin
      int interval;

      interval = (retire_cycle[59] - retire_cycle[19]) / 40;
      $display("FIGURE pan_block_interval %0d", interval);
      check(interval <= 81, $sformatf("pan: a block every %0d cycles, 81 allowed", interval));
    end
    serial_window = 1'b0;
    retire_delay = 0;

    // the same pan with a window that keeps no block, so the fill path alone sets the rate
    run_pass("fill80", 60, 4, 0, 1, 60, 1, 1'b0, -1, -1);
    begin
      int interval;

      interval = (retire_cycle[59] - retire_cycle[19]) / 40;
      $display("FIGURE fill80_block_interval %0d", interval);
      check(interval <= 81, $sformatf("fill80: a block every %0d cycles, 81 allowed", interval));
    end
    read_latency = 110;
    run_pass("fill110", 60, 4, 0, 1, 60, 1, 1'b0, -1, -1);
    $display("FIGURE fill110_block_interval %0d", (retire_cycle[59] - retire_cycle[19]) / 40);

    read_latency = 20;
    gap_percent = 20;
    arready_percent = 70;
    vector_gap = 30;
    take_gap = 50;
    retire_delay = 40;
    run_pass("edges", 3, 3, 0, 0, 3, 3, 1'b0, 64, -1);
    run_pass("chroma", 6, 5, 1, 1, 4, 3, 1'b1, 64, -1);
    run_pass("inner", 9, 7, 2, 2, 5, 4, 1'b0, 20, -1);
    run_pass("small", 1, 1, 0, 0, 1, 1, 1'b0, 64, -1);

    // four blocks in flight whose footprints meet in the same sets with other tiles
    retire_delay = 150;
    take_gap = 0;
    run_pass("contention", 40, 8, 0, 2, 40, 2, 1'b0, 64, -1);
    run_pass("crowded", 8, 8, 0, 0, 8, 8, 1'b0, 64, -1);

    // six blocks put six tiles into one set (tile rows 1, 5 and 9 with tile columns 0 and 8). When the sixth is
    // admitted, the pseudo-LRU way is still pinned by the third, so the victim must be another way.
    preset_x = '{0, 48, -33, 16, -64, -16};
    preset_y = '{0, 0, 25, 25, 60, 60};
    serial_window = 1'b1;
    retire_delay = 100;
    run_pass("victim", 8, 8, 0, 1, 6, 1, 1'b0, 64, -1);
    serial_window = 1'b0;
    retire_delay = 40;
    preset_x.delete();
    preset_y.delete();
    check(victims_skipped > 0, "no victim passed over a pinned pseudo-LRU way");
    retire_delay = 40;

    read_latency = 110;
    gap_percent = 0;
    arready_percent = 100;
    vector_gap = 0;
    take_gap = 0;
    retire_delay = 0;
    run_pass("abort", 8, 4, 0, 0, 8, 4, 1'b0, 10, 5);
    run_pass("after", 8, 4, 0, 0, 8, 3, 1'b0, 10, -1);

    $display("lookups: %0d hits, %0d misses, %0d stalls, %0d victims passed over the pseudo-LRU way", hits, misses, stalls, victims_skipped);
    check((hits > 0) && (misses > 0) && (stalls > 0), "a lookup outcome was never reached");
    check(bad_victims == 0, $sformatf("%0d victims were pinned or pending", bad_victims));
    check(same_set == 0, $sformatf("%0d lookups followed one to the same set", same_set));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_sched failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_sched timed out");
  end

endmodule
