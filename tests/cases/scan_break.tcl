# ============================================================================
# scan_break.tcl - broken scan chains made from a good netlist
# ============================================================================
# Usage: tclsh scan_break.tcl NETLIST CHAIN_REPORT OUT_DIR

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scan_break.tcl NETLIST CHAIN_REPORT OUT_DIR"
    exit 2
}
lassign $argv netlist_path report_path out_dir
file mkdir $out_dir

proc read_file {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# ============================================================================
# Chain report and netlist text
# ============================================================================

set stages [dict create]
foreach line [split [read_file $report_path] \n] {
    if {[llength $line] == 3} {
        lassign [split $line] chain position name
        dict set stages $chain $position [string map {\\ {}} $name]
    }
}

set good [read_file $netlist_path]

# The statement of an instance, as start and end index in the text
proc statement {text name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        set key " $name ("
    } else {
        set key " \\$name  ("
    }
    set start [string first $key $text]
    if {$start < 0} {
        error "scan_break: instance $name not found"
    }
    set start [string last \n $text $start]
    return [list $start [string first ";" $text $start]]
}

proc stage {chain position} {
    dict get $::stages $chain $position
}

proc get_pin {text name pin} {
    lassign [statement $text $name] start end
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" [string range $text $start $end] -> net]} {
        error "scan_break: $name has no pin $pin"
    }
    return $net
}

proc set_pin {text name pin net} {
    lassign [statement $text $name] start end
    set body [string range $text $start $end]
    set replacement [string map {\\ \\\\ & \\&} ".$pin\($net\)"]
    set count [regsub "\\.$pin\\(\[^()\]*\\)" $body $replacement body]
    if {$count != 1} {
        error "scan_break: $name has no pin $pin"
    }
    return [string replace $text $start $end $body]
}

proc add_wire {text net} {
    set at [string first "\n wire " $text]
    return [string replace $text $at $at "\n wire $net;\n"]
}

# ============================================================================
# Cases
# ============================================================================

# SI of one stage on a new net that nothing drives
set text [add_wire $good scan_cut_net]
write_file $out_dir/scan_cut_si.v [set_pin $text [stage 2 100] SI scan_cut_net]

# Two neighbours change places: the chain still shifts, but not in the
# order of the report
set first       [stage 4 200]
set second      [stage 4 201]
set next        [stage 4 202]
set before_net  [get_pin $good $first SI]
set first_out   [get_pin $good $first QN]
set second_out  [get_pin $good $second QN]
if {[get_pin $good $second SI] ne $first_out || [get_pin $good $next SI] ne $second_out} {
    error "scan_break: stages 200 to 202 of chain 4 are not stitched directly"
}
set text [set_pin $good $second SI $before_net]
set text [set_pin $text $first SI $second_out]
write_file $out_dir/scan_swap_stages.v [set_pin $text $next SI $first_out]

# A clk chain stage clocked from the ring_clk tree
set ring_clock [get_pin $good [stage 7 0] CLK]
write_file $out_dir/scan_mixed_clock.v [set_pin $good [stage 1 300] CLK $ring_clock]

# One stage bypassed, so the chain is one short
write_file $out_dir/scan_short_chain.v [set_pin $good [stage 5 51] SI [get_pin $good [stage 5 50] SI]]

# One stage's scan enable taken from a functional input
write_file $out_dir/scan_enable_off.v [set_pin $good [stage 3 10] SE rst_n]

# The first clock gate's test enable taken from a functional input
if {![regexp {\n ICG\S+ (\\\S+ |\S+) +\(} $good -> gate]} {
    error "scan_break: no clock gate found"
}
write_file $out_dir/scan_gate_test_off.v [set_pin $good [string trim [string trimleft $gate \\]] SE rst_n]

# scan_out of chains 0 and 1 exchanged
set text [string map {.Y(scan_out\[0\]) .Y(scan_out\[@\]) .Y(scan_out\[1\]) .Y(scan_out\[0\])} $good]
write_file $out_dir/scan_crossed_outputs.v [string map {.Y(scan_out\[@\]) .Y(scan_out\[1\])} $text]

# Chain 6 left unstitched, with its scan_out driven low as in the RTL
if {[regsub {\.A\([^()]*\)(,\s*\.Y\(scan_out\[6\]\)\))} $good {.A(1'b0)\1} text] != 1} {
    error "scan_break: no buffer drives scan_out\[6\]"
}
write_file $out_dir/scan_unstitched.v $text

# Netlist cut off in the middle
write_file $out_dir/scan_truncated.v [string range $good 0 [expr {[string length $good] / 2}]]

# Report without chain 7
set kept {}
foreach line [split [read_file $report_path] \n] {
    if {$line ne "" && [lindex [split $line] 0] ne "7"} {
        lappend kept $line
    }
}
write_file $out_dir/scan_report_short.txt "[join $kept \n]\n"

puts "scan_break: 10 cases written to $out_dir"
