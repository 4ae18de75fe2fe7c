module tnr_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [89:0]  in_cur,
  input  logic [89:0]  in_ref,
  input  logic [111:0] weight,
  input  logic [3:0]   sad_shift,
  output logic         out_valid,
  output logic [9:0]   out_sample
);

  // stage a: absolute differences, row smoothing
  logic        a_valid_q;
  logic [9:0]  a_diff_q [9];
  logic [11:0] a_row_q [3];
  logic [9:0]  a_x_q;
  logic        a_clk;

  logic [10:0] diff [9];
  logic [9:0]  diff_abs [9];
  logic [11:0] row_smooth [3];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      diff[k] = {1'b0, in_cur[10*k +: 10]} - {1'b0, in_ref[10*k +: 10]};
      diff_abs[k] = diff[k][10] ? 10'(-diff[k]) : diff[k][9:0];
    end
    for (int i = 0; i < 3; i++) begin
      row_smooth[i] = 12'(in_ref[30*i +: 10]) + {1'b0, in_ref[30*i+10 +: 10], 1'b0} + 12'(in_ref[30*i+20 +: 10]);
    end
  end

  tnr_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (in_valid),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_diff_q <= diff_abs;
    a_row_q <= row_smooth;
    a_x_q <= in_cur[40 +: 10];
  end

  // stage b: row sums of differences, smoothed reference
  logic        b_valid_q;
  logic [11:0] b_sad_q [3];
  logic [9:0]  b_smooth_q;
  logic [9:0]  b_x_q;
  logic        b_clk;

  logic [11:0] row_sad [3];
  logic [13:0] weighted;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row_sad[i] = 12'(a_diff_q[3*i]) + 12'(a_diff_q[3*i+1]) + 12'(a_diff_q[3*i+2]);
    end
    weighted = 14'(a_row_q[0]) + {1'b0, a_row_q[1], 1'b0} + 14'(a_row_q[2]);
  end

  tnr_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (a_valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_sad_q <= row_sad;
    b_smooth_q <= 10'((weighted + 14'd8) >> 4);
    b_x_q <= a_x_q;
  end

  // stage c: total difference, smoothed minus current
  logic        c_valid_q;
  logic [13:0] c_sad_q;
  logic [10:0] c_delta_q;
  logic [9:0]  c_x_q;
  logic        c_clk;

  tnr_clock_gate u_gate_c (
    .clk       (clk),
    .enable    (b_valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_sad_q <= 14'(b_sad_q[0]) + 14'(b_sad_q[1]) + 14'(b_sad_q[2]);
    c_delta_q <= {1'b0, b_smooth_q} - {1'b0, b_x_q};
    c_x_q <= b_x_q;
  end

  // stage d: weight lookup
  logic        d_valid_q;
  logic [6:0]  d_weight_q;
  logic [10:0] d_delta_q;
  logic [9:0]  d_x_q;
  logic        d_clk;

  logic [13:0] sad_scaled;
  logic [3:0]  index;

  always_comb begin
    sad_scaled = c_sad_q >> sad_shift;
    index = (sad_scaled > 14'd15) ? 4'd15 : sad_scaled[3:0];
  end

  tnr_clock_gate u_gate_d (
    .clk       (clk),
    .enable    (c_valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_weight_q <= weight[7*index +: 7];
    d_delta_q <= c_delta_q;
    d_x_q <= c_x_q;
  end

  // stage e: two partial products of the weighted difference
  logic               e_valid_q;
  logic signed [14:0] e_low_q;
  logic signed [14:0] e_high_q;
  logic [9:0]         e_x_q;
  logic               e_clk;

  tnr_clock_gate u_gate_e (
    .clk       (clk),
    .enable    (d_valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_low_q <= $signed({1'b0, d_weight_q[3:0]}) * $signed(d_delta_q);
    e_high_q <= $signed({1'b0, d_weight_q[6:4]}) * $signed(d_delta_q);
    e_x_q <= d_x_q;
  end

  // stage f: x + (g (s - x) + 32) / 64, summed as 64 x + g (s - x) + 32 before the shift
  logic               f_valid_q;
  logic signed [13:0] f_blend_q;
  logic               f_clk;

  tnr_clock_gate u_gate_f (
    .clk       (clk),
    .enable    (e_valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_blend_q <= 14'((20'(e_low_q) + (20'(e_high_q) <<< 4) + $signed({4'b0000, e_x_q, 6'b100000})) >>> 6);
  end

  // stage g: clamp without branches; the blend lies between x and s, so it never acts
  logic [9:0] g_sample_q;
  logic       g_clk;
  logic       negative;
  logic       overflow;

  assign negative = f_blend_q[13];
  assign overflow = !f_blend_q[13] && (f_blend_q[12:10] != 3'b000);

  tnr_clock_gate u_gate_g (
    .clk       (clk),
    .enable    (f_valid_q),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (g_clk)
  );

  always_ff @(posedge g_clk) begin
    g_sample_q <= (f_blend_q[9:0] | {10{overflow}}) & {10{!negative}};
  end

  // valid chain
  logic g_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
      e_valid_q <= 1'b0;
      f_valid_q <= 1'b0;
      g_valid_q <= 1'b0;
    end else begin
      a_valid_q <= in_valid;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
      e_valid_q <= d_valid_q;
      f_valid_q <= e_valid_q;
      g_valid_q <= f_valid_q;
    end
  end

  assign out_valid = g_valid_q;
  assign out_sample = g_sample_q;

endmodule
