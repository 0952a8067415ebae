# ============================================================================
# eco_masked_timing.tcl - timing of the STATUS mask's new paths
# ============================================================================

foreach name {ECO_PLAN BACKEND_BUILD SDC_SHIFT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_masked_timing: environment variable $name is not set"
    }
}

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
read_repair_corners
set_thread_count $thread_count

set eco_dir    $::env(BACKEND_BUILD)
set report_dir $eco_dir/reports
set view_dir   $eco_dir/views

read_db $eco_dir/final.odb
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
source $rc_script
source $::env(ECO_PLAN)

# Each corner takes its own file
read_spef -corner slow $view_dir/${design}_SS.spef
read_spef -corner fast $view_dir/${design}_FF.spef

# ============================================================================
# Gates of the change
# ============================================================================

# The spare that drives each new net
set drives [dict create]
foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    if {$pin_name eq "Y"} {
        dict set drives $net_name $inst_name
    }
}

# name, from, through
set checks {}
foreach flop $eco_masked_flops flag {late ready stopping running} {
    foreach net [list eco_masked_$flag eco_masked_${flag}_n] {
        if {![dict exists $drives $net]} {
            error "eco_masked_timing: the plan drives no net $net"
        }
    }
    lappend checks [list "$flag through its mask" $flop/CLK [dict get $drives eco_masked_${flag}_n]/Y]
    lappend checks [list "clk_in_reset into $flag's mask" $eco_reset_flop/CLK [dict get $drives eco_masked_$flag]/Y]
}

# ============================================================================
# Worst paths
# ============================================================================

# Register names hold brackets, which a pattern takes as a class
proc pins {name} {
    set found [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $found] != 1} {
        error "eco_masked_timing: [llength $found] pins match $name"
    }
    return $found
}

proc worst {corner delay from through} {
    set options [list -path_delay $delay -scenes $corner -from [pins $from] -through [pins $through]]
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
        error "eco_masked_timing: no $delay path from $from through $through in $corner"
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]] $options]
}

set record [open $report_dir/eco_timing.txt w]
puts $record [format "%-34s %12s %12s  %s" path "setup SS ps" "hold FF ps" "setup endpoint"]
file delete $report_dir/eco_paths.rpt
foreach check $checks {
    lassign $check name from through
    lassign [worst slow max $from $through] setup endpoint setup_options
    lassign [worst fast min $from $through] hold hold_endpoint hold_options
    puts $record [format "%-34s %12.1f %12.1f  %s" $name $setup $hold $endpoint]
    report_checks {*}$setup_options -fields {slew capacitance fanout} -digits 1 >> $report_dir/eco_paths.rpt
    report_checks {*}$hold_options -fields {slew capacitance fanout} -digits 1 >> $report_dir/eco_paths.rpt
}
close $record

set file [open $report_dir/eco_timing.txt r]
puts [read $file]
close $file
