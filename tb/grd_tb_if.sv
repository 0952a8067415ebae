// ============================================================================
// grd_tb_if.sv - port signals of grd_engine for the testbench
// ============================================================================

interface grd_tb_if;
  logic         clk;
  logic         rst_n;
  logic         sample_tvalid;
  logic         sample_tready;
  logic         sample_tlast;
  logic [127:0] sample_tdata;
  logic         grid_tvalid;
  logic         grid_tready;
  logic         grid_tlast;
  logic [511:0] grid_tdata;
  logic [9:0]   grid_tuser;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // how the testbench expects the ring word now on ring_in_* to leave
  int           ring_in_kind;

  // next ring word, driven onto ring_in_* at the next ring_clk edge
  logic         ring_next_valid;
  logic         ring_next_first;
  logic [15:0]  ring_next_data;
  int           ring_next_kind;

  // Controls that one testbench process sets and another reads live here,
  // because the simulator drops such stores when they are class members
  bit           source_pause;
  bit           source_pause_after_last;
  int           sink_mode;
  int           sink_percent;
  bit           background_stop;
  bit           start_window;
  bit           ring_fast;
  real          ring_stretch;
  bit           grid_probe;
endinterface
