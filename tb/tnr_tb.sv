`timescale 1ns / 1ps

module tnr_tb;

  localparam int REG_DEPTH = 256;
  localparam int MV_DEPTH = 1024;
  localparam int BEAT_DEPTH = 16384;
  localparam int MEM_DEPTH = 16384;
  localparam int ERR_DEPTH = 256;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_MODE = 8'h10;
  localparam logic [7:0] ADDR_PIC_SIZE = 8'h14;
  localparam logic [7:0] ADDR_RECT_ORIGIN = 8'h18;
  localparam logic [7:0] ADDR_RECT_SIZE = 8'h1C;
  localparam logic [7:0] ADDR_REF_BASE_LO = 8'h20;
  localparam logic [7:0] ADDR_REF_BASE_HI = 8'h24;
  localparam logic [7:0] ADDR_REF_STRIDE = 8'h28;
  localparam logic [7:0] ADDR_WEIGHT = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h544E5201;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] ABORTED = 32'h04;
  localparam logic [31:0] FRAME_ERR = 32'h08;
  localparam logic [31:0] WRITE_DROPPED = 32'h80;
  localparam logic [31:0] STICKY = 32'hFE;

  localparam real CFG_PERIOD_NS = 4.0;
  localparam int CFG_TIMEOUT = 4000;
  localparam int STALL_LIMIT = 20000;
  localparam int POLL_LIMIT = 2000;
  localparam int DECODE_CYCLES = 26;

  // clocks and resets
  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // cfg_clk at 250 MHz, its edges kept clear of the core edges
  initial begin
    #1.3;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // ports
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [3:0] axi_rid = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic mv_valid = 1'b0;
  logic mv_ready;
  logic [6:0] mv_x = '0;
  logic [6:0] mv_y = '0;
  logic cur_tvalid = 1'b0;
  logic cur_tready;
  logic [63:0] cur_tdata = '0;
  logic cur_tlast = 1'b0;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic [63:0] out_tdata;
  logic out_tlast;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic cfg_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tnr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_x(mv_x),
    .mv_y(mv_y),
    .cur_tvalid(cur_tvalid),
    .cur_tready(cur_tready),
    .cur_tdata(cur_tdata),
    .cur_tlast(cur_tlast),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tlast(out_tlast),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_name = "none";
  bit failed = 1'b0;
  bit bench_live = 1'b0;
  bit port_open = 1'b0;
  bit sources_on = 1'b0;
  int core_cycle = 0;
  int watchdog_cycles = 200000;
  // the register loops run to a variable rather than a constant, so Verilator keeps them rolled
  int register_words = 32;
  int selected = 0;

  int unsigned read_latency = 80;
  int unsigned latency_spread = 0;
  bit reorder = 1'b0;
  bit interleave = 1'b0;
  int unsigned rvalid_gap_pct = 0;
  int unsigned arready_stall_pct = 0;
  int unsigned out_stall_pct = 0;
  int unsigned input_gap_pct = 0;
  int unsigned flat_hold = 0;
  int unsigned flat_hold_cycles = 100;
  int unsigned split_hold = 0;
  int unsigned way_hold = 0;
  int unsigned pair_pct = 0;
  int unsigned pair_share = 50;
  int unsigned single_gap = 0;
  int cur_cut = 0;
  bit out_block = 1'b0;

  // case images
  logic [31:0] sizes [0:7];
  logic [39:0] reg_words [0:REG_DEPTH-1];
  logic [13:0] mv_words [0:MV_DEPTH-1];
  logic [64:0] cur_words [0:BEAT_DEPTH-1];
  logic [64:0] out_words [0:BEAT_DEPTH-1];
  logic [255:0] mem_words [0:MEM_DEPTH-1];
  logic [39:0] err_words [0:ERR_DEPTH-1];
  int reg_count = 0;
  int mv_count = 0;
  int cur_count = 0;
  int out_count = 0;
  int mem_count = 0;
  int err_count = 0;
  logic [31:0] expected_status = '0;
  logic [39:0] ref_base = '0;
  int ref_stride = 1;

  // traffic counters
  int mv_index = 0;
  int cur_index = 0;
  int out_index = 0;
  int mv_limit = 0;
  int cur_limit = 0;
  int first_input_cycle = -1;
  int last_output_cycle = -1;
  int last_progress_cycle = 0;
  int read_count = 0;
  int beat_count = 0;
  int held_bursts = 0;
  int held_full = 0;
  int held_splits = 0;
  int held_ways = 0;
  int pairs_played = 0;
  int flat_waits = 0;
  int out_cycle [0:BEAT_DEPTH-1];

  // port event times
  real req_rise_ns = 0.0;
  real ack_rise_ns = 0.0;
  real last_mv_ns = 0.0;
  real last_cur_ns = 0.0;
  real last_out_ns = 0.0;
  real last_ar_ns = 0.0;
  real last_beat_ns = 0.0;

  // abort state, taken at the cfg_ack of the CTRL.ABORT write
  bit abort_armed = 1'b0;
  bit abort_seen = 1'b0;
  bit abort_done = 1'b0;
  real abort_by_ns = 0.0;
  real busy_end_ns = 0.0;
  int out_stop = -1;
  bit [15:0] abort_ids = '0;
  int abort_outstanding = 0;
  int abort_cur_index = 0;
  bit id_watch = 1'b0;
  int ids_reused = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, case %s, core cycle %0d, %0.1f ns)", reason, test_name, case_name,
               core_cycle, $realtime);
      $finish;
    end
  endtask

  function automatic bit chance(input int unsigned percent);
    return percent != 0 && $urandom_range(99) < percent;
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32*part +: 32] = $urandom;
    end
    return value;
  endfunction

  // watchdog
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    end
  end

  initial begin
    #1000000;
    fail("watchdog: run still going after 1 ms");
  end

  // The core takes the abort before its answer crosses the two synchronizer stages to cfg_ack, so abort_by_ns
  // is the latest time it can take effect. cur_tready and mv_ready are registered, and an input may still be
  // taken one core cycle later.
  function automatic bit after_abort();
    return abort_seen && $realtime > abort_by_ns + core_period_ns;
  endfunction

  task automatic note_input();
    if (first_input_cycle < 0) begin
      first_input_cycle = core_cycle;
    end
    last_progress_cycle = core_cycle;
  endtask

  // reset monitor, core side
  // A port's flops take the synchronous reset at the first edge after core_rst_n falls, so the check starts
  // one edge later.
  logic core_rst_seen = 1'b1;

  always @(posedge core_clk) begin
    if (bench_live && !core_rst_seen) begin
      if (mv_ready || cur_tready || axi_arvalid || axi_rready || out_tvalid) begin
        fail($sformatf("port active while the core is in reset: mv_ready %0b cur_tready %0b axi_arvalid %0b axi_rready %0b out_tvalid %0b",
                       mv_ready, cur_tready, axi_arvalid, axi_rready, out_tvalid));
      end
    end
    core_rst_seen <= core_rst_n;
  end

  // vector source
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mv_valid <= 1'b0;
    end else begin
      int next_index;
      next_index = mv_index;
      if (mv_valid && mv_ready) begin
        if (!port_open) begin
          fail($sformatf("vector %0d accepted while no pass runs", mv_index));
        end
        if (after_abort()) begin
          fail($sformatf("vector %0d accepted %0.1f ns after the latest time of the abort", mv_index,
                         $realtime - abort_by_ns));
        end
        last_mv_ns = $realtime;
        next_index = mv_index + 1;
        mv_index = next_index;
        note_input();
      end
      if (!sources_on) begin
        mv_valid <= 1'b0;
      end else if (!mv_valid || mv_ready) begin
        if (next_index < mv_limit && !chance(input_gap_pct)) begin
          mv_valid <= 1'b1;
          mv_x <= mv_words[next_index][13:7];
          mv_y <= mv_words[next_index][6:0];
        end else begin
          mv_valid <= 1'b0;
          mv_x <= 7'($urandom);
          mv_y <= 7'($urandom);
        end
      end
    end
  end

  // current stream source
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cur_tvalid <= 1'b0;
    end else begin
      int next_index;
      next_index = cur_index;
      if (cur_tvalid && cur_tready) begin
        if (!port_open) begin
          fail($sformatf("current beat %0d accepted while no pass runs", cur_index));
        end
        if (after_abort()) begin
          fail($sformatf("current beat %0d accepted %0.1f ns after the latest time of the abort", cur_index,
                         $realtime - abort_by_ns));
        end
        last_cur_ns = $realtime;
        next_index = cur_index + 1;
        cur_index = next_index;
        note_input();
      end
      if (!sources_on) begin
        cur_tvalid <= 1'b0;
      end else if (!cur_tvalid || cur_tready) begin
        if (next_index < cur_limit && !chance(input_gap_pct)) begin
          cur_tvalid <= 1'b1;
          cur_tlast <= cur_words[next_index][64];
          cur_tdata <= cur_words[next_index][63:0];
        end else begin
          cur_tvalid <= 1'b0;
          cur_tlast <= 1'($urandom);
          cur_tdata <= {$urandom, $urandom};
        end
      end
    end
  end

  // output checker
  bit out_hold = 1'b0;
  logic [64:0] out_hold_beat = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_tready <= 1'b0;
      out_hold <= 1'b0;
    end else begin
      if (bench_live && core_rst_seen) begin
        if (out_hold && (!out_tvalid || {out_tlast, out_tdata} !== out_hold_beat)) begin
          fail($sformatf("output beat %0d withdrawn or changed before out_tready: held tlast %0b tdata %016h, now valid %0b tlast %0b tdata %016h",
                         out_index, out_hold_beat[64], out_hold_beat[63:0], out_tvalid, out_tlast, out_tdata));
        end
        if (out_tvalid && !port_open) begin
          fail("out_tvalid high while no pass runs");
        end
        if (out_tvalid && out_stop >= 0 && out_index > out_stop) begin
          fail($sformatf("output beat %0d follows beat %0d, which was on the port at the abort", out_index, out_stop));
        end
        if (out_tvalid && out_tready) begin
          if (out_index >= out_count) begin
            fail($sformatf("output beat %0d beyond the %0d expected", out_index, out_count));
          end else if ({out_tlast, out_tdata} !== out_words[out_index]) begin
            fail($sformatf("output beat %0d (block %0d beat %0d): expected tlast %0b tdata %016h, seen tlast %0b tdata %016h",
                           out_index, out_index / 64, out_index % 64, out_words[out_index][64],
                           out_words[out_index][63:0], out_tlast, out_tdata));
          end
          out_cycle[out_index] = core_cycle - first_input_cycle;
          last_out_ns = $realtime;
          out_index = out_index + 1;
          last_output_cycle = core_cycle;
          last_progress_cycle = core_cycle;
        end
        out_hold <= out_tvalid && !out_tready;
        out_hold_beat <= {out_tlast, out_tdata};
      end
      out_tready <= bench_live && !out_block && !chance(out_stall_pct);
    end
  end

  // AXI read subordinate
  bit burst_active [16];
  logic [39:0] burst_addr [16];
  int burst_ready [16];
  int burst_beat [16];
  bit burst_error [16];
  int burst_order [16];
  bit burst_flat [16];
  int burst_hold_beat [16];
  int burst_hold_length [16];
  int burst_hold [16];
  bit burst_waited [16];
  int burst_first_cycle [16];
  int burst_last_cycle [16];
  int burst_decoded [16];
  int set_tiles [32][4];
  int set_count [32];
  int decode_order [2][16];
  int decode_head [2];
  int decode_count [2];
  int decoder_free [2];
  int burst_sequence = 0;
  int r_current = -1;
  int script_id [8];
  int script_length = 0;
  int script_position = 0;
  int gap_left = 0;
  bit ar_hold = 1'b0;
  logic [56:0] ar_hold_request = '0;

  initial begin
    for (int id = 0; id < 16; id++) begin
      burst_active[id] = 1'b0;
    end
    for (int parity = 0; parity < 2; parity++) begin
      decode_head[parity] = 0;
      decode_count[parity] = 0;
      decoder_free[parity] = 0;
    end
  end

  function automatic bit in_error_list(input logic [39:0] address);
    for (int index = 0; index < err_count; index++) begin
      if (err_words[index] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int outstanding_reads();
    int count = 0;
    for (int id = 0; id < 16; id++) begin
      if (burst_active[id]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic accept_read();
    logic [39:0] offset;
    int id;
    id = int'(axi_arid);
    if (!port_open) begin
      fail($sformatf("read of %010h issued while no pass runs", axi_araddr));
    end
    if (axi_arlen != 8'd3 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
      fail($sformatf("read of %010h with arlen %0d arsize %0d arburst %0d, expected 3, 5 and 1", axi_araddr,
                     axi_arlen, axi_arsize, axi_arburst));
    end
    if (axi_araddr[6:0] != 7'd0) begin
      fail($sformatf("read address %010h is not a multiple of 128", axi_araddr));
    end
    if (burst_active[id]) begin
      fail($sformatf("second read on arid %0d (%010h) while %010h is outstanding", id, axi_araddr, burst_addr[id]));
    end
    offset = axi_araddr - ref_base;
    if (axi_araddr < ref_base || offset[39:5] + 40'd3 >= 40'(mem_count)) begin
      fail($sformatf("read of %010h outside the memory image (base %010h, %0d beats)", axi_araddr, ref_base,
                     mem_count));
    end
    burst_active[id] = 1'b1;
    burst_addr[id] = axi_araddr;
    burst_ready[id] = core_cycle + int'(read_latency) - 1;
    if (latency_spread != 0) begin
      burst_ready[id] += int'($urandom_range(latency_spread));
    end
    burst_beat[id] = 0;
    burst_error[id] = in_error_list(axi_araddr);
    burst_flat[id] = flat_tile(mem_words[int'(offset[39:5])]);
    burst_hold_beat[id] = 0;
    burst_hold_length[id] = 0;
    burst_hold[id] = 0;
    burst_waited[id] = 1'b0;
    burst_first_cycle[id] = 0;
    burst_last_cycle[id] = 0;
    burst_decoded[id] = -1;
    if (id_watch && abort_ids[id]) begin
      ids_reused++;
    end
    // Counterexample 1 of the fill protocol: beats 1 to 3 of a flat tile come late, so its decoder is done long
    // before rlast, and its ARID must not come again meanwhile.
    if (flat_hold != 0 && burst_flat[id]) begin
      burst_hold_beat[id] = 1;
      burst_hold_length[id] = int'(flat_hold);
    end else if (split_hold != 0 && !burst_flat[id]) begin
      burst_hold_beat[id] = split_beat(int'(offset[39:5]));
      burst_hold_length[id] = int'($urandom_range(split_hold, split_hold / 2));
    end
    // The first four tiles of a set in a pass fill its ways in order, so the fourth is the first fill of way 3. Its
    // last group is held back as for a split tile, and way 3 must not turn ready on the left half of row 7 alone.
    if (way_hold != 0 && !burst_flat[id] && fourth_of_set(int'(offset[39:7]))) begin
      burst_hold_beat[id] = split_beat(int'(offset[39:5]));
      burst_hold_length[id] = int'(way_hold);
      held_ways += burst_hold_beat[id] != 0 ? 1 : 0;
    end
    burst_order[id] = burst_sequence;
    burst_sequence++;
    read_count++;
    last_progress_cycle = core_cycle;
  endtask

  function automatic bit fourth_of_set(input int slot);
    int set;
    set = (slot / ref_stride % 4) * 8 + slot % ref_stride % 8;
    for (int way = 0; way < set_count[set]; way++) begin
      if (set_tiles[set][way] == slot) begin
        return 1'b0;
      end
    end
    if (set_count[set] == 4) begin
      return 1'b0;
    end
    set_tiles[set][set_count[set]] = slot;
    set_count[set]++;
    return set_count[set] == 4;
  endfunction

  // every group width of a flat tile is 0, so nibbles 3 to 18 of its beat 0 are zero
  function automatic bit flat_tile(input logic [255:0] beat0);
    return beat0[75:12] == '0;
  endfunction

  function automatic logic [3:0] slot_nibble(input int first, input int index);
    if (index >= 256) begin
      return 4'd0;
    end
    return mem_words[first + index / 64][4 * (index % 64) +: 4];
  endfunction

  // The beat after the one in which the last group of a tile starts. Held back, it lets the decoder write the
  // left half of row 7 while the right half waits, and the way must not turn ready in between.
  function automatic int split_beat(input int first);
    int pointer;
    int last_start;
    pointer = 3;
    last_start = 3;
    for (int group = 0; group < 16; group++) begin
      last_start = pointer;
      pointer += 1 + int'(slot_nibble(first, pointer));
    end
    if (last_start / 64 < 3) begin
      return last_start / 64 + 1;
    end
    return 0;
  endfunction

  // A decoder serves its tiles in the order of their beat 0, so a tile started behind a held one would finish
  // after it. The next tile of a decoder therefore starts only when its held tile has all its beats.
  function automatic bit decoder_held(input int id);
    for (int other = 0; other < 16; other++) begin
      if (burst_active[other] && burst_beat[other] != 0 && !burst_flat[other] && burst_hold_beat[other] != 0
          && tile_column(other) % 2 == tile_column(id) % 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit burst_available(input int id);
    if (!burst_active[id] || burst_ready[id] > core_cycle) begin
      return 1'b0;
    end
    if (burst_beat[id] == 0 && split_hold != 0 && decoder_held(id)) begin
      return 1'b0;
    end
    return !(burst_hold_beat[id] != 0 && burst_beat[id] == burst_hold_beat[id] && core_cycle < burst_hold[id]);
  endfunction

  function automatic bit burst_running();
    return !interleave && r_current >= 0 && burst_available(r_current) && burst_beat[r_current] != 0;
  endfunction

  function automatic int pick_burst();
    int oldest = -1;
    int eligible = 0;
    int choice;
    if (!reorder) begin
      for (int id = 0; id < 16; id++) begin
        if (burst_active[id] && (oldest < 0 || burst_order[id] < burst_order[oldest])) begin
          oldest = id;
        end
      end
      if (oldest >= 0 && burst_available(oldest)) begin
        return oldest;
      end
      return -1;
    end
    if (burst_running()) begin
      return r_current;
    end
    for (int id = 0; id < 16; id++) begin
      if (burst_available(id)) begin
        eligible++;
      end
    end
    if (eligible == 0) begin
      return -1;
    end
    choice = int'($urandom_range(eligible - 1));
    for (int id = 0; id < 16; id++) begin
      if (burst_available(id)) begin
        if (choice == 0) begin
          return id;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  function automatic int tile_column(input int id);
    logic [39:0] offset;
    offset = burst_addr[id] - ref_base;
    return int'(offset[39:7]) % ref_stride;
  endfunction

  // two fresh bursts for different decoders
  function automatic bit find_pair(output int first, output int second);
    int start;
    first = -1;
    second = -1;
    start = int'($urandom_range(15));
    for (int step = 0; step < 16; step++) begin
      int id;
      id = (start + step) % 16;
      if (burst_available(id) && burst_beat[id] == 0 && !burst_flat[id]) begin
        if (first < 0) begin
          first = id;
        end else if (second < 0 && tile_column(id) % 2 != tile_column(first) % 2) begin
          second = id;
        end
      end
    end
    return second >= 0;
  endfunction

  // Counterexample 2 of the fill protocol: with rvalid high in every cycle, the beats of two bursts go
  // A0 A1 B0 A2 B1 B2 B3 A3, so that both decoders read the staging buffer while beats keep arriving.
  function automatic int next_burst();
    int first;
    int second;
    int single;
    if (script_position < script_length) begin
      script_position++;
      if (script_position == script_length) begin
        gap_left = int'(single_gap);
      end
      return script_id[script_position - 1];
    end
    if (gap_left > 0) begin
      gap_left--;
      return -1;
    end
    if (chance(rvalid_gap_pct)) begin
      return -1;
    end
    if (!burst_running() && chance(pair_pct) && find_pair(first, second)) begin
      script_id[0] = first;
      script_id[1] = first;
      script_id[2] = second;
      script_id[3] = first;
      script_id[4] = second;
      script_id[5] = second;
      script_id[6] = second;
      script_id[7] = first;
      script_length = 8;
      script_position = 1;
      burst_hold_beat[first] = 0;
      burst_hold_beat[second] = 0;
      pairs_played++;
      return first;
    end
    single = pick_burst();
    if (single >= 0) begin
      gap_left = int'(single_gap);
    end
    return single;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      ar_hold <= 1'b0;
      for (int id = 0; id < 16; id++) begin
        burst_active[id] = 1'b0;
      end
      r_current = -1;
      script_length = 0;
      script_position = 0;
      gap_left = 0;
      for (int parity = 0; parity < 2; parity++) begin
        decode_count[parity] = 0;
        decoder_free[parity] = 0;
      end
    end else begin
      if (bench_live && core_rst_seen) begin
        if (ar_hold
            && (!axi_arvalid || {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst} !== ar_hold_request)) begin
          fail($sformatf("read request %010h withdrawn or changed before axi_arready", ar_hold_request[56:17]));
        end
        if (axi_arvalid && !port_open) begin
          fail("axi_arvalid high while no pass runs");
        end

        // a request held since before the abort may still be accepted, and no new one may follow
        if (axi_arvalid && !ar_hold) begin
          if (after_abort()) begin
            fail($sformatf("read request %010h on arid %0d issued %0.1f ns after the latest time of the abort",
                           axi_araddr, axi_arid, $realtime - abort_by_ns));
          end
          last_ar_ns = $realtime;
        end
        ar_hold <= axi_arvalid && !axi_arready;
        ar_hold_request <= {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst};
        if (axi_arvalid && axi_arready) begin
          accept_read();
        end

        // beat taken, and the hold of the next one starts
        if (axi_rvalid && axi_rready) begin
          if (burst_beat[axi_rid] == 0) begin
            int parity;
            parity = tile_column(int'(axi_rid)) % 2;
            burst_first_cycle[axi_rid] = core_cycle;
            decode_order[parity][(decode_head[parity] + decode_count[parity]) % 16] = int'(axi_rid);
            decode_count[parity]++;
          end
          if (burst_beat[axi_rid] == 3) begin
            burst_last_cycle[axi_rid] = core_cycle;
          end
          if (burst_hold_beat[axi_rid] != 0 && burst_beat[axi_rid] + 1 == burst_hold_beat[axi_rid]) begin
            burst_hold[axi_rid] = core_cycle + burst_hold_length[axi_rid];
            if (burst_flat[axi_rid]) begin
              held_bursts++;
              held_full += outstanding_reads() == 16 ? 1 : 0;
            end else begin
              held_splits++;
            end
          end
          burst_beat[axi_rid] += 1;
          if (burst_beat[axi_rid] == 4) begin
            burst_active[axi_rid] = 1'b0;
          end
          beat_count++;
          last_beat_ns = $realtime;
          last_progress_cycle = core_cycle;
        end

        // A decoder takes its tiles in the order of their beat 0, and is done with each within DECODE_CYCLES of
        // the tile's data and of the tile before it. A flat tile's data is all in beat 0.
        for (int parity = 0; parity < 2; parity++) begin
          while (decode_count[parity] != 0) begin
            int id;
            int ready;
            id = decode_order[parity][decode_head[parity]];
            if (burst_flat[id]) begin
              ready = burst_first_cycle[id];
            end else if (burst_beat[id] == 4) begin
              ready = burst_last_cycle[id];
            end else begin
              break;
            end
            burst_decoded[id] = (ready > decoder_free[parity] ? ready : decoder_free[parity]) + DECODE_CYCLES;
            decoder_free[parity] = burst_decoded[id];
            decode_head[parity] = (decode_head[parity] + 1) % 16;
            decode_count[parity]--;
          end
        end

        // a held flat tile that its decoder is done with, while all 16 reads are outstanding, so its slot and
        // ARID were not given to a new miss
        if (flat_hold != 0 && outstanding_reads() == 16) begin
          for (int id = 0; id < 16; id++) begin
            if (burst_active[id] && burst_flat[id] && burst_hold_beat[id] == 1 && burst_beat[id] == 1
                && !burst_waited[id] && burst_decoded[id] >= 0 && core_cycle >= burst_decoded[id]) begin
              burst_waited[id] = 1'b1;
              flat_waits++;
            end
          end
        end

        // next beat
        if (!axi_rvalid || axi_rready) begin
          int id;
          int beat;
          logic [39:0] offset;
          id = next_burst();
          if (id >= 0) begin
            beat = burst_beat[id];
            offset = burst_addr[id] - ref_base;
            axi_rvalid <= 1'b1;
            axi_rid <= 4'(id);
            axi_rdata <= mem_words[int'(offset[39:5]) + beat];
            axi_rresp <= burst_error[id] ? 2'd2 : 2'd0;
            axi_rlast <= beat == 3;
            r_current = id;
          end else begin
            axi_rvalid <= 1'b0;
            axi_rid <= 4'($urandom);
            axi_rdata <= junk256();
            axi_rresp <= 2'($urandom);
            axi_rlast <= 1'($urandom);
          end
        end
      end
      axi_arready <= bench_live && !chance(arready_stall_pct);
    end
  end

  // register port events and the abort
  // The held output beat, the reads outstanding and the taken inputs are judged at the cfg_ack of the CTRL.ABORT
  // write, against the latest time at which the core can have taken it.
  always @(posedge cfg_req) begin
    req_rise_ns = $realtime;
  end

  always @(posedge cfg_ack) begin
    ack_rise_ns = $realtime;
    if (bench_live && abort_armed && !abort_seen && cfg_write && cfg_addr == ADDR_CTRL && cfg_wdata[1]) begin
      abort_seen = 1'b1;
      abort_by_ns = $realtime - 2.0 * CFG_PERIOD_NS;
      abort_outstanding = outstanding_reads();
      abort_cur_index = cur_index;
      for (int id = 0; id < 16; id++) begin
        abort_ids[id] = burst_active[id];
      end
      if (last_ar_ns > abort_by_ns + core_period_ns) begin
        fail($sformatf("read request issued %0.1f ns after the latest time of the abort", last_ar_ns - abort_by_ns));
      end
      if (last_mv_ns > abort_by_ns + core_period_ns) begin
        fail($sformatf("vector %0d accepted %0.1f ns after the latest time of the abort", mv_index - 1,
                       last_mv_ns - abort_by_ns));
      end
      if (last_cur_ns > abort_by_ns + core_period_ns) begin
        fail($sformatf("current beat %0d accepted %0.1f ns after the latest time of the abort", cur_index - 1,
                       last_cur_ns - abort_by_ns));
      end
      if (!out_tvalid || out_tready || out_index != out_stop) begin
        fail($sformatf("at the abort out_tvalid is %0b, out_tready %0b and output beat %0d is on the port, expected beat %0d held",
                       out_tvalid, out_tready, out_index, out_stop));
      end
      if (abort_outstanding < 6) begin
        fail($sformatf("only %0d reads outstanding at the abort", abort_outstanding));
      end
      if (cur_cut != 0 && cur_index != cur_cut) begin
        fail($sformatf("%0d current beats taken at the abort, expected %0d", cur_index, cur_cut));
      end
    end
  end

  // With only ABORTED enabled, cfg_irq rises two cfg_clk edges after the interrupt flop, which follows BUSY by a
  // core cycle. BUSY has therefore cleared by busy_end_ns, and every burst and the held beat must end before it.
  always @(posedge cfg_irq) begin
    if (bench_live && abort_seen && !abort_done) begin
      abort_done = 1'b1;
      busy_end_ns = $realtime - CFG_PERIOD_NS - core_period_ns;
      if (outstanding_reads() != 0 || last_beat_ns > busy_end_ns) begin
        fail($sformatf("BUSY cleared after the abort with %0d reads outstanding, last read beat %0.1f ns after BUSY cleared",
                       outstanding_reads(), last_beat_ns - busy_end_ns));
      end
      if (out_index != out_stop + 1 || last_out_ns > busy_end_ns) begin
        fail($sformatf("BUSY cleared after the abort with output beat %0d still on the port", out_stop));
      end
    end
  end

  // register port monitor
  logic cfg_rst_seen = 1'b1;
  logic cfg_ack_seen = 1'b0;
  logic [31:0] cfg_rdata_seen = '0;

  always @(posedge cfg_clk) begin
    if (bench_live && !cfg_rst_seen && (cfg_ack || cfg_irq)) begin
      fail($sformatf("cfg_ack %0b or cfg_irq %0b high while the register port is in reset", cfg_ack, cfg_irq));
    end
    if (bench_live && cfg_rst_seen && cfg_rst_n) begin
      if (cfg_ack && !cfg_ack_seen && !cfg_req) begin
        fail("cfg_ack rose without cfg_req");
      end
      if (!cfg_ack && cfg_ack_seen && cfg_req) begin
        fail("cfg_ack fell while cfg_req is high");
      end
      if (cfg_ack && cfg_ack_seen && cfg_rdata !== cfg_rdata_seen) begin
        fail("cfg_rdata changed while cfg_ack is high");
      end
    end
    cfg_rst_seen <= cfg_rst_n;
    cfg_ack_seen <= cfg_ack && cfg_rst_n;
    cfg_rdata_seen <= cfg_rdata;
  end

  // the requester shares the port reset
  always @(negedge cfg_rst_n) begin
    cfg_req <= 1'b0;
  end

  // register port requester
  // The tests hand their accesses to this one process, which keeps every test call small once Verilator has
  // inlined it.
  bit request_write = 1'b0;
  bit request_hold = 1'b0;
  bit request_must = 1'b0;
  bit request_check = 1'b0;
  logic [31:0] request_expected = '0;
  string request_what = "";
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_result = '0;
  bit request_done = 1'b0;
  int requests_issued = 0;
  int requests_served = 0;

  always begin
    int waited;
    bit finished;
    wait (requests_issued != requests_served);
    request_result = '0;

    // raise the request once the previous ack has fallen
    @(posedge cfg_clk);
    waited = 0;
    while (!cfg_rst_n || cfg_ack) begin
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail("cfg_ack still high before a new request");
      end
      @(posedge cfg_clk);
    end
    cfg_write <= request_write;
    cfg_addr <= request_address;
    cfg_wdata <= request_data;
    cfg_req <= 1'b1;

    // wait for the ack, or give up when the port is reset
    waited = 0;
    finished = 1'b0;
    while (!finished) begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n) begin
        finished = 1'b1;
      end else if (cfg_ack) begin
        request_result = cfg_rdata;
        request_done = 1'b1;
        finished = 1'b1;
      end else begin
        waited++;
        if (waited > CFG_TIMEOUT) begin
          fail($sformatf("no cfg_ack for the access to %02h (write %0b)", request_address, request_write));
        end
      end
    end
    if (request_done && request_write && request_result != '0) begin
      fail($sformatf("cfg_rdata %08h on the ack of a write to %02h, expected zero", request_result,
                     request_address));
    end
    if (request_must && !request_done) begin
      fail($sformatf("access to %02h (write %0b) cut by a register port reset", request_address, request_write));
    end
    if (request_check && request_done && request_result !== request_expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", request_what, request_address, request_result,
                     request_expected));
    end

    // lower the request and wait for the ack to fall, or hold it until a reset when asked to
    if (request_done && cfg_rst_n) begin
      if (request_hold) begin
        wait (!cfg_rst_n);
      end else begin
        cfg_req <= 1'b0;
        waited = 0;
        finished = 1'b0;
        while (!finished) begin
          @(posedge cfg_clk or negedge cfg_rst_n);
          finished = !cfg_rst_n || !cfg_ack;
          waited++;
          if (waited > CFG_TIMEOUT) begin
            fail("cfg_ack stays high after cfg_req fell");
          end
        end
      end
    end
    requests_served++;
  end

  task automatic cfg_issue(input bit write, input logic [7:0] address, input logic [31:0] data, input bit hold,
                           input bit must, input bit check, input logic [31:0] expected, input string what);
    request_write = write;
    request_address = address;
    request_data = data;
    request_hold = hold;
    request_must = must;
    request_check = check;
    request_expected = expected;
    request_what = what;
    request_done = 1'b0;
    requests_issued++;
  endtask

  // An access that a register port reset may cut. A test that acts while the access runs starts it with
  // cfg_start and waits for it with cfg_finish rather than forking. Verilator's coverage build splits a long test
  // process across functions and can leave a fork's join without its declaration.
  task automatic cfg_start(input bit write, input logic [7:0] address, input logic [31:0] data);
    cfg_issue(write, address, data, 1'b0, 1'b0, 1'b0, '0, "");
  endtask

  task automatic cfg_finish(output logic [31:0] read_data, output bit done);
    wait (requests_served == requests_issued);
    read_data = request_result;
    done = request_done;
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    cfg_start(write, address, data);
    cfg_finish(read_data, done);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    cfg_issue(1'b1, address, data, 1'b0, 1'b1, 1'b0, '0, "");
    wait (requests_served == requests_issued);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_issue(1'b0, address, '0, 1'b0, 1'b1, 1'b0, '0, "");
    wait (requests_served == requests_issued);
    data = request_result;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    cfg_issue(1'b0, address, '0, 1'b0, 1'b1, 1'b1, expected, what);
    wait (requests_served == requests_issued);
  endtask

  // STATUS reads beside a test while status_poll is set, each expecting BUSY until the last output beat
  bit status_poll = 1'b0;
  bit status_polling = 1'b0;

  always begin
    logic [31:0] status;
    bit done;
    wait (status_poll);
    status_polling = 1'b1;
    while (status_poll) begin
      cfg_access(1'b0, ADDR_STATUS, '0, status, done);
      if (done && !status[0] && out_index < out_count) begin
        fail($sformatf("STATUS %08h with output %0d of %0d, expected BUSY", status, out_index, out_count));
      end
    end
    status_polling = 1'b0;
  end

  task automatic status_read(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // resets
  // The delays in the reset tests place every reset edge between clock edges at the default period, because a
  // reset that falls on a core edge leaves it open whether that edge already sees it.
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    sources_on = 1'b0;
    port_open = 1'b0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input real hold_ns);
    cfg_rst_n = 1'b0;
    #(hold_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic expect_irq(input logic level, input string what);
    cfg_cycles(16);
    if (cfg_irq !== level) begin
      fail($sformatf("%s: cfg_irq is %0b, expected %0b", what, cfg_irq, level));
    end
  endtask

  // case files
  task automatic read_case_file(input string name, input string file);
    string path;
    int handle;
    path = {case_root, "/", name, "/", file};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open case file ", path});
    end
    $fclose(handle);
    case (file)
      "sizes.hex": $readmemh(path, sizes);
      "regs.hex": $readmemh(path, reg_words);
      "mv.hex": $readmemh(path, mv_words);
      "cur.hex": $readmemh(path, cur_words);
      "out.hex": $readmemh(path, out_words);
      "mem.hex": $readmemh(path, mem_words);
      "errtiles.hex": $readmemh(path, err_words);
      default: fail({"unknown case file ", file});
    endcase
  endtask

  task automatic serve_load(input string name);
    case_name = name;
    for (int index = 0; index < 8; index++) begin
      sizes[index] = '0;
    end
    read_case_file(name, "sizes.hex");
    reg_count = int'(sizes[0]);
    mv_count = int'(sizes[1]);
    cur_count = int'(sizes[2]);
    out_count = int'(sizes[3]);
    mem_count = int'(sizes[4]);
    expected_status = sizes[5];
    err_count = int'(sizes[6]);
    if (reg_count > REG_DEPTH || mv_count + 4 > MV_DEPTH || cur_count + 4 > BEAT_DEPTH || out_count > BEAT_DEPTH
        || mem_count > MEM_DEPTH || err_count > ERR_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
    end
    if (out_count != 64 * mv_count) begin
      fail($sformatf("case %s has %0d vectors and %0d output beats", name, mv_count, out_count));
    end
    read_case_file(name, "regs.hex");
    read_case_file(name, "mv.hex");
    read_case_file(name, "cur.hex");
    read_case_file(name, "out.hex");
    read_case_file(name, "mem.hex");
    read_case_file(name, "errtiles.hex");

    // reference base from the register writes
    ref_base = '0;
    ref_stride = 1;
    for (int index = 0; index < reg_count; index++) begin
      if ({reg_words[index][39:34], 2'b00} == ADDR_REF_STRIDE && reg_words[index][10:0] != '0) begin
        ref_stride = int'(reg_words[index][10:0]);
      end
      if ({reg_words[index][39:34], 2'b00} == ADDR_REF_BASE_LO) begin
        ref_base[31:7] = reg_words[index][31:7];
      end
      if ({reg_words[index][39:34], 2'b00} == ADDR_REF_BASE_HI) begin
        ref_base[39:32] = reg_words[index][7:0];
      end
    end
  endtask

  // traffic profiles
  task automatic profile_plain(input int unsigned latency);
    read_latency = latency;
    latency_spread = 0;
    reorder = 1'b0;
    interleave = 1'b0;
    rvalid_gap_pct = 0;
    arready_stall_pct = 0;
    out_stall_pct = 0;
    input_gap_pct = 0;
    flat_hold = 0;
    split_hold = 0;
    way_hold = 0;
    pair_pct = 0;
    cur_cut = 0;
    out_block = 1'b0;
  endtask

  // passes
  task automatic serve_start();
    logic [31:0] status;
    sources_on = 1'b0;
    port_open = 1'b0;
    reg_write(ADDR_STATUS, STICKY);
    reg_expect(ADDR_STATUS, '0, "status after clear");
    for (int index = 0; index < reg_count; index++) begin
      reg_write(reg_words[index][39:32], reg_words[index][31:0]);
    end
    mv_index = 0;
    cur_index = 0;
    out_index = 0;
    // a few more vectors and beats than the pass has, which it must leave on the ports
    for (int index = 0; index < 4; index++) begin
      mv_words[mv_count + index] = 14'($urandom);
      cur_words[cur_count + index] = {1'($urandom), $urandom, $urandom};
    end
    mv_limit = mv_count + 4;
    cur_limit = cur_cut != 0 ? cur_cut : cur_count + 4;
    first_input_cycle = -1;
    last_output_cycle = -1;
    read_count = 0;
    beat_count = 0;
    held_bursts = 0;
    held_full = 0;
    held_splits = 0;
    held_ways = 0;
    for (int set = 0; set < 32; set++) begin
      set_count[set] = 0;
    end
    pairs_played = 0;
    flat_waits = 0;
    last_progress_cycle = core_cycle;

    // inputs are offered a few cycles ahead of the start, when none may be taken yet
    sources_on = 1'b1;
    core_cycles(8);
    port_open = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START);
    if (out_count >= 256) begin
      status_read(status);
      if ((status & (BUSY | DONE)) != BUSY) begin
        fail($sformatf("STATUS %08h just after the start, expected BUSY without DONE", status));
      end
    end
  endtask

  task automatic serve_outputs(input int target);
    while (out_index < target) begin
      @(posedge core_clk);
      if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: output %0d of %0d, vectors %0d of %0d, current beats %0d of %0d, reads %0d with %0d outstanding",
                       STALL_LIMIT, out_index, out_count, mv_index, mv_count, cur_index, cur_count, read_count,
                       outstanding_reads()));
      end
    end
  endtask

  task automatic serve_idle(output logic [31:0] status);
    bit done;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      cfg_access(1'b0, ADDR_STATUS, '0, status, done);
      if (done && !status[0]) begin
        return;
      end
    end
    fail($sformatf("BUSY still set after %0d reads of STATUS (output %0d of %0d)", POLL_LIMIT, out_index, out_count));
  endtask

  // after a pass nothing moves: leftover or extra inputs are offered and must not be taken
  task automatic serve_quiet(input int cycles);
    port_open = 1'b0;
    if (mv_index >= mv_count) begin
      mv_words[mv_count] = 14'($urandom);
      mv_limit = mv_count + 1;
    end
    if (cur_index >= cur_count) begin
      cur_words[cur_count] = {1'b1, $urandom, $urandom};
      cur_limit = cur_count + 1;
    end
    sources_on = 1'b1;
    core_cycles(cycles);
    sources_on = 1'b0;
    core_cycles(2);
  endtask

  task automatic serve_finish();
    logic [31:0] status;
    logic [31:0] enable;
    serve_outputs(out_count);
    serve_idle(status);
    if (status !== expected_status) begin
      fail($sformatf("final STATUS %08h, expected %08h", status, expected_status));
    end
    if (mv_index != mv_count || cur_index != cur_count) begin
      fail($sformatf("pass ended with vectors %0d of %0d and current beats %0d of %0d taken", mv_index, mv_count,
                     cur_index, cur_count));
    end

    // each sticky bit drives cfg_irq exactly when it is enabled
    reg_read(ADDR_IRQ_ENABLE, enable);
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'(1) << bit_index);
      expect_irq(status[bit_index], $sformatf("STATUS %08h with only IRQ_ENABLE bit %0d", status, bit_index));
    end
    reg_write(ADDR_IRQ_ENABLE, enable);
    if (outstanding_reads() != 0 || beat_count != 4 * read_count) begin
      fail($sformatf("pass ended with %0d reads outstanding (%0d reads, %0d beats)", outstanding_reads(),
                     read_count, beat_count));
    end
    serve_quiet(64);
    $display("case %s: %0d blocks, %0d reads, cycles %0d to %0d, STATUS %08h", case_name, mv_count, read_count,
             first_input_cycle, last_output_cycle, status);
  endtask

  // pass steps
  // Like the register accesses, the steps of a pass run in one process of their own and the tests only ask for
  // them.
  localparam int STEP_LOAD = 1;
  localparam int STEP_START = 2;
  localparam int STEP_FINISH = 3;
  localparam int STEP_OUTPUTS = 4;
  localparam int STEP_IDLE = 5;
  localparam int STEP_QUIET = 6;

  int step_kind = 0;
  string step_case = "";
  int step_count = 0;
  logic [31:0] step_status = '0;
  int steps_issued = 0;
  int steps_served = 0;

  always begin
    wait (steps_issued != steps_served);
    case (step_kind)
      STEP_LOAD: serve_load(step_case);
      STEP_START: serve_start();
      STEP_FINISH: serve_finish();
      STEP_OUTPUTS: serve_outputs(step_count);
      STEP_IDLE: serve_idle(step_status);
      STEP_QUIET: serve_quiet(step_count);
      default: fail($sformatf("unknown pass step %0d", step_kind));
    endcase
    steps_served++;
  end

  task automatic pass_step(input int kind, input string name, input int count);
    step_kind = kind;
    step_case = name;
    step_count = count;
    steps_issued++;
    wait (steps_served == steps_issued);
  endtask

  task automatic load_case(input string name);
    pass_step(STEP_LOAD, name, 0);
  endtask

  task automatic start_pass();
    pass_step(STEP_START, "", 0);
  endtask

  task automatic finish_pass();
    pass_step(STEP_FINISH, "", 0);
  endtask

  task automatic wait_outputs(input int target);
    pass_step(STEP_OUTPUTS, "", target);
  endtask

  task automatic wait_idle(output logic [31:0] status);
    pass_step(STEP_IDLE, "", 0);
    status = step_status;
  endtask

  task automatic quiet_check(input int cycles);
    pass_step(STEP_QUIET, "", cycles);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_pass();
    finish_pass();
  endtask

  // tests
  task automatic test_workload(input int unsigned latency, input string figure);
    int cycles;
    watchdog_cycles = 80000;
    profile_plain(latency);
    run_case("workload");
    cycles = last_output_cycle - first_input_cycle + 1;
    $display("FIGURE %s %0d", figure, cycles);
    if (cycles > 10240) begin
      fail($sformatf("the stripe took %0d cycles, more than 10,240", cycles));
    end
    $display("read latency %0d: %0d samples in %0d cycles, %0.3f samples per cycle", latency, 4 * out_count, cycles,
             real'(4 * out_count) / real'(cycles));
  endtask

  // The chroma case is followed by four passes without a reset over the same tiles: luma, Cb and Cr planes at
  // three bases, then the next luma frame at the first base with new memory content.
  task automatic test_chroma();
    profile_plain(40);
    out_stall_pct = 25;
    input_gap_pct = 20;
    run_case("chroma");

    profile_plain(40);
    reorder = 1'b1;
    latency_spread = 20;
    run_case("planes/luma");
    run_case("planes/cb");
    run_case("planes/cr");
    run_case("planes/next");
  endtask

  task automatic test_edges();
    profile_plain(1);
    arready_stall_pct = 30;
    run_case("edges");
  endtask

  task automatic test_tiles();
    profile_plain(20);
    reorder = 1'b1;
    latency_spread = 40;
    run_case("tiles");
  endtask

  task automatic test_reorder();
    profile_plain(20);
    latency_spread = 60;
    reorder = 1'b1;
    interleave = 1'b1;
    rvalid_gap_pct = 20;
    arready_stall_pct = 30;
    out_stall_pct = 30;
    input_gap_pct = 20;
    run_case("mixed");
  endtask

  // The framing case, a stripe with one cur_tlast lost, a pass whose first block ends early, then an abort.
  task automatic test_framing();
    profile_plain(30);
    run_case("framing");

    profile_plain(40);
    input_gap_pct = 10;
    run_case("lost_tlast");

    profile_plain(30);
    run_case("short_first");

    test_abort();
  endtask

  // Abort with reads outstanding, 40 beats of block 10 taken and a beat held on out_. The next pass starts on a
  // block boundary of fresh sources and issues reads on the ARIDs that were open at the abort.
  task automatic test_abort();
    logic [31:0] status;
    int waited;
    profile_plain(200);
    reorder = 1'b1;
    latency_spread = 40;
    cur_cut = 10 * 81 + 40;
    reg_write(ADDR_IRQ_ENABLE, ABORTED);
    load_case("workload");
    start_pass();
    for (waited = 0; cur_index < cur_cut; waited++) begin
      if (waited > 20000) begin
        fail($sformatf("only %0d of %0d current beats taken", cur_index, cur_cut));
      end
      core_cycles(1);
    end

    // the output is held before CTRL.ABORT is written, so a beat is on the port when the core takes the abort
    out_block = 1'b1;
    for (waited = 0; !(out_tvalid && !out_tready); waited++) begin
      if (waited > 2000) begin
        fail("no output beat held before the abort");
      end
      core_cycles(1);
    end
    out_stop = out_index;
    abort_armed = 1'b1;
    abort_done = 1'b0;
    reg_write(ADDR_CTRL, CTRL_ABORT);
    if (!abort_seen) begin
      fail("no cfg_ack seen for the write of CTRL.ABORT");
    end

    // the rest of block 10 and every vector are offered, and none may be taken
    cur_limit = cur_count;
    mv_limit = mv_count;
    core_cycles(100);
    out_block = 1'b0;
    wait_idle(status);
    cfg_cycles(4);
    if (status !== ABORTED) begin
      fail($sformatf("STATUS %08h after the abort, expected ABORTED alone", status));
    end
    if (!abort_done) begin
      fail("no cfg_irq for ABORTED after the abort");
    end
    if (outstanding_reads() != 0 || beat_count != 4 * read_count) begin
      fail($sformatf("abort ended with %0d reads outstanding (%0d reads, %0d beats)", outstanding_reads(),
                     read_count, beat_count));
    end
    $display("abort with %0d reads outstanding, %0d current beats and %0d vectors taken, output beat %0d held",
             abort_outstanding, abort_cur_index, mv_index, out_stop);
    quiet_check(200);
    reg_write(ADDR_IRQ_ENABLE, '0);

    // sources restart on a block boundary
    abort_armed = 1'b0;
    abort_seen = 1'b0;
    out_stop = -1;
    id_watch = 1'b1;
    ids_reused = 0;
    profile_plain(30);
    run_case("second");
    id_watch = 1'b0;
    if (ids_reused == 0) begin
      fail("the pass after the abort issued no read on an arid that was open at the abort");
    end
    $display("%0d reads on arids open at the abort", ids_reused);
  endtask

  task automatic test_regs();
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] mask [0:31];
    logic [31:0] stored [0:31];
    bit writable [0:31];

    // field masks of the RW registers
    for (int index = 0; index < 32; index++) begin
      mask[index] = '0;
      writable[index] = 1'b0;
    end
    mask[3] = 32'h0000_00FE;
    mask[4] = 32'h0000_00F1;
    mask[5] = 32'h01FF_01FF;
    mask[6] = 32'h01FF_01FF;
    mask[7] = 32'h01FF_01FF;
    mask[8] = 32'hFFFF_FF80;
    mask[9] = 32'h0000_00FF;
    mask[10] = 32'h0000_07FF;
    for (int index = 16; index < 32; index++) begin
      mask[index] = 32'h0000_007F;
    end
    for (int index = 3; index < register_words; index++) begin
      writable[index] = mask[index] != '0;
    end

    // reset values and unlisted addresses
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    for (int index = 1; index < 2 * register_words; index++) begin
      reg_expect(8'(4 * index), '0, "reset value");
    end

    // all ones, then a distinct value for each register
    for (int index = 3; index < register_words; index++) begin
      if (writable[index]) begin
        reg_write(8'(4 * index), 32'hFFFF_FFFF);
      end
    end
    for (int index = 3; index < register_words; index++) begin
      if (writable[index]) begin
        reg_expect(8'(4 * index), index >= 16 ? 32'd64 : mask[index], "all ones read-back");
      end
    end
    for (int index = 3; index < register_words; index++) begin
      if (writable[index]) begin
        data = index >= 16 ? 32'(4 * (index - 16) + 1) : (32'h5A3C_96E1 ^ (32'h0101_0101 * index));
        reg_write(8'(4 * index), data);
        stored[index] = data & mask[index];
      end
    end
    for (int index = 3; index < register_words; index++) begin
      if (writable[index]) begin
        reg_expect(8'(4 * index), stored[index], "distinct read-back");
      end
    end

    // weight clamp
    reg_write(ADDR_WEIGHT + 8'd20, 32'd100);
    reg_expect(ADDR_WEIGHT + 8'd20, 32'd64, "weight written 100");
    reg_write(ADDR_WEIGHT + 8'd20, 32'd65);
    reg_expect(ADDR_WEIGHT + 8'd20, 32'd64, "weight written 65");
    reg_write(ADDR_WEIGHT + 8'd20, 32'd64);
    reg_expect(ADDR_WEIGHT + 8'd20, 32'd64, "weight written 64");
    reg_write(ADDR_WEIGHT + 8'd20, 32'd63);
    reg_expect(ADDR_WEIGHT + 8'd20, 32'd63, "weight written 63");
    reg_write(ADDR_WEIGHT + 8'd20, stored[21]);

    // byte address bits 1 and 0 are ignored
    reg_write(ADDR_MODE + 8'd3, 32'h0000_00A1);
    reg_expect(ADDR_MODE + 8'd1, 32'h0000_00A1, "MODE through address 11");
    reg_write(ADDR_MODE, stored[4]);

    // writes to unlisted addresses, ID and CTRL leave every register as it was
    reg_write(8'h2C, 32'hFFFF_FFFF);
    reg_write(8'h3C, 32'hFFFF_FFFF);
    reg_write(8'h80, 32'hFFFF_FFFF);
    reg_write(8'hFC, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_CTRL, CTRL_ABORT);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CTRL, '0, "CTRL");
    reg_expect(ADDR_STATUS, '0, "STATUS after an abort while idle");
    reg_expect(8'h2C, '0, "unlisted 2C");
    reg_expect(8'h80, '0, "unlisted 80");
    reg_expect(8'hFC, '0, "unlisted FC");
    for (int index = 3; index < register_words; index++) begin
      if (writable[index]) begin
        reg_expect(8'(4 * index), stored[index], "read-back after unlisted writes");
      end
    end

    // a pass of zero width or height ends at once with DONE
    reg_write(ADDR_PIC_SIZE, 32'h0002_0002);
    reg_write(ADDR_RECT_ORIGIN, 32'h0);
    reg_write(ADDR_RECT_SIZE, 32'h0002_0000);
    port_open = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START);
    wait_idle(data);
    port_open = 1'b0;
    if (data !== DONE) begin
      fail($sformatf("STATUS %08h after a pass of zero width, expected DONE", data));
    end
    reg_expect(ADDR_CTRL, '0, "CTRL after a start");
    reg_write(ADDR_STATUS, STICKY);
    reg_expect(ADDR_STATUS, '0, "STATUS after clear");
    reg_write(ADDR_RECT_SIZE, 32'h0000_0002);
    port_open = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START);
    wait_idle(data);
    port_open = 1'b0;
    if (data !== DONE) begin
      fail($sformatf("STATUS %08h after a pass of zero height, expected DONE", data));
    end

    // interrupt enable and W1C
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "DONE set, no enable");
    reg_write(ADDR_IRQ_ENABLE, 32'hFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'hFE, "IRQ_ENABLE bit 0");
    expect_irq(1'b1, "DONE set and enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'hFC);
    expect_irq(1'b0, "DONE set, other bits enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h02);
    expect_irq(1'b1, "DONE enabled alone");
    reg_write(ADDR_STATUS, STICKY & ~DONE);
    reg_expect(ADDR_STATUS, DONE, "STATUS after clearing other bits");
    expect_irq(1'b1, "DONE kept");
    reg_write(ADDR_STATUS, DONE);
    reg_expect(ADDR_STATUS, '0, "STATUS after clearing DONE");
    expect_irq(1'b0, "DONE cleared");

    // a pass that gets no vectors stays busy
    reg_write(ADDR_RECT_SIZE, 32'h0002_0002);
    for (int index = 3; index < register_words; index++) begin
      if (writable[index]) begin
        reg_read(8'(4 * index), stored[index]);
      end
    end
    reg_write(ADDR_IRQ_ENABLE, 32'hFE);
    port_open = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START);
    reg_expect(ADDR_STATUS, BUSY, "STATUS of a pass waiting for vectors");
    reg_expect(ADDR_CTRL, '0, "CTRL while busy");
    expect_irq(1'b0, "BUSY alone");

    // configuration writes while busy are dropped
    for (int index = 4; index < register_words; index++) begin
      if (writable[index]) begin
        reg_write(8'(4 * index), ~stored[index]);
        reg_expect(8'(4 * index), stored[index], "write while busy");
        reg_expect(ADDR_STATUS, BUSY | WRITE_DROPPED, "STATUS after a write while busy");
        expect_irq(1'b1, "WRITE_DROPPED enabled");
        reg_write(ADDR_STATUS, WRITE_DROPPED);
        reg_expect(ADDR_STATUS, BUSY, "STATUS after clearing WRITE_DROPPED while busy");
      end
    end
    expect_irq(1'b0, "WRITE_DROPPED cleared");
    reg_write(ADDR_CTRL, CTRL_START);
    reg_expect(ADDR_STATUS, BUSY | WRITE_DROPPED, "STATUS after a start while busy");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, BUSY, "BUSY after writing ones to STATUS");
    reg_write(ADDR_IRQ_ENABLE, 32'h04);
    reg_expect(ADDR_IRQ_ENABLE, 32'h04, "IRQ_ENABLE written while busy");
    expect_irq(1'b0, "nothing sticky while busy");

    // abort ends the pass
    reg_write(ADDR_CTRL, CTRL_ABORT);
    wait_idle(data);
    port_open = 1'b0;
    if (data !== ABORTED) begin
      fail($sformatf("STATUS %08h after an abort, expected ABORTED", data));
    end
    expect_irq(1'b1, "ABORTED enabled");
    for (int index = 3; index < register_words; index++) begin
      if (writable[index] && index != 3) begin
        reg_expect(8'(4 * index), stored[index], "register after the aborted pass");
      end
    end

    // start and abort together while idle: the pass starts
    reg_write(ADDR_STATUS, STICKY);
    expect_irq(1'b0, "ABORTED cleared");
    port_open = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START | CTRL_ABORT);
    core_cycles(100);
    reg_expect(ADDR_STATUS, BUSY, "STATUS after start with abort while idle");
    reg_write(ADDR_CTRL, CTRL_ABORT);
    wait_idle(data);
    port_open = 1'b0;
    if (data !== ABORTED) begin
      fail($sformatf("STATUS %08h after the second abort, expected ABORTED", data));
    end
    reg_write(ADDR_STATUS, STICKY);
    reg_expect(ADDR_STATUS, '0, "STATUS after the last clear");
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit done;
    int abort_at;
    real answer_ns;

    // core reset in mid-traffic
    profile_plain(40);
    load_case("mixed");
    start_pass();
    abort_at = out_count / 3;
    wait_outputs(abort_at);
    #0.37;
    core_reset_assert();
    #20.3;
    core_reset_release();
    core_cycles(100);
    reg_expect(ADDR_STATUS, '0, "STATUS after a core reset in mid-pass");
    reg_expect(ADDR_MODE, '0, "MODE after a core reset");
    reg_expect(ADDR_RECT_SIZE, '0, "RECT_SIZE after a core reset");
    reg_expect(ADDR_REF_STRIDE, '0, "REF_STRIDE after a core reset");
    reg_expect(ADDR_WEIGHT + 8'd4, '0, "WEIGHT 1 after a core reset");

    // core reset while a read is on its way
    reg_write(ADDR_MODE, 32'h31);
    cfg_start(1'b0, ADDR_MODE, '0);
    @(posedge cfg_req);
    #1.7;
    core_reset_assert();
    #30.4;
    core_reset_release();
    cfg_finish(data, done);
    if (!done || (data !== 32'h31 && data !== '0)) begin
      fail($sformatf("read across a core reset: done %0b, data %08h, expected 31 or 0", done, data));
    end

    // Core reset after the core has answered a read and before the register port takes the data. A clean read
    // gives the time from cfg_req to cfg_ack, and the repeat asserts the core reset 3.3 ns before that time, three
    // core edges ahead of the cfg_clk edge that takes the data. The core's answer has crossed both synchronizer
    // stages by then, so cfg_ack must come at the same time and carry the data loaded before the reset.
    reg_write(ADDR_MODE, 32'h31);
    reg_expect(ADDR_MODE, 32'h31, "MODE before the timed core reset");
    answer_ns = ack_rise_ns - req_rise_ns;
    cfg_start(1'b0, ADDR_MODE, '0);
    @(posedge cfg_req);
    #(answer_ns - 3.3);
    if (cfg_ack) begin
      fail("cfg_ack came before the timed core reset");
    end
    core_reset_assert();
    #20.3;
    core_reset_release();
    cfg_finish(data, done);
    if (!done || ack_rise_ns - req_rise_ns < answer_ns - 0.01 || ack_rise_ns - req_rise_ns > answer_ns + 0.01) begin
      fail($sformatf("read across a timed core reset: done %0b, cfg_ack %0.1f ns after cfg_req, %0.1f ns in the clean read",
                     done, ack_rise_ns - req_rise_ns, answer_ns));
    end
    if (data !== 32'h31) begin
      fail($sformatf("read answered across a core reset: data %08h, expected 31", data));
    end

    // a read held through a core reset completes afterwards on the reset value
    reg_write(ADDR_MODE, 32'h31);
    #0.61;
    core_reset_assert();
    cfg_start(1'b0, ADDR_MODE, '0);
    repeat (40) begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        fail("cfg_ack rose while the core is in reset");
      end
    end
    #0.43;
    core_reset_release();
    cfg_finish(data, done);
    if (!done || data !== '0) begin
      fail($sformatf("read held through a core reset: done %0b, data %08h, expected 0", done, data));
    end

    // a write held through a core reset takes effect afterwards
    #0.61;
    core_reset_assert();
    cfg_start(1'b1, ADDR_MODE, 32'h51);
    repeat (40) begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        fail("cfg_ack rose while the core is in reset");
      end
    end
    #0.43;
    core_reset_release();
    cfg_finish(data, done);
    if (!done) begin
      fail("write held through a core reset did not complete");
    end
    reg_expect(ADDR_MODE, 32'h51, "MODE written through a core reset");

    // core reset while a write is on its way
    cfg_start(1'b1, ADDR_MODE, 32'h61);
    @(posedge cfg_req);
    #3.4;
    core_reset_assert();
    #25.1;
    core_reset_release();
    cfg_finish(data, done);
    if (!done) begin
      fail("write across a core reset did not complete");
    end
    reg_read(ADDR_MODE, data);
    if (data !== 32'h61 && data !== '0) begin
      fail($sformatf("MODE %08h after a write across a core reset, expected 61 or 0", data));
    end

    // accesses in the first cfg_clk cycle after the reset
    #0.61;
    core_reset_assert();
    #17.9;
    core_reset_release();
    reg_expect(ADDR_ID, ID_VALUE, "ID read just after a core reset");
    #0.61;
    core_reset_assert();
    #17.9;
    core_reset_release();
    reg_write(ADDR_MODE, 32'h71);
    reg_expect(ADDR_MODE, 32'h71, "MODE written just after a core reset");
    reg_expect(ADDR_STATUS, '0, "STATUS after the core resets");

    // a clean pass on other memory shows no stale tile
    profile_plain(40);
    run_case("second");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    bit done;
    real clean_ns;
    real answer_ns;
    real request_ns;
    real reset_edge_ns;

    reg_write(ADDR_MODE, 32'h21);
    reg_write(ADDR_IRQ_ENABLE, 32'h02);

    // A read raised at the first cfg_clk edge after a register port reset. The port may take it only on an idle
    // flag from the core that has passed both synchronizer stages after the reset, since a flag sampled in reset
    // need not show that the core has seen the old access end. Its cfg_ack therefore comes two cfg_clk cycles later
    // than that of a clean read.
    reg_expect(ADDR_MODE, 32'h21, "MODE before the first access after a cfg reset");
    clean_ns = ack_rise_ns - req_rise_ns;
    #0.9;
    cfg_rst_n = 1'b0;
    cfg_start(1'b0, ADDR_MODE, '0);
    #9.4;
    cfg_rst_n = 1'b1;
    cfg_finish(data, done);
    if (!done || data !== 32'h21) begin
      fail($sformatf("first read after a cfg reset: done %0b, data %08h, expected 21", done, data));
    end
    if (ack_rise_ns - req_rise_ns < clean_ns + 2.0 * CFG_PERIOD_NS - 0.01) begin
      fail($sformatf("first access after a cfg reset acknowledged %0.1f ns after cfg_req, a clean one after %0.1f ns; the idle flag was taken from before the reset ended",
                     ack_rise_ns - req_rise_ns, clean_ns));
    end

    // cfg reset during a read
    cfg_start(1'b0, ADDR_MODE, '0);
    @(posedge cfg_req);
    #2.9;
    cfg_reset_pulse(9.4);
    cfg_finish(data, done);
    reg_expect(ADDR_MODE, 32'h21, "MODE read just after a cfg reset");

    // cfg reset during a write
    cfg_start(1'b1, ADDR_MODE, 32'h51);
    @(posedge cfg_req);
    #2.9;
    cfg_reset_pulse(9.4);
    cfg_finish(data, done);
    reg_read(ADDR_MODE, data);
    if (data !== 32'h21 && data !== 32'h51) begin
      fail($sformatf("MODE %08h after a write cut by a cfg reset, expected 21 or 51", data));
    end

    // cfg reset with the ack of a write still high
    cfg_issue(1'b1, ADDR_MODE, 32'h61, 1'b1, 1'b0, 1'b0, '0, "");
    wait (request_done || requests_served == requests_issued);
    if (!request_done) begin
      fail("write to MODE did not complete");
    end
    #0.7;
    cfg_reset_pulse(11.1);
    wait (requests_served == requests_issued);
    reg_expect(ADDR_MODE, 32'h61, "MODE after a cfg reset with the ack high");
    reg_expect(ADDR_IRQ_ENABLE, 32'h02, "IRQ_ENABLE after cfg resets");

    // A write waits through a core reset that ends 20.6 ns after cfg_req, and the time of its cfg_ack is taken.
    // The core's answer reaches cfg_ack through two synchronizer stages, so the core takes the held address and
    // data no earlier than three cfg_clk periods before that cfg_ack.
    #0.61;
    core_reset_assert();
    cfg_start(1'b1, ADDR_MODE, 32'h41);
    @(posedge cfg_req);
    #20.6;
    core_reset_release();
    cfg_finish(data, done);
    if (!done) begin
      fail("write of MODE held through a core reset did not complete");
    end
    answer_ns = ack_rise_ns - req_rise_ns;
    reg_expect(ADDR_MODE, 32'h41, "MODE written through a core reset");

    // The same write again, with the register port reset 0.3 ns after the core reset ends and other data on
    // cfg_wdata. Its first cfg_clk edge in reset must come before the core can take the write, and the core must
    // then take exactly the data held before the reset.
    #0.61;
    core_reset_assert();
    cfg_start(1'b1, ADDR_MODE, 32'h51);
    @(posedge cfg_req);
    request_ns = $realtime;
    #20.6;
    core_reset_release();
    #0.3;
    cfg_rst_n = 1'b0;
    cfg_wdata = 32'hA0;
    @(posedge cfg_clk);
    reset_edge_ns = $realtime - request_ns;
    #6.3;
    cfg_rst_n = 1'b1;
    cfg_finish(data, done);
    if (reset_edge_ns > answer_ns - 3.0 * CFG_PERIOD_NS + 0.01) begin
      fail($sformatf("first cfg_clk edge in reset %0.1f ns after cfg_req, later than %0.1f ns, when the core may have taken the write",
                     reset_edge_ns, answer_ns - 3.0 * CFG_PERIOD_NS));
    end
    core_cycles(20);
    reg_expect(ADDR_MODE, 32'h51, "MODE written while the register port was in reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h02);

    // cfg resets in mid-traffic do not disturb the pass
    profile_plain(40);
    load_case("edges");
    start_pass();
    reg_write(ADDR_IRQ_ENABLE, 32'h02);
    status_poll = 1'b1;
    wait_outputs(out_count / 3);
    #0.9;
    cfg_reset_pulse(13.7);
    wait_outputs(2 * out_count / 3);
    @(posedge cfg_req);
    #2.3;
    cfg_reset_pulse(8.8);
    status_poll = 1'b0;
    wait (!status_polling);
    finish_pass();
    expect_irq(1'b1, "DONE enabled after the pass");
    #0.3;
    cfg_reset_pulse(12.5);
    reg_expect(ADDR_IRQ_ENABLE, 32'h02, "IRQ_ENABLE kept through a cfg reset");
    expect_irq(1'b1, "DONE enabled after a cfg reset");
    reg_write(ADDR_STATUS, STICKY);
    expect_irq(1'b0, "DONE cleared");
  endtask

  // Churn case, reads answered after 300 to 400 cycles in random order, so the window waits on tiles still in
  // fetch while every way of every set is retagged with tiles that differ from the victims' old ones. The first
  // pass holds back the later beats of flat tiles (counterexample 1) and plays interleaved pairs (counterexample 2).
  // The second pass, at 200 to 260 cycles, sends the beat that a tile's last group needs late, so the left half of
  // row 7 is written well before the right half, and a way that turns ready early (counterexample 3) gives wrong
  // output. A pass of the ways case then does the same for the first fill of way 3 of set 16, which the last block
  // alone waits for.
  task automatic test_slow();
    int flat_full;
    int flat_waited;
    int splits;
    int pairs;
    flat_full = 0;
    flat_waited = 0;
    splits = 0;
    pairs = 0;
    load_case("churn");
    for (int pass = 0; pass < 2; pass++) begin
      profile_plain(pass == 0 ? 300 : 200);
      latency_spread = pass == 0 ? 100 : 60;
      reorder = 1'b1;
      flat_hold = flat_hold_cycles;
      split_hold = pass == 0 ? 0 : 100;
      pair_pct = pass == 0 ? pair_share : 0;
      watchdog_cycles = core_cycle + 60000;
      start_pass();
      finish_pass();
      $display("flat tiles held %0d times, %0d of them with 16 reads outstanding, %0d still held with 16 reads outstanding when decoded; %0d split tiles held; %0d interleaved pairs",
               held_bursts, held_full, flat_waits, held_splits, pairs_played);
      flat_full += held_full;
      flat_waited += flat_waits;
      splits += held_splits;
      pairs += pairs_played;
    end
    if (flat_full == 0) begin
      fail("no flat tile was held back while all 16 reads were outstanding");
    end
    if (flat_waited == 0) begin
      fail("no flat tile was still held with all 16 reads outstanding after its decoder was done");
    end
    if (splits == 0) begin
      fail("no tile was held between the two halves of its row 7");
    end
    if (pairs == 0) begin
      fail("no interleaved pair of bursts was played");
    end

    // Flat tiles near the end of a pass keep beats 1 to 3 back until after its last output beat. The pass must
    // not end while their bursts are open, or the next pass reuses their ARIDs and decodes the late beats.
    profile_plain(80);
    reorder = 1'b1;
    flat_hold = 3000;
    watchdog_cycles = core_cycle + 200000;
    run_case("churn");
    $display("flat tiles held %0d times in the pass that ends behind held beats", held_bursts);
    if (held_bursts == 0) begin
      fail("no flat tile was held in the pass that ends behind held beats");
    end

    // the ways case, answered in order, so that the last block waits only for the held way
    profile_plain(40);
    way_hold = 300;
    watchdog_cycles = core_cycle + 20000;
    run_case("ways");
    $display("%0d fourth tiles of a set held", held_ways);
    if (held_ways == 0) begin
      fail("no fourth tile of a set was held");
    end
  endtask

  // Functional operation in scan_mode with scan_en low, where both resets come straight from their pins. The last
  // pass repeats with scan_mode low and must give every output beat in the same cycle.
  task automatic test_scan_reset();
    logic [31:0] data;
    int scan_cycles [0:BEAT_DEPTH-1];
    int scan_count;

    // resets from the pins in mid-traffic
    profile_plain(40);
    reorder = 1'b1;
    latency_spread = 30;
    load_case("mixed");
    start_pass();
    wait_outputs(out_count / 4);
    #0.9;
    cfg_reset_pulse(9.7);
    wait_outputs(out_count / 2);
    #0.37;
    core_reset_assert();
    #3.2;
    core_reset_release();
    core_cycles(4);
    reg_expect(ADDR_STATUS, '0, "STATUS after a core reset in scan_mode");
    reg_expect(ADDR_MODE, '0, "MODE after a core reset in scan_mode");
    reg_expect(ADDR_REF_STRIDE, '0, "REF_STRIDE after a core reset in scan_mode");

    // a clean pass
    profile_plain(40);
    run_case("second");
    scan_count = out_count;
    for (int index = 0; index < scan_count; index++) begin
      scan_cycles[index] = out_cycle[index];
    end

    // the same pass with scan_mode low, both resets held while the mode changes
    #0.37;
    core_reset_assert();
    cfg_rst_n = 1'b0;
    #5.0;
    scan_mode = 1'b0;
    #20.0;
    cfg_rst_n = 1'b1;
    #3.1;
    core_reset_release();
    core_cycles(4);
    reg_expect(ADDR_ID, ID_VALUE, "ID after leaving scan_mode");
    profile_plain(40);
    run_case("second");
    for (int index = 0; index < scan_count; index++) begin
      if (out_cycle[index] != scan_cycles[index]) begin
        fail($sformatf("output beat %0d came %0d cycles after the first input with scan_mode low and %0d with scan_mode high",
                       index, out_cycle[index], scan_cycles[index]));
      end
    end
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("flat_hold=%d", flat_hold_cycles));
    void'($value$plusargs("pair_share=%d", pair_share));
    void'($value$plusargs("single_gap=%d", single_gap));
    scan_mode = test_name == "scan_reset";

    // both resets at once, released apart
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #20.0;
    bench_live = 1'b1;
    #10.7;
    cfg_rst_n = 1'b1;
    #1.3;
    core_rst_n = 1'b1;
    core_cycles(4);
    reg_expect(ADDR_ID, ID_VALUE, "ID");

    case (test_name)
      "workload": selected = 1;
      "latency": selected = 2;
      "chroma": selected = 3;
      "edges": selected = 4;
      "tiles": selected = 5;
      "reorder": selected = 6;
      "framing": selected = 7;
      "regs": selected = 8;
      "reset_core": selected = 9;
      "reset_cfg": selected = 10;
      "slow": selected = 11;
      "scan_reset": selected = 12;
      default: fail({"unknown test ", test_name});
    endcase
  end

  // each test runs in a process of its own, which keeps the generated code of each one small
  task automatic pass_run();
    core_cycles(10);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (selected == 1);
    test_workload(80, "stripe_cycles");
    pass_run();
  end

  initial begin
    wait (selected == 2);
    test_workload(110, "stripe_cycles_latency");
    pass_run();
  end

  initial begin
    wait (selected == 3);
    test_chroma();
    pass_run();
  end

  initial begin
    wait (selected == 4);
    test_edges();
    pass_run();
  end

  initial begin
    wait (selected == 5);
    test_tiles();
    pass_run();
  end

  initial begin
    wait (selected == 6);
    test_reorder();
    pass_run();
  end

  initial begin
    wait (selected == 7);
    test_framing();
    pass_run();
  end

  initial begin
    wait (selected == 8);
    test_regs();
    pass_run();
  end

  initial begin
    wait (selected == 9);
    test_reset_core();
    pass_run();
  end

  initial begin
    wait (selected == 10);
    test_reset_cfg();
    pass_run();
  end

  initial begin
    wait (selected == 11);
    test_slow();
    pass_run();
  end

  initial begin
    wait (selected == 12);
    test_scan_reset();
    pass_run();
  end

endmodule
