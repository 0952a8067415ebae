// ============================================================================
// grd_lane.sv - one lane: point weight and scaled I and Q
// ============================================================================

module grd_lane
  import grd_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [5:2]                          stage,

  input  tap_t                                wx,
  input  logic signed [WYZ_BITS-1:0]          wyz,
  input  logic signed [15:0]                  sample_i,
  input  logic signed [15:0]                  sample_q,

  output logic signed [CONTRIBUTION_BITS-1:0] contribution_i,
  output logic signed [CONTRIBUTION_BITS-1:0] contribution_q
);

  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  grd_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage[2]),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  grd_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage[3]),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  grd_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage[4]),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  grd_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage[5]),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 3: wx * wyz partial products
  // --------------------------------------------------------------------------

  // wyz splits into an unsigned low byte and a signed high part [14:8]. The low
  // product's bottom byte cannot reach the weight, so it is dropped here, and the
  // high product wraps in 20 bits like the sum it feeds.
  logic signed [TAP_BITS+8:0] product_low;
  logic signed [TAP_BITS-1:0] weight_low;
  logic signed [TAP_BITS+5:0] weight_high;

  assign product_low = wx * $signed({1'b0, wyz[7:0]});

  always_ff @(posedge stage3_clk) begin
    weight_low  <= TAP_BITS'(product_low >>> 8);
    weight_high <= wx * $signed(wyz[14:8]);
  end

  // --------------------------------------------------------------------------
  // Stage 4: w = (wx * wyz) >>> 13
  // --------------------------------------------------------------------------

  logic signed [TAP_BITS+5:0]    sum_w;
  logic signed [WEIGHT_BITS-1:0] weight;

  assign sum_w = weight_high + (TAP_BITS+6)'(weight_low);

  always_ff @(posedge stage4_clk) begin
    weight <= WEIGHT_BITS'(sum_w >>> 5);
  end

  // --------------------------------------------------------------------------
  // Stage 5: I * w and Q * w partial products
  // --------------------------------------------------------------------------

  // w splits the same way; only the part of each sum that reaches the result is kept
  logic signed [24:0]                  product_i;
  logic signed [24:0]                  product_q;
  logic signed [15:0]                  i_low;
  logic signed [CONTRIBUTION_BITS-1:0] i_high;
  logic signed [15:0]                  q_low;
  logic signed [CONTRIBUTION_BITS-1:0] q_high;

  assign product_i = sample_i * $signed({1'b0, weight[7:0]});
  assign product_q = sample_q * $signed({1'b0, weight[7:0]});

  // The high products wrap in 22 bits, like the sums they feed
  always_ff @(posedge stage5_clk) begin
    i_low  <= 16'(product_i >>> 8);
    i_high <= sample_i * $signed(weight[14:8]);
    q_low  <= 16'(product_q >>> 8);
    q_high <= sample_q * $signed(weight[14:8]);
  end

  // --------------------------------------------------------------------------
  // Stage 6: contributions (I * w) >>> 8 and (Q * w) >>> 8
  // --------------------------------------------------------------------------

  // The sums wrap in 22 bits, where the true contributions always fit
  always_ff @(posedge stage6_clk) begin
    contribution_i <= i_high + CONTRIBUTION_BITS'(i_low);
    contribution_q <= q_high + CONTRIBUTION_BITS'(q_low);
  end

endmodule
