// ============================================================================
// grd_retire.sv - sweep front, retire and grid stream, split gates
// ============================================================================

module grd_retire
  import grd_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // Run
  input  logic                            run_start,
  input  logic [7:0]                      plane_first,
  input  logic [7:0]                      plane_last,
  output logic                            swept,
  output logic                            idle,
  output logic                            late_event,

  // Oldest weighted sample
  input  logic                            head_valid,
  input  logic [7:0]                      head_plane,
  input  logic                            head_tlast,
  output logic                            sample_take,
  output logic                            sample_grid,

  // Footprint
  input  logic                            footprint_free,
  input  logic                            footprint_active,

  // Banks
  output logic                            bank_read,
  output logic                            bank_half,
  output logic                            bank_clear,
  output logic                            bank_all,
  output logic [ADDR_BITS-1:0]            bank_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_data,

  // Grid stream
  output logic                            grid_tvalid,
  input  logic                            grid_tready,
  output logic                            grid_tlast,
  output logic [511:0]                    grid_tdata,
  output logic [9:0]                      grid_tuser,

  // For the engine clock gate: the next state of the sweep, drain, retire
  // and late event, and the present state of the output buffer
  output logic                            active_next,
  output logic                            beat_held
);

  // --------------------------------------------------------------------------
  // Slab sweep after reset
  // --------------------------------------------------------------------------

  logic                 sweeping;
  logic [ADDR_BITS-1:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweeping   <= (sweep_addr != ADDR_BITS'(127));
      sweep_addr <= sweep_addr + ADDR_BITS'(1);
    end
  end

  assign swept = ~sweeping;

  // --------------------------------------------------------------------------
  // Drain of the lanes and bank pipelines
  // --------------------------------------------------------------------------

  // A point leaves stage 1 eight edges before its write; the first retire read
  // follows that write by at least one edge
  localparam int DRAIN_CYCLES = 7;

  logic [2:0] drain_count;
  logic       drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (footprint_active) begin
      drain_count <= 3'(DRAIN_CYCLES);
    end else if (drain_count != 3'd0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  assign drained = ~footprint_active & (drain_count == 3'd0);

  // --------------------------------------------------------------------------
  // Sweep front
  // --------------------------------------------------------------------------

  logic              held;
  logic              front_valid;
  logic [7:0]        front;
  logic signed [8:0] front_late;
  logic [7:0]        next_plane;
  logic [8:0]        pass_plane;
  logic              planes_done;
  logic              tile_end;
  logic              retiring;
  logic              retire_done;
  logic              late;
  logic              pass_due;
  logic              retire_due;
  logic              retire_begin;
  logic              tile_finish;
  logic [7:0]        front_next;

  // Late below F - 4; plane next_plane passes once F >= next_plane + 6
  assign late         = front_valid & ($signed({1'b0, head_plane}) < front_late);
  assign pass_due     = head_valid & ~tile_end & ~late & ~planes_done & ({1'b0, head_plane} >= pass_plane);
  assign retire_due   = pass_due | (tile_end & ~planes_done);
  assign retire_begin = retire_due & drained & ~retiring & ~sweeping;
  assign tile_finish  = tile_end & planes_done;

  // A late sample needs no lanes. Any other waits for passed planes to leave, and
  // for the last beat to leave the macros' output registers, which gridding reads overwrite
  assign sample_take = head_valid & ~tile_end & ~retiring & ~sweeping & (late | (~pass_due & footprint_free & ~held));
  assign sample_grid = sample_take & ~late;

  assign front_next = (front_valid && (front > head_plane)) ? front : head_plane;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      front       <= '0;
      front_late  <= '0;
      next_plane  <= '0;
      pass_plane  <= '0;
      planes_done <= 1'b1;
      tile_end    <= 1'b0;
      late_event  <= 1'b0;
    end else begin
      late_event <= sample_take & late;
      if (run_start | tile_finish) begin
        front_valid <= 1'b0;
        next_plane  <= plane_first;
        pass_plane  <= {1'b0, plane_first} + 9'd6;
        planes_done <= (plane_first > plane_last);
        tile_end    <= 1'b0;
      end else begin
        if (sample_grid) begin
          front_valid <= 1'b1;
          front       <= front_next;
          front_late  <= $signed({1'b0, front_next}) - 9'sd4;
        end
        if (sample_take & head_tlast) begin
          tile_end <= 1'b1;
        end
        if (retire_done) begin
          next_plane  <= next_plane + 8'd1;
          pass_plane  <= pass_plane + 9'd1;
          planes_done <= (next_plane == plane_last);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Plane reads
  // --------------------------------------------------------------------------

  logic [4:0] beat;
  logic       held_half;
  logic       held_tlast;
  logic [9:0] held_user;
  logic       after_reset;
  logic       skid_valid;
  logic       transfer;

  // The macros' output registers hold a read beat until the skid register is free
  assign transfer    = held & ~skid_valid;
  assign bank_read   = retiring & (~held | ~skid_valid);
  assign retire_done = bank_read & (beat == 5'd31);

  // Beat n holds x = 4 (n mod 4) + j mod 4, y = 2 (n div 4) + j div 4
  assign bank_half  = beat[2];
  assign bank_clear = bank_read | sweeping;
  assign bank_all   = sweeping;
  assign bank_addr  = sweeping ? sweep_addr : {next_plane[2:0], beat[4:3], beat[1:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      retiring    <= 1'b0;
      beat        <= '0;
      held        <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      if (retire_begin) begin
        retiring <= 1'b1;
      end else if (retire_done) begin
        retiring <= 1'b0;
      end
      if (bank_read) begin
        beat <= beat + 5'd1;
      end
      held <= bank_read | (held & skid_valid);
      if (retire_done) begin
        after_reset <= 1'b0;
      end
    end
  end

  logic held_clk;

  grd_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (bank_read),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_half  <= beat[2];
    held_tlast <= (beat == 5'd31);
    held_user  <= {after_reset, (next_plane == plane_last), next_plane};
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  logic [511:0] beat_data;
  logic [511:0] skid_data;
  logic         skid_tlast;
  logic [9:0]   skid_user;
  logic         pop;
  logic         out_load;
  logic         skid_load;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_data[64*j +: 64] = held_half ? bank_data[8 + j] : bank_data[j];
    end
  end

  // grid_tready reaches only the valid flops and the clock gate enables
  assign pop       = grid_tvalid & grid_tready;
  assign out_load  = (~grid_tvalid | pop) & (skid_valid | transfer);
  assign skid_load = transfer & grid_tvalid & ~pop;

  // Eight gates a register, each by its own bank column at the east pins, so
  // that each gate's clock comes from a shallow subtree and arrives late
  // enough for grid_tready
  for (genvar part = 0; part < 8; part++) begin : g_part
    logic out_clk;
    logic skid_clk;

    grd_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    grd_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    logic [63:0] out_part;
    logic [63:0] skid_part;

    always_ff @(posedge out_clk) begin
      out_part <= skid_valid ? skid_part : beat_data[64*part +: 64];
    end

    always_ff @(posedge skid_clk) begin
      skid_part <= beat_data[64*part +: 64];
    end

    assign grid_tdata[64*part +: 64] = out_part;
    assign skid_data[64*part +: 64]  = skid_part;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grid_tvalid <= 1'b0;
      grid_tlast  <= 1'b0;
      grid_tuser  <= '0;
      skid_valid  <= 1'b0;
      skid_tlast  <= 1'b0;
      skid_user   <= '0;
    end else begin
      if (out_load) begin
        grid_tvalid <= 1'b1;
        grid_tlast  <= skid_valid ? skid_tlast : held_tlast;
        grid_tuser  <= skid_valid ? skid_user : held_user;
      end else if (pop) begin
        grid_tvalid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_tlast <= held_tlast;
        skid_user  <= held_user;
      end else if (out_load) begin
        skid_valid <= 1'b0;
      end
    end
  end

  assign idle = drained & ~tile_end & ~retiring & ~held & ~grid_tvalid;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  logic sweeping_next;
  logic drain_next;
  logic tile_end_next;
  logic retiring_next;
  logic held_next;

  assign sweeping_next = reset | (sweeping & (sweep_addr != ADDR_BITS'(127)));
  assign drain_next    = footprint_active | (drain_count > 3'd1);
  assign tile_end_next = ~(run_start | tile_finish) & (tile_end | (sample_take & head_tlast));
  assign retiring_next = retire_begin | (retiring & ~retire_done);
  assign held_next     = bank_read | (held & skid_valid);

  assign active_next = sweeping_next | drain_next | tile_end_next | retiring_next | held_next
                     | (sample_take & late);
  assign beat_held   = held | skid_valid | grid_tvalid;

endmodule
