// ============================================================================
// grd_engine_gate.sv - root clock gate of the engine
// ============================================================================

// The gate drives the clock trunk directly, so it takes the trunk's drive
module grd_engine_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
