# ============================================================================
# trial_congestion.tcl - routing congestion of the placed layout
# ============================================================================
# Runs in OpenROAD with its GUI library (-gui), from the placed DEF. Its own
# global route gives the map, with the settings of the layout's router.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/placed.def

source $flow_dir/global_route_setup.tcl
global_route -allow_congestion

# ============================================================================
# Congestion by GCell
# ============================================================================

# The heat map fills only in a session with the GUI library loaded, and its
# dump gives the usage of each GCell in percent
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
