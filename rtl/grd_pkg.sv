// ============================================================================
// grd_pkg.sv - sizes, records and codes shared by grd_engine
// ============================================================================

package grd_pkg;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

`ifdef GRD_LANES
  localparam int LANES = `GRD_LANES;
`else
  localparam int LANES = 8;
`endif

  // Lanes that share one y tap, and the groups they form
  localparam int GROUP_LANES = (LANES >= 4) ? 4 : LANES;
  localparam int GROUPS      = LANES / GROUP_LANES;

  // Cycles that one sample occupies the lanes
  localparam int CYCLES    = 64 / LANES;
  localparam int STEP_BITS = $clog2(CYCLES);

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  localparam int TAP_BITS     = 14;
  localparam int WYZ_BITS     = 15;
  localparam int WEIGHT_BITS  = 15;
  localparam int CONTRIBUTION_BITS = 22;
  localparam int ACC_BITS     = 32;

  // --------------------------------------------------------------------------
  // Slab
  // --------------------------------------------------------------------------

  localparam int BANKS     = 16;
  localparam int ADDR_BITS = 7;
  localparam int WORD_BITS = 2 * ACC_BITS;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // Sample as it is kept in the input FIFO
  typedef struct packed {
    logic        tlast;
    logic [15:0] q;
    logic [15:0] i;
    logic [15:0] z;
    logic [15:0] y;
    logic [15:0] x;
  } sample_t;

  localparam int SAMPLE_BITS = $bits(sample_t);

  typedef logic signed [TAP_BITS-1:0] tap_t;

  // Sample with its interpolated weights, as the kernel evaluator gives it
  typedef struct packed {
    tap_t [3:0]        wx;
    tap_t [3:0]        wy;
    tap_t [3:0]        wz;
    logic signed [7:0] nx;
    logic signed [7:0] ny;
    logic [7:0]        nz;
    logic [15:0]       i;
    logic [15:0]       q;
    logic              tlast;
  } weighted_t;

  // Clk-domain state sent to the ring
  typedef struct packed {
    logic        late;
    logic        ready;
    logic        stopping;
    logic        running;
    logic [15:0] late_count;
    logic [15:0] seek_count;
  } snapshot_t;

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;
  localparam logic [3:0] OPCODE_TABLE = 4'd3;

  localparam logic [7:0] ADDRESS_CONTROL    = 8'h00;
  localparam logic [7:0] ADDRESS_PLANES     = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h02;
  localparam logic [7:0] ADDRESS_LATE_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_SEEK_COUNT = 8'h05;

  localparam logic [2:0] STATUS_OK        = 3'd1;
  localparam logic [2:0] STATUS_REFUSED   = 3'd2;
  localparam logic [2:0] STATUS_CLK_RESET = 3'd3;
  localparam logic [2:0] STATUS_BUSY      = 3'd4;

  // Commands carried from the ring to the clk domain
  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_STOP  = 2'd1;
  localparam logic [1:0] COMMAND_TABLE = 2'd2;

  // Command data: taps 0 to 3 in [55:0] and the phase in [61:56], or PLANES in [15:0]
  localparam int COMMAND_BITS = 62;

endpackage
