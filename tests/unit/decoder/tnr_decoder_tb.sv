module tnr_decoder_tb;

  localparam int TILES = 3000;
  localparam int WATCHDOG = 3000;

  // tile kinds
  localparam int KIND_LEGAL = 0;
  localparam int KIND_ZERO = 1;
  localparam int KIND_ELEVEN = 2;
  localparam int KIND_WIDE = 3;
  localparam int KIND_OVERRUN = 4;
  localparam int KIND_BYTES = 5;
  localparam int KIND_MIXED = 6;
  localparam int KIND_EXTREME = 7;
  localparam int KIND_EDGE = 8;
  localparam int KINDS = 9;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         tile_valid;
  logic         tile_ready;
  logic [3:0]   tile_slot;
  logic [4:0]   tile_set;
  logic [1:0]   tile_way;
  logic         tile_bypass;
  logic [255:0] tile_beat0;
  logic [63:0]  written;
  logic         stage_rd_req;
  logic [5:0]   stage_rd_addr;
  logic         stage_rd_grant;
  logic [255:0] stage_rd_data;
  logic         slot_release;
  logic [3:0]   slot_release_id;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [39:0]  wr_data;
  logic         wr_stall;
  logic         width_error;
  logic         overrun_error;
  logic         idle;
  logic         grant_open;

  tnr_decoder u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_stall       (wr_stall),
    .width_error    (width_error),
    .overrun_error  (overrun_error),
    .idle           (idle)
  );

  // the other decoder may win the staging port in any cycle
  assign stage_rd_grant = stage_rd_req & grant_open;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // tiles and expected words
  logic [1023:0] tile_bits [TILES];
  logic [4:0]    tile_set_of [TILES];
  logic [1:0]    tile_way_of [TILES];
  int            tile_kind [TILES];
  logic [39:0]   expect_data [TILES][16];
  logic [2:0]    expect_bank [TILES][16];
  logic [7:0]    expect_addr [TILES][16];
  bit            expect_width_error [TILES];
  bit            expect_overrun_error [TILES];
  int            seen_width_error [TILES];
  int            seen_overrun_error [TILES];
  int            word_errors [TILES];
  int            handoff_cycle [TILES];
  int            last_write_cycle [TILES];
  bit            handoff_bypass [TILES];
  int            tiles_made;

  // staging buffer model
  logic [255:0]  stage_memory [64];
  logic [63:0]   written_next;
  bit            slot_busy [16];
  bit            slot_released [16];
  int            slot_tile [16];
  int            beat_due [16][4];

  // scenario knobs
  int            grant_percent;
  int            stall_percent;
  int            bypass_percent;
  int            gap_max;
  int            delay_max;
  bit            serialize;

  int            cycle;
  int            passed;
  int            failed;
  int            messages;

  // tile generation and the reference decoder

  function automatic int nibble_at(int index, int n);
    if (n >= 256) begin
      return 0;
    end
    return int'(tile_bits[index][4 * n +: 4]);
  endfunction

  function automatic int bit_at(int index, int i);
    if (i >= 1024) begin
      return 0;
    end
    return int'(tile_bits[index][i]);
  endfunction

  // edge tiles bring the last group to nibble 238 to 243, so that its fields run past the slot
  function automatic int pick_width(int kind, int group, int short_group, int shortfall);
    if (kind == KIND_EDGE) begin
      if (group == 15) begin
        return $urandom_range(15, 10);
      end
      return (group == short_group) ? 15 - shortfall : 15;
    end
    case (kind)
      KIND_LEGAL: return $urandom_range(11, 0);
      KIND_ZERO: return 0;
      KIND_ELEVEN: return 11;
      KIND_WIDE: return $urandom_range(15, 12);
      KIND_OVERRUN: return $urandom_range(15, 13);
      KIND_MIXED: return ($urandom_range(4, 0) == 0) ? $urandom_range(15, 12) : $urandom_range(11, 0);
      default: return $urandom_range(11, 1);
    endcase
  endfunction

  function automatic int pick_residual(int kind, int width);
    int value;
    value = $urandom;
    if (kind == KIND_EXTREME) begin
      case ($urandom_range(3, 0))
        0: value = 1 << (width - 1);
        1: value = (1 << (width - 1)) - 1;
        2: value = -1;
        default: value = 0;
      endcase
    end
    return value;
  endfunction

  // decodes a slot by the rules of the specification, bit by bit
  function automatic void reference_decode(int index);
    int samples [8][8];
    int header;
    int pointer;
    int width;
    int residual;
    int prediction;
    int row;
    int column;
    header = int'(tile_bits[index][9:0]);
    pointer = 3;
    expect_width_error[index] = 1'b0;
    expect_overrun_error[index] = 1'b0;
    for (int group = 0; group < 16; group++) begin
      width = nibble_at(index, pointer);
      if (width > 11) begin
        expect_width_error[index] = 1'b1;
      end
      if (pointer + 1 + width > 256) begin
        expect_overrun_error[index] = 1'b1;
      end
      row = group / 2;
      for (int j = 0; j < 4; j++) begin
        residual = 0;
        for (int b = 0; b < width; b++) begin
          residual += bit_at(index, 4 * (pointer + 1) + j * width + b) << b;
        end
        if (width > 0 && residual >= (1 << (width - 1))) begin
          residual -= 1 << width;
        end
        column = 4 * (group % 2) + j;
        prediction = (row == 0) ? header : samples[row - 1][column];
        samples[row][column] = (prediction + residual) & 1023;
        expect_data[index][group][10 * j +: 10] = 10'(samples[row][column]);
      end
      expect_bank[index][group] = {tile_set_of[index][1:0], 1'(group % 2)};
      expect_addr[index][group] = {tile_set_of[index][4:2], tile_way_of[index], 3'(row)};
      pointer += 1 + width;
    end
  endfunction

  function automatic void make_tile(int kind);
    logic [1023:0] bits;
    int index;
    int pointer;
    int width;
    int value;
    int position;
    int short_group;
    int shortfall;
    index = tiles_made;
    short_group = $urandom_range(14, 0);
    shortfall = $urandom_range(5, 0);
    tiles_made++;
    for (int i = 0; i < 32; i++) begin
      bits[32 * i +: 32] = $urandom;
    end
    if (kind != KIND_BYTES) begin
      pointer = 3;
      for (int group = 0; group < 16; group++) begin
        width = pick_width(kind, group, short_group, shortfall);
        bits[4 * pointer +: 4] = 4'(width);
        for (int j = 0; j < 4; j++) begin
          value = pick_residual(kind, width);
          for (int b = 0; b < width; b++) begin
            position = 4 * (pointer + 1) + j * width + b;
            if (position < 1024) begin
              bits[position] = value[b];
            end
          end
        end
        pointer += 1 + width;
      end
    end
    tile_bits[index] = bits;
    tile_kind[index] = kind;
    tile_set_of[index] = 5'($urandom);
    tile_way_of[index] = 2'($urandom);
    seen_width_error[index] = 0;
    seen_overrun_error[index] = 0;
    word_errors[index] = 0;
    reference_decode(index);
  endfunction

  // kind -1 picks a kind at random for each tile, -2 takes the kinds in turn
  function automatic void add_tiles(int count, int kind);
    int chosen;
    for (int n = 0; n < count; n++) begin
      chosen = kind;
      if (kind == -1) begin
        chosen = $urandom_range(KINDS - 1, 0);
      end else if (kind == -2) begin
        chosen = n % KINDS;
      end
      make_tile(chosen);
    end
  endfunction

  function automatic void fail(string text);
    failed++;
    if (messages < 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
    messages++;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // runs tiles first to last - 1 under the current knobs; returns when every word is out
  task automatic run_tiles(int first, int last);
    int issue;
    int issue_state;
    int issue_slot;
    int beat0_cycle;
    int handed [TILES];
    int handed_count;
    int released_count;
    int done_count;
    int out_word;
    int quiet;
    int tile;
    int slot;
    int beat;
    bit read_pending;
    logic [255:0] read_data;
    bit held_valid;
    logic [50:0] held_word;
    bit present_bypass;
    int reads;

    issue = first;
    reads = 0;
    issue_state = 0;
    issue_slot = 0;
    beat0_cycle = 0;
    handed_count = 0;
    released_count = 0;
    done_count = 0;
    out_word = 0;
    quiet = 0;
    read_pending = 1'b0;
    read_data = '0;
    held_valid = 1'b0;
    held_word = '0;

    while (done_count < last - first) begin
      @(posedge clk);
      #1;
      cycle++;
      quiet++;
      if (quiet > WATCHDOG) begin
        fail($sformatf("no progress for %0d cycles, %0d of %0d tiles done", WATCHDOG, done_count, last - first));
        break;
      end

      // inputs for this cycle
      written = written_next;
      stage_rd_data = read_pending ? read_data : {8{$urandom}};
      wr_stall = chance(stall_percent);
      grant_open = chance(grant_percent);
      tile_valid = 1'b0;
      tile_bypass = 1'b0;
      tile_slot = 4'($urandom);
      tile_set = 5'($urandom);
      tile_way = 2'($urandom);
      tile_beat0 = {8{$urandom}};
      present_bypass = 1'b0;

      // fetch model: slot, beat 0, hand-off
      if (issue < last && issue_state == 0) begin
        for (int s = 0; s < 16; s++) begin
          if (issue_state == 0 && !slot_busy[s]) begin
            issue_slot = s;
            issue_state = 1;
          end
        end
        if (issue_state == 1) begin
          slot_busy[issue_slot] = 1'b1;
          slot_released[issue_slot] = 1'b0;
          slot_tile[issue_slot] = issue;
          beat0_cycle = cycle + $urandom_range(delay_max, 0);
          handoff_bypass[issue] = chance(bypass_percent);
          for (int b = 0; b < 4; b++) begin
            beat_due[issue_slot][b] = -1;
          end
        end
      end
      if (issue_state == 1 && cycle >= beat0_cycle && !(serialize && !(idle && done_count == handed_count))) begin
        if (handoff_bypass[issue] && !tile_ready && chance(50)) begin
          // the beat waits at the port for the decoder
        end else begin
          beat = cycle;
          beat_due[issue_slot][0] = beat;
          for (int b = 1; b < 4; b++) begin
            beat += $urandom_range(gap_max, 1);
            beat_due[issue_slot][b] = beat;
          end
          if (handoff_bypass[issue] && tile_ready) begin
            present_bypass = 1'b1;
          end else begin
            handoff_bypass[issue] = 1'b0;
            issue_state = 2;
          end
        end
      end else if (issue_state == 2 && written[4 * issue_slot]) begin
        tile_valid = 1'b1;
      end
      if (present_bypass) begin
        tile_valid = 1'b1;
        tile_bypass = 1'b1;
        tile_beat0 = tile_bits[issue][255:0];
      end
      if (tile_valid) begin
        tile_slot = 4'(issue_slot);
        tile_set = tile_set_of[issue];
        tile_way = tile_way_of[issue];
      end

      @(negedge clk);

      // hand-off
      if (tile_valid && tile_ready) begin
        handed[handed_count] = issue;
        handed_count++;
        handoff_cycle[issue] = cycle;
        issue++;
        issue_state = 0;
        quiet = 0;
      end

      // staging reads
      read_pending = 1'b0;
      if (stage_rd_req && stage_rd_grant) begin
        slot = int'(stage_rd_addr[5:2]);
        if (!written[stage_rd_addr]) begin
          fail($sformatf("read of slot %0d beat %0d before its written bit", slot, stage_rd_addr[1:0]));
        end
        if (!slot_busy[slot] || slot_released[slot]) begin
          fail($sformatf("read of slot %0d, which the decoder does not hold", slot));
        end
        read_pending = 1'b1;
        read_data = stage_memory[stage_rd_addr];
        reads++;
      end

      // staging writes land at the end of the cycle
      for (int s = 0; s < 16; s++) begin
        for (int b = 0; b < 4; b++) begin
          if (slot_busy[s] && beat_due[s][b] == cycle) begin
            stage_memory[4 * s + b] = tile_bits[slot_tile[s]][256 * b +: 256];
            written_next[4 * s + b] = 1'b1;
          end
        end
      end

      // slot release, and reuse once its burst is complete
      if (slot_release) begin
        slot = int'(slot_release_id);
        if (released_count >= handed_count || slot_tile[slot] != handed[released_count] || slot_released[slot]) begin
          fail($sformatf("release of slot %0d out of order", slot));
        end
        slot_released[slot] = 1'b1;
        released_count++;
      end
      for (int s = 0; s < 16; s++) begin
        if (slot_busy[s] && slot_released[s] && written_next[4 * s +: 4] == 4'hf) begin
          for (int b = 0; b < 4; b++) begin
            stage_memory[4 * s + b] = {8{$urandom}};
          end
          written_next[4 * s +: 4] = 4'h0;
          slot_busy[s] = 1'b0;
        end
      end

      // error pulses belong to the oldest tile not yet written out
      if (width_error || overrun_error) begin
        if (done_count >= handed_count) begin
          fail("error pulse with no tile in the decoder");
        end else begin
          tile = handed[done_count];
          seen_width_error[tile] += int'(width_error);
          seen_overrun_error[tile] += int'(overrun_error);
        end
      end

      // write sink
      if (held_valid && (!wr_valid || {wr_bank, wr_addr, wr_data} != held_word)) begin
        fail("word changed or dropped while stalled");
      end
      held_valid = 1'b0;
      if (wr_valid && wr_stall) begin
        held_valid = 1'b1;
        held_word = {wr_bank, wr_addr, wr_data};
      end
      if (wr_valid && !wr_stall) begin
        quiet = 0;
        if (done_count >= handed_count) begin
          fail("write with no tile in the decoder");
        end else begin
          tile = handed[done_count];
          if (wr_bank != expect_bank[tile][out_word] || wr_addr != expect_addr[tile][out_word] ||
              wr_data != expect_data[tile][out_word]) begin
            if (word_errors[tile] == 0 && messages < 20) begin
              $display("tile %0d kind %0d word %0d: got bank %0d addr %h data %h, expected bank %0d addr %h data %h",
                       tile, tile_kind[tile], out_word, wr_bank, wr_addr, wr_data,
                       expect_bank[tile][out_word], expect_addr[tile][out_word], expect_data[tile][out_word]);
            end
            word_errors[tile]++;
          end
          out_word++;
          if (out_word == 16) begin
            last_write_cycle[tile] = cycle;
            out_word = 0;
            done_count++;
          end
        end
      end
    end

    // finished tiles
    for (int i = first; i < last; i++) begin
      if (word_errors[i] == 0 && seen_width_error[i] == int'(expect_width_error[i]) &&
          seen_overrun_error[i] == int'(expect_overrun_error[i])) begin
        passed++;
      end else begin
        fail($sformatf("tile %0d kind %0d: %0d bad words, width errors %0d of %0d, overrun errors %0d of %0d",
                       i, tile_kind[i], word_errors[i], seen_width_error[i], expect_width_error[i],
                       seen_overrun_error[i], expect_overrun_error[i]));
      end
    end

    // four words and at most two tries at word 0 of the next tile, so that a held loop leaves the
    // staging port to the fetch writes
    if (reads <= 6 * (last - first)) begin
      passed++;
    end else begin
      fail($sformatf("%0d staging reads for %0d tiles", reads, last - first));
    end

    // the decoder must drain and give back every slot
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #1;
      cycle++;
      tile_valid = 1'b0;
      wr_stall = 1'b0;
      grant_open = 1'b0;
      written = written_next;
    end
    if (idle && released_count == handed_count && handed_count == last - first) begin
      passed++;
    end else begin
      fail($sformatf("not idle after the run: idle %0d, %0d of %0d slots released", idle, released_count, handed_count));
    end
    for (int s = 0; s < 16; s++) begin
      slot_busy[s] = 1'b0;
    end
    written_next = '0;
  endtask

  task automatic set_knobs(int grant, int stall, int bypass, int gap, int delay, bit one_at_a_time);
    grant_percent = grant;
    stall_percent = stall;
    bypass_percent = bypass;
    gap_max = gap;
    delay_max = delay;
    serialize = one_at_a_time;
  endtask

  function automatic void check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      fail(text);
    end
  endfunction

  int first;
  int count;
  int kind;
  int latency;
  int latency_max;
  int interval;
  int interval_min;
  int interval_max;

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    messages = 0;
    tiles_made = 0;
    written_next = '0;
    for (int s = 0; s < 16; s++) begin
      slot_busy[s] = 1'b0;
      slot_released[s] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      stage_memory[i] = {8{$urandom}};
    end
    rst = 1'b1;
    scan_en = 1'b0;
    tile_valid = 1'b0;
    tile_bypass = 1'b0;
    tile_slot = '0;
    tile_set = '0;
    tile_way = '0;
    tile_beat0 = '0;
    written = '0;
    stage_rd_data = '0;
    wr_stall = 1'b0;
    grant_open = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    for (int scenario = 0; scenario < 11; scenario++) begin
      first = tiles_made;
      count = 300;
      kind = -1;
      case (scenario)
        // latency: bypass into an idle decoder, beats one a cycle, no contention
        0: begin
          count = 4 * KINDS;
          kind = -2;
          set_knobs(100, 0, 100, 1, 0, 1'b1);
        end
        // back-to-back tiles without and with the bypass
        1: begin
          count = 48;
          kind = -2;
          set_knobs(100, 0, 0, 1, 0, 1'b0);
        end
        2: begin
          count = 48;
          kind = -2;
          set_knobs(100, 0, 100, 1, 0, 1'b0);
        end
        // late written bits, lost grants, stalls, idle gaps
        3: set_knobs(100, 30, 50, 1, 2, 1'b0);
        4: set_knobs(60, 0, 50, 8, 4, 1'b0);
        5: set_knobs(30, 50, 50, 20, 0, 1'b0);
        6: set_knobs(90, 10, 100, 3, 30, 1'b0);
        7: set_knobs(80, 80, 20, 2, 0, 1'b0);
        8: set_knobs(100, 0, 0, 40, 0, 1'b0);
        9: set_knobs(50, 20, 70, 1, 0, 1'b1);
        default: set_knobs($urandom_range(100, 20), $urandom_range(60, 0), $urandom_range(100, 0),
                           $urandom_range(12, 1), $urandom_range(8, 0), 1'b0);
      endcase
      add_tiles(count, kind);
      run_tiles(first, tiles_made);

      if (scenario == 0) begin
        latency_max = 0;
        for (int i = first; i < tiles_made; i++) begin
          latency = last_write_cycle[i] - handoff_cycle[i];
          latency_max = (latency > latency_max) ? latency : latency_max;
          check(handoff_bypass[i], $sformatf("tile %0d was not handed off with beat 0", i));
        end
        $display("handoff to last write: %0d cycles", latency_max);
        check(latency_max <= 19, $sformatf("handoff to last write takes %0d cycles, more than 19", latency_max));
      end
      if (scenario == 1 || scenario == 2) begin
        interval_min = 1000;
        interval_max = 0;
        for (int i = first + 1; i < tiles_made; i++) begin
          interval = last_write_cycle[i] - last_write_cycle[i - 1];
          interval_min = (interval < interval_min) ? interval : interval_min;
          interval_max = (interval > interval_max) ? interval : interval_max;
        end
        $display("back-to-back tiles, bypass %0d%%: %0d to %0d cycles a tile", bypass_percent, interval_min, interval_max);
        check(interval_min == 16 && interval_max == 16,
              $sformatf("back-to-back tiles take %0d to %0d cycles, not 16", interval_min, interval_max));
      end
    end

    $display("%0d tiles, %0d cycles", tiles_made, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "decoder test failed");
    end
    $finish;
  end

endmodule
