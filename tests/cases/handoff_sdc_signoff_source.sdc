# ============================================================================
# handoff_sdc_signoff_source.sdc - constraints that still source sign-off
# ============================================================================
# The check fails with: line 10 sources a file

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports sample_tvalid]
