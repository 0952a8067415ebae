// ============================================================================
// grd_idle_wake_tb.sv - release 3.1 against release 3.2 in lock step
// ============================================================================

module grd_idle_wake_tb;

  import grd_pkg::*;

  localparam real CLK_PERIOD     = 0.833;
  localparam real RING_PERIOD    = 10.0;
  localparam real RING_PHASE     = 3.3;
  localparam int  MISMATCH_LIMIT = 20;
  localparam real WATCHDOG_NS    = 400000.0;

  // Edges after the engine empties from which engine_clk must stay still,
  // measured on release 3.1's RTL (the last pulse came at the edge after
  // emptying, from the output buffer's present-state term)
  localparam int CLOSE_BOUND = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         sample_tvalid;
  logic         sample_tlast;
  logic [127:0] sample_tdata;
  logic         grid_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [15:0]  ring_in_data;
  logic         scan_en;
  logic [7:0]   scan_in;

  logic         lp_sample_tready;
  logic         lp_grid_tvalid;
  logic         lp_grid_tlast;
  logic [511:0] lp_grid_tdata;
  logic [9:0]   lp_grid_tuser;
  logic         lp_ring_out_valid;
  logic         lp_ring_out_first;
  logic [15:0]  lp_ring_out_data;
  logic [7:0]   lp_scan_out;

  logic         reference_sample_tready;
  logic         reference_grid_tvalid;
  logic         reference_grid_tlast;
  logic [511:0] reference_grid_tdata;
  logic [9:0]   reference_grid_tuser;
  logic         reference_ring_out_valid;
  logic         reference_ring_out_first;
  logic [15:0]  reference_ring_out_data;
  logic [7:0]   reference_scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // ==========================================================================
  // Designs
  // ==========================================================================

  grd_engine u_lp (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_tvalid  (sample_tvalid),
    .sample_tready  (lp_sample_tready),
    .sample_tlast   (sample_tlast),
    .sample_tdata   (sample_tdata),
    .grid_tvalid    (lp_grid_tvalid),
    .grid_tready    (grid_tready),
    .grid_tlast     (lp_grid_tlast),
    .grid_tdata     (lp_grid_tdata),
    .grid_tuser     (lp_grid_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (lp_ring_out_valid),
    .ring_out_first (lp_ring_out_first),
    .ring_out_data  (lp_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (lp_scan_out)
  );

  ref_grd_engine u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_tvalid  (sample_tvalid),
    .sample_tready  (reference_sample_tready),
    .sample_tlast   (sample_tlast),
    .sample_tdata   (sample_tdata),
    .grid_tvalid    (reference_grid_tvalid),
    .grid_tready    (grid_tready),
    .grid_tlast     (reference_grid_tlast),
    .grid_tdata     (reference_grid_tdata),
    .grid_tuser     (reference_grid_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (reference_ring_out_valid),
    .ring_out_first (reference_ring_out_first),
    .ring_out_data  (reference_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned seed = 1;
  logic [31:0] random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Mismatch report
  // ==========================================================================

  bit     comparing;
  int     reset_edges;
  longint edges_compared;
  longint values_compared;
  longint mismatches;
  string  failures[$];

  function automatic void mismatch(string name, string lp_value, string reference_value);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT)
      $display("MISMATCH at %0.3f ns: %s is %s in 3.1, %s in 3.2", $realtime, name, lp_value, reference_value);
  endfunction

  function automatic void fail(string text);
    failures.push_back(text);
    if (failures.size() <= MISMATCH_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

`define SAME(path) \
  begin \
    values_compared++; \
    if (u_lp.path !== u_reference.path) \
      mismatch(`"path`", $sformatf("%0h", u_lp.path), $sformatf("%0h", u_reference.path)); \
  end

`define SAME_WHEN(valid, path) \
  if (u_reference.valid) \
    `SAME(path)

`define SAME_AT(index, path) \
  begin \
    values_compared++; \
    if (u_lp.path !== u_reference.path) \
      mismatch($sformatf(`"path (%0d)`", index), $sformatf("%0h", u_lp.path), $sformatf("%0h", u_reference.path)); \
  end

`define SAME_AT_WHEN(index, valid, path) \
  if (u_reference.valid) \
    `SAME_AT(index, path)

  // ==========================================================================
  // Release 3.2's idea of an empty engine
  // ==========================================================================

  // Bench registers for the two stages that 3.2 marks with no valid of
  // their own: the lanes' stage 6 and each bank's second copy
  logic             stage6_valid;
  logic [BANKS-1:0] copy2_valid;
  logic [BANKS-1:0] bank_busy;
  logic             stop_decided;

  // A stop decided at an edge is held here for the edge after, as 3.2
  // holds a start in run_start and a table write in table_write
  always @(posedge clk) begin
    stage6_valid <= u_reference.u_footprint.stage[5];
    stop_decided <= u_reference.u_control.stop_now;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    always @(posedge clk) begin
      copy2_valid[b] <= u_reference.u_slab.g_bank[b].u_bank.copy1_valid;
    end

    assign bank_busy[b] = u_reference.u_slab.g_bank[b].u_bank.access_valid
                        | u_reference.u_slab.g_bank[b].u_bank.read_valid
                        | u_reference.u_slab.g_bank[b].u_bank.add_valid
                        | u_reference.u_slab.g_bank[b].u_bank.write_valid
                        | u_reference.u_slab.g_bank[b].u_bank.copy1_valid;
  end

  // Every valid bit 0, the FIFO empty, retire idle and swept, no grid beat,
  // no event and no command decided and not yet taken
  logic fifo_empty;
  logic kernel_empty;
  logic footprint_empty;
  logic retire_quiet;
  logic retire_empty;
  logic control_empty;
  logic engine_empty;

  assign fifo_empty = ~u_reference.u_input_fifo.beat_valid
                    & (u_reference.u_input_fifo.count == 6'd0)
                    & ~u_reference.u_input_fifo.head_valid;

  assign kernel_empty = ~u_reference.u_kernel_eval.sequence_active
                      & ~u_reference.u_kernel_eval.table_enable
                      & ~u_reference.u_kernel_eval.table_we
                      & ~u_reference.u_kernel_eval.issue_tag.valid
                      & ~u_reference.u_kernel_eval.read_tag.valid
                      & ~u_reference.u_kernel_eval.blend_tag.valid
                      & (u_reference.u_kernel_eval.allocated == 2'd0)
                      & (u_reference.u_kernel_eval.full == 2'd0);

  assign footprint_empty = ~u_reference.u_footprint.active
                         & ~u_reference.u_footprint.stage1
                         & (u_reference.u_footprint.stage == 4'd0)
                         & (u_reference.u_footprint.valid1 == '0)
                         & (u_reference.u_footprint.valid2 == '0)
                         & (u_reference.u_footprint.valid3 == '0)
                         & (u_reference.u_footprint.point_valid == '0)
                         & ~stage6_valid;

  assign retire_quiet = ~u_reference.u_retire.sweeping
                      & (u_reference.u_retire.drain_count == 3'd0)
                      & ~u_reference.u_retire.retiring
                      & ~u_reference.u_retire.held
                      & ~u_reference.u_retire.skid_valid
                      & ~u_reference.u_retire.tile_end
                      & ~u_reference.u_retire.late_event;

  assign retire_empty = retire_quiet & ~u_reference.u_retire.grid_tvalid;

  assign control_empty = ~u_reference.reset_early
                       & ~u_reference.reset
                       & ~u_reference.u_control.start_now
                       & ~u_reference.u_control.stop_now
                       & ~u_reference.u_control.table_now
                       & ~u_reference.u_control.run_start
                       & ~stop_decided
                       & ~u_reference.u_control.table_write;

  assign engine_empty = fifo_empty & kernel_empty & footprint_empty & (bank_busy == '0)
                      & retire_empty & control_empty;

  // One beat in the output register and nothing else, the case that only
  // the output buffer's own term of the gate covers
  logic beat_alone;

  assign beat_alone = fifo_empty & kernel_empty & footprint_empty & (bank_busy == '0)
                    & retire_quiet & control_empty & u_reference.u_retire.grid_tvalid;

  // ==========================================================================
  // Lock-step compare, every clk edge
  // ==========================================================================

  // Values are taken at the falling edge of clk, where every register of
  // both designs has settled after the rising edge. A data or address
  // register is compared only where its valid is set in 3.2. The compare
  // starts once the power-on reset has held for four edges, because both
  // designs start from zero with the reset synchronizer already asserted.
  always @(negedge clk) begin
    if (!comparing && u_reference.reset && u_lp.reset) begin
      reset_edges++;
      comparing = (reset_edges >= 4);
    end
    if (comparing) begin
      edges_compared++;

      // Ports
      `SAME(sample_tready)
      `SAME(grid_tvalid)
      `SAME(grid_tlast)
      `SAME(grid_tdata)
      `SAME(grid_tuser)
      `SAME(ring_out_valid)
      `SAME(ring_out_first)
      `SAME(ring_out_data)
      `SAME(scan_out)

      // Resets
      `SAME(reset_early)
      `SAME(reset)
      `SAME(ring_reset)

      // Control
      `SAME(u_control.command_req_sync)
      `SAME(u_control.armed)
      `SAME(u_control.command_ack)
      `SAME(u_control.running)
      `SAME(u_control.stopping)
      `SAME(u_control.run_start)
      `SAME(u_control.table_write)
      `SAME(u_control.late)
      `SAME(u_control.late_count)
      `SAME(u_control.seek_count)
      `SAME(u_control.all_idle)
      `SAME(u_control.snapshot_req_sync)
      `SAME(u_control.snapshot_ack)
      `SAME(u_control.snapshot)
      `SAME(u_control.plane_first)
      `SAME(u_control.plane_last)
      `SAME(u_control.table_phase)
      `SAME(u_control.table_taps)

      // Ring
      `SAME(u_ring.clk_reset_n_sync)
      `SAME(u_ring.command_ack_sync)
      `SAME(u_ring.snapshot_ack_sync)
      `SAME(u_ring.mode)
      `SAME(u_ring.index)
      `SAME(u_ring.opcode)
      `SAME(u_ring.address)
      `SAME(u_ring.read_status)
      `SAME(u_ring.planes)
      `SAME(u_ring.drop_count)
      `SAME(u_ring.dropped)
      `SAME(u_ring.command_state)
      `SAME(u_ring.command_req)
      `SAME(u_ring.command_kind)
      `SAME(u_ring.command_data)
      `SAME(u_ring.snapshot_req)
      `SAME(u_ring.round_clean)
      `SAME(u_ring.copy_fresh)
      `SAME(u_ring.copy)

      // Input stage and FIFO
      `SAME(u_input_fifo.beat_valid)
      `SAME(u_input_fifo.seek_discard)
      `SAME(u_input_fifo.seeking)
      `SAME(u_input_fifo.in_tile)
      `SAME(u_input_fifo.input_open)
      `SAME(u_input_fifo.write_ptr)
      `SAME(u_input_fifo.read_ptr)
      `SAME(u_input_fifo.count)
      `SAME(u_input_fifo.head_valid)
      `SAME_WHEN(u_input_fifo.beat_valid, u_input_fifo.beat)
      `SAME_WHEN(u_input_fifo.head_valid, u_input_fifo.head)

      // Kernel evaluator
      `SAME(u_kernel_eval.sequence_active)
      `SAME(u_kernel_eval.step)
      `SAME(u_kernel_eval.table_enable)
      `SAME(u_kernel_eval.table_we)
      `SAME(u_kernel_eval.issue_tag.valid)
      `SAME(u_kernel_eval.read_tag.valid)
      `SAME(u_kernel_eval.blend_tag.valid)
      `SAME(u_kernel_eval.allocated)
      `SAME(u_kernel_eval.full)
      `SAME(u_kernel_eval.next_entry)
      `SAME(u_kernel_eval.head_ptr)
      `SAME_WHEN(u_kernel_eval.sequence_active, u_kernel_eval.fill_entry)
      `SAME_WHEN(u_kernel_eval.sequence_active, u_kernel_eval.fraction_x)
      `SAME_WHEN(u_kernel_eval.sequence_active, u_kernel_eval.fraction_y)
      `SAME_WHEN(u_kernel_eval.sequence_active, u_kernel_eval.fraction_z)
      `SAME_WHEN(u_kernel_eval.table_enable, u_kernel_eval.table_addr)
      `SAME_WHEN(u_kernel_eval.issue_tag.valid, u_kernel_eval.issue_tag)
      `SAME_WHEN(u_kernel_eval.read_tag.valid, u_kernel_eval.read_tag)
      `SAME_WHEN(u_kernel_eval.read_tag.valid, u_kernel_eval.read_low)
      `SAME_WHEN(u_kernel_eval.read_tag.valid, u_kernel_eval.read_high)
      `SAME_WHEN(u_kernel_eval.blend_tag.valid, u_kernel_eval.blend_tag)
      `SAME_WHEN(u_kernel_eval.blend_tag.valid, u_kernel_eval.taps_base)
      `SAME_WHEN(u_kernel_eval.result_valid, u_kernel_eval.result)

      // Footprint
      `SAME(u_footprint.active)
      `SAME(u_footprint.step)
      `SAME(u_footprint.stage1)
      `SAME(u_footprint.stage)
      `SAME(u_footprint.valid1)
      `SAME(u_footprint.valid2)
      `SAME(u_footprint.valid3)
      `SAME(u_footprint.point_valid)
      `SAME_WHEN(u_footprint.active, u_footprint.held_wx)
      `SAME_WHEN(u_footprint.active, u_footprint.held_wy)
      `SAME_WHEN(u_footprint.active, u_footprint.held_wz)
      `SAME_WHEN(u_footprint.active, u_footprint.held_i)
      `SAME_WHEN(u_footprint.active, u_footprint.held_q)
      `SAME_WHEN(u_footprint.active, u_footprint.held_x_ok)
      `SAME_WHEN(u_footprint.active, u_footprint.held_y_ok)
      `SAME_WHEN(u_footprint.active, u_footprint.held_z_ok)
      `SAME_WHEN(u_footprint.active, u_footprint.held_x_block)
      `SAME_WHEN(u_footprint.active, u_footprint.held_y_block)
      `SAME_WHEN(u_footprint.active, u_footprint.held_x_low)
      `SAME_WHEN(u_footprint.active, u_footprint.held_y_low)
      `SAME_WHEN(u_footprint.active, u_footprint.held_z_low)
      `SAME_WHEN(u_footprint.stage1, u_footprint.wx1)
      `SAME_WHEN(u_footprint.stage1, u_footprint.place1)
      `SAME_WHEN(u_footprint.stage1, u_footprint.i1)
      `SAME_WHEN(u_footprint.stage1, u_footprint.q1)
      `SAME_WHEN(u_footprint.stage[2], u_footprint.wyz)
      `SAME_WHEN(u_footprint.stage[2], u_footprint.wx)
      `SAME_WHEN(u_footprint.stage[2], u_footprint.place2)
      `SAME_WHEN(u_footprint.stage[2], u_footprint.i2)
      `SAME_WHEN(u_footprint.stage[2], u_footprint.q2)
      `SAME_WHEN(u_footprint.stage[3], u_footprint.place3)
      `SAME_WHEN(u_footprint.stage[3], u_footprint.i3)
      `SAME_WHEN(u_footprint.stage[3], u_footprint.q3)
      `SAME_WHEN(u_footprint.stage[4], u_footprint.point_plane)
      `SAME_WHEN(u_footprint.stage[4], u_footprint.point_row)
      `SAME_WHEN(u_footprint.stage[4], u_footprint.point_rotation)
      `SAME_WHEN(u_footprint.stage[4], u_footprint.point_y_block)
      `SAME_WHEN(u_footprint.stage[4], u_footprint.point_x_block)
      `SAME_WHEN(u_footprint.stage[4], u_footprint.lane_i)
      `SAME_WHEN(u_footprint.stage[4], u_footprint.lane_q)
      `SAME_WHEN(u_footprint.stage[5], u_footprint.row5)
      `SAME_WHEN(u_footprint.stage[5], u_footprint.rotation5)
      if (stage6_valid) begin
        `SAME(u_footprint.contribution_row)
        `SAME(u_footprint.contribution_rotation)
      end

      // Retire
      `SAME(u_retire.sweeping)
      `SAME(u_retire.sweep_addr)
      `SAME(u_retire.drain_count)
      `SAME(u_retire.front_valid)
      `SAME(u_retire.next_plane)
      `SAME(u_retire.pass_plane)
      `SAME(u_retire.planes_done)
      `SAME(u_retire.tile_end)
      `SAME(u_retire.late_event)
      `SAME(u_retire.retiring)
      `SAME(u_retire.beat)
      `SAME(u_retire.held)
      `SAME(u_retire.after_reset)
      `SAME(u_retire.skid_valid)
      `SAME_WHEN(u_retire.front_valid, u_retire.front)
      `SAME_WHEN(u_retire.front_valid, u_retire.front_late)
      `SAME_WHEN(u_retire.held, u_retire.held_half)
      `SAME_WHEN(u_retire.held, u_retire.held_tlast)
      `SAME_WHEN(u_retire.held, u_retire.held_user)
      `SAME_WHEN(u_retire.held, u_retire.beat_data)
      `SAME_WHEN(u_retire.skid_valid, u_retire.skid_tlast)
      `SAME_WHEN(u_retire.skid_valid, u_retire.skid_user)
      `SAME_WHEN(u_retire.skid_valid, u_retire.skid_data)
    end
  end

  // Per-unit copies: the evaluator's two entries and four blend taps, the
  // footprint's groups, the lanes and the banks
  for (genvar e = 0; e < 2; e++) begin : g_entry_compare
    always @(negedge clk) begin
      if (comparing) begin
        `SAME_AT_WHEN(e, u_kernel_eval.allocated[e], u_kernel_eval.g_entry[e].nx)
        `SAME_AT_WHEN(e, u_kernel_eval.allocated[e], u_kernel_eval.g_entry[e].ny)
        `SAME_AT_WHEN(e, u_kernel_eval.allocated[e], u_kernel_eval.g_entry[e].nz)
        `SAME_AT_WHEN(e, u_kernel_eval.allocated[e], u_kernel_eval.g_entry[e].i)
        `SAME_AT_WHEN(e, u_kernel_eval.allocated[e], u_kernel_eval.g_entry[e].q)
        `SAME_AT_WHEN(e, u_kernel_eval.allocated[e], u_kernel_eval.g_entry[e].tlast)
        `SAME_AT_WHEN(e, u_kernel_eval.full[e], u_kernel_eval.g_entry[e].wx)
        `SAME_AT_WHEN(e, u_kernel_eval.full[e], u_kernel_eval.g_entry[e].wy)
        `SAME_AT_WHEN(e, u_kernel_eval.full[e], u_kernel_eval.g_entry[e].wz)
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_tap_compare
    always @(negedge clk) begin
      if (comparing) begin
        `SAME_AT_WHEN(k, u_kernel_eval.blend_tag.valid, u_kernel_eval.taps_delta[k])
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_compare
    always @(negedge clk) begin
      if (comparing) begin
        `SAME_AT_WHEN(g, u_footprint.stage1, u_footprint.part_low[g])
        `SAME_AT_WHEN(g, u_footprint.stage1, u_footprint.part_high[g])
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_compare
    always @(negedge clk) begin
      if (comparing) begin
        `SAME_AT_WHEN(l, u_footprint.stage[3], g_lane[l].u_lane.weight_low)
        `SAME_AT_WHEN(l, u_footprint.stage[3], g_lane[l].u_lane.weight_high)
        `SAME_AT_WHEN(l, u_footprint.stage[4], g_lane[l].u_lane.weight)
        `SAME_AT_WHEN(l, u_footprint.stage[5], g_lane[l].u_lane.i_low)
        `SAME_AT_WHEN(l, u_footprint.stage[5], g_lane[l].u_lane.i_high)
        `SAME_AT_WHEN(l, u_footprint.stage[5], g_lane[l].u_lane.q_low)
        `SAME_AT_WHEN(l, u_footprint.stage[5], g_lane[l].u_lane.q_high)
        if (stage6_valid) begin
          `SAME_AT(l, g_lane[l].u_lane.contribution_i)
          `SAME_AT(l, g_lane[l].u_lane.contribution_q)
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_compare
    always @(negedge clk) begin
      if (comparing) begin
        `SAME_AT(b, u_slab.g_bank[b].u_bank.access_valid)
        `SAME_AT(b, u_slab.g_bank[b].u_bank.read_valid)
        `SAME_AT(b, u_slab.g_bank[b].u_bank.add_valid)
        `SAME_AT(b, u_slab.g_bank[b].u_bank.write_valid)
        `SAME_AT(b, u_slab.g_bank[b].u_bank.copy1_valid)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.access_valid, u_slab.g_bank[b].u_bank.access_addr)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.read_valid, u_slab.g_bank[b].u_bank.read_stage_addr)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.add_addr)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.use_memory)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.use_sum)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.use_copy1)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.use_copy2)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.memory_word)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.add_i)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.add_valid, u_slab.g_bank[b].u_bank.add_q)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.write_valid, u_slab.g_bank[b].u_bank.write_word)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.write_valid, u_slab.g_bank[b].u_bank.write_addr)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.copy1_valid, u_slab.g_bank[b].u_bank.copy1_word)
        `SAME_AT_WHEN(b, u_slab.g_bank[b].u_bank.copy1_valid, u_slab.g_bank[b].u_bank.copy1_addr)
        if (copy2_valid[b])
          `SAME_AT(b, u_slab.g_bank[b].u_bank.copy2_word)
      end
    end
  end

  // ==========================================================================
  // Memories, compared whole at checkpoints
  // ==========================================================================

  int memory_words_compared;

  task automatic compare_memories(string where);
    int first_word;
    first_word = memory_words_compared;
    for (int a = 0; a < 64; a++) begin
      memory_words_compared += 2;
      if (u_lp.u_kernel_eval.u_table_low.u_macro.mem[a] !== u_reference.u_kernel_eval.u_table_low.u_macro.mem[a] ||
          u_lp.u_kernel_eval.u_table_high.u_macro.mem[a] !== u_reference.u_kernel_eval.u_table_high.u_macro.mem[a])
        mismatch($sformatf("kernel table phase %0d (%s)", a, where),
                 $sformatf("%h", {u_lp.u_kernel_eval.u_table_high.u_macro.mem[a], u_lp.u_kernel_eval.u_table_low.u_macro.mem[a]}),
                 $sformatf("%h", {u_reference.u_kernel_eval.u_table_high.u_macro.mem[a], u_reference.u_kernel_eval.u_table_low.u_macro.mem[a]}));
    end
    for (int a = 0; a < 32; a++) begin
      memory_words_compared += 2;
      if (u_lp.u_input_fifo.u_low.u_macro.mem[a] !== u_reference.u_input_fifo.u_low.u_macro.mem[a] ||
          u_lp.u_input_fifo.u_high.u_macro.mem[a] !== u_reference.u_input_fifo.u_high.u_macro.mem[a])
        mismatch($sformatf("FIFO word %0d (%s)", a, where),
                 $sformatf("%h", {u_lp.u_input_fifo.u_high.u_macro.mem[a], u_lp.u_input_fifo.u_low.u_macro.mem[a]}),
                 $sformatf("%h", {u_reference.u_input_fifo.u_high.u_macro.mem[a], u_reference.u_input_fifo.u_low.u_macro.mem[a]}));
    end
    compare_banks(where);
    $display("[%0.3f ns] memories compared %s: %0d words", $realtime, where, memory_words_compared - first_word);
  endtask

  bit    bank_request;
  int    banks_compared;
  string bank_where;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_memory
    always @(posedge bank_request) begin
      for (int a = 0; a < 128; a++) begin
        memory_words_compared++;
        if (u_lp.u_slab.g_bank[b].u_bank.u_sram.u_macro.mem[a] !== u_reference.u_slab.g_bank[b].u_bank.u_sram.u_macro.mem[a])
          mismatch($sformatf("slab bank %0d word %0d (%s)", b, a, bank_where),
                   $sformatf("%h", u_lp.u_slab.g_bank[b].u_bank.u_sram.u_macro.mem[a]),
                   $sformatf("%h", u_reference.u_slab.g_bank[b].u_bank.u_sram.u_macro.mem[a]));
      end
      banks_compared++;
    end
  end

  task automatic compare_banks(string where);
    banks_compared = 0;
    bank_where     = where;
    bank_request   = 1;
    #0.01;
    bank_request = 0;
    if (banks_compared != BANKS)
      fail($sformatf("%0d of %0d slab banks compared %s", banks_compared, BANKS, where));
  endtask

  // ==========================================================================
  // Gate state
  // ==========================================================================

  longint empty_run;
  longint empty_edges;
  bit     gate_closed;
  longint gate_closed_edges;
  longint active_low_edges;
  longint last_pulse_after_empty;

`ifdef IDLE_WAKE_GATE
  longint engine_pulses;
  longint pulses_seen;

  always @(posedge u_lp.engine_clk) begin
    engine_pulses++;
  end
`endif

  // The pulse of engine_clk at edge k is enabled by engine_active as it
  // stood after edge k - 1, and empty_run counts the empty states before
  // this edge, so a pulse here is the empty_run-th edge after emptying
  always @(negedge clk) begin
    bit pulse;
    if (comparing) begin
`ifdef IDLE_WAKE_GATE
      pulse       = (engine_pulses != pulses_seen);
      pulses_seen = engine_pulses;
      if (!pulse)
        gate_closed_edges++;
      if (!u_lp.engine_active)
        active_low_edges++;
      if (pulse && empty_run > 0) begin
        if (empty_run > last_pulse_after_empty)
          last_pulse_after_empty = empty_run;
        if (empty_run >= CLOSE_BOUND)
          fail($sformatf("gate open: engine_clk pulsed at edge %0d after the engine emptied (bound %0d)", empty_run,
                         CLOSE_BOUND));
      end
      if (engine_empty && empty_run + 1 >= CLOSE_BOUND && u_lp.engine_active)
        fail($sformatf("gate open: engine_active is 1 with the engine empty for %0d edges (bound %0d)", empty_run + 1,
                       CLOSE_BOUND));
      gate_closed = !u_lp.engine_active && !pulse;
`else
      // Without a gate, an edge after an empty state stands for a closed one
      pulse = (empty_run == 0);
      if (!pulse)
        gate_closed_edges++;
      gate_closed = !pulse;
`endif
      count_stimulus();
      if (engine_empty) begin
        empty_run++;
        empty_edges++;
      end else begin
        empty_run = 0;
      end
    end
  end

  // ==========================================================================
  // Stimulus coverage
  // ==========================================================================

  int decided_closed_start;
  int decided_closed_stop;
  int decided_closed_table;
  int decided_start;
  int decided_stop;
  int decided_table;
  int reset_closed;
  int late_events;
  bit late_seen;
  bit late_waiting;
  int late_idle_reads;
  int grid_stall_run;
  int grid_stall_longest;
  int grid_stall_pending_longest;
  int beat_alone_run;
  int beat_alone_longest;
  bit idle_hit [65];
  bit drain_hit [65];
  int drain_longest;
  int drain_plain_longest;
  bit drain_plain;
  bit drain_gridded;
  longint drain_start;
  bit drain_lone;
  longint last_transfer_edge = -1000;
  longint edge_count;
  int samples_accepted;
  int grid_beats;
  bit reset_early_before;
  bit gate_closed_before;

  task automatic count_stimulus();
    edge_count++;

    // Commands decided in the clk domain with the gate closed
    if (u_reference.u_control.start_now) begin
      decided_start++;
      decided_closed_start += gate_closed;
    end
    if (u_reference.u_control.stop_now) begin
      decided_stop++;
      decided_closed_stop += gate_closed;
    end
    if (u_reference.u_control.table_now) begin
      decided_table++;
      decided_closed_table += gate_closed;
    end

    // rst_n reaching the logic with the gate closed
    if (u_reference.reset_early && !reset_early_before && gate_closed_before)
      reset_closed++;
    reset_early_before = u_reference.reset_early;

    // Late samples, then an idle stretch with the gate closed
    if (u_reference.u_retire.late_event) begin
      late_events++;
      late_seen    = 1;
      late_waiting = 0;
    end
    if (late_seen && engine_empty && empty_run >= 16 && gate_closed) begin
      late_waiting = 1;
      late_seen    = 0;
    end

    // Beats held at the grid port
    if (u_reference.grid_tvalid && !grid_tready) begin
      grid_stall_run++;
      if (grid_stall_run > grid_stall_longest)
        grid_stall_longest = grid_stall_run;
      if (u_reference.u_retire.skid_valid && grid_stall_run > grid_stall_pending_longest)
        grid_stall_pending_longest = grid_stall_run;
    end else begin
      grid_stall_run = 0;
    end

    // A beat alone in the output register while grid_tready is low
    if (beat_alone && !grid_tready) begin
      beat_alone_run++;
      if (beat_alone_run > beat_alone_longest)
        beat_alone_longest = beat_alone_run;
    end else begin
      beat_alone_run = 0;
    end

    // Drain of a lone sample, from its transfer until the engine is
    // empty; a plain drain grids the sample and retires no plane
    if (drain_lone) begin
      if (u_reference.u_retire.sample_grid)
        drain_gridded = 1;
      if (u_reference.u_retire.bank_read || u_reference.u_retire.late_event)
        drain_plain = 0;
    end
    if (drain_lone && engine_empty) begin
      if (edge_count - drain_start > drain_longest)
        drain_longest = int'(edge_count - drain_start);
      if (drain_plain && drain_gridded && edge_count - drain_start > drain_plain_longest)
        drain_plain_longest = int'(edge_count - drain_start);
      drain_lone = 0;
    end
    gate_closed_before = gate_closed;
  endtask

  // Transfers seen at the rising edge that takes them
  always @(posedge clk) begin
    if (comparing && rst_n) begin
      if (sample_tvalid && u_reference.sample_tready && u_reference.u_input_fifo.keep) begin
        samples_accepted++;
        if (engine_empty && empty_run >= 1 && empty_run <= 64)
          idle_hit[empty_run] = 1;
        if (!engine_empty && edge_count - last_transfer_edge <= 64)
          drain_hit[edge_count - last_transfer_edge] = 1;
        drain_lone         = engine_empty;
        drain_plain        = 1;
        drain_gridded      = 0;
        drain_start        = edge_count;
        last_transfer_edge = edge_count;
      end
      if (u_reference.grid_tvalid && grid_tready)
        grid_beats++;
    end
  end

  int ring_closed [string];
  int ring_total [string];

  function automatic string packet_name(logic [3:0] opcode, logic [7:0] address);
    case (opcode)
      4'd1:    return (address <= 8'h05) ? $sformatf("WRITE %02h", address) : "WRITE other";
      4'd2:    return (address <= 8'h05) ? $sformatf("READ %02h", address) : "READ other";
      4'd3:    return "TABLE";
      default: return "other";
    endcase
  endfunction

  // Packets for this engine, at the edge that takes their status word or
  // drops them
  always @(posedge ring_clk) begin
    string name;
    if (comparing && (u_reference.u_ring.status_word || u_reference.u_ring.drops != 2'd0)) begin
      name = u_reference.u_ring.status_word ? packet_name(u_reference.u_ring.opcode, u_reference.u_ring.address)
                                             : "dropped";
      ring_total[name]  = ring_total.exists(name) ? ring_total[name] + 1 : 1;
      ring_closed[name] = (ring_closed.exists(name) ? ring_closed[name] : 0) + int'(gate_closed);
      if (late_waiting && gate_closed && u_reference.u_ring.opcode == 4'd2 &&
          (u_reference.u_ring.address == 8'h03 || u_reference.u_ring.address == 8'h02)) begin
        late_idle_reads++;
        late_waiting = 0;
      end
    end
  end

  // ==========================================================================
  // Sample source and grid sink
  // ==========================================================================

  typedef struct {
    int           gap;
    bit           after_empty;
    logic [127:0] data;
    bit           last;
  } beat_t;

  localparam int SINK_READY  = 0;
  localparam int SINK_HOLD   = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_LAST   = 3;

  beat_t source[$];
  bit    offering;
  bit    gap_loaded;
  int    gap_left;
  int    sink_mode;
  int    sink_percent = 60;

  // A beat with after_empty waits until 3.2's engine has been empty for gap
  // edges; any other waits gap edges after the previous transfer. The
  // engine's state at a transfer edge does not yet show that beat, so an
  // after_empty beat is never offered at the edge that takes the one before.
  always @(posedge clk) begin
    bit transferred;
    transferred = 0;
    if (offering && sample_tvalid && u_reference.sample_tready) begin
      void'(source.pop_front());
      offering    = 0;
      gap_loaded  = 0;
      transferred = 1;
    end
    if (!offering && source.size() > 0) begin
      if (!gap_loaded) begin
        gap_left   = source[0].gap;
        gap_loaded = 1;
      end
      if (source[0].after_empty)
        offering = !transferred && engine_empty && empty_run >= gap_left;
      else if (gap_left > 0)
        gap_left--;
      else
        offering = 1;
    end
    sample_tvalid <= offering;
    if (offering) begin
      sample_tdata <= source[0].data;
      sample_tlast <= source[0].last;
    end else begin
      sample_tdata <= {random_next(), random_next(), random_next(), random_next()};
      sample_tlast <= random_next() % 2;
    end
    case (sink_mode)
      SINK_READY:  grid_tready <= 1'b1;
      SINK_HOLD:   grid_tready <= 1'b0;
      SINK_LAST:   grid_tready <= u_reference.u_retire.retiring | u_reference.u_retire.skid_valid;
      default:     grid_tready <= (random_range(1, 100) <= sink_percent);
    endcase
  end

  // Samples of the current tile, in order of z
  int tile_front;

  function automatic logic [127:0] sample_word(int x, int y, int z, int i, int q, bit first);
    return {47'd0, first, 16'(q), 16'(i), 16'(z), 16'(y), 16'(x)};
  endfunction

  // A sample at plane, well inside the tile where centered is set
  task automatic send(int gap, bit after_empty, int plane, bit first = 0, bit last = 0, bit centered = 0);
    beat_t beat;
    int    x;
    int    y;
    x                = centered ? random_range(256, 14 * 256) : random_range(-2 * 256, 17 * 256);
    y                = centered ? random_range(256, 14 * 256) : random_range(-2 * 256, 17 * 256);
    beat.gap         = gap;
    beat.after_empty = after_empty;
    beat.data        = sample_word(x, y, plane * 256 + random_range(0, 255), random_range(-20000, 20000),
                                   random_range(-20000, 20000), first);
    beat.last        = last;
    source.push_back(beat);
    if (first || plane > tile_front)
      tile_front = plane;
  endtask

  task automatic wait_source(string what);
    real deadline;
    deadline = $realtime + 50000.0;
    while (source.size() > 0 || offering) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d samples still queued after 50000 ns", what, source.size()));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Until 3.2's engine has been empty for the given number of edges
  task automatic wait_empty(int edges, string what);
    real deadline;
    deadline = $realtime + 50000.0;
    while (!(engine_empty && empty_run >= edges)) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: the engine was not empty for %0d edges within 50000 ns", what, edges));
        return;
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Ring host
  // ==========================================================================

  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] READ  = 4'd2;
  localparam logic [3:0] TABLE = 4'd3;

  localparam logic [15:0] OK        = 16'd1;
  localparam logic [15:0] REFUSED   = 16'd2;
  localparam logic [15:0] CLK_RESET = 16'd3;
  localparam logic [15:0] BUSY      = 16'd4;

  logic [16:0] ring_seen[$];

  always @(posedge ring_clk) begin
    if (lp_ring_out_valid === 1'b1)
      ring_seen.push_back({lp_ring_out_first, lp_ring_out_data});
  end

  task automatic ring_word(bit valid, bit first, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_first = valid ? first : random_next() % 2;
    ring_in_data  = valid ? data : 16'(random_next());
  endtask

  task automatic ring_idle(int words);
    repeat (words)
      ring_word(0, 0, 16'h0);
  endtask

  // Header, body and a status word, or cut short before the status word
  task automatic packet(input logic [3:0] opcode, input logic [3:0] hop, input logic [7:0] address,
                        input logic [15:0] body[$], input bit cut, output logic [15:0] status,
                        output logic [15:0] data);
    ring_seen.delete();
    ring_word(1, 1, {opcode, hop, address});
    foreach (body[n])
      ring_word(1, 0, body[n]);
    if (!cut)
      ring_word(1, 0, 16'h0000);
    ring_idle(1);
    repeat (2)
      @(posedge ring_clk);
    #1;
    status = 16'hFFFF;
    data   = 16'hFFFF;
    if (ring_seen.size() > body.size() + 1 - cut)
      status = ring_seen[body.size() + 1][15:0];
    if (ring_seen.size() > 1)
      data = ring_seen[1][15:0];
  endtask

  // A command for this engine, sent again while it is answered BUSY
  task automatic command(input logic [3:0] opcode, input logic [7:0] address, input logic [15:0] body[$],
                         input logic [15:0] expected, input string what, output logic [15:0] data);
    logic [15:0] status;
    int          tries;
    tries = 0;
    forever begin
      packet(opcode, 4'd0, address, body, 0, status, data);
      if (status != BUSY || expected == BUSY)
        break;
      tries++;
      if (tries > 40) begin
        fail($sformatf("%s: BUSY for 40 tries", what));
        return;
      end
      ring_idle(random_range(1, 4));
    end
    if (status !== expected)
      fail($sformatf("%s: answered %04h, expected %04h", what, status, expected));
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] value, logic [15:0] expected, string what);
    logic [15:0] body[$];
    logic [15:0] data;
    body = '{value};
    command(WRITE, address, body, expected, what, data);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [15:0] expected, input string what,
                               output logic [15:0] value);
    logic [15:0] body[$];
    body = '{16'(random_next())};
    command(READ, address, body, expected, what, value);
  endtask

  task automatic read_all(string what);
    logic [15:0] value;
    string       line;
    line = "";
    for (int address = 0; address <= 5; address++) begin
      read_register(8'(address), OK, what, value);
      line = {line, $sformatf(" %04h", value)};
    end
    read_register(8'h3C, REFUSED, what, value);
    $display("[%0.3f ns] %s: registers 00 to 05 read%s", $realtime, what, line);
  endtask

  task automatic wait_ready(string what);
    logic [15:0] value;
    real         deadline;
    deadline = $realtime + 20000.0;
    forever begin
      read_register(8'h02, OK, what, value);
      if (value[2] && !value[0] && !value[3])
        return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS still %04h after 20000 ns", what, value));
        return;
      end
      ring_idle(4);
    end
  endtask

  logic [13:0] table_taps [64][4];

  task automatic table_write(int phase, logic [15:0] expected, string what);
    logic [15:0] body[$];
    logic [15:0] data;
    body = '{};
    for (int k = 0; k < 4; k++)
      body.push_back({2'b00, table_taps[phase][k]});
    command(TABLE, 8'(phase), body, expected, what, data);
  endtask

  task automatic start_run(int first_plane, int last_plane, string what);
    write_register(8'h01, {8'(last_plane), 8'(first_plane)}, OK, {what, ", PLANES"});
    write_register(8'h00, 16'h0001, OK, {what, ", start"});
    tile_front = 0;
  endtask

  task automatic stop_run(string what);
    write_register(8'h00, 16'h0000, OK, {what, ", stop"});
  endtask

  task automatic pulse_clk_reset(real low_ns);
    @(negedge clk);
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  task automatic power_on();
    rst_n         = 0;
    ring_rst_n    = 0;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data  = 0;
    sink_mode     = SINK_READY;
    #(35.0);
    ring_rst_n = 1;
    #(7.0);
    rst_n = 1;
    ring_idle(4);
    wait_ready("power-on");
    wait_empty(32, "power-on");
  endtask

  // Every phase written with the gate closed, as at power-on
  task automatic load_table();
    for (int p = 0; p < 64; p++) begin
      for (int k = 0; k < 4; k++)
        table_taps[p][k] = 14'(random_range(-3000, 8191));
      wait_empty(4, "table load");
      table_write(p, OK, $sformatf("TABLE %0d", p));
      ring_idle(random_range(2, 12));
    end
  endtask

  // Ring packets that stay in the ring domain, with the gate closed
  // and the commands that the state refuses
  task automatic ring_only_packets(string what, bit running);
    logic [15:0] status;
    logic [15:0] data;
    logic [15:0] body[$];
    wait_empty(8, what);
    body = '{16'h1234};
    write_register(8'h04, 16'h0000, OK, {what, ", DROP_COUNT clear"});
    write_register(8'h05, 16'h0001, REFUSED, {what, ", WRITE SEEK_COUNT"});
    write_register(8'h3C, 16'h0001, REFUSED, {what, ", WRITE unknown"});
    if (running) begin
      write_register(8'h01, 16'h0000, REFUSED, {what, ", PLANES"});
      write_register(8'h00, 16'h0001, REFUSED, {what, ", start"});
      table_write(9, REFUSED, {what, ", TABLE"});
    end else begin
      write_register(8'h00, 16'h0000, OK, {what, ", stop while stopped"});
    end
    packet(4'd7, 4'd0, 8'h00, body, 0, status, data);
    packet(WRITE, 4'd3, 8'h00, body, 0, status, data);
    packet(READ, 4'd0, 8'h02, body, 1, status, data);
    body = '{16'h0001, 16'h0000, 16'h0000};
    packet(WRITE, 4'd0, 8'h01, body, 0, status, data);
    read_all(what);
  endtask

  // A second sample at every edge of a lone sample's drain, the front
  // moving on by the given number of planes
  task automatic drain_sweep(int planes);
    int first_plane;
    first_plane = tile_front;
    for (int d = 1; d <= 64; d++) begin
      send(8, 1, first_plane + (d * planes) / 64, 0, 0, 1);
      send(d - 1, 0, tile_front, 0, 0, 1);
    end
    wait_source("drain sweep");
  endtask

  // A sample after every idle stretch of 2 to 64 edges; a stretch of one
  // edge falls at the end of the drain sweep's drains
  task automatic idle_sweep(int planes);
    int first_plane;
    first_plane = tile_front;
    for (int d = 1; d <= 64; d++)
      send(d - 1, 1, first_plane + (d * planes) / 64);
    wait_source("idle sweep");
  endtask

  // A sample more than four planes behind the front, an idle stretch, and
  // the registers that it sets read over the ring
  task automatic late_sample(string what);
    logic [15:0] value;
    if (tile_front < 6)
      $fatal(1, "%s: the front is at plane %0d, below 6", what, tile_front);
    send(4, 1, tile_front - 6);
    wait_source(what);
    wait_empty(100, what);
    read_register(8'h03, OK, {what, ", LATE_COUNT"}, value);
    read_register(8'h02, OK, {what, ", STATUS"}, value);
    if (value[4] !== 1'b1)
      fail($sformatf("%s: STATUS.late reads 0 after a late sample", what));
  endtask

  // Planes passed while grid_tready is held low
  task automatic hold_grid(int planes, int edges);
    sink_mode = SINK_HOLD;
    for (int n = 0; n < planes; n++)
      send(2, 0, tile_front + 1);
    wait_source("grid held");
    repeat (edges)
      @(posedge clk);
    sink_mode = SINK_READY;
  endtask

  // The sink takes beats only while more follow, so the plane's last beat
  // waits alone in the output register for the given number of edges
  task automatic hold_last_beat(int edges);
    real deadline;
    deadline  = $realtime + 50000.0;
    sink_mode = SINK_LAST;
    while (beat_alone_run < edges) begin
      if ($realtime > deadline) begin
        fail($sformatf("no beat waited alone for %0d edges within 50000 ns", edges));
        break;
      end
      @(posedge clk);
    end
    sink_mode = SINK_READY;
  endtask

  task automatic burst(int count);
    for (int n = 0; n < count; n++)
      send(0, 0, tile_front + (random_range(0, 7) == 0 ? 1 : 0));
    wait_source("burst");
  endtask

  // Registers read over the ring while samples flow
  bit reading;
  bit reader_busy;

  task automatic background_reads();
    logic [15:0] value;
    reader_busy = 1;
    while (reading) begin
      read_register(8'(random_range(2, 5)), OK, "background read", value);
      ring_idle(random_range(5, 40));
    end
    reader_busy = 0;
  endtask

  task automatic random_tile(int count, int last_plane, int ready_percent);
    sink_mode    = SINK_RANDOM;
    sink_percent = ready_percent;
    reading      = 1;
    fork
      background_reads();
    join_none
    send(random_range(0, 64), 0, 0, 1, 0);
    for (int n = 1; n < count; n++) begin
      int plane;
      plane = tile_front + ((random_range(0, 5) == 0 && tile_front < last_plane) ? 1 : 0);
      if (random_range(0, 30) == 0 && tile_front >= 6)
        plane = tile_front - 6;
      else if (random_range(0, 8) == 0 && tile_front >= 3)
        plane = tile_front - random_range(0, 3);
      send(random_range(0, 64), random_range(0, 3) == 0, plane, 0, n == count - 1);
    end
    wait_source("random tile");
    reading = 0;
    while (reader_busy)
      @(posedge ring_clk);
    wait_empty(1, "random tile");
    sink_mode = SINK_READY;
  endtask

  task automatic run_test();
    logic [15:0] value;

    power_on();
    compare_memories("after power-on");
    $display("[%0.3f ns] power-on done", $realtime);

    load_table();
    compare_memories("after the table load");
    ring_only_packets("stopped", 0);
    $display("[%0.3f ns] table loaded", $realtime);

    // First run: seek, a tile of sweeps, late samples and held grid beats
    wait_empty(16, "first start");
    start_run(2, 21, "first run");
    send(10, 0, 3);
    send(3, 0, 3);
    send(1, 0, 4);
    send(20, 0, 0, 1, 0);
    drain_sweep(8);
    idle_sweep(4);
    late_sample("late at the sweep front");
    hold_grid(3, 400);
    burst(40);
    late_sample("second late sample");
    ring_only_packets("running", 1);
    idle_sweep(3);
    send(5, 0, tile_front + 2, 0, 1);
    wait_source("first tile end");
    wait_empty(16, "first tile");
    compare_memories("after the first tile");
    $display("[%0.3f ns] first tile done", $realtime);

    // Tiles with random gaps and a random sink, then a tile whose planes
    // wait at the grid port, until the last beat waits alone
    random_tile(160, 30, 60);
    random_tile(200, 40, 90);
    random_tile(120, 12, 25);
    wait_empty(16, "third tile");
    sink_mode = SINK_HOLD;
    send(8, 1, 0, 1, 0);
    send(1, 0, 1, 0, 1);
    wait_source("held last plane");
    repeat (600)
      @(posedge clk);
    hold_last_beat(100);
    wait_empty(16, "second tile");

    // Stop between tiles with the gate closed
    stop_run("first run");
    wait_ready("first run stopped");
    wait_empty(16, "first run stopped");
    read_all("first run stopped");
    compare_memories("after the first run");
    $display("[%0.3f ns] first run done", $realtime);

    // rst_n with the gate closed, and commands while the clk domain is in reset
    wait_empty(32, "clk reset");
    @(negedge clk);
    rst_n = 0;
    #(40.0);
    read_register(8'h02, OK, "in clk reset", value);
    if (value[3] !== 1'b1)
      fail($sformatf("STATUS reads %04h in a clk reset", value));
    table_write(5, CLK_RESET, "TABLE in clk reset");
    write_register(8'h00, 16'h0001, CLK_RESET, "start in clk reset");
    read_register(8'h03, CLK_RESET, "in clk reset", value);
    rst_n = 1;
    wait_ready("after clk reset");
    wait_empty(16, "after clk reset");
    for (int p = 0; p < 8; p++) begin
      table_taps[p][0] = 14'(random_range(0, 8191));
      wait_empty(4, "table rewrite");
      table_write(p, OK, $sformatf("TABLE %0d after clk reset", p));
    end
    compare_memories("after the clk reset");

    // Second run, cut by rst_n in mid-tile
    start_run(0, 7, "second run");
    send(4, 0, 0, 1, 0);
    for (int n = 0; n < 40; n++)
      send(random_range(0, 12), 0, tile_front + (n % 6 == 5 ? 1 : 0));
    repeat (150)
      @(posedge clk);
    pulse_clk_reset(30.0);
    source.delete();
    wait_ready("after the reset in traffic");
    wait_empty(16, "after the reset in traffic");

    // Short resets of the clk domain with the gate closed
    for (int n = 0; n < 3; n++) begin
      wait_empty(20 + 10 * n, "repeated clk reset");
      pulse_clk_reset(22.0 + 3.0 * n);
      wait_ready("repeated clk reset");
    end

    // ring_rst_n with the gate closed
    wait_empty(16, "ring reset");
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_idle(3);
    ring_rst_n = 1;
    ring_idle(4);
    wait_ready("after ring reset");
    read_all("after ring reset");

    // Third run: planes first above last, then a stop in mid-tile
    start_run(9, 4, "third run");
    send(4, 0, 5, 1, 0);
    send(30, 1, 6, 0, 1);
    wait_source("third run");
    wait_empty(16, "third run");
    stop_run("third run");
    wait_ready("third run stopped");
    start_run(1, 6, "fourth run");
    send(6, 0, 1, 1, 0);
    for (int n = 0; n < 12; n++)
      send(random_range(1, 30), random_range(0, 1), tile_front + (n % 3 == 2 ? 1 : 0));
    wait_source("fourth run");
    stop_run("fourth run in mid-tile");
    send(3, 1, tile_front, 0, 1);
    wait_source("fourth run");
    wait_ready("fourth run stopped");
    wait_empty(64, "end");
    read_all("end");
    compare_memories("at the end");
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  function automatic int hits(bit marks[65], int low, int high);
    int count;
    count = 0;
    for (int d = low; d <= high; d++)
      count += marks[d];
    return count;
  endfunction

  function automatic string missing(bit marks[65], int low, int high);
    string text;
    text = "";
    for (int d = low; d <= high; d++)
      if (!marks[d])
        text = {text, $sformatf(" %0d", d)};
    return text;
  endfunction

  task automatic summary();
    string names[$];
    int    drain_span;

    $display("edges compared: %0d, values compared: %0d, memory words compared: %0d, mismatches: %0d",
             edges_compared, values_compared, memory_words_compared, mismatches);
    $display("samples accepted: %0d, grid beats: %0d, edges with the engine empty: %0d", samples_accepted,
             grid_beats, empty_edges);
`ifdef IDLE_WAKE_GATE
    $display("gate closed: %0d of %0d edges without an engine_clk pulse, engine_active low after %0d", gate_closed_edges,
             edges_compared, active_low_edges);
    $display("close bound: engine_clk last pulsed at edge %0d after the engine emptied, bound %0d", last_pulse_after_empty,
             CLOSE_BOUND);
`else
    $display("gate closed: not measured, 3.2 on both sides (%0d edges after an empty state)", gate_closed_edges);
`endif
    $display("commands decided with the gate closed: start %0d of %0d, stop %0d of %0d, table %0d of %0d",
             decided_closed_start, decided_start, decided_closed_stop, decided_stop, decided_closed_table,
             decided_table);
    foreach (ring_total[name])
      names.push_back(name);
    foreach (names[n])
      $display("packets with the gate closed: %-12s %0d of %0d", names[n], ring_closed[names[n]], ring_total[names[n]]);
    // A second sample at the drain's last edge finds the engine empty for
    // one edge, which the idle stretches count
    drain_span = (drain_plain_longest > 65) ? 64 : drain_plain_longest - 1;
    $display("rst_n reaching the logic with the gate closed: %0d; late events: %0d, read after an idle stretch: %0d",
             reset_closed, late_events, late_idle_reads);
    $display("idle stretches hit: %0d of 1 to 64; lone-sample drain: %0d edges plain, %0d at most, offsets hit: %0d of 1 to %0d",
             hits(idle_hit, 1, 64), drain_plain_longest, drain_longest, hits(drain_hit, 1, drain_span), drain_span);
    $display("longest grid stall: %0d edges, with the skid register full: %0d, with one beat alone: %0d",
             grid_stall_longest, grid_stall_pending_longest, beat_alone_longest);

    // Stimulus that the test must reach
    if (decided_closed_start == 0 || decided_closed_stop == 0 || decided_closed_table == 0)
      fail("stimulus not reached: start, stop and table write each decided with the gate closed");
    foreach (names[n])
      if (ring_closed[names[n]] == 0)
        fail($sformatf("stimulus not reached: %s with the gate closed", names[n]));
    if (reset_closed == 0)
      fail("stimulus not reached: rst_n asserted with the gate closed");
    if (late_idle_reads == 0)
      fail("stimulus not reached: a late sample, an idle stretch and a register read");
    if (hits(idle_hit, 1, 64) != 64)
      fail({"stimulus not reached: samples after idle stretches of", missing(idle_hit, 1, 64), " edges"});
    if (drain_span <= 0 || hits(drain_hit, 1, drain_span) != drain_span)
      fail({"stimulus not reached: samples at drain edges", missing(drain_hit, 1, drain_span)});
    if (grid_stall_pending_longest < 64)
      fail("stimulus not reached: grid_tready low for 64 edges with a plane pending");
    if (beat_alone_longest < 16)
      fail("stimulus not reached: grid_tready low for 16 edges with one beat alone in the engine");
    if (edges_compared == 0)
      fail("no edge compared");
`ifdef IDLE_WAKE_GATE
    if (gate_closed_edges == 0)
      fail("the gate never closed");
`endif

    if (mismatches == 0 && failures.size() == 0) begin
      $display("IDLE WAKE PASS");
    end else begin
      $display("%0d mismatches, %0d other errors", mismatches, failures.size());
      $display("IDLE WAKE FAIL");
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1 : seed;
    $display("idle and wake bench, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", seed, CLK_PERIOD, RING_PERIOD);
    run_test();
    summary();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    summary();
    $finish;
  end

endmodule
