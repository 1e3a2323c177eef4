// ----------------------------------------------------------------------
// cgp_clock_gate.sv
// Integrated clock gate wrapper
// ----------------------------------------------------------------------

module cgp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
