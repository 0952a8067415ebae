// ============================================================================
// grd_control.sv - run state, ring commands and status on the free clock
// ============================================================================

module grd_control
  import grd_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Commands from the ring domain
  input  logic                    command_req,
  input  logic [1:0]              command_kind,
  input  logic [COMMAND_BITS-1:0] command_data,
  output logic                    command_ack,

  // Status snapshot to the ring domain
  input  logic                    snapshot_req,
  output logic                    snapshot_ack,
  output snapshot_t               snapshot,

  // Unit state
  input  logic                    input_open,
  input  logic                    fifo_empty,
  input  logic                    kernel_idle,
  input  logic                    retire_idle,
  input  logic                    swept,
  input  logic                    late_event,
  input  logic                    seek_event,

  // Run
  output logic                    run_start,
  output logic                    stop_request,
  output logic [7:0]              plane_first,
  output logic [7:0]              plane_last,

  // Kernel table write
  output logic                    table_write,
  output logic [5:0]              table_phase,
  output logic [55:0]             table_taps,

  // A command decided at this edge, for the engine clock gate
  output logic                    command_next
);

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------

  logic command_req_sync;
  logic armed;
  logic execute;

  grd_sync u_command_sync (
    .clk (clk),
    .d   (command_req),
    .q   (command_req_sync)
  );

  // A request pending from before this domain's reset is never carried out
  assign execute = armed & command_req_sync & ~command_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed       <= 1'b0;
      command_ack <= 1'b0;
    end else begin
      if (~command_req_sync) begin
        armed <= 1'b1;
      end
      if (execute) begin
        command_ack <= 1'b1;
      end else if (~command_req_sync) begin
        command_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  logic        running;
  logic        stopping;
  logic        ready;
  logic        late;
  logic        start_now;
  logic        stop_now;
  logic        table_now;
  logic        all_idle;
  logic [15:0] late_count;
  logic [15:0] seek_count;

  assign ready      = ~running & swept;
  assign start_now  = execute & (command_kind == COMMAND_START) & ready;
  assign stop_now   = execute & (command_kind == COMMAND_STOP) & running;
  assign table_now  = execute & (command_kind == COMMAND_TABLE) & ready;

  assign stop_request = stopping | stop_now;

  // Registered with the input closed, so a beat taken at the closing edge is seen
  always_ff @(posedge clk) begin
    if (reset) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= ~input_open & fifo_empty & kernel_idle & retire_idle;
    end
  end

  assign command_next = start_now | stop_now | table_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      running     <= 1'b0;
      stopping    <= 1'b0;
      run_start   <= 1'b0;
      table_write <= 1'b0;
    end else begin
      run_start   <= start_now;
      table_write <= table_now;
      if (start_now) begin
        running <= 1'b1;
      end else if (stopping & all_idle) begin
        running  <= 1'b0;
        stopping <= 1'b0;
      end else if (stop_now) begin
        stopping <= 1'b1;
      end
    end
  end

  // Late flag and counters
  logic counter_clk;

  grd_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (reset | start_now | late_event | seek_event),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      late       <= 1'b0;
      late_count <= '0;
      seek_count <= '0;
    end else if (start_now) begin
      late       <= 1'b0;
      late_count <= '0;
      seek_count <= '0;
    end else begin
      if (late_event) begin
        late <= 1'b1;
      end
      if (late_event & (late_count != 16'hFFFF)) begin
        late_count <= late_count + 16'd1;
      end
      if (seek_event & (seek_count != 16'hFFFF)) begin
        seek_count <= seek_count + 16'd1;
      end
    end
  end

  // Configuration taken from the held command data
  logic planes_clk;
  logic table_clk;

  grd_clock_gate u_planes_gate (
    .clk       (clk),
    .enable    (start_now),
    .scan_en   (scan_en),
    .gated_clk (planes_clk)
  );

  grd_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_now),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge planes_clk) begin
    plane_first <= command_data[7:0];
    plane_last  <= command_data[15:8];
  end

  always_ff @(posedge table_clk) begin
    table_phase <= command_data[61:56];
    table_taps  <= command_data[55:0];
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  logic snapshot_req_sync;

  grd_sync u_snapshot_sync (
    .clk (clk),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  // The snapshot holds while the request and acknowledge are equal
  logic snapshot_clk;

  grd_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (reset | (snapshot_req_sync != snapshot_ack)),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      snapshot_ack <= 1'b0;
      snapshot     <= '0;
    end else begin
      snapshot_ack        <= ~snapshot_ack;
      snapshot.late       <= late;
      snapshot.ready      <= ready;
      snapshot.stopping   <= stopping;
      snapshot.running    <= running;
      snapshot.late_count <= late_count;
      snapshot.seek_count <= seek_count;
    end
  end

endmodule
