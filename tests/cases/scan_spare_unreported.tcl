# ============================================================================
# scan_spare_unreported.tcl - chain report without the used spare flop
# ============================================================================
# Check: scan-report
# Needs: SPARE_USED_LIST
# Expected miss: FAIL chain 7: 257 flops in the netlist, 256 in the report
# Usage: tclsh scan_spare_unreported.tcl REPORT OUT [INSTANCE]
# Drops the spare flop that an ECO linked into a chain from a copy of the
# chain report, or the flop INSTANCE where one is named, and numbers the
# rest of its chain again, so that the report still reads. Only a release
# whose ECO used spares has a spare flop on a chain, hence the need above.

if {[llength $argv] ni {2 3}} {
    puts stderr "usage: tclsh scan_spare_unreported.tcl REPORT OUT \[INSTANCE\]"
    exit 2
}
lassign $argv report_path out_path instance

set handle [open $report_path r]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set kept    {}
set dropped {}
set shift   [dict create]
foreach line $lines {
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
        error "scan_spare_unreported: unparsed line '$line'"
    }
    set plain [string map {\\ {}} $name]
    if {$instance eq "" ? [regexp {^spare_[^_]+_\w+$} $plain] : $plain eq [string map {\\ {}} $instance]} {
        lappend dropped "$plain (chain $chain position $position)"
        dict incr shift $chain
        continue
    }
    set moved [expr {[dict exists $shift $chain] ? [dict get $shift $chain] : 0}]
    lappend kept "$chain [expr {$position - $moved}] $name"
}
if {![llength $dropped]} {
    error "scan_spare_unreported: [expr {$instance eq {} ? {no spare flop} : $instance}] on any chain of $report_path"
}

set handle [open $out_path w]
puts $handle [join $kept \n]
close $handle
puts "scan_spare_unreported: dropped [join $dropped {, }], written to $out_path"
