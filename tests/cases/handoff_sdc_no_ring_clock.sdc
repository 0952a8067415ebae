# ============================================================================
# handoff_sdc_no_ring_clock.sdc - constraints that leave ring_clk undefined
# ============================================================================
# The check fails with: register clock pins have no clock

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
