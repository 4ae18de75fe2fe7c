module tb_fill;

  localparam int LatencyLimit = 26;
  localparam int Stride = 40;
  localparam logic [39:0] Base = 40'h12_3456_7880;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pass control and fills, driven by the bench
  logic        pass_start = 1'b0;
  logic        pass_abort = 1'b0;
  logic        pass_draining = 1'b0;
  logic        fill_valid = 1'b0;
  logic [3:0]  fill_slot = '0;
  logic [4:0]  fill_set = '0;
  logic [1:0]  fill_way = '0;
  logic [9:0]  fill_tx = '0;
  logic [9:0]  fill_ty = '0;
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
  logic [13:0]       ref_rd_x = '0;
  logic              ref_row_valid;
  logic [179:0]      ref_row;
  logic [7:0]        half_done;
  logic [7:0][4:0]   half_set;
  logic [7:0][1:0]   half_way;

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
    .cfg_pic_w    (9'd20),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_stall     (wr_stall),
    .ref_rd_valid (ref_rd_valid),
    .ref_rd_y     (13'd0),
    .ref_rd_x     (ref_rd_x),
    .ref_rd_tx0   (10'd0),
    .ref_rd_ways  (8'd0),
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
      if (spread != 0) begin
        width += $urandom_range(0, 1);
      end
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
  int          hold_slot = -1;
  int          hold_cycles = 0;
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
  int          first_beat_cycle = -1;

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
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        burst_beat[rid_q]++;
        if ((burst_beat[rid_q] == 1) && (int'(rid_q) == hold_slot)) begin
          burst_due[rid_q] = cycle + hold_cycles;
        end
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

  // fills in flight, by set and way
  bit  pending [32][4];
  int  pending_tile [32][4];
  int  pending_slot [32][4];
  bit  half_seen [32][4][2];
  bit  slot_busy [16];
  int  tiles_done = 0;
  int  last_write_cycle = -1;
  int  axi_errors_seen = 0;
  int  decoder_errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        if (u_wcache.bank_enable[b] && u_wcache.bank_write[b]) begin
          last_write_cycle = cycle;
        end
      end
      if (axi_error) begin
        axi_errors_seen++;
      end
      decoder_errors += int'(width_error[0]) + int'(width_error[1]) + int'(overrun_error[0]) + int'(overrun_error[1]);
      for (int i = 0; i < 16; i++) begin
        if (slot_free[i]) begin
          if (!slot_busy[i]) begin
            failed++;
            $display("FAIL slot %0d freed while free", i);
          end
          if (burst_active[i]) begin
            failed++;
            $display("FAIL slot %0d freed while its burst is open", i);
          end
          slot_busy[i] = 1'b0;
        end
      end
    end
  end

  // the ready falls in the cycle after the skid buffer takes a beat while the ready is high
  logic skid_took_q = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (skid_took_q && axi_rready) begin
        failed++;
        $display("FAIL axi_rready high after the skid buffer took a beat");
      end
      skid_took_q <= u_fetch.skid_push && axi_rready;
    end
  end

  // events the stress run must reach
  int bypass_handoffs = 0;
  int queued_handoffs = 0;
  int skid_used = 0;
  int read_write_meets = 0;
  int write_stalls = 0;
  int ready_low = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int d = 0; d < 2; d++) begin
        if (tile_valid[d] && tile_ready[d]) begin
          if (tile_bypass[d]) begin
            bypass_handoffs++;
          end else begin
            queued_handoffs++;
          end
        end
      end
      skid_used += int'(u_fetch.skid_count_q != 2'd0);
      read_write_meets += int'(u_fetch.read_any && u_fetch.arrived);
      write_stalls += int'(wr_stall != 2'b00);
      ready_low += int'(!axi_rready);
    end
  end

  // a tile is complete when both halves report row 7, and its 16 words are then compared
  always @(negedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        if (half_done[b]) begin
          int s;
          int w;

          s = half_set[b];
          w = half_way[b];
          if (!pending[s][w] || half_seen[s][w][b & 1]) begin
            failed++;
            $display("FAIL half event set %0d way %0d half %0d not expected", s, w, b & 1);
          end
          half_seen[s][w][b & 1] = 1'b1;
          if (half_seen[s][w][0] && half_seen[s][w][1]) begin
            check_tile(s, w);
            pending[s][w] = 1'b0;
            tiles_done++;
          end
        end
      end
    end
  end

  task automatic check_tile(input int s, input int w);
    int index;
    int tx;
    int ty;
    int errors;

    index = pending_tile[s][w];
    tx = index % Stride;
    ty = index / Stride;
    errors = 0;
    for (int r = 0; r < 8; r++) begin
      for (int h = 0; h < 2; h++) begin
        logic [63:0] word;
        logic [7:0]  address;

        address = {2'(ty & 3), 1'((tx >> 2) & 1), 2'(w), 3'(r)};
        case (2 * (tx & 3) + h)
          0: word = u_wcache.g_bank[0].u_bank.u_macro.memory[address];
          1: word = u_wcache.g_bank[1].u_bank.u_macro.memory[address];
          2: word = u_wcache.g_bank[2].u_bank.u_macro.memory[address];
          3: word = u_wcache.g_bank[3].u_bank.u_macro.memory[address];
          4: word = u_wcache.g_bank[4].u_bank.u_macro.memory[address];
          5: word = u_wcache.g_bank[5].u_bank.u_macro.memory[address];
          6: word = u_wcache.g_bank[6].u_bank.u_macro.memory[address];
          default: word = u_wcache.g_bank[7].u_bank.u_macro.memory[address];
        endcase
        for (int q = 0; q < 4; q++) begin
          if (word[10 * q +: 10] !== tile_sample[index][r][4 * h + q]) begin
            errors++;
          end
        end
        if (word[63:40] !== 24'd0) begin
          errors++;
        end
      end
    end
    check(errors == 0, $sformatf("tile (%0d, %0d) way %0d: %0d samples wrong", tx, ty, w, errors));
  endtask

  // one fill, as the tags would send it
  task automatic send_fill(input int tx, input int ty, input int way, input int slot);
    int s;
    int index;

    index = ty * Stride + tx;
    s = {ty & 3, 3'(tx & 7)};
    pending[s][way] = 1'b1;
    pending_tile[s][way] = index;
    pending_slot[s][way] = slot;
    half_seen[s][way][0] = 1'b0;
    half_seen[s][way][1] = 1'b0;
    slot_busy[slot] = 1'b1;
    fill_valid = 1'b1;
    fill_slot = 4'(slot);
    fill_set = 5'(s);
    fill_way = 2'(way);
    fill_tx = 10'(tx);
    fill_ty = 10'(ty);
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int waited;

    waited = 0;
    while (!(fetch_idle && (tiles_done_target() == 0)) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
  endtask

  function automatic int tiles_done_target();
    int open;

    open = 0;
    for (int s = 0; s < 32; s++) begin
      for (int w = 0; w < 4; w++) begin
        open += int'(pending[s][w]);
      end
    end
    return open;
  endfunction

  // no contention: one tile, beats back to back, nothing else running
  task automatic measure(input int tx, input int ty, input string name);
    int latency;

    first_beat_cycle = -1;
    last_write_cycle = -1;
    send_fill(tx, ty, 1, 5);
    wait_idle(400);
    latency = last_write_cycle - first_beat_cycle;
    $display("FIGURE fill_latency_%s %0d", name, latency);
    check((first_beat_cycle >= 0) && (latency <= LatencyLimit),
          $sformatf("%s: %0d cycles from the first beat to the last row written, limit %0d", name, latency, LatencyLimit));
  endtask

  int slot_pool [$];

  initial begin
    for (int i = 0; i < 16; i++) begin
      burst_active[i] = 1'b0;
      slot_busy[i] = 1'b0;
    end
    for (int s = 0; s < 32; s++) begin
      for (int w = 0; w < 4; w++) begin
        pending[s][w] = 1'b0;
      end
    end
    for (int i = 0; i < 16 * Stride; i++) begin
      make_tile(i, (i % 3 == 0) ? 400 : ((i % 3 == 1) ? 20 : 1));
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    repeat (4) @(negedge clk);

    // latency without contention, with the widest tiles, one for each decoder
    make_tile(3 * Stride + 6, 511);
    make_tile(3 * Stride + 7, 511);
    measure(6, 3, "decoder0");
    measure(7, 3, "decoder1");
    check(tiles_done == 2, $sformatf("%0d of 2 tiles complete", tiles_done));

    // many tiles, reordered and interleaved, with gaps, back-pressure, bank reads and error responses
    read_latency = 30;
    gap_percent = 30;
    arready_percent = 60;
    error_percent = 10;
    fork
      begin
        int sent;

        sent = 0;
        while (sent < 400) begin
          int tx;
          int ty;
          int way;
          int s;
          int slot;

          slot_pool.delete();
          for (int i = 0; i < 16; i++) begin
            if (!slot_busy[i]) begin
              slot_pool.push_back(i);
            end
          end
          tx = $urandom_range(0, Stride - 1);
          ty = $urandom_range(0, 15);
          way = $urandom_range(0, 3);
          s = {ty & 3, 3'(tx & 7)};
          if ((slot_pool.size() > 0) && !pending[s][way] && ($urandom_range(0, 3) != 0)) begin
            slot_pool.shuffle();
            slot = slot_pool.pop_front();
            send_fill(tx, ty, way, slot);
            sent++;
          end else begin
            @(negedge clk);
          end
          read_latency = $urandom_range(5, 60);
        end
      end
      begin
        repeat (6000) begin
          ref_rd_valid = ($urandom_range(0, 99) < 30);
          ref_rd_x = 14'($urandom_range(0, 300));
          @(negedge clk);
        end
        ref_rd_valid = 1'b0;
      end
    join
    wait_idle(20000);

    $display("bypass %0d, queued %0d, skid used %0d, read meets beat %0d, write stalls %0d, rready low %0d",
             bypass_handoffs, queued_handoffs, skid_used, read_write_meets, write_stalls, ready_low);
    check((bypass_handoffs > 0) && (queued_handoffs > 0) && (skid_used > 0) && (read_write_meets > 0) && (write_stalls > 0),
          "stress run missed an event");
    check(tiles_done == 402, $sformatf("%0d of 402 tiles complete", tiles_done));
    check(fetch_idle, "fetch not idle at the end");
    check(axi_errors_seen == errors_sent, $sformatf("%0d error pulses for %0d error beats", axi_errors_seen, errors_sent));
    check(decoder_errors == 0, $sformatf("%0d decoder error pulses on legal tiles", decoder_errors));
    begin
      int busy;

      busy = 0;
      for (int i = 0; i < 16; i++) begin
        busy += int'(slot_busy[i]);
      end
      check(busy == 0, $sformatf("%0d slots never freed", busy));
    end

    // a tile with every width zero needs only word 0, so its decoder is done early, while beats 1 to 3 of the
    // burst are held for 100 cycles and every other slot is busy; the slot must stay allocated until rlast
    begin
      int zero_tile;
      int released_at;

      read_latency = 10;
      gap_percent = 0;
      arready_percent = 100;
      error_percent = 0;
      zero_tile = 9 * Stride + 2;
      make_tile(zero_tile, 0);
      hold_slot = 0;
      hold_cycles = 100;
      tiles_done = 0;
      send_fill(2, 9, 0, 0);
      for (int i = 1; i < 16; i++) begin
        send_fill(16 + i, 10, 1 + i / 8, i);
      end
      wait_idle(3000);
      hold_slot = -1;
      check(tiles_done == 16, $sformatf("zero-width tile with held beats: %0d of 16 tiles complete", tiles_done));
    end

    // abort with bursts outstanding: every burst is still received, and the next pass starts clean
    begin
      int ar_after_abort;
      int waited;
      bit open;

      read_latency = 40;
      gap_percent = 10;
      arready_percent = 70;
      error_percent = 0;
      for (int i = 0; i < 12; i++) begin
        send_fill(2 * i, 5, 2, i);
      end
      repeat (30) @(negedge clk);
      pass_abort = 1'b1;
      pass_draining = 1'b1;
      @(negedge clk);
      pass_abort = 1'b0;
      ar_after_abort = 0;
      waited = 0;
      while (!fetch_idle && (waited < 2000)) begin
        if (axi_arvalid && axi_arready) begin
          ar_after_abort++;
        end
        @(negedge clk);
        waited++;
      end
      open = 1'b0;
      for (int i = 0; i < 16; i++) begin
        open |= burst_active[i];
      end
      check(fetch_idle && !open, $sformatf("abort: idle %0d, bursts open %0d", fetch_idle, open));
      check(ar_after_abort <= 1, $sformatf("abort: %0d reads issued after it", ar_after_abort));
      $display("abort drained in %0d cycles", waited);

      pass_draining = 1'b0;
      repeat (10) @(negedge clk);
      pass_start = 1'b1;
      for (int s = 0; s < 32; s++) begin
        for (int w = 0; w < 4; w++) begin
          pending[s][w] = 1'b0;
        end
      end
      for (int i = 0; i < 16; i++) begin
        slot_busy[i] = 1'b0;
      end
      @(negedge clk);
      pass_start = 1'b0;
      tiles_done = 0;
      for (int i = 0; i < 16; i++) begin
        send_fill(i + 3, 7, i / 8, 15 - i);
      end
      wait_idle(3000);
      check(tiles_done == 16, $sformatf("after abort %0d of 16 tiles complete", tiles_done));
    end

    // Abort with both entries of the request stage full, with axi_arready low and then high in the abort cycle.
    // The request on the port may still be accepted, the one behind it must never be offered, its burst must
    // close, and the next pass must start clean.
    for (int accept_at_abort = 0; accept_at_abort < 2; accept_at_abort++) begin
      int ar_after_abort;
      int waited;
      bit open;

      read_latency = 40;
      gap_percent = 10;
      arready_percent = 0;
      error_percent = 0;
      for (int i = 0; i < 12; i++) begin
        send_fill(2 * i + 1, 6, 1, i);
      end
      repeat (30) @(negedge clk);
      check(axi_arvalid && !axi_arready, "stage full: no request held on the port before the abort");
      // the ready register takes the new share at the next edge, so it holds in the abort cycle
      arready_percent = 100 * accept_at_abort;
      @(negedge clk);
      arready_percent = 70;
      pass_abort = 1'b1;
      pass_draining = 1'b1;
      @(negedge clk);
      pass_abort = 1'b0;
      ar_after_abort = 0;
      waited = 0;
      while (!fetch_idle && (waited < 2000)) begin
        if (axi_arvalid && axi_arready) begin
          ar_after_abort++;
        end
        @(negedge clk);
        waited++;
      end
      open = 1'b0;
      for (int i = 0; i < 16; i++) begin
        open |= burst_active[i];
      end
      check(fetch_idle && !open, $sformatf("stage full, ready %0d at the abort: idle %0d, bursts open %0d",
        accept_at_abort, fetch_idle, open));
      check(ar_after_abort == 1 - accept_at_abort,
        $sformatf("stage full, ready %0d at the abort: %0d reads issued after it", accept_at_abort, ar_after_abort));

      pass_draining = 1'b0;
      repeat (10) @(negedge clk);
      pass_start = 1'b1;
      for (int s = 0; s < 32; s++) begin
        for (int w = 0; w < 4; w++) begin
          pending[s][w] = 1'b0;
        end
      end
      for (int i = 0; i < 16; i++) begin
        slot_busy[i] = 1'b0;
      end
      @(negedge clk);
      pass_start = 1'b0;
      tiles_done = 0;
      for (int i = 0; i < 16; i++) begin
        send_fill(i + 3, 7, i / 8, 15 - i);
      end
      wait_idle(3000);
      check(tiles_done == 16, $sformatf("after abort with the stage full %0d of 16 tiles complete", tiles_done));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_fill failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_fill timed out");
  end

endmodule
