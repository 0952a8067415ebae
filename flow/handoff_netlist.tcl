# ============================================================================
# handoff_netlist.tcl - physical netlist of grd_engine for chip LVS
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(BACKEND_BUILD)/final.odb

# Supply pins on every instance, fill and taps kept, which chip-level LVS
# compares against the layout
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
