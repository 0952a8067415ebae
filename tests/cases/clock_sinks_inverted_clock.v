// ============================================================================
// clock_sinks_inverted_clock.v - a register clocked through an inverter
// ============================================================================
// The count fails with: clock net clk_n has no port, gate or buffer as its driver
module grd_engine(clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_n;
  wire gated;
  wire q_n;
  ICGx8DC_ASAP7_75t_SL \u_engine_gate.u_icg  (
    .GCLK(gated),
    .CLK(clk),
    .ENA(d),
    .SE(1'b0)
  );
  INVx2_ASAP7_75t_SL clock_invert (
    .A(gated),
    .Y(clk_n)
  );
  DFFHQNx1_ASAP7_75t_L \q_reg$_DFF_P_  (
    .QN(q_n),
    .CLK(clk_n),
    .D(d)
  );
  INVx1_ASAP7_75t_L q_invert (
    .A(q_n),
    .Y(q)
  );
endmodule
