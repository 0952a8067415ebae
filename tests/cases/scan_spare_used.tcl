# ============================================================================
# scan_spare_used.tcl - spare flop with a functional input, off every chain
# ============================================================================
# Check: scan
# Expected miss: FAIL 1 scan flop on no chain, first spare_t30_dff0
# Usage: tclsh scan_spare_used.tcl NETLIST OUT
# The spare's D takes the data net of the register u_control.armed, as an
# ECO that uses the spare would, while its scan pins stay tied.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scan_spare_used.tcl NETLIST OUT"
    exit 2
}
lassign $argv netlist_path out_path

set handle [open $netlist_path r]
set text [read $handle]
close $handle

proc pin_of {text name pin} {
    set start [string first " $name (" $text]
    if {$start < 0} {
        error "scan_spare_used: instance $name not found"
    }
    set end [string first ";" $text $start]
    if {![regexp -start $start "\\.$pin\\((\[^()\]*)\\)" $text match net]
            || [string first $match $text $start] > $end} {
        error "scan_spare_used: $name has no pin $pin"
    }
    return [list $start $end $net]
}

lassign [pin_of $text {\u_control.armed$_DFFE_PP_ } D] start end data
lassign [pin_of $text spare_t30_dff0 D] start end tie
if {$tie ne "spare_t30_tie_low"} {
    error "scan_spare_used: spare_t30_dff0 D is on $tie, not its tie net"
}
set body [string range $text $start $end]
set body [string map [list ".D($tie)" ".D($data)"] $body]
set text [string replace $text $start $end $body]

set handle [open $out_path w]
puts -nonewline $handle $text
close $handle
puts "scan_spare_used: spare_t30_dff0 D on $data, written to $out_path"
