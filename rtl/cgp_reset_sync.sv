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

  logic first;

  // The flops are left without reset. The port reset enters only the first
  // flop's D, and the first flop feeds nothing but the second, so that the
  // pair is a plain synchronizer. reset_early leads reset by one edge.
  always_ff @(posedge clk) begin
    first       <= !reset_n;
    reset_early <= first;
    reset       <= reset_early;
  end

endmodule
