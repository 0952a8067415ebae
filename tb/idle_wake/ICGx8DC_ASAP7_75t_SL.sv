// ============================================================================
// ICGx8DC_ASAP7_75t_SL.sv - root clock gate cell model for runs outside sign-off
// ============================================================================

module ICGx8DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
