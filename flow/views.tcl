# ============================================================================
# views.tcl - Liberty timing model of grd_engine at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count

set backend_dir $::env(BACKEND_BUILD)
set view_dir    $backend_dir/views
set kit_corner  $::env(VIEW_CORNER)

# One corner a session: with several loaded, the fast model took the slow
# clock-to-output and hid hold misses at the level above
read_corner_libraries $kit_corner
read_db $backend_dir/final.odb

# The constraints without their driving cells, which would otherwise count
# into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $view_dir/${design}_$kit_corner.spef

write_timing_model -library_name ${design}_$kit_corner -cell_name $design $view_dir/${design}_$kit_corner.lib
