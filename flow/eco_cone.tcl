# ============================================================================
# eco_cone.tcl - size of the logic that the ECO's registers take
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

read_corner_libraries SS
read_verilog $::env(ECO_NETLIST)
link_design $design

# Cells in the fan-in cones of the changed registers' D pins, up to
# registers and ports
set d_pins {}
foreach register $::env(ECO_REGISTERS) {
    set flops [get_cells -quiet $register]
    if {![llength $flops]} {
        error "eco_cone: no register matches $register"
    }
    foreach flop $flops {
        lappend d_pins [get_pins -of_objects $flop -filter "direction == input && name == D"]
    }
}

# Cells without a library cell (the top itself) and flops are left out
set logic 0
foreach cell [get_fanin -to $d_pins -flat -only_cells] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {[llength $lib_cell] && ![string match {*DFF*} [get_name $lib_cell]] && ![string match {SDF*} [get_name $lib_cell]]} {
        incr logic
    }
}

set report [open $::env(ECO_CONE_REPORT) w]
puts $report [format "registers     %s" $::env(ECO_REGISTERS)]
puts $report [format "d pins        %d" [llength $d_pins]]
puts $report [format "cone cells    %d" $logic]
close $report
puts "eco_cone: $logic cells in the fan-in cones of [llength $d_pins] D pins"
