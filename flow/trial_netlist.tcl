# ============================================================================
# trial_netlist.tcl - netlist of a database before routing
# ============================================================================

read_db $::env(TRIAL_DB)

set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(TRIAL_NETLIST)
