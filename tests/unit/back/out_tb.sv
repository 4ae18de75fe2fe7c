`timescale 1ns / 1ps

module out_tb;

  localparam int CREDITS = 32;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         pass_start = 1'b0;
  logic         pass_abort = 1'b0;
  logic         pass_busy = 1'b0;
  logic         pass_draining = 1'b0;
  logic         lane_valid = 1'b0;
  logic [39:0]  lane_sample = '0;
  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic [63:0]  out_tdata;
  logic         out_tlast;
  logic         credit_return;
  logic         block_done;
  logic         out_idle;

  always #0.5 clk = !clk;

  tnr_out #(
    .LANES(4)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .pass_start   (pass_start),
    .pass_abort   (pass_abort),
    .pass_busy    (pass_busy),
    .pass_draining(pass_draining),
    .lane_valid   (lane_valid),
    .lane_sample  (lane_sample),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .credit_return(credit_return),
    .block_done   (block_done),
    .out_idle     (out_idle)
  );

  int    errors = 0;
  int    failed_checks = 0;
  int    check_errors = 0;
  string check_name = "";
  int    pass_number = 0;

  // writer in place of the window, with its credit count
  logic  write_on = 1'b0;
  int    write_percent = 100;
  int    credits = CREDITS;
  int    written = 0;
  int    returned = 0;

  // sink
  int    stall_percent = 0;
  int    ready_pattern = 0;
  logic  ready_forced = 1'b0;
  logic  ready_value = 1'b0;
  int    cycle = 0;

  // monitor state, all taken at the falling edge
  int    taken = 0;
  int    last_take_cycle = -1;
  int    first_take_cycle = -1;
  int    first_valid_cycle = -1;
  int    first_write_cycle = -1;
  logic  transfer = 1'b0;
  logic  transfer_last = 1'b0;
  logic  held = 1'b0;
  logic [64:0] held_beat = '0;
  logic  reset_edge = 1'b0;
  logic  abort_request = 1'b0;
  logic  abort_ready = 1'b0;
  int    abort_beat = -1;

  function automatic logic [39:0] sample_of(int number);
    return {10'(number * 7 + pass_number), 10'(number >> 10), 10'(number * 3), 10'(number)};
  endfunction

  function automatic logic [64:0] beat_of(int number);
    logic [39:0] samples;
    samples = sample_of(number);
    return {number % 64 == 63, 6'd0, samples[39:30], 6'd0, samples[29:20], 6'd0, samples[19:10], 6'd0, samples[9:0]};
  endfunction

  function automatic logic ready_now();
    if (ready_forced) begin
      return ready_value;
    end
    case (ready_pattern)
      1: return cycle % 2 == 0;
      2: return cycle % 4 < 2;
      3: return cycle % 7 == 0;
      default: return $urandom_range(0, 99) >= stall_percent;
    endcase
  endfunction

  // inputs are driven at the falling edge, so what is seen here is what the next rising edge takes
  always @(negedge clk) begin
    cycle++;

    // what the last rising edge did
    if (reset_edge && out_tvalid) begin
      $display("out: %s: out_tvalid high in reset", check_name);
      errors++;
    end
    if (!rst && !reset_edge) begin
      if (held && (!out_tvalid || {out_tlast, out_tdata} !== held_beat)) begin
        $display("out: %s: beat %0d withdrawn or changed before out_tready", check_name, taken);
        errors++;
      end
      if (block_done !== transfer_last) begin
        $display("out: %s: block_done %0b after a transfer with tlast %0b", check_name, block_done, transfer_last);
        errors++;
      end
    end
    if (out_idle !== !out_tvalid) begin
      $display("out: %s: out_idle %0b with out_tvalid %0b", check_name, out_idle, out_tvalid);
      errors++;
    end
    if (!rst && credit_return) begin
      credits++;
      returned++;
    end
    if (returned > written) begin
      $display("out: %s: %0d credits returned for %0d beats written", check_name, returned, written);
      errors++;
    end
    if (out_tvalid && first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end

    // inputs for the next rising edge; the ready is left free in reset
    if (pass_abort) begin
      pass_abort = 1'b0;
      pass_draining = 1'b1;
    end
    out_tready = ready_now();
    if (abort_request) begin
      abort_request = 1'b0;
      pass_abort = 1'b1;
      out_tready = abort_ready;
      abort_beat = out_tvalid ? taken : taken - 1;
    end
    lane_valid = 1'b0;
    if (write_on && pass_busy && !pass_draining && !pass_abort && credits > 0
        && $urandom_range(0, 99) < write_percent) begin
      lane_valid = 1'b1;
      lane_sample = sample_of(written);
      if (first_write_cycle < 0) begin
        first_write_cycle = cycle;
      end
      written++;
      credits--;
    end

    // what the next rising edge will take
    transfer = out_tvalid && out_tready && !rst;
    transfer_last = transfer && out_tlast;
    if (transfer) begin
      if (abort_beat >= 0 && taken > abort_beat) begin
        $display("out: %s: beat %0d follows beat %0d, which was on the port at the abort", check_name, taken,
          abort_beat);
        errors++;
      end else if ({out_tlast, out_tdata} !== beat_of(taken)) begin
        if (errors < 20) begin
          $display("out: %s: beat %0d: got tlast %0b data %016h, expected tlast %0b data %016h", check_name, taken,
            out_tlast, out_tdata, beat_of(taken) >> 64, beat_of(taken) & 64'hffff_ffff_ffff_ffff);
        end
        errors++;
      end
      if (first_take_cycle < 0) begin
        first_take_cycle = cycle;
      end
      last_take_cycle = cycle;
      taken++;
    end
    held = out_tvalid && !out_tready && !rst;
    held_beat = {out_tlast, out_tdata};
    reset_edge = rst;
  end

  // task steps land between the edges, so the driver at the falling edge sees settled values
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic begin_check(string name);
    check_name = name;
    check_errors = errors;
  endtask

  task automatic end_check();
    if (errors != check_errors) begin
      $display("out: check failed: %s", check_name);
      failed_checks++;
    end
  endtask

  task automatic start_pass();
    pass_number++;
    credits = CREDITS;
    written = 0;
    returned = 0;
    taken = 0;
    first_take_cycle = -1;
    first_valid_cycle = -1;
    first_write_cycle = -1;
    abort_beat = -1;
    step();
    pass_start = 1'b1;
    pass_busy = 1'b1;
    step();
    pass_start = 1'b0;
  endtask

  task automatic end_pass();
    step();
    write_on = 1'b0;
    pass_busy = 1'b0;
    step();
  endtask

  // count beats through the port under the sink's ready, then wait for the stage and the fifo to drain
  task automatic stream(int count, int percent);
    int wait_cycles;
    write_percent = percent;
    write_on = 1'b1;
    while (written < count) begin
      step();
    end
    write_on = 1'b0;
    wait_cycles = 0;
    while (taken < count && wait_cycles < 20 * count + 200) begin
      step();
      wait_cycles++;
    end
    step(3);
    if (taken != count) begin
      $display("out: %s: %0d beats taken of %0d written", check_name, taken, count);
      errors++;
    end
    if (returned != written || credits != CREDITS) begin
      $display("out: %s: %0d credits returned for %0d beats, %0d held", check_name, returned, written, credits);
      errors++;
    end
    if (out_tvalid) begin
      $display("out: %s: out_tvalid high after the last beat", check_name);
      errors++;
    end
  endtask

  task automatic run_random(int count, int stall, int pattern, int percent);
    begin_check($sformatf("%0d beats, %0d%% stalls, ready pattern %0d, %0d%% writes", count, stall, pattern,
      percent));
    stall_percent = stall;
    ready_pattern = pattern;
    start_pass();
    stream(count, percent);
    end_pass();
    end_check();
  endtask

  // a beat written into an empty stage is on the port two edges later, and with the ready high the port takes
  // one beat a cycle
  task automatic run_latency();
    begin_check("latency and rate with the ready high");
    ready_forced = 1'b1;
    ready_value = 1'b1;
    start_pass();
    stream(600, 100);
    if (first_valid_cycle - first_write_cycle != 2) begin
      $display("out: %s: first beat on the port %0d cycles after it was written, expected 2", check_name,
        first_valid_cycle - first_write_cycle);
      errors++;
    end
    if (last_take_cycle - first_take_cycle != 599) begin
      $display("out: %s: 600 beats taken in %0d cycles", check_name, last_take_cycle - first_take_cycle + 1);
      errors++;
    end
    end_pass();
    ready_forced = 1'b0;
    end_check();
  endtask

  // The sink holds the ready low until the fifo and both entries of the stage are full, then the abort comes with
  // the ready given by accept_at_abort. Only the beat on the port at the abort may still go out.
  task automatic run_abort(logic accept_at_abort, int fill_cycles, int stall);
    begin_check($sformatf("abort after %0d cycles held, ready %0b at the abort", fill_cycles, accept_at_abort));
    stall_percent = stall;
    ready_pattern = 0;
    ready_forced = 1'b1;
    ready_value = 1'b0;
    start_pass();
    write_percent = 100;
    write_on = 1'b1;
    step(fill_cycles);
    write_on = 1'b0;
    if (taken != 0) begin
      $display("out: %s: %0d beats taken while the ready was held low", check_name, taken);
      errors++;
    end
    abort_ready = accept_at_abort;
    abort_request = 1'b1;
    step();
    ready_forced = 1'b0;
    step(40);
    if (!out_idle || out_tvalid) begin
      $display("out: %s: beat still on the port 40 cycles after the abort", check_name);
      errors++;
    end
    if (taken != abort_beat + 1) begin
      $display("out: %s: %0d beats taken, the last on the port at the abort was beat %0d", check_name, taken,
        abort_beat);
      errors++;
    end
    pass_draining = 1'b0;
    end_pass();
    end_check();
  endtask

  // A core reset in mid-stream with the ready high. The sink holds the ready low first, so the fifo and the spare
  // entry hold beats when the reset comes, and the port must fall at the first edge in reset.
  task automatic run_reset(int first_beats);
    begin_check($sformatf("reset after %0d beats with the ready high", first_beats));
    ready_forced = 1'b1;
    ready_value = 1'b1;
    start_pass();
    write_percent = 100;
    write_on = 1'b1;
    while (taken < first_beats) begin
      step();
    end
    ready_value = 1'b0;
    step(4);
    ready_value = 1'b1;
    rst = 1'b1;
    step(5);
    write_on = 1'b0;
    pass_busy = 1'b0;
    rst = 1'b0;
    step(3);
    if (out_tvalid) begin
      $display("out: %s: out_tvalid high after the reset", check_name);
      errors++;
    end
    ready_forced = 1'b0;
    end_check();
  endtask

  initial begin
    fork
      begin
        #1ms;
        $display("out: watchdog expired");
        $display("TEST FAIL");
        $finish;
      end
    join_none
    step(4);
    rst = 1'b0;
    step(4);

    run_latency();
    run_random(2000, 0, 0, 60);
    run_random(2000, 30, 0, 100);
    run_random(2000, 70, 0, 80);
    run_random(1000, 95, 0, 100);
    run_random(1000, 0, 1, 100);
    run_random(1000, 0, 2, 100);
    run_random(1000, 0, 3, 50);
    for (int seed = 0; seed < 8; seed++) begin
      run_random(500, $urandom_range(0, 90), 0, $urandom_range(10, 100));
    end

    run_abort(1'b0, 60, 50);
    run_abort(1'b1, 60, 50);
    run_abort(1'b1, 2, 0);
    run_abort(1'b0, 1, 0);
    run_random(300, 30, 0, 100);

    run_reset(10);
    run_reset(100);
    run_random(300, 30, 0, 100);

    $display("out: %0d errors, %0d checks failed", errors, failed_checks);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
