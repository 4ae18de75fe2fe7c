module tnr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic stage_q;
  logic sync_q;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q <= stage_q;
    end
  end

  // in test the pin drives the reset directly, so capture can pulse it
  assign rst = scan_mode ? !rst_n_pin : !sync_q;

endmodule
