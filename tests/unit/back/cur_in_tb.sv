`timescale 1ns / 1ps

module cur_in_tb;

  localparam int BEATS = 81;
  localparam int SAMPLES = 324;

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
  int           errors = 0;
  int           taken = 0;
  int           error_pulses = 0;
  int           blocks_read = 0;
  int           valid_idle_cycles = 0;
  int           stall_level = 0;
  int           pass_number = 0;

  task automatic add_beat(logic last);
    logic [63:0] data;
    data = {$urandom, $urandom};
    beat_last.push_back(last);
    beat_data.push_back(data);
  endtask

  // block kinds: 0 correct, 1 early tlast, 2 missing tlast with junk up to the next tlast, 3 missing tlast and
  // no tlast until much later
  task automatic add_block(int kind);
    int length;
    length = BEATS;
    if (kind == 1) begin
      length = $urandom_range(1, BEATS - 1);
    end
    for (int b = 0; b < length; b++) begin
      add_beat((kind == 0 || kind == 1) && b == length - 1);
    end
    if (kind == 2) begin
      int junk;
      junk = $urandom_range(0, 5);
      for (int b = 0; b < junk; b++) begin
        add_beat(1'b0);
      end
      add_beat(1'b1);
    end
  endtask

  // the framing rules of the specification, as the reference model applies them
  task automatic frame(int count);
    int position;
    expect_sample.delete();
    expect_error = 1'b0;
    position = 0;
    for (int n = 0; n < count; n++) begin
      logic [9:0] samples [$];
      logic last;
      last = 1'b0;
      for (int number = 1; number <= BEATS; number++) begin
        last = beat_last[position];
        for (int q = 0; q < 4; q++) begin
          samples.push_back(beat_data[position][16*q +: 10]);
        end
        position++;
        if (last && number < BEATS) begin
          expect_error = 1'b1;
          while (samples.size() < SAMPLES) begin
            samples.push_back(samples[$]);
          end
          break;
        end
      end
      foreach (samples[k]) begin
        expect_sample.push_back(samples[k]);
      end
      if (!last) begin
        expect_error = 1'b1;
        if (n + 1 < count) begin
          while (!beat_last[position]) begin
            position++;
          end
          position++;
        end
      end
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
        $display("cur_in: block %0d never complete", number);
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
            $display("cur_in: pass %0d block %0d row %0d sample %0d: got %0d, expected %0d", pass_number, number, row, j,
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

  task automatic run_pass(int count, int kinds, int gaps, int stall, int extra);
    beat_last.delete();
    beat_data.delete();
    for (int n = 0; n < count; n++) begin
      int kind;
      kind = 0;
      if (kinds != 0 && $urandom_range(0, 2) == 0) begin
        kind = $urandom_range(1, 2);
      end
      if (kinds == 2 && n == count - 1) begin
        kind = $urandom_range(0, 1) == 0 ? 1 : 3;
      end
      add_block(kind);
    end
    frame(count);
    // the next pass's beats are offered at once and must not be taken
    for (int b = 0; b < extra; b++) begin
      add_beat(b % BEATS == BEATS - 1);
    end
    pass_number++;
    gap_percent = gaps;
    stall_level = stall;
    taken = 0;
    next_beat = 0;
    error_pulses = 0;
    blocks_read = 0;
    @(negedge clk);
    pass_start = 1'b1;
    pass_busy = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    for (int n = 0; n < count; n++) begin
      read_block(n);
    end
    repeat (20) @(posedge clk);
    if (taken != expect_taken) begin
      $display("cur_in: %0d beats taken, expected %0d", taken, expect_taken);
      errors++;
    end
    if ((error_pulses != 0) != expect_error) begin
      $display("cur_in: %0d frame error pulses, expected error %0d", error_pulses, expect_error);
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

    $display("cur_in: %0d errors", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
