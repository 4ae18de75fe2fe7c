module lane_tb;

  localparam int LATENCY = 7;
  localparam int COUNT = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [89:0]  in_cur = '0;
  logic [89:0]  in_ref = '0;
  logic [111:0] weight = '0;
  logic [3:0]   sad_shift = '0;
  logic         out_valid;
  logic [9:0]   out_sample;

  tnr_lane dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_cur    (in_cur),
    .in_ref    (in_ref),
    .weight    (weight),
    .sad_shift (sad_shift),
    .out_valid (out_valid),
    .out_sample(out_sample)
  );

  always #1 clk = !clk;

  // filter of one sample, from the specification's Filter section
  function automatic int expected(logic [89:0] cur, logic [89:0] ref_in, logic [111:0] table_in, int shift);
    int sad;
    int weighted;
    int taps [3];
    int g;
    int s;
    int x;
    int result;
    int index;
    taps = '{1, 2, 1};
    sad = 0;
    weighted = 0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        int c;
        int r;
        c = int'(cur[10*(3*i+j) +: 10]);
        r = int'(ref_in[10*(3*i+j) +: 10]);
        sad += (c > r) ? c - r : r - c;
        weighted += taps[i] * taps[j] * r;
      end
    end
    index = sad >> shift;
    if (index > 15) begin
      index = 15;
    end
    g = int'(table_in[7*index +: 7]);
    s = (weighted + 8) >>> 4;
    x = int'(cur[40 +: 10]);
    // floor division by 64 is an arithmetic shift
    result = x + ((g * (s - x) + 32) >>> 6);
    if (result < 0) begin
      result = 0;
    end
    if (result > 1023) begin
      result = 1023;
    end
    return result;
  endfunction

  int expect_queue [$];
  int time_queue [$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expect_queue.size() == 0) begin
        $display("lane: unexpected result %0d at cycle %0d", out_sample, cycle);
        errors++;
      end else begin
        int value;
        int sent_at;
        value = expect_queue.pop_front();
        sent_at = time_queue.pop_front();
        if (int'(out_sample) != value || cycle - sent_at != LATENCY) begin
          if (errors < 10) begin
            $display("lane: got %0d after %0d cycles, expected %0d after %0d", out_sample, cycle - sent_at, value, LATENCY);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  function automatic logic [9:0] sample_value(int mode);
    case (mode)
      0: return 10'd0;
      1: return 10'd1023;
      default: return 10'($urandom_range(0, 1023));
    endcase
  endfunction

  task automatic random_table(int mode);
    for (int w = 0; w < 16; w++) begin
      case (mode)
        0: weight[7*w +: 7] = 7'd64;
        1: weight[7*w +: 7] = 7'd0;
        default: weight[7*w +: 7] = 7'($urandom_range(0, 64));
      endcase
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    random_table(2);
    for (int n = 0; n < COUNT; n++) begin
      int mode;
      @(negedge clk);
      // table and shift change only between bursts, as during a pass
      if (n % 500 == 0) begin
        in_valid = 1'b0;
        repeat (LATENCY + 1) @(negedge clk);
        random_table((n / 500) % 5);
        sad_shift = 4'($urandom_range(0, 15));
        if ((n / 500) % 7 == 0) begin
          sad_shift = 4'd0;
        end
      end
      mode = $urandom_range(0, 9);
      for (int k = 0; k < 9; k++) begin
        in_cur[10*k +: 10] = sample_value(mode < 2 ? mode : 2);
        in_ref[10*k +: 10] = sample_value(mode == 2 ? 1 : (mode == 3 ? 0 : 2));
      end
      if (mode == 4) begin
        in_ref = in_cur;
      end
      in_valid = ($urandom_range(0, 3) != 0);
      if (in_valid) begin
        expect_queue.push_back(expected(in_cur, in_ref, weight, int'(sad_shift)));
        time_queue.push_back(cycle);
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    if (checked != sent || expect_queue.size() != 0) begin
      $display("lane: %0d sent, %0d checked", sent, checked);
      errors++;
    end
    $display("lane: %0d results checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
