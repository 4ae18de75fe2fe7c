module tnr_fetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              pass_start,
  input  logic              pass_abort,
  input  logic              pass_draining,
  input  logic [39:7]       cfg_ref_base,
  input  logic [10:0]       cfg_ref_stride,

  input  logic              fill_valid,
  input  logic [3:0]        fill_slot,
  input  logic [4:0]        fill_set,
  input  logic [1:0]        fill_way,
  input  logic [9:0]        fill_tx,
  input  logic [9:0]        fill_ty,
  output logic [15:0]       slot_free,

  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [39:0]       axi_araddr,
  output logic [3:0]        axi_arid,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [255:0]      axi_rdata,
  input  logic [3:0]        axi_rid,
  input  logic [1:0]        axi_rresp,
  // beats are counted for each ID, so the last flag is not needed: a count is cleared only by a reset or a pass
  // start, and a pass starts only after the previous one has seen beat 3 of every burst
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]        tile_valid,
  input  logic [1:0]        tile_ready,
  output logic [1:0][3:0]   tile_slot,
  output logic [1:0][4:0]   tile_set,
  output logic [1:0][1:0]   tile_way,
  output logic [1:0]        tile_bypass,
  output logic [255:0]      tile_beat0,
  output logic [63:0]       written,
  input  logic [1:0]        stage_rd_req,
  input  logic [1:0][5:0]   stage_rd_addr,
  output logic [1:0]        stage_rd_grant,
  output logic [255:0]      stage_rd_data,
  input  logic [1:0]        slot_release,
  input  logic [1:0][3:0]   slot_release_id,
  input  logic [1:0]        decoder_idle,

  output logic              axi_error,
  output logic              fetch_idle
);

  logic stop;

  assign stop = pass_abort || pass_draining;

  // address, tile row times stride first
  logic        product_valid_q;
  logic [3:0]  product_slot_q;
  logic [9:0]  product_tx_q;
  logic [20:0] product_q;
  logic        product_clk;

  always_ff @(posedge clk) begin
    if (rst || pass_start || stop) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= fill_valid;
    end
  end

  tnr_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (fill_valid),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_slot_q <= fill_slot;
    product_tx_q <= fill_tx;
    product_q <= fill_ty * cfg_ref_stride;
  end

  // request queue, one entry for each slot
  logic [3:0]  queue_write_q;
  logic [3:0]  queue_read_q;
  logic [4:0]  queue_count_q;
  logic [15:0][36:0] queue_entry;
  logic [32:0] queue_address;
  logic        queue_push;
  logic        queue_ready;

  assign queue_address = cfg_ref_base + 33'(product_q) + 33'(product_tx_q);
  assign queue_push = product_valid_q;
  assign queue_ready = (queue_count_q != 5'd0) && !stop;

  for (genvar e = 0; e < 16; e++) begin : g_request
    logic        entry_clk;
    logic        entry_enable;
    logic [36:0] entry_q;

    assign entry_enable = queue_push && (queue_write_q == 4'(e));

    tnr_clock_gate u_gate_request (
      .clk       (clk),
      .enable    (entry_enable),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {product_slot_q, queue_address};
    end

    assign queue_entry[e] = entry_q;
  end

  // request stage of two entries at the pins. The queue pops on the stage's registered room, so axi_arready
  // reaches only the stage: the hold multiplexer of the address register and the two valid flags.
  logic        ar_valid_q;
  logic [32:0] ar_address_q;
  logic [3:0]  ar_id_q;
  logic        spare_valid_q;
  logic [36:0] spare_q;
  logic [36:0] queue_head;
  logic        queue_pop;
  logic [36:0] offer;
  logic        offer_valid;

  assign queue_head = queue_entry[queue_read_q];
  assign queue_pop = queue_ready && !spare_valid_q;
  assign offer = spare_valid_q ? spare_q : queue_head;
  assign offer_valid = (spare_valid_q && !stop) || queue_pop;

  // a request in the spare entry at an abort was never on the port, so it is not offered and clears when the
  // address register is accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ar_valid_q <= axi_arready ? offer_valid : (ar_valid_q || queue_pop);
      spare_valid_q <= axi_arready ? 1'b0 : (spare_valid_q || (queue_pop && ar_valid_q));
    end
  end

  // the gate opens whenever the stage has a request to offer, which registered state alone decides, so the
  // ready stays on the hold multiplexer and off the gate's enable
  logic address_clk;
  logic spare_clk;
  logic queue_read_clk;
  logic queue_write_clk;

  tnr_clock_gate u_gate_address (
    .clk       (clk),
    .enable    (spare_valid_q || queue_ready),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    {ar_id_q, ar_address_q} <= axi_arready ? offer : (ar_valid_q ? {ar_id_q, ar_address_q} : offer);
  end

  tnr_clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (queue_pop && ar_valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= queue_head;
  end

  tnr_clock_gate u_gate_queue_write (
    .clk       (clk),
    .enable    (queue_push || pass_start || stop),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (queue_write_clk)
  );

  always_ff @(posedge queue_write_clk) begin
    if (rst || pass_start || stop) begin
      queue_write_q <= 4'd0;
    end else begin
      queue_write_q <= queue_write_q + 4'd1;
    end
  end

  tnr_clock_gate u_gate_queue_read (
    .clk       (clk),
    .enable    (queue_pop || pass_start || stop),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (queue_read_clk)
  );

  always_ff @(posedge queue_read_clk) begin
    if (rst || pass_start || stop) begin
      queue_read_q <= 4'd0;
    end else begin
      queue_read_q <= queue_read_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start || stop) begin
      queue_count_q <= 5'd0;
    end else begin
      queue_count_q <= queue_count_q + 5'(queue_push) - 5'(queue_pop);
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_araddr = {ar_address_q, 7'd0};
  assign axi_arid = ar_id_q;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // slot table
  logic [15:0][4:0] slot_set;
  logic [15:0][1:0] slot_way;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic       slot_clk;
    logic       slot_enable;
    logic [4:0] set_q;
    logic [1:0] way_q;

    assign slot_enable = fill_valid && (fill_slot == 4'(i));

    tnr_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (slot_enable),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_enable) begin
        set_q <= fill_set;
        way_q <= fill_way;
      end
    end

    assign slot_set[i] = set_q;
    assign slot_way[i] = way_q;
  end

  // read data port register, loaded every cycle
  logic         port_valid_q;
  logic         port_ready_q;
  logic [255:0] port_data_q;
  logic [3:0]   port_id_q;
  logic [1:0]   port_resp_q;
  logic         arrived;
  logic [1:0]   port_beat;
  logic [15:0][1:0] beat_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= axi_rvalid;
      port_ready_q <= axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= axi_rdata;
    port_id_q <= axi_rid;
    port_resp_q <= axi_rresp;
  end

  assign arrived = port_valid_q && port_ready_q;
  assign port_beat = beat_count_q[port_id_q];

  logic beat_clk;

  tnr_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (arrived || pass_start),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst || pass_start) begin
      beat_count_q <= '0;
    end else begin
      beat_count_q[port_id_q] <= port_beat + 2'd1;
    end
  end

  // skid buffer behind the port register
  logic [1:0]        skid_count_q;
  logic              skid_read_q;
  logic              skid_write_q;
  logic [1:0]        skid_count_d;
  logic [1:0][261:0] skid_entry;
  logic              skid_push;
  logic              skid_pop;
  logic              rready_q;

  // staging port, a decoder read wins over a beat write
  logic              read_any;
  logic              grant_first_q;
  logic [1:0]        grant;
  logic              write_go;
  logic [255:0]      write_data;
  logic [3:0]        write_slot;
  logic [1:0]        write_beat;
  logic              stage_enable;
  logic [5:0]        stage_address;

  // a beat that lost the port once wins it next, so a decoder that asks in every cycle cannot hold back the word
  // it waits for
  logic write_first;
  logic read_won_q;

  assign write_first = (skid_count_q != 2'd0) && read_won_q;
  assign read_any = (|stage_rd_req) && !write_first;
  assign grant[0] = read_any && stage_rd_req[0] && (!stage_rd_req[1] || !grant_first_q);
  assign grant[1] = read_any && stage_rd_req[1] && (!stage_rd_req[0] || grant_first_q);
  assign write_go = !read_any && ((skid_count_q != 2'd0) || arrived);

  always_comb begin
    if (skid_count_q != 2'd0) begin
      write_data = skid_entry[skid_read_q][255:0];
      write_slot = skid_entry[skid_read_q][259:256];
      write_beat = skid_entry[skid_read_q][261:260];
    end else begin
      write_data = port_data_q;
      write_slot = port_id_q;
      write_beat = port_beat;
    end
  end

  assign skid_pop = write_go && (skid_count_q != 2'd0);
  assign skid_push = arrived && !(write_go && (skid_count_q == 2'd0));

  always_comb begin
    skid_count_d = skid_count_q;
    if (skid_push && !skid_pop) begin
      skid_count_d = skid_count_q + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_d = skid_count_q - 2'd1;
    end
  end

  // ready falls a cycle ahead, so the skid buffer takes a beat that meets a decoder read
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
      rready_q <= (3'(skid_count_d) + 3'(rready_q)) <= 3'd1;
    end
  end

  assign axi_rready = rready_q;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_clk;
    logic         entry_enable;
    logic [261:0] entry_q;

    assign entry_enable = skid_push && (skid_write_q == e[0]);

    tnr_clock_gate u_gate_skid (
      .clk       (clk),
      .enable    (entry_enable),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {port_beat, port_id_q, port_data_q};
    end

    assign skid_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_won_q <= 1'b0;
    end else begin
      read_won_q <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_first_q <= 1'b0;
    end else if (read_any && (stage_rd_req == 2'b11)) begin
      grant_first_q <= grant[0];
    end
  end

  assign stage_enable = read_any || write_go;
  assign stage_address = read_any ? (grant[1] ? stage_rd_addr[1] : stage_rd_addr[0]) : {write_slot, write_beat};

  tnr_sram_64x256 u_stage_buf (
    .clk       (clk),
    .enable    (stage_enable),
    .write     (!read_any),
    .address   (stage_address),
    .write_data(write_data),
    .read_data (stage_rd_data)
  );

  assign stage_rd_grant = grant;

  // hand-off in the order beat 0 arrives, with beat 0 offered from the port when no tile waits
  logic             port_first;
  logic             port_decoder;
  logic [1:0]       handoff;
  logic [1:0][3:0]  handoff_slot;
  logic [1:0]       handoff_count_zero;
  logic [1:0]       handoff_push;
  logic [1:0]       handoff_pop;
  logic [1:0][3:0]  handoff_head;

  assign port_first = arrived && (port_beat == 2'd0);
  assign port_decoder = slot_set[port_id_q][0];

  for (genvar d = 0; d < 2; d++) begin : g_handoff
    logic [3:0]       write_q;
    logic [3:0]       read_q;
    logic [4:0]       count_q;
    logic [15:0][3:0] entry_q;
    logic             head_ready;
    logic             offer_bypass;

    assign handoff_count_zero[d] = (count_q == 5'd0);
    assign handoff_head[d] = entry_q[read_q];
    assign head_ready = !handoff_count_zero[d] && written[{handoff_head[d], 2'd0}];
    assign offer_bypass = port_first && (port_decoder == d[0]) && handoff_count_zero[d];

    assign tile_valid[d] = !stop && (head_ready || offer_bypass);
    assign tile_bypass[d] = handoff_count_zero[d];
    assign handoff_slot[d] = handoff_count_zero[d] ? port_id_q : handoff_head[d];
    assign tile_slot[d] = handoff_slot[d];
    assign tile_set[d] = slot_set[handoff_slot[d]];
    assign tile_way[d] = slot_way[handoff_slot[d]];

    assign handoff[d] = tile_valid[d] && tile_ready[d];
    assign handoff_pop[d] = handoff[d] && !handoff_count_zero[d];
    assign handoff_push[d] = port_first && (port_decoder == d[0]) && !stop && !(handoff[d] && handoff_count_zero[d]);

    logic             push_clk;
    logic             pop_clk;

    tnr_clock_gate u_gate_push (
      .clk       (clk),
      .enable    (handoff_push[d] || pass_start || stop),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (push_clk)
    );

    tnr_clock_gate u_gate_pop (
      .clk       (clk),
      .enable    (handoff_pop[d] || pass_start || stop),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (pop_clk)
    );

    always_ff @(posedge push_clk) begin
      if (rst || pass_start || stop) begin
        write_q <= 4'd0;
      end else begin
        write_q <= write_q + 4'd1;
      end
    end

    always_ff @(posedge pop_clk) begin
      if (rst || pass_start || stop) begin
        read_q <= 4'd0;
      end else begin
        read_q <= read_q + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || pass_start || stop) begin
        count_q <= 5'd0;
      end else begin
        count_q <= count_q + 5'(handoff_push[d]) - 5'(handoff_pop[d]);
      end
    end

    always_ff @(posedge push_clk) begin
      if (handoff_push[d]) begin
        entry_q[write_q] <= port_id_q;
      end
    end
  end

  assign tile_beat0 = port_data_q;

  // slot state
  logic [63:0] written_q;
  logic [15:0] burst_open_q;
  logic [15:0] handed_q;
  logic [15:0] released_q;
  logic [15:0] slot_free_q;
  logic [15:0] free_now;

  // a burst opens when its request enters the stage and closes when its beat 3 is written, or at an abort if its
  // request is still in the spare entry
  logic [15:0] burst_open_d;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      free_now[i] = released_q[i] && (written_q[4 * i +: 4] == 4'hf);
      burst_open_d[i] = ((burst_open_q[i] && !(write_go && (write_slot == 4'(i)) && (write_beat == 2'd3)))
                         || (queue_pop && (queue_head[36:33] == 4'(i))))
                        && !(stop && spare_valid_q && (spare_q[36:33] == 4'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      written_q <= 64'd0;
      burst_open_q <= 16'd0;
      handed_q <= 16'd0;
      released_q <= 16'd0;
      slot_free_q <= 16'd0;
    end else begin
      slot_free_q <= free_now;
      for (int i = 0; i < 16; i++) begin
        if (free_now[i]) begin
          written_q[4 * i +: 4] <= 4'd0;
          handed_q[i] <= 1'b0;
          released_q[i] <= 1'b0;
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (write_go && !read_any && (write_slot == 4'(i)) && (write_beat == 2'(k))) begin
              written_q[4 * i + k] <= 1'b1;
            end
          end
          if ((handoff[0] && (handoff_slot[0] == 4'(i))) || (handoff[1] && (handoff_slot[1] == 4'(i)))) begin
            handed_q[i] <= 1'b1;
          end
          if ((slot_release[0] && (slot_release_id[0] == 4'(i))) || (slot_release[1] && (slot_release_id[1] == 4'(i)))) begin
            released_q[i] <= 1'b1;
          end
        end
        burst_open_q[i] <= burst_open_d[i];
      end
    end
  end

  assign written = written_q;
  assign slot_free = slot_free_q;

  // error and idle
  logic axi_error_q;
  logic fetch_idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_error_q <= 1'b0;
      fetch_idle_q <= 1'b1;
    end else begin
      axi_error_q <= arrived && (port_resp_q != 2'b00);
      fetch_idle_q <= (burst_open_q == 16'd0) && !product_valid_q && (queue_count_q == 5'd0)
                      && (skid_count_q == 2'd0) && !arrived && ((handed_q & ~released_q) == 16'd0)
                      && (&decoder_idle);
    end
  end

  assign axi_error = axi_error_q;
  assign fetch_idle = fetch_idle_q;

endmodule
