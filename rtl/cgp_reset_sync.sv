// ----------------------------------------------------------------------
// cgp_reset_sync.sv
// Port reset synchronizer, active-high output
// ----------------------------------------------------------------------

module cgp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_early,
  output logic reset
);

  // Both flops are left without reset. The port reset enters only the
  // first flop's D, so assertion and release both take two edges.
  always_ff @(posedge clk) begin
    reset_early <= !reset_n;
    reset       <= reset_early;
  end

endmodule
