# ============================================================================
# check_clock.tcl - clk insertion delay and skew over every sink
# ============================================================================
#
# Reads CLOCK_CHECK_DB (routed .odb), CLOCK_CHECK_SPEF and CLOCK_CHECK_CORNER
# (SS by default), and CLOCK_CHECK_LIMITS, a Tcl file that may set other
# limits, if given.

proc fail {message} {
    puts "check_clock: FAIL $message"
    exit 1
}

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
} message]} {
    fail "settings: $message"
}

set max_insertion_ps 350.0
set max_skew_ps      80.0
if {[info exists ::env(CLOCK_CHECK_LIMITS)] && $::env(CLOCK_CHECK_LIMITS) ne ""} {
    if {[catch {source $::env(CLOCK_CHECK_LIMITS)} message]} {
        fail "limits: $message"
    }
}

foreach name {CLOCK_CHECK_DB CLOCK_CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name does not name a readable file"
    }
}

# ============================================================================
# Design at one corner
# ============================================================================

# One corner alone, as sign-off times it
set kit_corner SS
if {[info exists ::env(CLOCK_CHECK_CORNER)] && $::env(CLOCK_CHECK_CORNER) ne ""} {
    set kit_corner $::env(CLOCK_CHECK_CORNER)
}
if {[catch {
    source $flow_dir/corners.tcl
    read_corner_libraries $kit_corner
    read_db $::env(CLOCK_CHECK_DB)
    set ::clock_tree_built 1
    read_sdc $sdc_func
    read_spef $::env(CLOCK_CHECK_SPEF)
} message]} {
    fail "reading the design: $message"
}

set block [ord::get_db_block]
if {[$block getName] ne $design} {
    fail "the database holds [$block getName], not $design"
}

# ============================================================================
# Sinks
# ============================================================================

# An unused spare flop has its clock pin tied low, so it is no sink
if {[catch {source [file join [file dirname [file normalize [info script]]] spare_rule.tcl]} message]} {
    fail "spare rule: $message"
}

# Register clock pins and macro clock pins; clock gates are part of the tree
set sinks       {}
set unreached   {}
set macro_pins  0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[unused_spare $inst]} {
        if {[$inst findITerm CLK] ne "NULL"} {
            incr spare_flops
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin  [sta::db_to_sta_pin $iterm]
        set port [get_property $pin liberty_port]
        if {$port eq ""} {
            continue
        }
        if {[$master isBlock]} {
            set is_sink [get_property $port is_clock]
        } else {
            set is_sink [get_property $port is_register_clock]
        }
        if {!$is_sink} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![llength $clocks]} {
            lappend unreached [get_full_name $pin]
            continue
        }
        if {$clock_pin ni $clocks} {
            continue
        }
        lappend sinks $pin
        if {[$master isBlock]} {
            incr macro_pins
        }
    }
}

if {[llength $unreached]} {
    fail "[llength $unreached] register or macro clock pins reached by no clock, such as [lrange $unreached 0 4]"
}
if {![llength $sinks]} {
    fail "no sink of $clock_pin found"
}
if {$macro_pins == 0} {
    fail "no macro clock pin on $clock_pin"
}

# ============================================================================
# Engine gate
# ============================================================================

# Where the settings name an engine gate at the root, every sink lies either
# behind it or on the free branch that leaves the root ahead of it, and both
# must hold sinks. Each sink's clock is traced back through buffers and gates.
if {[info exists engine_gate]} {
    if {[catch {source $flow_dir/clock_network.tcl} message]} {
        fail "clock network: $message"
    }
    set gate_inst [$block findInst $engine_gate]
    if {$gate_inst eq "NULL"} {
        fail "no engine gate $engine_gate"
    }
    set behind_gate {}
    set free_branch {}
    foreach pin $sinks {
        set iterm  [sta::sta_to_db_pin $pin]
        set driver [net_driver [$iterm getNet]]
        set gated  0
        while {$driver ne ""} {
            set inst [$driver getInst]
            if {$inst eq $gate_inst} {
                set gated 1
                break
            }
            if {!([is_tree_cell $inst] || [is_clock_gate $inst])} {
                fail "the clock of [get_full_name $pin] comes from [$inst getName], no buffer or gate"
            }
            set driver [net_driver [[clock_input $inst] getNet]]
        }
        if {$gated} {
            lappend behind_gate $pin
        } else {
            lappend free_branch $pin
        }
    }
    if {![llength $free_branch]} {
        fail "no sink on the free branch, [llength $behind_gate] behind $engine_gate"
    }
    if {![llength $behind_gate]} {
        fail "no sink behind $engine_gate, [llength $free_branch] on the free branch"
    }
    set free_arrivals [lmap pin $free_branch {get_property $pin arrival_max_rise}]
    puts [format "check_clock: %s, %d sinks behind %s, %d on the free branch from %.1f to %.1f ps" \
        $kit_corner [llength $behind_gate] $engine_gate [llength $free_branch] \
        [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals]]
}

# ============================================================================
# Insertion and skew
# ============================================================================

# Late arrival of the rising clock edge at each pin, derates included
set earliest {}
set latest   {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "check_clock: %s, %d sinks of %s, %d of them macro clock pins, %d unused spare flops left out" \
    $kit_corner [llength $sinks] $clock_pin $macro_pins $spare_flops]
puts [format "check_clock: %s, earliest %.1f ps at %s" $kit_corner {*}$earliest]
puts [format "check_clock: %s, latest   %.1f ps at %s" $kit_corner {*}$latest]

set failed {}
if {$insertion > $max_insertion_ps} {
    lappend failed [format "insertion %.1f ps over %.1f ps" $insertion $max_insertion_ps]
}
if {$skew > $max_skew_ps} {
    lappend failed [format "skew %.1f ps over %.1f ps" $skew $max_skew_ps]
}
if {[llength $failed]} {
    fail [join $failed ", "]
}
puts [format "check_clock: PASS at %s, insertion %.1f ps of at most %.1f, skew %.1f ps of at most %.1f" \
    $kit_corner $insertion $max_insertion_ps $skew $max_skew_ps]
exit 0
