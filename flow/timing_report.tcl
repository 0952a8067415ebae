# ============================================================================
# timing_report.tcl - timing, clock and cell figures of a stage
# ============================================================================

# {iterm arrival} of every register and macro clock pin of a clock, by the
# late arrival of the rising edge
proc clock_sinks {clock_name} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set is_macro [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin  [sta::db_to_sta_pin $iterm]
            set port [get_property $pin liberty_port]
            if {$port eq ""} {
                continue
            }
            if {$is_macro ? ![get_property $port is_clock] : ![get_property $port is_register_clock]} {
                continue
            }
            if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                continue
            }
            lappend sinks [list $iterm [get_property $pin arrival_max_rise]]
        }
    }
    return $sinks
}

proc clock_balance {clock_name} {
    set arrivals [lmap sink [clock_sinks $clock_name] {lindex $sink 1}]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    format "%s insertion %.1f ps  skew %.1f ps over %d sinks" \
        $clock_name $latest [expr {$latest - $earliest}] [llength $arrivals]
}

proc report_stage_timing {stage file} {
    global clock_pin
    set lines {}

    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "%-22s %-10s %-5s worst slack %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" \
                $stage $name $check $worst [expr {min(0.0, $worst)}] $total]
        }
    }

    lappend lines [format "%-22s %s" $stage [clock_balance $clock_pin]]

    set cells 0
    set area  0.0
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    lappend lines [format "%-22s standard cells %d, area %.1f um2 (fill, taps and macros left out)" $stage $cells $area]

    set channel [open $file w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel

    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $file.setup_paths
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $file.hold_paths
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.limits
}
