# ============================================================================
# final_image.tcl - layout pictures of the routed grd_engine
# ============================================================================
# Runs in OpenROAD with its GUI library, from the final DEF.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(BACKEND_BUILD)/final.def

# The supply grid and the fill cover the die, so the pictures leave them out
set plain {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Instances/Physical/* false}
}
save_image -resolution 0.1 {*}$plain $::env(BACKEND_BUILD)/$design.png

# The clock alone: trunk, H-tree and the trees below the taps
save_image -resolution 0.1 {*}$plain \
    -display_option {Nets/Signal false} \
    -display_option {Instances/StdCells/* false} \
    -display_option [list "Instances/StdCells/Clock tree/*" true] \
    $::env(BACKEND_BUILD)/${design}_clock.png
