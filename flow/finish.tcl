# ============================================================================
# finish.tcl - fill, netlist, parasitics and abstract of grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
read_repair_corners
set_dont_use $dont_use_cells
set_thread_count $thread_count

set backend_dir $::env(BACKEND_BUILD)
set report_dir  $backend_dir/reports
set view_dir    $backend_dir/views
file mkdir $report_dir $view_dir

# A release with a stage after routing names the database that it wrote
set start_db $backend_dir/route.odb
if {[info exists ::env(FINISH_START)] && $::env(FINISH_START) ne ""} {
    set start_db $::env(FINISH_START)
}
read_db $start_db
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
source $rc_script

source $flow_dir/timing_report.tcl

# ============================================================================
# Fill
# ============================================================================

# Filler only, since decap cells placed after routing can break spacing to
# wires. Each gap takes the threshold implant of its neighbours.
set filler_masters {}
foreach vt $cell_vts {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters

global_connect
check_placement -verbose

# ============================================================================
# Final database and netlist
# ============================================================================

# Written before extraction, which drops the router's patches
write_db  $backend_dir/final.odb
write_def $backend_dir/final.def

write_verilog -remove_cells [concat $filler_masters $tap_master] $view_dir/$design.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one extraction model, so every corner's file holds the same
# wire values
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach kit_corner {SS TT FF} {
    write_spef $view_dir/${design}_$kit_corner.spef
}
read_spef $view_dir/${design}_SS.spef
report_stage_timing final $report_dir/final_timing.rpt

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the block uses, M7 at most, is blocked over the die
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
