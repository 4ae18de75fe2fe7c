module tnr_tags (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             pass_start,

  input  logic             lookup_valid,
  input  logic [9:0]       lookup_tx,
  input  logic [9:0]       lookup_ty,
  output logic             reply_valid,
  output logic             reply_stall,
  output logic [1:0]       reply_way,

  input  logic             unpin_valid,
  input  logic [31:0]      unpin_sets,
  input  logic [31:0][1:0] unpin_ways,

  output logic [31:0][3:0] line_ready,

  output logic             fill_valid,
  output logic [3:0]       fill_slot,
  output logic [4:0]       fill_set,
  output logic [1:0]       fill_way,
  output logic [9:0]       fill_tx,
  output logic [9:0]       fill_ty,
  input  logic [15:0]      slot_free,

  input  logic [7:0]       half_done,
  input  logic [7:0][4:0]  half_set,
  input  logic [7:0][1:0]  half_way
);

  logic [31:0][3:0][14:0] line_tag;
  logic [31:0][3:0]       line_valid;
  logic [31:0][3:0][1:0]  line_half;
  logic [31:0][3:0][2:0]  line_pin;
  logic [31:0][2:0]       set_lru;
  logic [15:0]            slot_idle_q;
  logic                   stall_q;
  logic                   reply_valid_q;
  logic                   reply_stall_q;
  logic [1:0]             reply_way_q;
  logic                   fill_valid_q;
  logic [3:0]             fill_slot_q;
  logic [4:0]             fill_set_q;
  logic [1:0]             fill_way_q;
  logic [9:0]             fill_tx_q;
  logic [9:0]             fill_ty_q;
  logic [2:0]             lru_update_q;

  // lookup
  logic [4:0]  set;
  logic [14:0] tag;
  logic        active;
  logic [3:0]  hit_ways;
  logic        hit;
  logic [1:0]  hit_way;
  logic [3:0]  eligible;
  logic [3:0]  empty;
  logic        any_eligible;
  logic [1:0]  victim;
  logic        slot_found;
  logic [3:0]  slot;
  logic        do_hit;
  logic        do_fill;
  logic        do_stall;
  logic [1:0]  touch_way;
  logic [2:0]  lru_next;

  assign set = {lookup_ty[1:0], lookup_tx[2:0]};
  assign tag = {lookup_ty[9:2], lookup_tx[9:3]};

  // the lookup that follows a stall is dropped, and the scheduler sends the stalled tile again
  assign active = lookup_valid && !stall_q;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_ways[w] = line_valid[set][w] && (line_tag[set][w] == tag);
      empty[w] = !line_valid[set][w];
      eligible[w] = empty[w] || ((line_half[set][w] == 2'b11) && (line_pin[set][w] == 3'd0));
    end
  end

  assign hit = |hit_ways;
  assign hit_way = {hit_ways[3] || hit_ways[2], hit_ways[3] || hit_ways[1]};
  assign any_eligible = |eligible;

  // victim, an empty way first, else the pseudo-LRU walk over eligible ways
  always_comb begin
    logic go_right;
    logic pick;

    go_right = set_lru[set][0] ? (eligible[2] || eligible[3]) : !(eligible[0] || eligible[1]);
    if (go_right) begin
      pick = set_lru[set][2] ? eligible[3] : !eligible[2];
    end else begin
      pick = set_lru[set][1] ? eligible[1] : !eligible[0];
    end

    if (empty[0]) begin
      victim = 2'd0;
    end else if (empty[1]) begin
      victim = 2'd1;
    end else if (empty[2]) begin
      victim = 2'd2;
    end else if (empty[3]) begin
      victim = 2'd3;
    end else begin
      victim = {go_right, pick};
    end
  end

  always_comb begin
    slot_found = 1'b0;
    slot = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (slot_idle_q[i]) begin
        slot_found = 1'b1;
        slot = 4'(i);
      end
    end
  end

  // a lookup of the set that the previous lookup is still writing stalls and comes again
  logic set_busy;

  assign set_busy = reply_valid_q && (fill_set_q == set);
  assign do_hit = active && !set_busy && hit;
  assign do_fill = active && !set_busy && !hit && any_eligible && slot_found;
  assign do_stall = active && (set_busy || (!hit && !(any_eligible && slot_found)));
  assign touch_way = hit ? hit_way : victim;

  // point the tree away from the way just used
  always_comb begin
    lru_next = set_lru[set];
    lru_next[0] = !touch_way[1];
    if (touch_way[1]) begin
      lru_next[2] = !touch_way[0];
    end else begin
      lru_next[1] = !touch_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      stall_q <= 1'b0;
      reply_valid_q <= 1'b0;
      reply_stall_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      stall_q <= do_stall;
      reply_valid_q <= do_hit || do_fill;
      reply_stall_q <= do_stall;
      fill_valid_q <= do_fill;
    end
  end

  always_ff @(posedge clk) begin
    reply_way_q <= touch_way;
    fill_slot_q <= slot;
    fill_set_q <= set;
    fill_way_q <= victim;
    fill_tx_q <= lookup_tx;
    fill_ty_q <= lookup_ty;
    lru_update_q <= lru_next;
  end

  assign reply_valid = reply_valid_q;
  assign reply_stall = reply_stall_q;
  assign reply_way = reply_way_q;
  assign fill_valid = fill_valid_q;
  assign fill_slot = fill_slot_q;
  assign fill_set = fill_set_q;
  assign fill_way = fill_way_q;
  assign fill_tx = fill_tx_q;
  assign fill_ty = fill_ty_q;

  // staging slots
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      slot_idle_q <= 16'hffff;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (do_fill && (slot == 4'(i))) begin
          slot_idle_q[i] <= 1'b0;
        end else if (slot_free[i]) begin
          slot_idle_q[i] <= 1'b1;
        end
      end
    end
  end

  // a set is written from the reply registers a cycle after its lookup
  logic [14:0] update_tag;

  assign update_tag = {fill_ty_q[9:2], fill_tx_q[9:3]};

  for (genvar s = 0; s < 32; s++) begin : g_set
    logic            set_clk;
    logic            set_enable;
    logic [3:0]      valid_q;
    logic [3:0][1:0] half_q;
    logic [3:0][2:0] pin_q;
    logic [2:0]      lru_q;
    logic            lookup_here;
    logic            unpin_here;
    logic [1:0][3:0] half_here;

    assign lookup_here = reply_valid_q && (fill_set_q == 5'(s));
    assign unpin_here = unpin_valid && unpin_sets[s];

    // the bank pair of a set is fixed by its column bits
    always_comb begin
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < 4; w++) begin
          half_here[h][w] = half_done[2 * (s & 3) + h] && (half_set[2 * (s & 3) + h] == 5'(s))
                            && (half_way[2 * (s & 3) + h] == 2'(w));
        end
      end
    end

    assign set_enable = pass_start || lookup_here || unpin_here || (|half_here);

    tnr_clock_gate u_gate_set (
      .clk       (clk),
      .enable    (set_enable),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (rst || pass_start) begin
        valid_q <= 4'd0;
        half_q <= '0;
        pin_q <= '0;
        lru_q <= 3'd0;
      end else begin
        if (lookup_here) begin
          lru_q <= lru_update_q;
        end
        for (int w = 0; w < 4; w++) begin
          logic fill_here;
          logic pin_up;
          logic pin_down;

          fill_here = fill_valid_q && (fill_set_q == 5'(s)) && (reply_way_q == 2'(w));
          pin_up = lookup_here && (reply_way_q == 2'(w));
          pin_down = unpin_here && (unpin_ways[s] == 2'(w));
          if (fill_here) begin
            valid_q[w] <= 1'b1;
            half_q[w] <= 2'b00;
          end else begin
            half_q[w] <= half_q[w] | {half_here[1][w], half_here[0][w]};
          end
          if (pin_up && !pin_down) begin
            pin_q[w] <= pin_q[w] + 3'd1;
          end else if (pin_down && !pin_up) begin
            pin_q[w] <= pin_q[w] - 3'd1;
          end
        end
      end
    end

    // each tag has its own gate, which saves a hold multiplexer on every bit
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic        tag_clk;
      logic        tag_enable;
      logic [14:0] tag_q;

      assign tag_enable = fill_valid_q && (fill_set_q == 5'(s)) && (reply_way_q == 2'(w));

      tnr_clock_gate u_gate_tag (
        .clk       (clk),
        .enable    (tag_enable),
        .force_open(rst),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= update_tag;
      end

      assign line_tag[s][w] = tag_q;
    end

    assign line_valid[s] = valid_q;
    assign line_half[s] = half_q;
    assign line_pin[s] = pin_q;
    assign set_lru[s] = lru_q;

    always_comb begin
      for (int w = 0; w < 4; w++) begin
        line_ready[s][w] = valid_q[w] && (half_q[w] == 2'b11);
      end
    end
  end

endmodule
