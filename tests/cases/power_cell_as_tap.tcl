# ============================================================================
# power_cell_as_tap.tcl - cell LEF with one inverter classed as a well tap
# ============================================================================

lassign $argv source target

set in   [open $source]
set text [read $in]
close $in

set pattern {(MACRO INVx1_ASAP7_75t_L\s+CLASS )CORE( ;)}
if {![regsub $pattern $text {\1CORE WELLTAP\2} text]} {
    error "power_cell_as_tap: $source has no MACRO INVx1_ASAP7_75t_L of CLASS CORE"
}

set out [open $target w]
puts -nonewline $out $text
close $out
puts "power_cell_as_tap: INVx1_ASAP7_75t_L is a well tap in [file tail $target]"
