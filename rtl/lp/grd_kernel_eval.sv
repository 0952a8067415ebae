// ============================================================================
// grd_kernel_eval.sv - table reads and interpolation, gated stages
// ============================================================================

module grd_kernel_eval
  import grd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Sample from the input FIFO
  input  logic        sample_valid,
  input  sample_t     sample,
  output logic        sample_pop,

  // Table write while stopped
  input  logic        table_write,
  input  logic [5:0]  table_phase,
  input  logic [55:0] table_taps,

  // Oldest weighted sample
  output logic        result_valid,
  output weighted_t   result,
  input  logic        result_pop,

  output logic        idle,

  // Next state of the evaluator's activity, for the engine clock gate
  output logic        active_next
);

  // --------------------------------------------------------------------------
  // Result entries
  // --------------------------------------------------------------------------

  // An entry is allocated when its reads start and full once its z weights land
  logic [1:0] allocated;
  logic [1:0] full;
  logic       next_entry;
  logic       head_ptr;
  logic       start;

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  // Six steps a sample: phase p then p+1 of x, y and z
  logic       sequence_active;
  logic [2:0] step;
  logic       step_last;
  logic       fill_entry;
  logic [7:0] fraction_x;
  logic [7:0] fraction_y;
  logic [7:0] fraction_z;
  logic [1:0] step_axis;
  logic       step_next;
  logic [7:0] step_fraction;
  logic [5:0] step_phase;

  assign step_last  = (step == 3'd5);
  assign start      = sample_valid & ~allocated[next_entry] & (~sequence_active | step_last);
  assign sample_pop = start;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
      step            <= '0;
    end else if (start) begin
      sequence_active <= 1'b1;
      step            <= '0;
    end else if (sequence_active) begin
      sequence_active <= ~step_last;
      step            <= step + 3'd1;
    end
  end

  logic fraction_clk;

  grd_clock_gate u_fraction_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fill_entry <= next_entry;
    fraction_x <= sample.x[7:0];
    fraction_y <= sample.y[7:0];
    fraction_z <= sample.z[7:0];
  end

  assign step_axis = step[2:1];
  assign step_next = step[0];

  always_comb begin
    case (step_axis)
      2'd0:    step_fraction = fraction_x;
      2'd1:    step_fraction = fraction_y;
      default: step_fraction = fraction_z;
    endcase
  end

  assign step_phase = step_fraction[7:2];

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------

  logic        table_enable;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [27:0] read_low;
  logic [27:0] read_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      table_we     <= 1'b0;
    end else begin
      table_enable <= table_write | sequence_active;
      table_we     <= table_write;
    end
  end

  logic address_clk;

  grd_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (table_write | sequence_active),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (table_write) begin
      table_addr <= table_phase;
    end else begin
      table_addr <= step_phase + {5'd0, step_next};
    end
  end

  // Taps 0 and 1 in one macro, taps 2 and 3 in the other
  grd_sram_ktab u_table_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (table_we),
    .addr       (table_addr),
    .write_data (table_taps[27:0]),
    .read_data  (read_low)
  );

  grd_sram_ktab u_table_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (table_we),
    .addr       (table_addr),
    .write_data (table_taps[55:28]),
    .read_data  (read_high)
  );

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [1:0] axis;
    logic       next;
    logic       wrap;
    logic [1:0] fraction;
    logic       entry;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] axis;
    logic [1:0] fraction;
    logic       entry;
  } blend_tag_t;

  tag_t       issue_tag;
  tag_t       read_tag;
  blend_tag_t blend_tag;

  // Each tag loads while its stage or the one before holds a valid
  logic issue_clk;
  logic read_clk;
  logic blend_clk;

  grd_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (reset | sequence_active | issue_tag.valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  grd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reset | issue_tag.valid | read_tag.valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  grd_clock_gate u_blend_gate (
    .clk       (clk),
    .enable    (reset | read_tag.valid | blend_tag.valid),
    .scan_en   (scan_en),
    .gated_clk (blend_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      issue_tag.valid <= 1'b0;
    end else begin
      issue_tag.valid <= sequence_active & ~table_write;
    end
    issue_tag.axis     <= step_axis;
    issue_tag.next     <= step_next;
    issue_tag.wrap     <= step_next & (step_phase == 6'd63);
    issue_tag.fraction <= step_fraction[1:0];
    issue_tag.entry    <= fill_entry;
  end

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_tag.valid <= 1'b0;
    end else begin
      read_tag.valid <= issue_tag.valid;
    end
    read_tag.axis     <= issue_tag.axis;
    read_tag.next     <= issue_tag.next;
    read_tag.wrap     <= issue_tag.wrap;
    read_tag.fraction <= issue_tag.fraction;
    read_tag.entry    <= issue_tag.entry;
  end

  always_ff @(posedge blend_clk) begin
    if (reset) begin
      blend_tag.valid <= 1'b0;
    end else begin
      blend_tag.valid <= read_tag.valid & read_tag.next;
    end
    blend_tag.axis     <= read_tag.axis;
    blend_tag.fraction <= read_tag.fraction;
    blend_tag.entry    <= read_tag.entry;
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  tap_t [3:0]                 taps_read;
  tap_t [3:0]                 taps_next;
  tap_t [3:0]                 taps_base;
  logic signed [TAP_BITS:0]   taps_delta [4];
  logic signed [TAP_BITS+3:0] blend [4];
  tap_t [3:0]                 weight;
  logic                       base_clk;
  logic                       delta_clk;

  assign taps_read[0] = read_low[13:0];
  assign taps_read[1] = read_low[27:14];
  assign taps_read[2] = read_high[13:0];
  assign taps_read[3] = read_high[27:14];

  // Past phase 63, tap k blends toward phase 0 of tap k - 1 mod 4, which lies at
  // the same distance
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (read_tag.wrap) begin
        taps_next[k] = taps_read[(k + 3) % 4];
      end else begin
        taps_next[k] = taps_read[k];
      end
    end
  end

  grd_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (read_tag.valid & ~read_tag.next),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  grd_clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (read_tag.valid & read_tag.next),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  always_ff @(posedge base_clk) begin
    taps_base <= taps_read;
  end

  always_ff @(posedge delta_clk) begin
    for (int k = 0; k < 4; k++) begin
      taps_delta[k] <= {taps_next[k][TAP_BITS-1], taps_next[k]} - {taps_base[k][TAP_BITS-1], taps_base[k]};
    end
  end

  // w = (4 T[p] + u (T[p+1] - T[p])) >>> 2, which always fits a tap
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      blend[k] = (TAP_BITS+4)'(taps_base[k]) <<< 2;
      if (blend_tag.fraction[0]) begin
        blend[k] = blend[k] + (TAP_BITS+4)'(taps_delta[k]);
      end
      if (blend_tag.fraction[1]) begin
        blend[k] = blend[k] + ((TAP_BITS+4)'(taps_delta[k]) <<< 1);
      end
      weight[k] = TAP_BITS'(blend[k] >>> 2);
    end
  end

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  tap_t [3:0]        entry_wx [2];
  tap_t [3:0]        entry_wy [2];
  tap_t [3:0]        entry_wz [2];
  logic signed [7:0] entry_nx [2];
  logic signed [7:0] entry_ny [2];
  logic [7:0]        entry_nz [2];
  logic [15:0]       entry_i [2];
  logic [15:0]       entry_q [2];
  logic              entry_tlast [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic              fields_clk;
    logic              x_clk;
    logic              y_clk;
    logic              z_clk;
    tap_t [3:0]        wx;
    tap_t [3:0]        wy;
    tap_t [3:0]        wz;
    logic signed [7:0] nx;
    logic signed [7:0] ny;
    logic [7:0]        nz;
    logic [15:0]       i;
    logic [15:0]       q;
    logic              tlast;

    grd_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (start & (next_entry == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    grd_clock_gate u_x_gate (
      .clk       (clk),
      .enable    (blend_tag.valid & (blend_tag.entry == 1'(e)) & (blend_tag.axis == 2'd0)),
      .scan_en   (scan_en),
      .gated_clk (x_clk)
    );

    grd_clock_gate u_y_gate (
      .clk       (clk),
      .enable    (blend_tag.valid & (blend_tag.entry == 1'(e)) & (blend_tag.axis == 2'd1)),
      .scan_en   (scan_en),
      .gated_clk (y_clk)
    );

    grd_clock_gate u_z_gate (
      .clk       (clk),
      .enable    (blend_tag.valid & (blend_tag.entry == 1'(e)) & (blend_tag.axis == 2'd2)),
      .scan_en   (scan_en),
      .gated_clk (z_clk)
    );

    always_ff @(posedge fields_clk) begin
      nx    <= sample.x[15:8];
      ny    <= sample.y[15:8];
      nz    <= sample.z[15:8];
      i     <= sample.i;
      q     <= sample.q;
      tlast <= sample.tlast;
    end

    always_ff @(posedge x_clk) begin
      wx <= weight;
    end

    always_ff @(posedge y_clk) begin
      wy <= weight;
    end

    always_ff @(posedge z_clk) begin
      wz <= weight;
    end

    assign entry_wx[e]    = wx;
    assign entry_wy[e]    = wy;
    assign entry_wz[e]    = wz;
    assign entry_nx[e]    = nx;
    assign entry_ny[e]    = ny;
    assign entry_nz[e]    = nz;
    assign entry_i[e]     = i;
    assign entry_q[e]     = q;
    assign entry_tlast[e] = tlast;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic complete;

  assign complete = blend_tag.valid & (blend_tag.axis == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated  <= '0;
      full       <= '0;
      next_entry <= 1'b0;
      head_ptr   <= 1'b0;
    end else begin
      if (start) begin
        allocated[next_entry] <= 1'b1;
        next_entry            <= ~next_entry;
      end
      if (complete) begin
        full[blend_tag.entry] <= 1'b1;
      end
      if (result_pop) begin
        allocated[head_ptr] <= 1'b0;
        full[head_ptr]      <= 1'b0;
        head_ptr            <= ~head_ptr;
      end
    end
  end

  assign result_valid = full[head_ptr];
  assign result.wx    = entry_wx[head_ptr];
  assign result.wy    = entry_wy[head_ptr];
  assign result.wz    = entry_wz[head_ptr];
  assign result.nx    = entry_nx[head_ptr];
  assign result.ny    = entry_ny[head_ptr];
  assign result.nz    = entry_nz[head_ptr];
  assign result.i     = entry_i[head_ptr];
  assign result.q     = entry_q[head_ptr];
  assign result.tlast = entry_tlast[head_ptr];
  assign idle         = ~|allocated;

  // Activity
  logic [1:0] allocated_next;

  always_comb begin
    allocated_next = allocated;
    if (start) begin
      allocated_next[next_entry] = 1'b1;
    end
    if (result_pop) begin
      allocated_next[head_ptr] = 1'b0;
    end
  end

  assign active_next = start | table_write | sequence_active | issue_tag.valid
                     | (read_tag.valid & read_tag.next) | (|allocated_next);

endmodule
