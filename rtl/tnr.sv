module tnr #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         mv_valid,
  output logic         mv_ready,
  input  logic [6:0]   mv_x,
  input  logic [6:0]   mv_y,

  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic [63:0]  cur_tdata,
  input  logic         cur_tlast,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [63:0]  out_tdata,
  output logic         out_tlast,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic core_rst;
  logic cfg_rst;

  assign scan_out = '0;

  // resets
  tnr_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  tnr_reset_sync u_cfg_rst (
    .clk      (cfg_clk),
    .rst_n_pin(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst      (cfg_rst)
  );

  // register port and pass control
  logic         access_valid;
  logic         access_write;
  logic [5:0]   access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;
  logic         irq;
  logic         frame_error;
  logic [1:0]   width_error;
  logic [1:0]   overrun_error;
  logic         axi_error;
  logic         block_done;
  logic         fetch_idle;
  logic         out_idle;
  logic         pass_start;
  logic         pass_abort;
  logic         pass_busy;
  logic         pass_draining;
  logic [8:0]   cfg_pic_w;
  logic [8:0]   cfg_pic_h;
  logic [8:0]   cfg_rect_x;
  logic [8:0]   cfg_rect_y;
  logic [8:0]   cfg_rect_w;
  logic [8:0]   cfg_rect_h;
  logic [39:7]  cfg_ref_base;
  logic [10:0]  cfg_ref_stride;
  logic         cfg_chroma;
  logic [3:0]   cfg_sad_shift;
  logic [111:0] cfg_weight;

  tnr_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst     (cfg_rst),
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_irq     (cfg_irq),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .irq         (irq)
  );

  tnr_regs u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .irq           (irq),
    .frame_error   (frame_error),
    .width_error   (width_error),
    .overrun_error (overrun_error),
    .axi_error     (axi_error),
    .block_done    (block_done),
    .fetch_idle    (fetch_idle),
    .out_idle      (out_idle),
    .pass_start    (pass_start),
    .pass_abort    (pass_abort),
    .pass_busy     (pass_busy),
    .pass_draining (pass_draining),
    .cfg_pic_w     (cfg_pic_w),
    .cfg_pic_h     (cfg_pic_h),
    .cfg_rect_x    (cfg_rect_x),
    .cfg_rect_y    (cfg_rect_y),
    .cfg_rect_w    (cfg_rect_w),
    .cfg_rect_h    (cfg_rect_h),
    .cfg_ref_base  (cfg_ref_base),
    .cfg_ref_stride(cfg_ref_stride),
    .cfg_chroma    (cfg_chroma),
    .cfg_sad_shift (cfg_sad_shift),
    .cfg_weight    (cfg_weight)
  );

  // current input
  logic         blk_retire;
  logic         cur_avail;
  logic         cur_rd_req;
  logic [4:0]   cur_rd_row;
  logic         cur_rd_grant;
  logic [179:0] cur_rd_data;

  tnr_cur_in u_cur_in (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cur_tvalid   (cur_tvalid),
    .cur_tready   (cur_tready),
    .cur_tdata    (cur_tdata),
    .cur_tlast    (cur_tlast),
    .pass_start   (pass_start),
    .pass_busy    (pass_busy),
    .pass_draining(pass_draining),
    .cfg_rect_w   (cfg_rect_w),
    .cfg_rect_h   (cfg_rect_h),
    .blk_retire   (blk_retire),
    .cur_avail    (cur_avail),
    .cur_rd_req   (cur_rd_req),
    .cur_rd_row   (cur_rd_row),
    .cur_rd_grant (cur_rd_grant),
    .cur_rd_data  (cur_rd_data),
    .frame_error  (frame_error)
  );

  // scheduler and tags
  logic              lookup_valid;
  logic [9:0]        lookup_tx;
  logic [9:0]        lookup_ty;
  logic              reply_valid;
  logic              reply_stall;
  logic [1:0]        reply_way;
  logic              unpin_valid;
  logic [31:0]       unpin_sets;
  logic [31:0][1:0]  unpin_ways;
  logic [31:0][3:0]  line_ready;
  logic              blk_valid;
  logic              blk_take;
  logic [8:0]        blk_x;
  logic [8:0]        blk_y;
  logic [6:0]        blk_vx;
  logic [6:0]        blk_vy;
  logic [9:0]        blk_tx0;
  logic [9:0]        blk_ty0;
  logic [31:0]       blk_ways;

  tnr_sched u_sched (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_abort   (pass_abort),
    .pass_busy    (pass_busy),
    .pass_draining(pass_draining),
    .cfg_pic_w    (cfg_pic_w),
    .cfg_pic_h    (cfg_pic_h),
    .cfg_rect_x   (cfg_rect_x),
    .cfg_rect_y   (cfg_rect_y),
    .cfg_rect_w   (cfg_rect_w),
    .cfg_rect_h   (cfg_rect_h),
    .cfg_chroma   (cfg_chroma),
    .mv_valid     (mv_valid),
    .mv_ready     (mv_ready),
    .mv_x         (mv_x),
    .mv_y         (mv_y),
    .lookup_valid (lookup_valid),
    .lookup_tx    (lookup_tx),
    .lookup_ty    (lookup_ty),
    .reply_valid  (reply_valid),
    .reply_stall  (reply_stall),
    .reply_way    (reply_way),
    .unpin_valid  (unpin_valid),
    .unpin_sets   (unpin_sets),
    .unpin_ways   (unpin_ways),
    .line_ready   (line_ready),
    .blk_valid    (blk_valid),
    .blk_take     (blk_take),
    .blk_x        (blk_x),
    .blk_y        (blk_y),
    .blk_vx       (blk_vx),
    .blk_vy       (blk_vy),
    .blk_tx0      (blk_tx0),
    .blk_ty0      (blk_ty0),
    .blk_ways     (blk_ways),
    .blk_retire   (blk_retire)
  );

  logic              fill_valid;
  logic [3:0]        fill_slot;
  logic [4:0]        fill_set;
  logic [1:0]        fill_way;
  logic [9:0]        fill_tx;
  logic [9:0]        fill_ty;
  logic [15:0]       slot_free;
  logic [7:0]        half_done;
  logic [7:0][4:0]   half_set;
  logic [7:0][1:0]   half_way;

  tnr_tags u_tags (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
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

  // fetch and decoders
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
  logic [1:0]        wr_valid;
  logic [1:0][2:0]   wr_bank;
  logic [1:0][7:0]   wr_addr;
  logic [1:0][39:0]  wr_data;
  logic [1:0]        wr_stall;

  tnr_fetch u_fetch (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .pass_draining  (pass_draining),
    .cfg_ref_base   (cfg_ref_base),
    .cfg_ref_stride (cfg_ref_stride),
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

  tnr_decoder u_dec0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid[0]),
    .tile_ready     (tile_ready[0]),
    .tile_slot      (tile_slot[0]),
    .tile_set       (tile_set[0]),
    .tile_way       (tile_way[0]),
    .tile_bypass    (tile_bypass[0]),
    .tile_beat0     (tile_beat0),
    .written        (written),
    .stage_rd_req   (stage_rd_req[0]),
    .stage_rd_addr  (stage_rd_addr[0]),
    .stage_rd_grant (stage_rd_grant[0]),
    .stage_rd_data  (stage_rd_data),
    .slot_release   (slot_release[0]),
    .slot_release_id(slot_release_id[0]),
    .wr_valid       (wr_valid[0]),
    .wr_bank        (wr_bank[0]),
    .wr_addr        (wr_addr[0]),
    .wr_data        (wr_data[0]),
    .wr_stall       (wr_stall[0]),
    .width_error    (width_error[0]),
    .overrun_error  (overrun_error[0]),
    .idle           (decoder_idle[0])
  );

  tnr_decoder u_dec1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid[1]),
    .tile_ready     (tile_ready[1]),
    .tile_slot      (tile_slot[1]),
    .tile_set       (tile_set[1]),
    .tile_way       (tile_way[1]),
    .tile_bypass    (tile_bypass[1]),
    .tile_beat0     (tile_beat0),
    .written        (written),
    .stage_rd_req   (stage_rd_req[1]),
    .stage_rd_addr  (stage_rd_addr[1]),
    .stage_rd_grant (stage_rd_grant[1]),
    .stage_rd_data  (stage_rd_data),
    .slot_release   (slot_release[1]),
    .slot_release_id(slot_release_id[1]),
    .wr_valid       (wr_valid[1]),
    .wr_bank        (wr_bank[1]),
    .wr_addr        (wr_addr[1]),
    .wr_data        (wr_data[1]),
    .wr_stall       (wr_stall[1]),
    .width_error    (width_error[1]),
    .overrun_error  (overrun_error[1]),
    .idle           (decoder_idle[1])
  );

  // window cache
  logic              ref_rd_valid;
  logic [12:0]       ref_rd_y;
  logic [13:0]       ref_rd_x;
  logic [9:0]        ref_rd_tx0;
  logic [7:0]        ref_rd_ways;
  logic              ref_row_valid;
  logic [179:0]      ref_row;

  tnr_wcache u_wcache (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .cfg_pic_w    (cfg_pic_w),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_stall     (wr_stall),
    .ref_rd_valid (ref_rd_valid),
    .ref_rd_y     (ref_rd_y),
    .ref_rd_x     (ref_rd_x),
    .ref_rd_tx0   (ref_rd_tx0),
    .ref_rd_ways  (ref_rd_ways),
    .ref_row_valid(ref_row_valid),
    .ref_row      (ref_row),
    .half_done    (half_done),
    .half_set     (half_set),
    .half_way     (half_way)
  );

  // windows, lanes and output
  localparam int COLUMNS = LANES + 2;

  logic                    step_valid;
  logic [30*COLUMNS-1:0]   step_cur;
  logic [30*COLUMNS-1:0]   step_ref;
  logic                    credit_return;

  tnr_window #(
    .LANES(LANES)
  ) u_window (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_abort   (pass_abort),
    .pass_busy    (pass_busy),
    .pass_draining(pass_draining),
    .cfg_pic_h    (cfg_pic_h),
    .blk_valid    (blk_valid),
    .blk_take     (blk_take),
    .blk_x        (blk_x),
    .blk_y        (blk_y),
    .blk_vx       (blk_vx),
    .blk_vy       (blk_vy),
    .blk_tx0      (blk_tx0),
    .blk_ty0      (blk_ty0),
    .blk_ways     (blk_ways),
    .blk_retire   (blk_retire),
    .cur_avail    (cur_avail),
    .cur_rd_req   (cur_rd_req),
    .cur_rd_row   (cur_rd_row),
    .cur_rd_grant (cur_rd_grant),
    .cur_rd_data  (cur_rd_data),
    .ref_rd_valid (ref_rd_valid),
    .ref_rd_y     (ref_rd_y),
    .ref_rd_x     (ref_rd_x),
    .ref_rd_tx0   (ref_rd_tx0),
    .ref_rd_ways  (ref_rd_ways),
    .ref_row_valid(ref_row_valid),
    .ref_row      (ref_row),
    .step_valid   (step_valid),
    .step_cur     (step_cur),
    .step_ref     (step_ref),
    .credit_return(credit_return)
  );

  // each lane takes its 3x3 neighbourhood out of the step's columns
  logic [90*LANES-1:0] lane_cur;
  logic [90*LANES-1:0] lane_ref;
  // the lanes run in step, so the first lane's valid serves all
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10*LANES-1:0] lane_sample;

  for (genvar l = 0; l < LANES; l++) begin : g_neighbourhood
    for (genvar i = 0; i < 3; i++) begin : g_row
      assign lane_cur[90*l+30*i +: 30] = step_cur[10*(COLUMNS*i+l) +: 30];
      assign lane_ref[90*l+30*i +: 30] = step_ref[10*(COLUMNS*i+l) +: 30];
    end
  end

  tnr_lane u_lane [LANES-1:0] (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (step_valid),
    .in_cur    (lane_cur),
    .in_ref    (lane_ref),
    .weight    (cfg_weight),
    .sad_shift (cfg_sad_shift),
    .out_valid (lane_valid),
    .out_sample(lane_sample)
  );

  tnr_out #(
    .LANES(LANES)
  ) u_out (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_abort   (pass_abort),
    .pass_busy    (pass_busy),
    .pass_draining(pass_draining),
    .lane_valid   (lane_valid[0]),
    .lane_sample  (lane_sample),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .credit_return(credit_return),
    .block_done   (block_done),
    .out_idle     (out_idle)
  );

endmodule
