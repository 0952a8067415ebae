// ============================================================================
// grd_reset_sync.sv - early and main synchronous resets of one domain
// ============================================================================

module grd_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_early,
  output logic reset
);

  logic early_n;
  logic main_n;

  // Assertion and release both pass the synchronizer
  grd_sync u_sync (
    .clk (clk),
    .d   (reset_n_async),
    .q   (early_n)
  );

  // Main reset one edge after the early one
  always_ff @(posedge clk) begin
    main_n <= early_n;
  end

  assign reset_early = ~early_n;
  assign reset       = ~main_n;

endmodule
