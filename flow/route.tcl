# ============================================================================
# route.tcl - global and detailed routing of grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
read_repair_corners
set_dont_use $dont_use_cells
set_thread_count $thread_count

set backend_dir $::env(BACKEND_BUILD)
set report_dir  $backend_dir/reports
file mkdir $report_dir

read_db $backend_dir/cts.odb
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
source $rc_script

source $flow_dir/timing_report.tcl

# ============================================================================
# Macro pin access and global route settings
# ============================================================================

source $flow_dir/global_route_setup.tcl

# ============================================================================
# Global route
# ============================================================================

# Without -allow_congestion the router stops with an error on any overflow
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route $report_dir/global_route_timing.rpt

# ============================================================================
# Repair on global routes
# ============================================================================

# Hold keeps 10 ps in hand, because the extracted wires took about 3 ps off
# the hold slack that the global routes showed
set setup_margin 15
set hold_margin  10

# A release may name hold cells of its own
if {[info exists hold_cells]} {
    set hold_buffers [get_lib_cells $hold_cells]
} else {
    set hold_buffers [get_lib_cells {*/HB*_ASAP7_75t_L}]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage_timing global_route_repaired $report_dir/global_route_repaired_timing.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so there is nothing to repair; the check records that
check_antennas -report_file $report_dir/route_antennas.rpt

# Written before extraction, which drops the router's patches
global_connect
write_db  $backend_dir/route.odb
write_def $backend_dir/route.def

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The timer takes the extracted values by way of a SPEF file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/route.spef
read_spef  $report_dir/route.spef
report_stage_timing route $report_dir/route_timing.rpt
