// ============================================================================
// grd_sram_ktab.sv - one 64x28 kernel table macro
// ============================================================================

module grd_sram_ktab (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // Shift neither reads nor writes the array
  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
