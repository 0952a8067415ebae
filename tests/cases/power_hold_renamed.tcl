# ============================================================================
# power_hold_renamed.tcl - routed DEF with the hold buffers renamed
# ============================================================================

lassign $argv source target

set in   [open $source]
set text [read $in]
close $in

set count [regsub -all {\mhold([0-9]+)\M} $text {hbuf\1} text]
if {$count == 0} {
    error "power_hold_renamed: $source names no hold buffer"
}

set out [open $target w]
puts -nonewline $out $text
close $out
puts "power_hold_renamed: $count names changed in [file tail $target]"
