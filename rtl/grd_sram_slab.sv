// ============================================================================
// grd_sram_slab.sv - one 128x64 slab bank macro
// ============================================================================

module grd_sram_slab (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // Shift neither reads nor writes the array
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
