// ============================================================================
// grd_ring.sv - ring stage, packet decoder, registers and crossings
// ============================================================================

module grd_ring
  import grd_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_reset,
  input  logic                    scan_en,

  // Ring
  input  logic                    ring_in_valid,
  input  logic                    ring_in_first,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_first,
  output logic [15:0]             ring_out_data,

  // Reset pin of the clk domain
  input  logic                    rst_n,

  // Commands to the clk domain
  output logic                    command_req,
  output logic [1:0]              command_kind,
  output logic [COMMAND_BITS-1:0] command_data,
  input  logic                    command_ack,

  // Status snapshot from the clk domain
  output logic                    snapshot_req,
  input  logic                    snapshot_ack,
  input  snapshot_t               snapshot
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic clk_reset_n_sync;
  logic command_ack_sync;
  logic snapshot_ack_sync;
  logic clk_in_reset;

  grd_sync u_clk_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (clk_reset_n_sync)
  );

  grd_sync u_command_ack_sync (
    .clk (ring_clk),
    .d   (command_ack),
    .q   (command_ack_sync)
  );

  grd_sync u_snapshot_ack_sync (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  assign clk_in_reset = ~clk_reset_n_sync;

  // --------------------------------------------------------------------------
  // Packet decoder
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    MODE_SKIP,
    MODE_MINE,
    MODE_DONE
  } mode_t;

  mode_t       mode;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [2:0]  index;
  logic [15:0] write_data;
  logic [55:0] taps;
  logic [1:0]  read_status;

  logic header;
  logic header_mine;
  logic opcode_known;
  logic body;
  logic body_mine;
  logic status_word;
  logic data_word;
  logic too_long;
  logic too_short;
  logic unknown;
  logic [1:0] drops;

  assign header       = ring_in_valid & ring_in_first;
  assign header_mine  = header & (ring_in_data[11:8] == 4'd0);
  assign opcode_known = (ring_in_data[15:12] == OPCODE_WRITE) | (ring_in_data[15:12] == OPCODE_READ) | (ring_in_data[15:12] == OPCODE_TABLE);
  assign body         = ring_in_valid & ~ring_in_first;
  assign body_mine    = body & (mode == MODE_MINE);
  assign status_word  = body_mine & (index == ((opcode == OPCODE_TABLE) ? 3'd5 : 3'd2));
  assign data_word    = body_mine & ~status_word;
  assign too_long     = body & (mode == MODE_DONE);
  assign too_short    = header & (mode == MODE_MINE);
  assign unknown      = header_mine & ~opcode_known;

  // A header that cuts a packet short and has an unknown opcode drops two packets
  assign drops        = {1'b0, too_long | too_short} + {1'b0, unknown};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      mode  <= MODE_SKIP;
      index <= '0;
    end else if (header) begin
      mode  <= (header_mine & opcode_known) ? MODE_MINE : MODE_SKIP;
      index <= 3'd1;
    end else if (status_word) begin
      mode <= MODE_DONE;
    end else if (data_word) begin
      index <= index + 3'd1;
    end else if (too_long) begin
      mode <= MODE_SKIP;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      opcode  <= ring_in_data[15:12];
      address <= ring_in_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (data_word & (opcode == OPCODE_WRITE)) begin
      write_data <= ring_in_data;
    end
  end

  // Taps shift in, so tap 0 ends in [13:0]
  logic taps_clk;

  grd_clock_gate u_taps_gate (
    .clk       (ring_clk),
    .enable    (data_word & (opcode == OPCODE_TABLE)),
    .scan_en   (scan_en),
    .gated_clk (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps <= {ring_in_data[13:0], taps[55:14]};
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  snapshot_t   copy;
  logic        copy_fresh;
  logic [15:0] planes;
  logic [15:0] drop_count;
  logic [15:0] read_value;
  logic        read_known;
  logic        read_in_reset;

  always_comb begin
    case (address)
      ADDRESS_CONTROL:    read_value = {15'd0, copy.running};
      ADDRESS_PLANES:     read_value = planes;
      ADDRESS_STATUS:     read_value = {11'd0, copy.late, clk_in_reset, copy.ready, copy.stopping, copy.running};
      ADDRESS_LATE_COUNT: read_value = copy.late_count;
      ADDRESS_DROP_COUNT: read_value = drop_count;
      ADDRESS_SEEK_COUNT: read_value = copy.seek_count;
      default:            read_value = 16'd0;
    endcase
  end

  assign read_known    = (address <= ADDRESS_SEEK_COUNT);
  assign read_in_reset = clk_in_reset & (address != ADDRESS_STATUS) & (address != ADDRESS_DROP_COUNT);

  // A read's outcome is settled as its data word passes, and is never BUSY
  always_ff @(posedge ring_clk) begin
    if (data_word & (opcode == OPCODE_READ)) begin
      if (read_in_reset) begin
        read_status <= STATUS_CLK_RESET[1:0];
      end else if (read_known) begin
        read_status <= STATUS_OK[1:0];
      end else begin
        read_status <= STATUS_REFUSED[1:0];
      end
    end
  end

  logic [16:0] drop_sum;

  assign drop_sum = {1'b0, drop_count} + {15'd0, drops};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      drop_count <= '0;
    end else if (drops != 2'd0) begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Command status
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_REQUEST,
    COMMAND_RELEASE,
    COMMAND_REFRESH
  } command_state_t;

  command_state_t command_state;
  logic           busy;
  logic           needs_clk;
  logic           write_control;
  logic           write_planes;
  logic [2:0]     status;
  logic           issue;
  logic           issue_start;
  logic           issue_stop;
  logic           issue_table;

  // Busy while a command is in flight, and until a fresh copy follows any reset
  assign busy          = (command_state != COMMAND_IDLE) | (~copy_fresh & ~clk_in_reset);
  assign write_control = (opcode == OPCODE_WRITE) & (address == ADDRESS_CONTROL);
  assign write_planes  = (opcode == OPCODE_WRITE) & (address == ADDRESS_PLANES);
  assign needs_clk     = write_control | (opcode == OPCODE_TABLE);

  always_comb begin
    if (opcode == OPCODE_READ) begin
      status = {1'b0, read_status};
    end else if (clk_in_reset) begin
      status = STATUS_CLK_RESET;
    end else if (needs_clk & busy) begin
      status = STATUS_BUSY;
    end else if (write_control) begin
      status = (write_data[0] & ~copy.ready) ? STATUS_REFUSED : STATUS_OK;
    end else if (write_planes) begin
      status = copy.running ? STATUS_REFUSED : STATUS_OK;
    end else if (opcode == OPCODE_TABLE) begin
      status = copy.ready ? STATUS_OK : STATUS_REFUSED;
    end else begin
      status = STATUS_REFUSED;
    end
  end

  assign issue_start = status_word & (status == STATUS_OK) & write_control & write_data[0];
  assign issue_stop  = status_word & (status == STATUS_OK) & write_control & ~write_data[0] & copy.running;
  assign issue_table = status_word & (status == STATUS_OK) & (opcode == OPCODE_TABLE);
  assign issue       = issue_start | issue_stop | issue_table;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      planes <= '0;
    end else if (status_word & (status == STATUS_OK) & write_planes) begin
      planes <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ring stage
  // --------------------------------------------------------------------------

  logic [15:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (header) begin
      out_word[11:8] = ring_in_data[11:8] - 4'd1;
    end
    if (data_word & (opcode == OPCODE_READ)) begin
      out_word = read_in_reset ? 16'd0 : read_value;
    end
    if (status_word) begin
      out_word = {13'd0, status};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_word;
  end

  // --------------------------------------------------------------------------
  // Command handshake to the clk domain
  // --------------------------------------------------------------------------

  logic command_clk;

  grd_clock_gate u_command_gate (
    .clk       (ring_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // Held unchanged while the request is high
  always_ff @(posedge command_clk) begin
    if (issue_table) begin
      command_kind <= COMMAND_TABLE;
      command_data <= {address[5:0], taps};
    end else begin
      command_kind <= issue_start ? COMMAND_START : COMMAND_STOP;
      command_data <= {46'd0, planes};
    end
  end

  logic fresh_take;

  // A reset of the clk domain abandons the request, which is then never carried out
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      command_state <= COMMAND_IDLE;
      command_req   <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (issue) begin
            command_state <= COMMAND_REQUEST;
            command_req   <= 1'b1;
          end
        end
        COMMAND_REQUEST: begin
          if (command_ack_sync | clk_in_reset) begin
            command_state <= COMMAND_RELEASE;
            command_req   <= 1'b0;
          end
        end
        COMMAND_RELEASE: begin
          if (~command_ack_sync) begin
            command_state <= COMMAND_REFRESH;
          end
        end
        default: begin
          if (fresh_take) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot handshake from the clk domain
  // --------------------------------------------------------------------------

  logic take;
  logic round_clean;

  // Every round refreshes the copy for reads; only a clean one, started outside a clk
  // reset and after any command was carried out, ends a command's busy time
  assign take       = (snapshot_ack_sync == snapshot_req);
  assign fresh_take = take & round_clean & ~clk_in_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_req <= 1'b0;
      round_clean  <= 1'b0;
      copy_fresh   <= 1'b0;
      copy         <= '0;
    end else begin
      if (take) begin
        snapshot_req <= ~snapshot_req;
      end
      if (clk_in_reset | issue) begin
        round_clean <= 1'b0;
      end else if (take) begin
        round_clean <= (command_state != COMMAND_REQUEST);
      end
      if (clk_in_reset) begin
        copy_fresh <= 1'b0;
        copy       <= '0;
      end else begin
        if (fresh_take) begin
          copy_fresh <= 1'b1;
        end
        if (take) begin
          copy <= snapshot;
        end
      end
    end
  end

endmodule
