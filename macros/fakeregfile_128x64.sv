// ============================================================================
// fakeregfile_128x64.sv - simulation model of the 128x64 1R1W macro
// ============================================================================

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,

    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    localparam logic [63:0] SCRAMBLE = 64'hC3A5_5A3C_96E1_0FF0;

    logic [63:0] mem [0:127];
    logic [63:0] merged_word;
    logic        read_during_write;
    logic        armed = 1'b0;

    // Masked write
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // The design never reads a word in the cycle that writes it, so such a
    // read is reported as an error once the macro has seen an idle cycle.
    // Before that the design is not yet reset and its enables are arbitrary.
    // The read also returns old ^ new ^ SCRAMBLE, so that any use of it is
    // caught. The write is sampled on rclk, which matches the macro only while
    // rclk and wclk are one net, as they are in this design.
    assign merged_word       = (mem[raddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    assign read_during_write = wen_in && (waddr_in == raddr_in);

    // Registered read
    always_ff @(posedge rclk) begin
        if (!ren_in && !wen_in) begin
            armed <= 1'b1;
        end
        if (armed && ren_in && read_during_write) begin
            $error("%m: read of word %0d during its write", raddr_in);
        end
        if (ren_in && read_during_write) begin
            rdata_out <= mem[raddr_in] ^ merged_word ^ SCRAMBLE;
        end else if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
