# ============================================================================
# grd_engine_1200_func.sdc - functional mode of the 1.2 GHz grade
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 833   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift off, which also opens the macro enables
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports {grid_tvalid grid_tlast grid_tdata[*] grid_tuser[*]}]

# OCV on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have typical views only, so they carry twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# ============================================================================
# clk
# ============================================================================

# Sample stream from the adjacent distributor
set sample_inputs [get_ports {sample_tvalid sample_tlast sample_tdata[*]}]
set_input_delay  {*}$clk_arrival -max 450 $sample_inputs
set_input_delay  {*}$clk_arrival -min 0   $sample_inputs
set_output_delay {*}$clk_arrival -max 450 [get_ports sample_tready]
set_output_delay {*}$clk_arrival -min 0   [get_ports sample_tready]

# Grid stream to the distant NoC port
set grid_outputs [get_ports {grid_tvalid grid_tlast grid_tdata[*] grid_tuser[*]}]
set_input_delay  {*}$clk_arrival -max 550 [get_ports grid_tready]
set_input_delay  {*}$clk_arrival -min 0   [get_ports grid_tready]
set_output_delay {*}$clk_arrival -max 550 $grid_outputs
set_output_delay {*}$clk_arrival -min 0   $grid_outputs

# Scan chains 0 to 6 have no budget in this mode and are bounded below
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  -clock clk 0 $clk_scan_in
set_output_delay -clock clk 0 $clk_scan_out

# ============================================================================
# ring_clk
# ============================================================================

# Configuration ring, from the previous engine and to the next
set ring_inputs  [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay  {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0    $ring_outputs

# Scan chain 7, bounded like chains 0 to 6
set_input_delay  -clock ring_clk 0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk 0 [get_ports {scan_out[7]}]

# ============================================================================
# Scan pins
# ============================================================================

# The scan pins carry paths only once the chains are stitched after global
# placement, and the bounds below would match nothing before that
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]

if {[llength $scan_loads]} {
    # scan_in reaches only scan inputs that scan_en holds off in this mode,
    # so its wires are bounded to one clk period and not given a budget
    set_max_delay 833 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # Hold at the scan inputs is timed in shift mode, where they are live
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # scan_out only shows the last flop of each chain, which nothing reads
    # in this mode, so its wires are bounded to one clk period as well
    set_max_delay 833 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # Hold at scan_out is timed in shift mode, where the tester reads it
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ============================================================================
# Crossings and asynchronous resets
# ============================================================================

# clk and ring_clk are asynchronous and every crossing passes a synchronizer
# or is qualified by one, so its wire is bounded to one clk period
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from ring_clk to clk, for the configuration and its handshake
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Each reset is launched by its own clock, so that the bound below has a start
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# The resets are asynchronous and enter only their reset synchronizers,
# so they are bounded to one clk period instead of timed to a clock
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers resolve reset edges at any time, so no hold applies
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
