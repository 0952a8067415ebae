// ============================================================================
// grd_slab.sv - rotation and sixteen banks with their activity
// ============================================================================

module grd_slab
  import grd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // Points from the lanes' stage 4
  input  logic [LANES-1:0]                        point_valid,
  input  logic [2:0]                              point_plane,
  input  logic [GROUPS-1:0][1:0]                  point_y_block,
  input  logic [GROUP_LANES-1:0][1:0]             point_x_block,
  input  logic [1:0]                              point_row,
  input  logic [1:0]                              point_rotation,

  // Contributions from the lanes' stage 6
  input  logic [LANES-1:0][CONTRIBUTION_BITS-1:0] contribution_i,
  input  logic [LANES-1:0][CONTRIBUTION_BITS-1:0] contribution_q,
  input  logic [1:0]                              contribution_row,
  input  logic [1:0]                              contribution_rotation,

  // Retire reads and clears
  input  logic                                    bank_read,
  input  logic                                    bank_half,
  input  logic                                    bank_clear,
  input  logic                                    bank_all,
  input  logic [ADDR_BITS-1:0]                    bank_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]         bank_data,

  // Next state of the banks' valids, for the engine clock gate
  output logic                                    active_next
);

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  // Group g lies on row + g. Bank 4 * row + column takes lane (column - rotation)
  // mod 4 of the group on its row, at {plane, y block of the group, x block of the lane}.
  logic [BANKS-1:0]                        request_valid;
  logic [BANKS-1:0][1:0]                   request_y_block;
  logic [BANKS-1:0][1:0]                   request_x_block;
  logic [BANKS-1:0][CONTRIBUTION_BITS-1:0] bank_contribution_i;
  logic [BANKS-1:0][CONTRIBUTION_BITS-1:0] bank_contribution_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_valid[b]       = 1'b0;
      request_y_block[b]     = '0;
      request_x_block[b]     = '0;
      bank_contribution_i[b] = '0;
      bank_contribution_q[b] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int position = 0; position < GROUP_LANES; position++) begin
          if ((point_row + 2'(g) == 2'(b / 4)) && (2'(b - position) == point_rotation)) begin
            request_valid[b]   = request_valid[b] | point_valid[g * GROUP_LANES + position];
            request_y_block[b] = request_y_block[b] | point_y_block[g];
            request_x_block[b] = request_x_block[b] | point_x_block[position];
          end
          if ((contribution_row + 2'(g) == 2'(b / 4)) && (2'(b - position) == contribution_rotation)) begin
            bank_contribution_i[b] = bank_contribution_i[b] | contribution_i[g * GROUP_LANES + position];
            bank_contribution_q[b] = bank_contribution_q[b] | contribution_q[g * GROUP_LANES + position];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // A beat reads banks 0 to 7 or 8 to 15; the sweep clears all sixteen
  logic [BANKS-1:0] bank_active_next;

  assign active_next = |bank_active_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic in_half;

    assign in_half = (bank_half == 1'(b / 8));

    grd_slab_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .request_valid  (request_valid[b]),
      .request_addr   ({point_plane, request_y_block[b], request_x_block[b]}),
      .contribution_i (bank_contribution_i[b]),
      .contribution_q (bank_contribution_q[b]),
      .retire_read    (bank_read & in_half),
      .clear          (bank_clear & (bank_all | in_half)),
      .retire_addr    (bank_addr),
      .read_data      (bank_data[b]),
      .active_next    (bank_active_next[b])
    );
  end

endmodule
