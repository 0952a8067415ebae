// ============================================================================
// fakeram7_64x28.sv - simulation model of the 64x28 single-port macro
// ============================================================================

module fakeram7_64x28 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [5:0]  addr_in,
    input  logic [27:0] wd_in,
    output logic [27:0] rd_out
);

    localparam logic [27:0] SCRAMBLE = 28'h96E_5A3C;

    logic [27:0] mem [0:63];

    // A write returns old ^ new ^ SCRAMBLE on rd_out, so that any use of the
    // read data of a write cycle is caught.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out       <= mem[addr_in] ^ wd_in ^ SCRAMBLE;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
