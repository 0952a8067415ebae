# ============================================================================
# report_placed.tcl - timing, area and cell count of the placed grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports

source $flow_dir/libraries.tcl
read_db $build_dir/placed.odb
read_sdc $sdc_func
source $rc_script
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Constraints, supplies and legality
# ============================================================================

if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
        -loops -generated_clocks -clock_gating]} {
    error "report_placed: the functional constraints leave ends or ports untimed"
}

# An unused spare flop has its clock pin on its cluster's tie-low net, and
# no clock by design. Every other register must have a clock.
source [file join $flow_dir .. checks spare_rule.tcl]
check_setup -verbose -no_clock > $build_dir/reports/unclocked.txt
set unclocked {}
set spare_flops 0
set listed 0
set file [open $build_dir/reports/unclocked.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unclocked} $line -> count]} {
        set listed $count
    } elseif {[regexp {^\s+(\S+)/(\S+)$} $line -> name pin]} {
        set inst [$block findInst $name]
        set net  [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
        if {[regexp {^spare_([^_]+)_} $name -> cluster] && $net ne "NULL"
            && [$net getName] eq "spare_${cluster}_tie_low" && [unused_spare $inst]} {
            incr spare_flops
        } else {
            lappend unclocked $name/$pin
        }
    } elseif {[string trim $line] ne ""} {
        error "report_placed: unread line in the clock check: $line"
    }
}
close $file
if {$spare_flops + [llength $unclocked] != $listed} {
    error "report_placed: the clock check listed $listed pins, [expr {$spare_flops + [llength $unclocked]}] were read"
}
if {[llength $unclocked]} {
    error "report_placed: [llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}
puts "report_placed: $spare_flops unused spare flops have their clock pin tied low"

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "report_placed: [llength $floating] supply pins are not on a supply net, such as [lindex $floating 0]"
}

check_placement

# ============================================================================
# Timing in func at the slow corner, ideal clocks
# ============================================================================

# The worst path of each path group in full, worst first, then the 20 worst
# ends of each group
set report $build_dir/reports/placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set setup_ends [sta::endpoint_violation_count max]

# Stream ports against their budgets: the worst path of each direction
proc worst_port_slack {args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        error "report_placed: no path $args"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set grid_outputs [get_ports {grid_tvalid grid_tlast grid_tdata[*] grid_tuser[*]}]
set port_slacks [list \
    "grid_tready in, slack (ps)"      [worst_port_slack -from [get_ports grid_tready]] \
    "grid_* out, slack (ps)"          [worst_port_slack -to $grid_outputs] \
    "sample_* in, slack (ps)"         [worst_port_slack -from [get_ports {sample_tvalid sample_tlast sample_tdata[*]}]] \
    "sample_tready out, slack (ps)"   [worst_port_slack -to [get_ports sample_tready]]]

# ============================================================================
# Area and cells
# ============================================================================

report_design_area
report_cell_usage -verbose > $build_dir/reports/placed_cells.rpt

set cells      0
set taps       0
set slvt       0
set flops      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[string match SDF* [$master getName]]} {
            incr flops
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]

set summary [open $build_dir/reports/placed_summary.txt w]
foreach {label value} [list \
    "setup WNS func SS (ps)"          [format %.1f $wns] \
    "setup TNS func SS (ps)"          [format %.1f $tns] \
    "setup failing endpoints"         $setup_ends \
    "placed cells (no taps)"          $cells \
    "scan flops"                      $flops \
    "tap and endcap cells"            $taps \
    "SLVT cells (%)"                  [format %.1f [expr {100.0 * $slvt / $cells}]] \
    "cell area, taps included (um2)"  [format %.1f $cell_area] \
    "macro area (um2)"                [format %.1f $macro_area] \
    "core area (um2)"                 [format %.1f $core_area] \
    "utilization (%)"                 [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    {*}$port_slacks] {
    puts $summary [format "%-32s %s" $label $value]
    puts [format "report_placed: %-32s %s" $label $value]
}
close $summary
