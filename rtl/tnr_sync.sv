module tnr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q <= '0;
      sync_q <= '0;
    end else begin
      stage_q <= async_in;
      sync_q <= stage_q;
    end
  end

  assign sync_out = sync_q;

endmodule
