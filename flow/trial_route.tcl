# ============================================================================
# trial_route.tcl - global route trial on the placed grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_db $build_dir/placed.odb
read_sdc $sdc_func
source $rc_script

source $flow_dir/global_route_setup.tcl

# ============================================================================
# Global route
# ============================================================================

# The trial goes on past an overflow, so that the report shows where it is
global_route -congestion_report_file $report_dir/trial_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $report_dir/trial_timing.rpt
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# ============================================================================
# Summary
# ============================================================================

# The congestion report lists each GCell over its adjusted capacity by its box
set overflow 0
set band_overflow 0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slab_master} {
        lappend band [$inst getBBox]
    }
}
set band_x0 [tcl::mathfunc::min {*}[lmap box $band {$box xMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $band {$box xMax}]]
set band_y0 [tcl::mathfunc::max {*}[lmap box $band {expr {[$box yMax] < [[$block getCoreArea] yCenter] ? [$box yMax] : 0}}]]
set band_y1 [tcl::mathfunc::min {*}[lmap box $band {expr {[$box yMin] > [[$block getCoreArea] yCenter] ? [$box yMin] : 1e12}}]]
set report [open $report_dir/trial_congestion.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        incr overflow
        set x [expr {($x0 + $x1) / 2 * $dbu}]
        set y [expr {($y0 + $y1) / 2 * $dbu}]
        if {$x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0 && $y <= $band_y1} {
            incr band_overflow
        }
    }
}
close $report

# Cell density between the slab rows against the die's, macros and their
# area left out, taps and spares counted
set band_area  0.0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$box xCenter] >= $band_x0 && [$box xCenter] <= $band_x1 && [$box yCenter] >= $band_y0 && [$box yCenter] <= $band_y1} {
        set band_area [expr {$band_area + $area}]
    }
}
set core [$block getCoreArea]
set die_density  [expr {$cell_area / (double([$core dx]) * [$core dy] / ($dbu * $dbu) - $macro_area)}]
set band_density [expr {$band_area / (double($band_x1 - $band_x0) * ($band_y1 - $band_y0) / ($dbu * $dbu))}]

set summary [open $report_dir/trial_summary.txt w]
foreach {label value} [list \
        "setup WNS func SS at global route (ps)" [format %.1f $wns] \
        "setup TNS func SS at global route (ps)" [format %.1f $tns] \
        "GCells over adjusted capacity"          $overflow \
        "of them in the slab band"               $band_overflow \
        "cell density in the slab band"          [format %.3f $band_density] \
        "cell density of the die"                [format %.3f $die_density] \
        "slab band (um)"                         [format "%.2f %.2f %.2f %.2f" \
            [expr {double($band_x0) / $dbu}] [expr {double($band_y0) / $dbu}] \
            [expr {double($band_x1) / $dbu}] [expr {double($band_y1) / $dbu}]]] {
    puts [format "trial_route: %-40s %s" $label $value]
    puts $summary [format "%-40s %s" $label $value]
}
close $summary
