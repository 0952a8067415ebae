// ============================================================================
// scan_shift_tb.sv - scan shift bench for a grd_engine netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 5.0;
    localparam int  CHAINS = 8;

    logic              clk      = 1'b0;
    logic              ring_clk = 1'b0;
    logic              scan_en  = 1'b1;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs float, so that any path from them into a chain
    // shows as x at scan_out.
    grd_engine dut (
        .clk      (clk),
        .ring_clk (ring_clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // ========================================================================
    // Shift
    // ========================================================================

    // Each stimulus line holds the clock enables {clk, ring_clk} and the
    // scan_in bits of one cycle. scan_out is sampled before the rising edge
    // and written one line a cycle.
    string             stimulus_path;
    string             observed_path;
    int                stimulus;
    int                observed;
    logic [1:0]        enables;
    logic [CHAINS-1:0] bits;
    int                cycles = 0;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("observed=%s", observed_path)) begin
            $fatal(1, "scan_shift_tb: +stimulus= and +observed= are required");
        end
        stimulus = $fopen(stimulus_path, "r");
        observed = $fopen(observed_path, "w");
        if (stimulus == 0 || observed == 0) begin
            $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus_path, observed_path);
        end

        while ($fscanf(stimulus, "%b %b\n", enables, bits) == 2) begin
            scan_in = bits;
            #(PERIOD / 2 - 0.1);
            $fwrite(observed, "%b\n", scan_out);
            #0.1;
            clk      = enables[1];
            ring_clk = enables[0];
            #(PERIOD / 2);
            clk      = 1'b0;
            ring_clk = 1'b0;
            cycles++;
        end

        $fclose(stimulus);
        $fclose(observed);
        $display("scan_shift_tb: %0d cycles shifted", cycles);
        $finish;
    end

endmodule
