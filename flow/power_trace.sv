// ============================================================================
// power_trace.sv - SAIF trace of the bench's design from a given time
// ============================================================================

module power_trace;
  real   from_ns;
  string file;

  initial begin
    if (!$value$plusargs("trace_file=%s", file))
      $fatal(1, "power_trace: no +trace_file");
    if (!$value$plusargs("trace_from_ns=%f", from_ns))
      from_ns = 0.0;
    #(from_ns * 1ns);
    $dumpfile(file);
    $dumpvars(0, grd_tb.dut);
  end
endmodule

bind grd_tb power_trace u_power_trace();
