// ============================================================================
// grd_slab_bank.sv - slab bank and read-modify-write, gated stages
// ============================================================================

module grd_slab_bank
  import grd_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Gridding access, two cycles ahead of its contribution
  input  logic                                request_valid,
  input  logic [ADDR_BITS-1:0]                request_addr,
  input  logic signed [CONTRIBUTION_BITS-1:0] contribution_i,
  input  logic signed [CONTRIBUTION_BITS-1:0] contribution_q,

  // Retire read, and clear of the retired or swept word
  input  logic                                retire_read,
  input  logic                                clear,
  input  logic [ADDR_BITS-1:0]                retire_addr,
  output logic [WORD_BITS-1:0]                read_data,

  // Next state of the bank's valids, for the engine clock gate
  output logic                                active_next
);

  // --------------------------------------------------------------------------
  // Request register at the bank end of the rotation
  // --------------------------------------------------------------------------

  logic                 access_valid;
  logic [ADDR_BITS-1:0] access_addr;
  logic                 access_clk;

  grd_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= request_addr;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic                 write_valid;
  logic [ADDR_BITS-1:0] write_addr;
  logic [WORD_BITS-1:0] write_word;
  logic                 hazard;
  logic                 read_enable;
  logic [ADDR_BITS-1:0] read_addr;

  // A word being written this edge is not read: its value comes from the second copy
  assign hazard      = write_valid & (write_addr == access_addr);
  assign read_enable = (access_valid & ~hazard) | retire_read;
  assign read_addr   = retire_read ? retire_addr : access_addr;

  grd_sram_slab u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_word)
  );

  // --------------------------------------------------------------------------
  // Read stage: find the newest pending value of the word
  // --------------------------------------------------------------------------

  logic                 read_valid;
  logic [ADDR_BITS-1:0] read_stage_addr;
  logic                 add_valid;
  logic [ADDR_BITS-1:0] add_addr;
  logic                 copy1_valid;
  logic [ADDR_BITS-1:0] copy1_addr;
  logic                 match_sum;
  logic                 match_copy1;
  logic                 match_copy2;

  // Distance 1 lands in the sum register, 2 in the first copy, 3 in the second
  assign match_sum   = add_valid & (add_addr == read_stage_addr);
  assign match_copy1 = write_valid & (write_addr == read_stage_addr);
  assign match_copy2 = copy1_valid & (copy1_addr == read_stage_addr);

  logic use_memory;
  logic use_sum;
  logic use_copy1;
  logic use_copy2;
  logic read_stage_clk;
  logic add_stage_clk;

  grd_clock_gate u_read_stage_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (read_stage_clk)
  );

  grd_clock_gate u_add_stage_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (add_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    read_stage_addr <= access_addr;
  end

  always_ff @(posedge add_stage_clk) begin
    add_addr   <= read_stage_addr;
    use_sum    <= match_sum;
    use_copy1  <= ~match_sum & match_copy1;
    use_copy2  <= ~match_sum & ~match_copy1 & match_copy2;
    use_memory <= ~match_sum & ~match_copy1 & ~match_copy2;
  end

  // --------------------------------------------------------------------------
  // Add stage
  // --------------------------------------------------------------------------

  logic                                read_clk;
  logic [WORD_BITS-1:0]                memory_word;
  logic signed [CONTRIBUTION_BITS-1:0] add_i;
  logic signed [CONTRIBUTION_BITS-1:0] add_q;
  logic [WORD_BITS-1:0]                copy1_word;
  logic [WORD_BITS-1:0]                copy2_word;
  logic [WORD_BITS-1:0]                base_word;
  logic [ACC_BITS-1:0]                 sum_i;
  logic [ACC_BITS-1:0]                 sum_q;

  grd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Contribution register at the bank end of the rotation
  always_ff @(posedge read_clk) begin
    memory_word <= read_data;
    add_i       <= contribution_i;
    add_q       <= contribution_q;
  end

  assign base_word = ({WORD_BITS{use_memory}} & memory_word)
                   | ({WORD_BITS{use_sum}}    & write_word)
                   | ({WORD_BITS{use_copy1}}  & copy1_word)
                   | ({WORD_BITS{use_copy2}}  & copy2_word);

  // Accumulators wrap
  assign sum_i = base_word[ACC_BITS-1:0] + ACC_BITS'(add_i);
  assign sum_q = base_word[WORD_BITS-1:ACC_BITS] + ACC_BITS'(add_q);

  // --------------------------------------------------------------------------
  // Sum register drives the write port; two copies feed forwarding
  // --------------------------------------------------------------------------

  logic sum_clk;
  logic copy1_clk;
  logic copy2_clk;

  grd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (add_valid | clear),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  grd_clock_gate u_copy1_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (copy1_clk)
  );

  grd_clock_gate u_copy2_gate (
    .clk       (clk),
    .enable    (copy1_valid),
    .scan_en   (scan_en),
    .gated_clk (copy2_clk)
  );

  // Gridding has drained before any clear, so the two never meet
  always_ff @(posedge sum_clk) begin
    if (add_valid) begin
      write_word <= {sum_q, sum_i};
      write_addr <= add_addr;
    end else begin
      write_word <= '0;
      write_addr <= retire_addr;
    end
  end

  always_ff @(posedge copy1_clk) begin
    copy1_word <= write_word;
    copy1_addr <= write_addr;
  end

  always_ff @(posedge copy2_clk) begin
    copy2_word <= copy1_word;
  end

  // --------------------------------------------------------------------------
  // Valids, stopped once the bank is empty
  // --------------------------------------------------------------------------

  logic valid_clk;

  assign active_next = request_valid | access_valid | read_valid | add_valid | clear | write_valid;

  grd_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (reset | active_next | copy1_valid),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
      add_valid    <= 1'b0;
      write_valid  <= 1'b0;
      copy1_valid  <= 1'b0;
    end else begin
      access_valid <= request_valid;
      read_valid   <= access_valid;
      add_valid    <= read_valid;
      write_valid  <= add_valid | clear;
      copy1_valid  <= write_valid;
    end
  end

endmodule
