# ============================================================================
# spare_image.tcl - layout picture of release 2.1 for its spare clusters
# ============================================================================
# Runs in OpenROAD with its GUI library, from a final DEF.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells and macros only, so that the clusters stand out
set resolution 0.18
save_image -area $area -resolution $resolution \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_OUT)

set record [open $::env(IMAGE_OUT).area w]
puts $record "$area $resolution"
close $record
