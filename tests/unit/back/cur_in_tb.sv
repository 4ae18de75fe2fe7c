`timescale 1ns / 1ps

module cur_in_tb;

  localparam int BEATS = 81;
  localparam int SAMPLES = 324;
  // beats the skid buffer holds
  localparam int SKID_BEATS = 2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cur_tvalid = 1'b0;
  logic         cur_tready;
  logic [63:0]  cur_tdata = '0;
  logic         cur_tlast = 1'b0;
  logic         pass_start = 1'b0;
  logic         pass_busy = 1'b0;
  logic         pass_draining = 1'b0;
  logic [8:0]   rect_w = 9'd3;
  logic [8:0]   rect_h = 9'd2;
  logic         blk_retire = 1'b0;
  logic         cur_avail;
  logic         cur_rd_req = 1'b0;
  logic [4:0]   cur_rd_row = '0;
  logic         cur_rd_grant;
  logic [179:0] cur_rd_data;
  logic         frame_error;

  always #0.5 clk = !clk;

  tnr_cur_in dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .cur_tvalid   (cur_tvalid),
    .cur_tready   (cur_tready),
    .cur_tdata    (cur_tdata),
    .cur_tlast    (cur_tlast),
    .pass_start   (pass_start),
    .pass_busy    (pass_busy),
    .pass_draining(pass_draining),
    .cfg_rect_w   (rect_w),
    .cfg_rect_h   (rect_h),
    .blk_retire   (blk_retire),
    .cur_avail    (cur_avail),
    .cur_rd_req   (cur_rd_req),
    .cur_rd_row   (cur_rd_row),
    .cur_rd_grant (cur_rd_grant),
    .cur_rd_data  (cur_rd_data),
    .frame_error  (frame_error)
  );

  // stream of one pass and beyond it
  logic         beat_last [$];
  logic [63:0]  beat_data [$];
  logic [9:0]   expect_sample [$];
  int           expect_taken;
  logic         expect_error;
  logic         stream_short;
  int           errors = 0;
  int           taken = 0;
  int           error_pulses = 0;
  int           blocks_read = 0;
  int           valid_idle_cycles = 0;
  int           stall_level = 0;
  int           pass_number = 0;
  string        check_name = "";
  int           check_errors = 0;
  int           ready_low_cycles = 0;
  logic         expect_full_rate = 1'b0;
  int           failed_checks = 0;
  int           tail_lengths [2] = '{40, 1};

  task automatic add_beat(logic last);
    logic [63:0] data;
    data = {$urandom, $urandom};
    beat_last.push_back(last);
    beat_data.push_back(data);
  endtask

  task automatic add_beats(int length, logic last);
    for (int b = 0; b < length; b++) begin
      add_beat(last && b == length - 1);
    end
  endtask

  // block kinds: 0 correct, 1 early tlast, 2 missing tlast with a short tail up to the next tlast, 3 missing
  // tlast
  task automatic add_block(int kind);
    case (kind)
      0: add_beats(BEATS, 1'b1);
      1: add_beats($urandom_range(1, BEATS - 1), 1'b1);
      2: begin
        add_beats(BEATS, 1'b0);
        add_beats($urandom_range(1, 6), 1'b1);
      end
      default: add_beats(BEATS, 1'b0);
    endcase
  endtask

  // the framing rules of the specification, as the reference model applies them
  task automatic frame(int count);
    int position;
    int blocks;
    logic out_of_step;
    expect_sample.delete();
    expect_error = 1'b0;
    stream_short = 1'b0;
    position = 0;
    blocks = 0;
    out_of_step = 1'b0;
    while (blocks < count) begin
      logic [9:0] samples [$];
      logic last;
      int number;
      last = 1'b0;
      for (number = 1; number <= BEATS; number++) begin
        if (position >= beat_data.size()) begin
          stream_short = 1'b1;
          expect_taken = position;
          return;
        end
        last = beat_last[position];
        for (int q = 0; q < 4; q++) begin
          samples.push_back(beat_data[position][16*q +: 10]);
        end
        position++;
        if (last) begin
          break;
        end
      end

      if (last && number < BEATS) begin
        expect_error = 1'b1;
        if (out_of_step) begin
          out_of_step = 1'b0;
          continue;
        end
        while (samples.size() < SAMPLES) begin
          samples.push_back(samples[$]);
        end
      end else if (!last) begin
        expect_error = 1'b1;
        out_of_step = 1'b1;
      end else begin
        out_of_step = 1'b0;
      end
      foreach (samples[k]) begin
        expect_sample.push_back(samples[k]);
      end
      blocks++;
    end
    expect_taken = position;
  endtask

  // source, with random gaps
  int next_beat = 0;
  int gap_percent = 0;

  logic transfer = 1'b0;

  // driven at the falling edge; a beat offered is held until taken
  always @(negedge clk) begin
    if (transfer) begin
      taken++;
      next_beat++;
    end
    if (!cur_tvalid || transfer) begin
      if (next_beat < beat_data.size() && $urandom_range(0, 99) >= gap_percent) begin
        cur_tvalid = 1'b1;
        cur_tdata = beat_data[next_beat];
        cur_tlast = beat_last[next_beat];
      end else begin
        cur_tvalid = 1'b0;
        cur_tlast = 1'($urandom_range(0, 1));
      end
    end
    transfer = cur_tvalid && cur_tready;
    if (pass_busy && taken > 0 && next_beat < expect_taken && cur_tvalid && !cur_tready) begin
      ready_low_cycles++;
    end
    if (frame_error) begin
      error_pulses++;
    end
    if (!pass_busy && cur_tready) begin
      $display("cur_in: ready while no pass runs");
      errors++;
    end
  end

  // reader in place of the window: waits for a complete block, reads its rows, retires it
  task automatic read_block(int number);
    int wait_cycles;
    wait_cycles = 0;
    while (!cur_avail) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("cur_in: %s: block %0d never complete", check_name, number);
        errors++;
        return;
      end
    end
    // driven and sampled at the falling edge, so the grant seen is the one the rising edge takes
    for (int row = 0; row < 18; row++) begin
      repeat ($urandom_range(0, stall_level)) @(negedge clk);
      @(negedge clk);
      cur_rd_req = 1'b1;
      cur_rd_row = 5'(row);
      #0.1;
      while (!cur_rd_grant) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      cur_rd_req = 1'b0;
      for (int j = 0; j < 18; j++) begin
        logic [9:0] want;
        want = expect_sample[SAMPLES * number + 18 * row + j];
        if (cur_rd_data[10*j +: 10] !== want) begin
          if (errors < 10) begin
            $display("cur_in: %s: block %0d row %0d sample %0d: got %0d, expected %0d", check_name, number, row, j,
              cur_rd_data[10*j +: 10], want);
          end
          errors++;
        end
      end
    end
    repeat ($urandom_range(0, stall_level)) @(posedge clk);
    @(negedge clk);
    blk_retire = 1'b1;
    @(negedge clk);
    blk_retire = 1'b0;
    blocks_read++;
  endtask

  task automatic begin_check(string name, logic full_rate = 1'b0);
    check_name = name;
    check_errors = errors;
    expect_full_rate = full_rate;
    beat_last.delete();
    beat_data.delete();
  endtask

  task automatic end_check();
    if (errors != check_errors) begin
      $display("cur_in: check failed: %s", check_name);
      failed_checks++;
    end
  endtask

  task automatic start_pass(int gaps, int stall);
    pass_number++;
    gap_percent = gaps;
    stall_level = stall;
    taken = 0;
    next_beat = 0;
    error_pulses = 0;
    blocks_read = 0;
    ready_low_cycles = 0;
    @(negedge clk);
    pass_start = 1'b1;
    pass_busy = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
  endtask

  task automatic end_pass();
    repeat (20) @(posedge clk);
    if (taken != expect_taken) begin
      $display("cur_in: %s: %0d beats taken, expected %0d", check_name, taken, expect_taken);
      errors++;
    end
    if ((error_pulses != 0) != expect_error) begin
      $display("cur_in: %s: %0d frame error pulses, expected error %0d", check_name, error_pulses, expect_error);
      errors++;
    end
    // no padding and a reader that keeps up, so cur_tready stays high from the first beat to the last
    if (expect_full_rate && ready_low_cycles != 0) begin
      $display("cur_in: %s: cur_tready low for %0d cycles at full rate", check_name, ready_low_cycles);
      errors++;
    end
    @(negedge clk);
    pass_busy = 1'b0;
    // the source withdraws the next pass's beat it was offering
    beat_last.delete();
    beat_data.delete();
    cur_tvalid = 1'b0;
    transfer = 1'b0;
    repeat (5) @(negedge clk);
  endtask

  task automatic frame_and_extend(int count, int extra);
    frame(count);
    if (stream_short) begin
      $display("cur_in: %s: stream ends inside a block", check_name);
      errors++;
    end
    // the next pass's beats are offered at once and must not be taken
    for (int b = 0; b < extra; b++) begin
      add_beat(b % BEATS == BEATS - 1);
    end
  endtask

  task automatic run_stream(int count, int gaps, int stall, int extra);
    frame_and_extend(count, extra);
    start_pass(gaps, stall);
    for (int n = 0; n < count; n++) begin
      read_block(n);
    end
    end_pass();
  endtask

  // the reader holds off for a while, and the beats taken meanwhile must lie between low and high
  task automatic hold_reader(int low, int high);
    repeat (600) @(negedge clk);
    if (taken < low || taken > high) begin
      $display("cur_in: %s: %0d beats taken while the reader held, expected %0d to %0d", check_name, taken, low,
        high);
      errors++;
    end
  endtask

  task automatic run_pass(int count, int kinds, int gaps, int stall, int extra);
    begin_check($sformatf("random pass %0d", pass_number + 1));
    for (int n = 0; n < count; n++) begin
      int kind;
      kind = 0;
      if (kinds != 0 && $urandom_range(0, 2) == 0) begin
        kind = $urandom_range(1, 3);
      end
      if (kinds == 2 && n == count - 1) begin
        kind = $urandom_range(0, 1) == 0 ? 1 : 3;
      end
      add_block(kind);
    end
    // a lost tlast turns a following short block into a dropped tail, so good blocks make up the count
    frame(count);
    while (stream_short) begin
      add_block(0);
      frame(count);
    end
    run_stream(count, gaps, stall, extra);
    end_check();
  endtask

  // framing after a lost tlast
  task automatic run_out_of_step(int gaps, int stall);
    logic full_rate;
    full_rate = (gaps == 0) && (stall == 0);

    begin_check("lost tlast, then a good block", full_rate);
    rect_w = 9'd4;
    rect_h = 9'd1;
    add_block(0);
    add_block(3);
    add_block(0);
    add_block(0);
    run_stream(4, gaps, stall, 90);
    end_check();

    begin_check("two lost tlasts in a row", full_rate);
    rect_w = 9'd5;
    add_block(0);
    add_block(3);
    add_block(3);
    add_block(0);
    add_block(0);
    run_stream(5, gaps, stall, 90);
    end_check();

    begin_check("overrun of 81 + 81 + 30 beats", full_rate);
    add_block(0);
    add_beats(BEATS, 1'b0);
    add_beats(BEATS, 1'b0);
    add_beats(30, 1'b1);
    add_block(0);
    add_block(0);
    run_stream(5, gaps, stall, 90);
    end_check();

    // the tail is written into the slot of block 3, so it waits until block 0 retires, like any beat of block 3,
    // and once dropped it leaves that slot to block 3
    foreach (tail_lengths[t]) begin
      int tail;
      tail = tail_lengths[t];
      begin_check($sformatf("early tlast on beat %0d while out of step", tail));
      add_block(0);
      add_block(0);
      add_block(3);
      add_beats(tail, 1'b1);
      add_block(0);
      add_block(0);
      frame_and_extend(5, 90);
      start_pass(gaps, stall);
      hold_reader(3 * BEATS, 3 * BEATS + SKID_BEATS);
      read_block(0);
      hold_reader(4 * BEATS + tail, 4 * BEATS + tail + SKID_BEATS);
      for (int n = 1; n < 5; n++) begin
        read_block(n);
      end
      end_pass();
      end_check();
    end

    begin_check("last block without tlast, then extra beats", full_rate);
    rect_w = 9'd3;
    add_block(0);
    add_block(3);
    add_block(3);
    run_stream(3, gaps, stall, 200);
    end_check();

    begin_check("early tlast while out of step in the last block", full_rate);
    add_block(0);
    add_block(3);
    add_beats(20, 1'b1);
    add_block(3);
    run_stream(3, gaps, stall, 200);
    end_check();
  endtask

  // a pass starts while the stream is out of step in block 2 of the pass before
  task automatic run_restart(int gaps);
    int wait_cycles;
    begin_check("pass start while out of step");
    rect_w = 9'd3;
    rect_h = 9'd1;
    add_block(0);
    add_block(3);
    add_beats(40, 1'b0);
    frame(2);
    start_pass(gaps, 2);
    read_block(0);
    read_block(1);
    wait_cycles = 0;
    while (taken < beat_data.size() && wait_cycles < 2000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (taken != beat_data.size()) begin
      $display("cur_in: %s: %0d beats taken before the restart, expected %0d", check_name, taken,
        beat_data.size());
      errors++;
    end

    // an early tlast on the first block of the new pass pads it
    beat_last.delete();
    beat_data.delete();
    start_pass(gaps, 2);
    add_beats(30, 1'b1);
    add_block(0);
    add_block(0);
    frame(3);
    if (stream_short) begin
      $display("cur_in: %s: stream ends inside a block", check_name);
      errors++;
    end
    for (int b = 0; b < 90; b++) begin
      add_beat(b % BEATS == BEATS - 1);
    end
    next_beat = 0;
    for (int n = 0; n < 3; n++) begin
      read_block(n);
    end
    end_pass();
    end_check();
  endtask

  initial begin
    fork
      begin
        #2ms;
        $display("cur_in: watchdog expired");
        $display("TEST FAIL");
        $finish;
      end
    join_none
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // correct blocks at full rate, then with gaps and a slow reader
    run_pass(6, 0, 0, 0, 200);
    run_pass(6, 0, 30, 6, 100);
    for (int seed = 0; seed < 12; seed++) begin
      rect_w = 9'($urandom_range(1, 4));
      rect_h = 9'($urandom_range(1, 3));
      run_pass(int'(rect_w) * int'(rect_h), 1, (seed % 3) * 20, seed % 4, 90);
    end
    for (int seed = 0; seed < 6; seed++) begin
      rect_w = 9'($urandom_range(1, 3));
      rect_h = 9'd1;
      run_pass(int'(rect_w), 2, (seed % 2) * 25, 2, 90);
    end

    run_out_of_step(0, 0);
    run_out_of_step(25, 2);
    run_restart(0);
    run_restart(25);

    $display("cur_in: %0d errors, %0d checks failed", errors, failed_checks);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
