// ============================================================================
// grd_engine.sv - gridding engine top level with the engine clock gate
// ============================================================================

module grd_engine
  import grd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Sample stream
  input  logic         sample_tvalid,
  output logic         sample_tready,
  input  logic         sample_tlast,
  input  logic [127:0] sample_tdata,

  // Grid stream
  output logic         grid_tvalid,
  input  logic         grid_tready,
  output logic         grid_tlast,
  output logic [511:0] grid_tdata,
  output logic [9:0]   grid_tuser,

  // Configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,

  // Scan, stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic reset_early;
  logic reset;
  logic ring_reset;

  grd_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_early   (reset_early),
    .reset         (reset)
  );

  // --------------------------------------------------------------------------
  // Engine clock gate
  // --------------------------------------------------------------------------

  // The gate opens on the edge at which the first register behind it must
  // load: each unit gives the next state of its own activity, the control unit
  // a command decided this edge, and the output buffer its present state, so
  // that grid_tready reaches no gate enable.
  logic engine_active;
  logic engine_clk;
  logic command_next;
  logic fifo_active_next;
  logic kernel_active_next;
  logic footprint_active_next;
  logic slab_active_next;
  logic retire_active_next;
  logic retire_beat_held;

  always_ff @(posedge clk) begin
    engine_active <= reset_early | command_next | fifo_active_next | kernel_active_next
                   | footprint_active_next | slab_active_next | retire_active_next | retire_beat_held;
  end

  grd_engine_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_active),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // The ring domain has no register that must leave reset early
  /* verilator lint_off PINCONNECTEMPTY */
  grd_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .reset_early   (),
    .reset         (ring_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Configuration ring and run control
  // --------------------------------------------------------------------------

  logic                    command_req;
  logic [1:0]              command_kind;
  logic [COMMAND_BITS-1:0] command_data;
  logic                    command_ack;
  logic                    snapshot_req;
  logic                    snapshot_ack;
  snapshot_t               snapshot;

  logic        run_start;
  logic        stop_request;
  logic [7:0]  plane_first;
  logic [7:0]  plane_last;
  logic        table_write;
  logic [5:0]  table_phase;
  logic [55:0] table_taps;

  logic input_open;
  logic fifo_empty;
  logic kernel_idle;
  logic retire_idle;
  logic swept;
  logic late_event;
  logic seek_event;

  grd_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .rst_n          (rst_n),
    .command_req    (command_req),
    .command_kind   (command_kind),
    .command_data   (command_data),
    .command_ack    (command_ack),
    .snapshot_req   (snapshot_req),
    .snapshot_ack   (snapshot_ack),
    .snapshot       (snapshot)
  );

  grd_control u_control (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .command_req  (command_req),
    .command_kind (command_kind),
    .command_data (command_data),
    .command_ack  (command_ack),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .snapshot     (snapshot),
    .input_open   (input_open),
    .fifo_empty   (fifo_empty),
    .kernel_idle  (kernel_idle),
    .retire_idle  (retire_idle),
    .swept        (swept),
    .late_event   (late_event),
    .seek_event   (seek_event),
    .run_start    (run_start),
    .stop_request (stop_request),
    .plane_first  (plane_first),
    .plane_last   (plane_last),
    .table_write  (table_write),
    .table_phase  (table_phase),
    .table_taps   (table_taps),
    .command_next (command_next)
  );

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  logic    fifo_valid;
  sample_t fifo_sample;
  logic    fifo_pop;

  grd_input_fifo u_input_fifo (
    .clk           (clk),
    .engine_clk    (engine_clk),
    .reset_early   (reset_early),
    .reset         (reset),
    .scan_en       (scan_en),
    .sample_tvalid (sample_tvalid),
    .sample_tready (sample_tready),
    .sample_tlast  (sample_tlast),
    .sample_tdata  (sample_tdata),
    .run_start     (run_start),
    .stop_request  (stop_request),
    .input_open    (input_open),
    .seek_discard  (seek_event),
    .empty         (fifo_empty),
    .head_valid    (fifo_valid),
    .head          (fifo_sample),
    .head_pop      (fifo_pop),
    .active_next   (fifo_active_next)
  );

  // --------------------------------------------------------------------------
  // Kernel evaluator
  // --------------------------------------------------------------------------

  logic      weighted_valid;
  weighted_t weighted;
  logic      sample_take;
  logic      sample_grid;

  grd_kernel_eval u_kernel_eval (
    .clk          (engine_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sample_valid (fifo_valid),
    .sample       (fifo_sample),
    .sample_pop   (fifo_pop),
    .table_write  (table_write),
    .table_phase  (table_phase),
    .table_taps   (table_taps),
    .result_valid (weighted_valid),
    .result       (weighted),
    .result_pop   (sample_take),
    .idle         (kernel_idle),
    .active_next  (kernel_active_next)
  );

  // --------------------------------------------------------------------------
  // Footprint and lanes
  // --------------------------------------------------------------------------

  logic                                    footprint_free;
  logic                                    footprint_active;
  logic [GROUPS-1:0][WYZ_BITS-1:0]         wyz;
  tap_t [GROUP_LANES-1:0]                  wx;
  logic [15:0]                             lane_i;
  logic [15:0]                             lane_q;
  logic [5:2]                              stage;
  logic [LANES-1:0]                        point_valid;
  logic [2:0]                              point_plane;
  logic [GROUPS-1:0][1:0]                  point_y_block;
  logic [GROUP_LANES-1:0][1:0]             point_x_block;
  logic [1:0]                              point_row;
  logic [1:0]                              point_rotation;
  logic [1:0]                              contribution_row;
  logic [1:0]                              contribution_rotation;
  logic [LANES-1:0][CONTRIBUTION_BITS-1:0] contribution_i;
  logic [LANES-1:0][CONTRIBUTION_BITS-1:0] contribution_q;

  grd_footprint u_footprint (
    .clk                   (engine_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .start                 (sample_grid),
    .sample_wx             (weighted.wx),
    .sample_wy             (weighted.wy),
    .sample_wz             (weighted.wz),
    .sample_nx             (weighted.nx),
    .sample_ny             (weighted.ny),
    .sample_nz             (weighted.nz),
    .sample_i              (weighted.i),
    .sample_q              (weighted.q),
    .plane_first           (plane_first),
    .plane_last            (plane_last),
    .free                  (footprint_free),
    .active                (footprint_active),
    .wyz                   (wyz),
    .wx                    (wx),
    .lane_i                (lane_i),
    .lane_q                (lane_q),
    .stage                 (stage),
    .point_valid           (point_valid),
    .point_plane           (point_plane),
    .point_y_block         (point_y_block),
    .point_x_block         (point_x_block),
    .point_row             (point_row),
    .point_rotation        (point_rotation),
    .contribution_row      (contribution_row),
    .contribution_rotation (contribution_rotation),
    .active_next           (footprint_active_next)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    grd_lane u_lane (
      .clk            (engine_clk),
      .scan_en        (scan_en),
      .stage          (stage),
      .wx             (wx[l % GROUP_LANES]),
      .wyz            (wyz[l / GROUP_LANES]),
      .sample_i       (lane_i),
      .sample_q       (lane_q),
      .contribution_i (contribution_i[l]),
      .contribution_q (contribution_q[l])
    );
  end

  // --------------------------------------------------------------------------
  // Slab
  // --------------------------------------------------------------------------

  logic                            bank_read;
  logic                            bank_half;
  logic                            bank_clear;
  logic                            bank_all;
  logic [ADDR_BITS-1:0]            bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  grd_slab u_slab (
    .clk                   (engine_clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .point_valid           (point_valid),
    .point_plane           (point_plane),
    .point_y_block         (point_y_block),
    .point_x_block         (point_x_block),
    .point_row             (point_row),
    .point_rotation        (point_rotation),
    .contribution_i        (contribution_i),
    .contribution_q        (contribution_q),
    .contribution_row      (contribution_row),
    .contribution_rotation (contribution_rotation),
    .bank_read             (bank_read),
    .bank_half             (bank_half),
    .bank_clear            (bank_clear),
    .bank_all              (bank_all),
    .bank_addr             (bank_addr),
    .bank_data             (bank_data),
    .active_next           (slab_active_next)
  );

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------

  grd_retire u_retire (
    .clk              (engine_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .run_start        (run_start),
    .plane_first      (plane_first),
    .plane_last       (plane_last),
    .swept            (swept),
    .idle             (retire_idle),
    .late_event       (late_event),
    .head_valid       (weighted_valid),
    .head_plane       (weighted.nz),
    .head_tlast       (weighted.tlast),
    .sample_take      (sample_take),
    .sample_grid      (sample_grid),
    .footprint_free   (footprint_free),
    .footprint_active (footprint_active),
    .bank_read        (bank_read),
    .bank_half        (bank_half),
    .bank_clear       (bank_clear),
    .bank_all         (bank_all),
    .bank_addr        (bank_addr),
    .bank_data        (bank_data),
    .grid_tvalid      (grid_tvalid),
    .grid_tready      (grid_tready),
    .grid_tlast       (grid_tlast),
    .grid_tdata       (grid_tdata),
    .grid_tuser       (grid_tuser),
    .active_next      (retire_active_next),
    .beat_held        (retire_beat_held)
  );

  // Scan chains are stitched into the netlist
  assign scan_out = 8'd0;

endmodule
