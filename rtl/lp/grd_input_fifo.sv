// ============================================================================
// grd_input_fifo.sv - free input register, gated 32-deep FIFO
// ============================================================================

module grd_input_fifo
  import grd_pkg::*;
(
  input  logic         clk,
  input  logic         engine_clk,
  input  logic         reset_early,
  input  logic         reset,
  input  logic         scan_en,

  // Sample stream
  input  logic         sample_tvalid,
  output logic         sample_tready,
  input  logic         sample_tlast,
  // Bits [127:81] are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] sample_tdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Run control
  input  logic         run_start,
  input  logic         stop_request,
  output logic         input_open,
  output logic         seek_discard,
  output logic         empty,

  // Oldest sample
  output logic         head_valid,
  output sample_t      head,
  input  logic         head_pop,

  // Next state of the FIFO's activity, for the engine clock gate
  output logic         active_next
);

  // --------------------------------------------------------------------------
  // Input stage at the pins
  // --------------------------------------------------------------------------

  logic    accept;
  logic    first_beat;
  logic    keep;
  logic    seeking;
  logic    in_tile;
  logic    in_tile_next;
  logic    close_now;
  logic    open_next;
  logic    space;
  logic    beat_valid;
  sample_t beat;

  assign accept       = sample_tvalid & sample_tready;
  assign first_beat   = sample_tdata[80];
  assign keep         = accept & (~seeking | first_beat);
  assign in_tile_next = keep ? ~sample_tlast : in_tile;

  // A stop closes the input at once between tiles, else after the tile's last beat
  assign close_now = stop_request & ~in_tile_next;
  assign open_next = run_start | (input_open & ~close_now);

  always_ff @(posedge clk) begin
    beat.tlast <= sample_tlast;
    beat.q     <= sample_tdata[79:64];
    beat.i     <= sample_tdata[63:48];
    beat.z     <= sample_tdata[47:32];
    beat.y     <= sample_tdata[31:16];
    beat.x     <= sample_tdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid   <= 1'b0;
      seek_discard <= 1'b0;
      seeking      <= 1'b0;
      in_tile      <= 1'b0;
      input_open   <= 1'b0;
    end else begin
      beat_valid   <= keep;
      seek_discard <= accept & seeking & ~first_beat;
      input_open   <= open_next;
      if (run_start) begin
        seeking <= 1'b1;
        in_tile <= 1'b0;
      end else begin
        seeking <= seeking & ~(accept & first_beat);
        in_tile <= in_tile_next;
      end
    end
  end

  // Ready falls at the early reset, one edge before the logic behind it resets
  always_ff @(posedge clk) begin
    if (reset_early | reset) begin
      sample_tready <= 1'b0;
    end else begin
      sample_tready <= open_next & space;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO in two macros
  // --------------------------------------------------------------------------

  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [5:0]  count;
  logic        read_issue;
  logic [91:0] write_word;
  // The second macro's top 11 bits are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [91:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Room for a beat taken next cycle even if this cycle's is taken too
  assign space = ({1'b0, count} + {6'd0, beat_valid} + {6'd0, sample_tready}) < 7'd32;

  // The macro output register is the head, and holds until popped
  assign read_issue = (count != 6'd0) & (~head_valid | head_pop);

  logic [5:0] count_next;
  logic       head_valid_next;

  assign count_next      = count + {5'd0, beat_valid} - {5'd0, read_issue};
  assign head_valid_next = read_issue | (head_valid & ~head_pop);
  assign active_next     = keep | (count_next != 6'd0) | head_valid_next;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 5'd1;
      end
      count      <= count_next;
      head_valid <= head_valid_next;
    end
  end

  assign write_word = {{(92 - SAMPLE_BITS){1'b0}}, beat};

  grd_sram_fifo u_low (
    .clk          (engine_clk),
    .scan_en      (scan_en),
    .read_enable  (read_issue),
    .read_addr    (read_ptr),
    .read_data    (read_word[45:0]),
    .write_enable (beat_valid),
    .write_addr   (write_ptr),
    .write_data   (write_word[45:0])
  );

  grd_sram_fifo u_high (
    .clk          (engine_clk),
    .scan_en      (scan_en),
    .read_enable  (read_issue),
    .read_addr    (read_ptr),
    .read_data    (read_word[91:46]),
    .write_enable (beat_valid),
    .write_addr   (write_ptr),
    .write_data   (write_word[91:46])
  );

  assign head  = read_word[SAMPLE_BITS-1:0];
  assign empty = (count == 6'd0) & ~beat_valid & ~head_valid;

endmodule
