# ============================================================================
# handoff_sdc_slow_library.sdc - driving cell tied to the slow library
# ============================================================================
# The check fails with: library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports sample_tvalid]
