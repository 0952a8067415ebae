# ============================================================================
# handoff_sdc_unmatched.sdc - constraints naming a port the block lacks
# ============================================================================
# The check fails with: port 'sample_tkeep' not found

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_input_delay -clock clk -max 450 [get_ports {sample_tvalid sample_tkeep}]
