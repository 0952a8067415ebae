// ============================================================================
// grd_footprint.sv - footprint walk, steering and gated stage valids
// ============================================================================

module grd_footprint
  import grd_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Sample to walk
  input  logic                            start,
  input  tap_t [3:0]                      sample_wx,
  input  tap_t [3:0]                      sample_wy,
  input  tap_t [3:0]                      sample_wz,
  input  logic signed [7:0]               sample_nx,
  input  logic signed [7:0]               sample_ny,
  input  logic [7:0]                      sample_nz,
  input  logic [15:0]                     sample_i,
  input  logic [15:0]                     sample_q,
  input  logic [7:0]                      plane_first,
  input  logic [7:0]                      plane_last,
  output logic                            free,
  output logic                            active,

  // Lane operands and stage valids
  output logic [GROUPS-1:0][WYZ_BITS-1:0] wyz,
  output tap_t [GROUP_LANES-1:0]          wx,
  output logic [15:0]                     lane_i,
  output logic [15:0]                     lane_q,
  output logic [5:2]                      stage,

  // Points at stage 4, and steering at stages 4 and 6
  output logic [LANES-1:0]                point_valid,
  output logic [2:0]                      point_plane,
  output logic [GROUPS-1:0][1:0]          point_y_block,
  output logic [GROUP_LANES-1:0][1:0]     point_x_block,
  output logic [1:0]                      point_row,
  output logic [1:0]                      point_rotation,
  output logic [1:0]                      contribution_row,
  output logic [1:0]                      contribution_rotation,

  // Next state of the walk's activity, for the engine clock gate
  output logic                            active_next
);

  // --------------------------------------------------------------------------
  // Sample register
  // --------------------------------------------------------------------------

  // Tap k of each axis sits at n - 1 + k
  logic signed [8:0] tap_x [4];
  logic signed [8:0] tap_y [4];
  logic signed [9:0] tap_z [4];
  logic [3:0]        x_ok;
  logic [3:0]        y_ok;
  logic [3:0]        z_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap_x[k] = 9'(sample_nx) + 9'(k - 1);
      tap_y[k] = 9'(sample_ny) + 9'(k - 1);
      tap_z[k] = $signed({2'b00, sample_nz}) + 10'(k - 1);
      x_ok[k]  = (tap_x[k][8:4] == 5'd0);
      y_ok[k]  = (tap_y[k][8:4] == 5'd0);
      z_ok[k]  = (tap_z[k] >= $signed({2'b00, plane_first})) & (tap_z[k] <= $signed({2'b00, plane_last}));
    end
  end

  logic            sample_clk;
  tap_t [3:0]      held_wx;
  tap_t [3:0]      held_wy;
  tap_t [3:0]      held_wz;
  logic [15:0]     held_i;
  logic [15:0]     held_q;
  logic [3:0]      held_x_ok;
  logic [3:0]      held_y_ok;
  logic [3:0]      held_z_ok;
  logic [3:0][1:0] held_x_block;
  logic [3:0][1:0] held_y_block;
  logic [1:0]      held_x_low;
  logic [1:0]      held_y_low;
  logic [2:0]      held_z_low;

  grd_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  // Blocks of four per tap, and the low bits of tap 0 alone
  always_ff @(posedge sample_clk) begin
    held_wx    <= sample_wx;
    held_wy    <= sample_wy;
    held_wz    <= sample_wz;
    held_i     <= sample_i;
    held_q     <= sample_q;
    held_x_ok  <= x_ok;
    held_y_ok  <= y_ok;
    held_z_ok  <= z_ok;
    held_x_low <= tap_x[0][1:0];
    held_y_low <= tap_y[0][1:0];
    held_z_low <= tap_z[0][2:0];
    for (int k = 0; k < 4; k++) begin
      held_x_block[k] <= tap_x[k][3:2];
      held_y_block[k] <= tap_y[k][3:2];
    end
  end

  // --------------------------------------------------------------------------
  // Step counter
  // --------------------------------------------------------------------------

  logic [STEP_BITS-1:0] step;
  logic                 step_last;

  assign step_last = (step == STEP_BITS'(CYCLES - 1));
  assign free      = ~active | step_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step   <= '0;
    end else if (start) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      active <= ~step_last;
      step   <= step + STEP_BITS'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Taps of this step
  // --------------------------------------------------------------------------

  // Point q = step * LANES + lane has taps kx = q[1:0], ky = q[3:2], kz = q[5:4].
  // Lanes at the same place in their groups share kx, and a group shares ky.
  logic [5:0]             point_index [LANES];
  logic [1:0]             position_kx [GROUP_LANES];
  logic [1:0]             group_ky [GROUPS];
  logic [1:0]             step_kz;
  tap_t [GROUPS-1:0]      select_wy;
  tap_t                   select_wz;
  tap_t [GROUP_LANES-1:0] select_wx;
  logic [LANES-1:0]       select_valid;

  // Where this step's points lie
  typedef struct packed {
    logic [2:0]                  plane;
    logic [1:0]                  row;
    logic [1:0]                  rotation;
    logic [GROUPS-1:0][1:0]      y_block;
    logic [GROUP_LANES-1:0][1:0] x_block;
  } place_t;

  place_t select_place;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      point_index[l] = 6'(step) * 6'(LANES) + 6'(l);
    end
    for (int p = 0; p < GROUP_LANES; p++) begin
      position_kx[p] = point_index[p][1:0];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_ky[g] = point_index[g * GROUP_LANES][3:2];
    end
    step_kz = point_index[0][5:4];
  end

  // Row of group 0 and the rotation, which every group shares, are its position 0's
  always_comb begin
    select_wz             = held_wz[step_kz];
    select_place.plane    = held_z_low + {1'b0, step_kz};
    select_place.row      = held_y_low + group_ky[0];
    select_place.rotation = held_x_low + position_kx[0];
    for (int g = 0; g < GROUPS; g++) begin
      select_wy[g]            = held_wy[group_ky[g]];
      select_place.y_block[g] = held_y_block[group_ky[g]];
    end
    for (int p = 0; p < GROUP_LANES; p++) begin
      select_wx[p]            = held_wx[position_kx[p]];
      select_place.x_block[p] = held_x_block[position_kx[p]];
    end
    for (int l = 0; l < LANES; l++) begin
      select_valid[l] = active & held_x_ok[position_kx[l % GROUP_LANES]] & held_y_ok[group_ky[l / GROUP_LANES]] & held_z_ok[step_kz];
    end
  end

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic             stage1;
  logic [LANES-1:0] valid1;
  logic [LANES-1:0] valid2;
  logic [LANES-1:0] valid3;

  logic valid_clk;

  assign active_next = start | active | stage1 | stage[2] | stage[3] | stage[4];

  grd_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (reset | active | stage1 | (|stage)),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      stage1      <= 1'b0;
      stage       <= '0;
      valid1      <= '0;
      valid2      <= '0;
      valid3      <= '0;
      point_valid <= '0;
    end else begin
      stage1      <= active;
      stage[2]    <= stage1;
      stage[3]    <= stage[2];
      stage[4]    <= stage[3];
      stage[5]    <= stage[4];
      valid1      <= select_valid;
      valid2      <= valid1;
      valid3      <= valid2;
      point_valid <= valid3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: wy * wz partial products
  // --------------------------------------------------------------------------

  logic                       stage1_clk;
  logic signed [TAP_BITS+7:0] product_low [GROUPS];
  logic signed [TAP_BITS-1:0] part_low [GROUPS];
  logic signed [TAP_BITS+6:0] part_high [GROUPS];
  tap_t [GROUP_LANES-1:0]     wx1;
  place_t                     place1;
  logic [15:0]                i1;
  logic [15:0]                q1;

  grd_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  // wz splits into an unsigned low half [6:0] and a signed high half [13:7]; the
  // low product's bottom 7 bits cannot reach wyz, so they are dropped here
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      product_low[g] = select_wy[g] * $signed({1'b0, select_wz[6:0]});
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      part_low[g]  <= TAP_BITS'(product_low[g] >>> 7);
      part_high[g] <= select_wy[g] * $signed(select_wz[13:7]);
    end
    wx1    <= select_wx;
    place1 <= select_place;
    i1     <= held_i;
    q1     <= held_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: wyz
  // --------------------------------------------------------------------------

  logic                       stage2_clk;
  logic signed [TAP_BITS+6:0] sum_yz [GROUPS];
  place_t                     place2;
  logic [15:0]                i2;
  logic [15:0]                q2;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sum_yz[g] = part_high[g] + (TAP_BITS+7)'(part_low[g]);
    end
  end

  grd_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // (wy * wz) >>> 13 fits 15 bits for any taps
  always_ff @(posedge stage2_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      wyz[g] <= WYZ_BITS'(sum_yz[g] >>> 6);
    end
    wx     <= wx1;
    place2 <= place1;
    i2     <= i1;
    q2     <= q1;
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: points wait for the lanes' weight
  // --------------------------------------------------------------------------

  logic        stage3_clk;
  logic        stage4_clk;
  place_t      place3;
  logic [15:0] i3;
  logic [15:0] q3;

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

  always_ff @(posedge stage3_clk) begin
    place3 <= place2;
    i3     <= i2;
    q3     <= q2;
  end

  always_ff @(posedge stage4_clk) begin
    point_plane    <= place3.plane;
    point_row      <= place3.row;
    point_rotation <= place3.rotation;
    point_y_block  <= place3.y_block;
    point_x_block  <= place3.x_block;
    lane_i         <= i3;
    lane_q         <= q3;
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: steering follows the contributions
  // --------------------------------------------------------------------------

  logic [1:0] row5;
  logic [1:0] rotation5;

  logic stage5_clk;
  logic stage6_clk;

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

  always_ff @(posedge stage5_clk) begin
    row5      <= point_row;
    rotation5 <= point_rotation;
  end

  always_ff @(posedge stage6_clk) begin
    contribution_row      <= row5;
    contribution_rotation <= rotation5;
  end

endmodule
