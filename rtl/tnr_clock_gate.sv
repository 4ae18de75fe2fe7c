module tnr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic gated_clk
);

  // held open in reset, so a synchronous reset reaches a group whose enable is low
  logic open;

  assign open = enable | force_open;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
