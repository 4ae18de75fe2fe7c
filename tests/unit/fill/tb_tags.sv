module tb_tags;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic             pass_start = 1'b0;
  logic             lookup_valid = 1'b0;
  logic [9:0]       lookup_tx = '0;
  logic [9:0]       lookup_ty = '0;
  logic             reply_valid;
  logic             reply_stall;
  logic [1:0]       reply_way;
  logic             unpin_valid = 1'b0;
  logic [31:0]      unpin_sets = '0;
  logic [31:0][1:0] unpin_ways = '0;
  logic [31:0][3:0] line_ready;
  logic             fill_valid;
  logic [3:0]       fill_slot;
  logic [4:0]       fill_set;
  logic [1:0]       fill_way;
  logic [9:0]       fill_tx;
  logic [9:0]       fill_ty;
  logic [15:0]      slot_free = '0;
  logic [7:0]       half_done = '0;
  logic [7:0][4:0]  half_set = '0;
  logic [7:0][1:0]  half_way = '0;

  tnr_tags dut (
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

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // reference tag table, written when the tags write theirs
  bit   valid [32][4];
  int   tag [32][4];
  int   pins [32][4];
  bit   half [32][4][2];
  bit   lru [32][3];
  bit   slot_busy [16];
  int   slot_line [16];

  // the lookup of the previous cycle, as the reply registers hold it
  bit   last_accepted = 1'b0;
  bit   last_fill = 1'b0;
  int   last_set;
  int   last_way;
  int   last_tag;
  bit   last_stall = 1'b0;

  int   hits = 0;
  int   fills = 0;
  int   stalls = 0;
  int   busy_stalls = 0;
  int   full_stalls = 0;

  function automatic bit eligible(input int s, input int w);
    return !valid[s][w] || (half[s][w][0] && half[s][w][1] && (pins[s][w] == 0));
  endfunction

  function automatic int victim(input int s);
    bit right;
    bit pick;

    for (int w = 0; w < 4; w++) begin
      if (!valid[s][w]) begin
        return w;
      end
    end
    if (lru[s][0]) begin
      right = eligible(s, 2) || eligible(s, 3);
    end else begin
      right = !(eligible(s, 0) || eligible(s, 1));
    end
    if (right) begin
      pick = lru[s][2] ? eligible(s, 3) : !eligible(s, 2);
    end else begin
      pick = lru[s][1] ? eligible(s, 1) : !eligible(s, 0);
    end
    return 2 * int'(right) + int'(pick);
  endfunction

  // one cycle of the reference, from the inputs that the tags sample at this edge
  task automatic reference_cycle();
    bit expect_valid;
    bit expect_stall;
    bit expect_fill;
    int expect_way;
    int expect_slot;
    int s;
    int t;

    expect_valid = 1'b0;
    expect_stall = 1'b0;
    expect_fill = 1'b0;
    expect_way = 0;
    expect_slot = -1;
    s = {lookup_ty[1:0], lookup_tx[2:0]};
    t = {lookup_ty[9:2], lookup_tx[9:3]};
    if (lookup_valid && !last_stall) begin
      int hit_way;

      hit_way = -1;
      for (int w = 0; w < 4; w++) begin
        if (valid[s][w] && (tag[s][w] == t)) begin
          hit_way = w;
        end
      end
      for (int i = 15; i >= 0; i--) begin
        if (!slot_busy[i]) begin
          expect_slot = i;
        end
      end
      if (last_accepted && (last_set == s)) begin
        expect_stall = 1'b1;
        busy_stalls++;
      end else if (hit_way >= 0) begin
        expect_valid = 1'b1;
        expect_way = hit_way;
        hits++;
      end else begin
        bit any;

        any = 1'b0;
        for (int w = 0; w < 4; w++) begin
          any |= eligible(s, w);
        end
        if (any && (expect_slot >= 0)) begin
          expect_valid = 1'b1;
          expect_fill = 1'b1;
          expect_way = victim(s);
          fills++;
        end else begin
          expect_stall = 1'b1;
          full_stalls++;
        end
      end
    end

    // the previous lookup's write lands with this cycle's unpins and halves
    if (last_accepted) begin
      if (last_fill) begin
        valid[last_set][last_way] = 1'b1;
        tag[last_set][last_way] = last_tag;
        half[last_set][last_way][0] = 1'b0;
        half[last_set][last_way][1] = 1'b0;
      end
      pins[last_set][last_way]++;
      lru[last_set][0] = !last_way[1];
      if (last_way[1]) begin
        lru[last_set][2] = !last_way[0];
      end else begin
        lru[last_set][1] = !last_way[0];
      end
    end
    if (unpin_valid) begin
      for (int k = 0; k < 32; k++) begin
        if (unpin_sets[k]) begin
          pins[k][unpin_ways[k]]--;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (half_done[b]) begin
        half[half_set[b]][half_way[b]][b & 1] = 1'b1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (slot_free[i]) begin
        slot_busy[i] = 1'b0;
      end
    end
    if (expect_fill) begin
      slot_busy[expect_slot] = 1'b1;
      slot_line[expect_slot] = 4 * s + expect_way;
    end

    last_accepted = expect_valid;
    last_fill = expect_fill;
    last_set = s;
    last_way = expect_way;
    last_tag = t;
    last_stall = expect_stall;

    // outputs after this edge
    @(negedge clk);
    check((reply_valid == expect_valid) && (reply_stall == expect_stall) && (!expect_valid || (reply_way == 2'(expect_way))),
          $sformatf("reply %0d %0d way %0d, expected %0d %0d way %0d", reply_valid, reply_stall, reply_way, expect_valid,
                    expect_stall, expect_way));
    check((fill_valid == expect_fill) && (!expect_fill || ((fill_slot == 4'(expect_slot)) && (fill_set == 5'(s))
          && (fill_way == 2'(expect_way)))), $sformatf("fill %0d slot %0d set %0d way %0d, expected %0d slot %0d set %0d way %0d",
          fill_valid, fill_slot, fill_set, fill_way, expect_fill, expect_slot, s, expect_way));
  endtask

  task automatic compare_ready();
    int errors;

    errors = 0;
    for (int s = 0; s < 32; s++) begin
      for (int w = 0; w < 4; w++) begin
        bit expected;

        expected = valid[s][w] && half[s][w][0] && half[s][w][1];
        if ((s == last_set) && (w == last_way) && last_fill) begin
          continue;
        end
        if (line_ready[s][w] != expected) begin
          errors++;
        end
      end
    end
    check(errors == 0, $sformatf("%0d ready bits differ", errors));
  endtask

  // stimulus for one cycle, set up between edges
  task automatic drive(input int tile_range, input int same_percent);
    int pinned_total;

    lookup_valid = ($urandom_range(0, 99) < 70);
    if ($urandom_range(0, 99) >= same_percent) begin
      lookup_tx = 10'($urandom_range(0, 1) * 8 + $urandom_range(0, tile_range));
      lookup_ty = 10'($urandom_range(0, 2) * 4 + $urandom_range(0, 1));
    end
    begin
      int s;
      int t;

      s = {lookup_ty[1:0], lookup_tx[2:0]};
      t = {lookup_ty[9:2], lookup_tx[9:3]};
      for (int w = 0; w < 4; w++) begin
        if (valid[s][w] && (tag[s][w] == t) && (pins[s][w] >= 4)) begin
          lookup_valid = 1'b0;
        end
      end
    end

    // unpin ready ways, at most one way of a set, as a retiring block does
    unpin_valid = 1'b0;
    unpin_sets = '0;
    if ($urandom_range(0, 99) < 30) begin
      for (int s = 0; s < 32; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (!unpin_sets[s] && (pins[s][w] > 0) && half[s][w][0] && half[s][w][1] && $urandom_range(0, 1)
              && !(last_accepted && (last_set == s) && (last_way == w))) begin
            unpin_valid = 1'b1;
            unpin_sets[s] = 1'b1;
            unpin_ways[s] = 2'(w);
          end
        end
      end
    end

    // halves of pending ways, from the banks of their set
    half_done = '0;
    for (int b = 0; b < 8; b++) begin
      if ($urandom_range(0, 99) < 20) begin
        int s;
        int w;

        s = 4 * $urandom_range(0, 7) + (b >> 1);
        w = $urandom_range(0, 3);
        if (valid[s][w] && !half[s][w][b & 1] && !(last_fill && (last_set == s) && (last_way == w))) begin
          half_done[b] = 1'b1;
          half_set[b] = 5'(s);
          half_way[b] = 2'(w);
        end
      end
    end

    // slots come back some time after their fill
    slot_free = '0;
    for (int i = 0; i < 16; i++) begin
      if (slot_busy[i] && ($urandom_range(0, 99) < 8)) begin
        slot_free[i] = 1'b1;
      end
    end
    pinned_total = 0;
  endtask

  initial begin
    for (int s = 0; s < 32; s++) begin
      for (int w = 0; w < 4; w++) begin
        valid[s][w] = 1'b0;
        pins[s][w] = 0;
        half[s][w][0] = 1'b0;
        half[s][w][1] = 1'b0;
      end
      lru[s] = '{1'b0, 1'b0, 1'b0};
    end
    for (int i = 0; i < 16; i++) begin
      slot_busy[i] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < 20000; n++) begin
      drive((n < 10000) ? 1 : 7, (n % 2000 < 1000) ? 40 : 0);
      reference_cycle();
      compare_ready();
    end
    $display("lookups: %0d hits, %0d fills, %0d stalls on a set still being written, %0d stalls on no slot or way",
             hits, fills, busy_stalls, full_stalls);
    check((hits > 0) && (fills > 0) && (busy_stalls > 0) && (full_stalls > 0), "a lookup outcome was never reached");

    // a pass start forgets every tile
    lookup_valid = 1'b0;
    unpin_valid = 1'b0;
    half_done = '0;
    slot_free = '0;
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    check(line_ready == '0, "ready ways after a pass start");
    lookup_valid = 1'b1;
    lookup_tx = 10'd3;
    lookup_ty = 10'd1;
    @(negedge clk);
    lookup_valid = 1'b0;
    check(reply_valid && fill_valid && (fill_slot == 4'd0) && (fill_way == 2'd0), "first lookup after a pass start");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_tags failed");
    end
    $finish;
  end

endmodule
