# ============================================================================
# placed_image.tcl - layout picture of the placed grd_engine
# ============================================================================
# Runs in OpenROAD with its GUI library, from the placed DEF.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/placed.def

# Straps and rails would hide the cells, so no metal is drawn
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $build_dir/placed.png
