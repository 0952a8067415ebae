# ============================================================================
# place.tcl - placement, scan stitching and repair of grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports

source $flow_dir/libraries.tcl

# A release with spare cells starts from the globally placed database of its
# base, with the spares added by the spare stage
set place_start ""
if {[info exists ::env(PLACE_START)]} {
    set place_start $::env(PLACE_START)
}
if {$place_start eq ""} {
    read_db $build_dir/scan.odb
} else {
    read_db $place_start
}
read_sdc $sdc_func
source $rc_script

set_routing_layers -signal $signal_layers -clock $clock_layers

# The functional constraints hold scan_en at 0. The flow leaves it free, so
# that repair builds its buffer tree and the shift paths count for hold.
unset_case_analysis [get_ports $scan_enable]

# ============================================================================
# Global placement
# ============================================================================

if {$place_start eq ""} {
    global_placement -timing_driven -density $place_density

    # ========================================================================
    # Scan chains
    # ========================================================================

    source $flow_dir/scan_stitch.tcl
    global_connect
    write_db $build_dir/gplaced.odb
    if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY) ne ""} {
        exit
    }
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

buffer_ports
repair_design

# Logic keeps the form that synthesis gave it, so that the placed netlist
# stays quick to prove equal to the RTL
repair_timing -setup -skip_pin_swap

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement
global_connect

write_db      $build_dir/placed.odb
write_def     $build_dir/placed.def
write_verilog $build_dir/placed.v
