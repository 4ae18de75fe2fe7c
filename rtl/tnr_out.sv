module tnr_out #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pass_start,
  input  logic                  pass_abort,
  input  logic                  pass_busy,
  input  logic                  pass_draining,

  input  logic                  lane_valid,
  input  logic [10*LANES-1:0]   lane_sample,

  output logic                  out_tvalid,
  input  logic                  out_tready,
  output logic [63:0]           out_tdata,
  output logic                  out_tlast,

  output logic                  credit_return,
  output logic                  block_done,
  output logic                  out_idle
);

  localparam int DEPTH = 32;
  localparam int BEATS = LANES / 4;

  // fifo of beats, tlast kept with each
  logic [40:0] entry_q [DEPTH];
  logic [4:0]  write_q;
  logic [4:0]  read_q;
  logic [5:0]  count_q;
  logic [5:0]  beat_q;
  logic        flush;
  logic        accept;

  assign flush = pass_start || pass_abort;
  assign accept = lane_valid && pass_busy && !pass_draining && !pass_abort;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [40:0] value_q;
    logic [5:0]  number;

    // with eight lanes a step gives two beats, written to an even and an odd entry
    assign number = beat_q + 6'(e % BEATS);

    tnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && ((write_q >> (BEATS - 1)) == 5'(e / BEATS))),
      .force_open(rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= {number == 6'd63, lane_sample[40*(e % BEATS) +: 40]};
    end

    assign entry_q[e] = value_q;
  end

  logic write_clk;

  tnr_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (accept || flush),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst || flush) begin
      write_q <= '0;
      beat_q <= '0;
    end else begin
      write_q <= write_q + 5'(BEATS);
      beat_q <= beat_q + 6'(BEATS);
    end
  end

  // output stage of two beats at the pins. The fifo pops on the stage's registered room, so out_tready reaches
  // only the stage: the hold multiplexer of the port register, the two valid flags and the block end.
  logic        valid_q;
  logic        last_q;
  logic [39:0] data_q;
  logic        spare_valid_q;
  logic [40:0] spare_q;
  logic        done_q;
  logic        credit_q;
  logic        stop;
  logic        empty;
  logic        pop;
  logic [40:0] head;
  logic [40:0] offer;
  logic        offer_valid;

  always_comb begin
    stop = pass_draining || pass_abort;
    empty = (count_q == 6'd0) || stop;
    pop = !empty && !spare_valid_q;
    head = entry_q[read_q];
    offer = spare_valid_q ? spare_q : head;
    offer_valid = (spare_valid_q && !stop) || pop;
  end

  logic read_clk;

  tnr_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (pop || flush),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst || flush) begin
      read_q <= '0;
    end else begin
      read_q <= read_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + (accept ? 6'(BEATS) : 6'd0) - 6'(pop);
    end
  end

  // a beat in the spare entry at an abort was never on the port, so it is not offered and clears when the port
  // register is accepted
  always_ff @(posedge clk) begin
    valid_q <= out_tready ? (!rst && offer_valid) : (!rst && (valid_q || pop));
    spare_valid_q <= out_tready ? 1'b0 : (!rst && (spare_valid_q || (pop && valid_q)));
    done_q <= out_tready ? (!rst && valid_q && last_q) : 1'b0;
    credit_q <= !rst && pop;
  end

  // wide data without reset: nothing reads it while its valid is low. The gate opens whenever the stage has a
  // beat to offer, so out_tready stays on the hold multiplexer and off the gate's enable.
  logic port_clk;
  logic spare_clk;

  tnr_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (spare_valid_q || !empty),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {last_q, data_q} <= out_tready ? offer : (valid_q ? {last_q, data_q} : offer);
  end

  tnr_clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (pop && valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= head;
  end

  assign out_tvalid = valid_q;
  assign out_tlast = last_q;
  for (genvar q = 0; q < 4; q++) begin : g_field
    assign out_tdata[16*q +: 16] = {6'd0, data_q[10*q +: 10]};
  end

  assign credit_return = credit_q;
  assign block_done = done_q;
  assign out_idle = !valid_q;

endmodule
