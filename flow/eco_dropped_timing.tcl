# ============================================================================
# eco_dropped_timing.tcl - timing of the dropped flag's new paths
# ============================================================================

foreach name {ECO_PLAN BACKEND_BUILD SDC_SHIFT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_dropped_timing: environment variable $name is not set"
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
# New paths and scan hops
# ============================================================================

set flag $eco_flag_flop
set out_flop [get_cells {u_ring.ring_out_data[5]*}]
if {[llength $out_flop] != 1} {
    error "eco_dropped_timing: [llength $out_flop] cells match the ring output register of bit 5"
}
set out_name [get_full_name $out_flop]

# The flop's scan neighbours, found from its SI and QN nets
set previous {}
set following {}
foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    if {$inst_name eq $flag && $pin_name eq "SI"} {
        foreach pin [get_pins -of_objects [get_nets $net_name]] {
            if {[get_property $pin direction] eq "output"} {
                set previous [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }
    if {$pin_name eq "SI" && $inst_name ne $flag} {
        set following $inst_name
    }
}
if {$previous eq {} || $following eq {}} {
    error "eco_dropped_timing: the flag flop's scan neighbours were not found"
}

# name, mode, from, to
set checks [list \
    [list "drop count next state to flag"  func  {}                          $flag/D] \
    [list "flag to ring output bit 5"      func  $flag/CLK                   $out_name/D] \
    [list "ring output bit 5, other paths" func  {}                          $out_name/D] \
    [list "scan hop into the flag"         shift $previous/CLK               $flag/SI] \
    [list "scan hop out of the flag"       shift $flag/CLK                   $following/SI]]

proc worst {mode corner delay from to} {
    set scene [expr {$mode eq "func" ? $corner : "${corner}_shift"}]
    set options [list -path_delay $delay -scenes $scene -to [get_pins $to]]
    if {$from ne {}} {
        lappend options -from [get_pins $from]
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
        error "eco_dropped_timing: no $delay path to $to in $scene"
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] $options]
}

set record [open $report_dir/eco_timing.txt w]
puts $record [format "%-32s %-6s %12s %12s" path mode "setup SS ps" "hold FF ps"]
file delete $report_dir/eco_paths.rpt
foreach check $checks {
    lassign $check name mode from to
    lassign [worst $mode slow max $from $to] setup setup_options
    lassign [worst $mode fast min $from $to] hold hold_options
    puts $record [format "%-32s %-6s %12.1f %12.1f" $name $mode $setup $hold]
    report_checks {*}$setup_options -fields {slew capacitance fanout} -digits 1 >> $report_dir/eco_paths.rpt
    report_checks {*}$hold_options -fields {slew capacitance fanout} -digits 1 >> $report_dir/eco_paths.rpt
}
close $record

set file [open $report_dir/eco_timing.txt r]
puts [read $file]
close $file
