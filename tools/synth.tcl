# ============================================================================
# synth.tcl - gatesyn synthesis of grd_engine
# ============================================================================
# Run as: gatesyn tools/synth.tcl KEY VALUE ..  (the keys are read below)

set options [dict create {*}$argv]
set out     [dict get $options out]
set start   [clock milliseconds]

set_thread_count [dict get $options threads]

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first file sets the units (ps, fF)
read_liberty {*}[dict get $options libs] {*}[dict get $options macro_libs]
set_dont_use [dict get $options dont_use]
read_lef {*}[dict get $options lefs]

# ============================================================================
# Design
# ============================================================================

# Registers stay as written and store their own value, so that the register
# check against the RTL and the equivalence proof pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top grd_engine -define GRD_LANES=[dict get $options lanes] {*}[dict get $options rtl]
link_design

# Clock gates come from the RTL; an always-open one would otherwise be removed
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The tree is balanced over gated and free branches, and port budgets count
# from the mean clock arrival, so the estimate takes no clock tree depth.
# The aim scales the period that the logic is built for: above 1 it leaves
# the rest of the period to sizing and threshold swaps in layout.
set aim 1
if {[dict exists $options aim]} {
    set aim [dict get $options aim]
}
set_layout_estimate -figures [list latency 0 aim $aim]

read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

write_netlist $out/grd_engine.v
write_register_record $out/registers.tsv

report_results              > $out/results.txt
report_cell_usage -flat     > $out/cells.txt
report_estimate             > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_memories             > $out/memories.txt
report_self_check           > $out/self_check.txt

# ============================================================================
# Summary
# ============================================================================

# Flops by type and the SLVT share, which the specification bounds
set counts [dict create]
set area   0.0
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
}
set cells 0
set slvt  0
set flops {}
dict for {name count} $counts {
    incr cells $count
    if {[string match *_SL $name]} {
        incr slvt $count
    }
    if {[string match DFF* $name]} {
        lappend flops [format "flops         %-28s %7d" $name $count]
    }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set summary [open $out/summary.txt w]
puts $summary [format "lanes         %7d" [dict get $options lanes]]
puts $summary [format "cells         %7d" $cells]
puts $summary [join $flops \n]
puts $summary [format "slvt cells    %7d  (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "area um2      %9.1f" $area]
puts $summary [format "wall time s   %9.1f" $seconds]
close $summary
