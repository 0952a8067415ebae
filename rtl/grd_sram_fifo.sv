// ============================================================================
// grd_sram_fifo.sv - one 32x46 input FIFO macro
// ============================================================================

module grd_sram_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);

  // Shift neither reads nor writes the array
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
