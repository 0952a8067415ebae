# ============================================================================
# eco_image.tcl - layout pictures around the cells of the ECO
# ============================================================================
# Runs in OpenROAD with its GUI library, from a final DEF.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The box around the added cells, from the ECO's own record, with a margin
set xs {}
set ys {}
set record [open $::env(ECO_CELLS) r]
gets $record
while {[gets $record line] >= 0} {
    lappend xs [lindex $line 2]
    lappend ys [lindex $line 3]
}
close $record
set margin 1.5
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# Cells only, or cells and signal wires for a change made in metal; the
# supply grid and the fill are left out
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) eq "1"}]
save_image -area $area -resolution 0.01 \
    -display_option [list Nets/Signal [expr {$wires ? "true" : "false"}]] \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_OUT)

set record [open $::env(IMAGE_OUT).area w]
puts $record "$area 0.01"
close $record
