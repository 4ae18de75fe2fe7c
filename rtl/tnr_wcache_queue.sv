module tnr_wcache_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        push,
  input  logic [7:0]  push_addr,
  input  logic [39:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_addr,
  output logic [39:0] head_data,
  output logic        full_next
);

  logic [1:0]  count_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_d;
  logic        take;
  logic        leave;
  logic [1:0]  entry_enable;

  assign take = push && (count_q != 2'd2);
  assign leave = pop && (count_q != 2'd0);

  always_comb begin
    count_d = count_q;
    if (take && !leave) begin
      count_d = count_q + 2'd1;
    end else if (leave && !take) begin
      count_d = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      count_q <= count_d;
      if (take) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (leave) begin
        read_pointer_q <= !read_pointer_q;
      end
    end
  end

  // entries
  logic        entry0_clk;
  logic        entry1_clk;
  logic [47:0] entry0_q;
  logic [47:0] entry1_q;

  assign entry_enable[0] = take && !write_pointer_q;
  assign entry_enable[1] = take && write_pointer_q;

  tnr_clock_gate u_gate_entry0 (
    .clk       (clk),
    .enable    (entry_enable[0]),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  tnr_clock_gate u_gate_entry1 (
    .clk       (clk),
    .enable    (entry_enable[1]),
    .force_open(rst),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= {push_addr, push_data};
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= {push_addr, push_data};
  end

  assign head_valid = (count_q != 2'd0);
  assign head_addr = read_pointer_q ? entry1_q[47:40] : entry0_q[47:40];
  assign head_data = read_pointer_q ? entry1_q[39:0] : entry0_q[39:0];
  assign full_next = (count_d == 2'd2);

endmodule
