# ============================================================================
# handoff_sdc.tcl - self-contained constraints of one mode
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $::env(HANDOFF_THREADS)

set backend_dir $::env(BACKEND_BUILD)
set view_dir    $backend_dir/views
set mode        $::env(HANDOFF_MODE)
set source_sdc  $::env(HANDOFF_SOURCE_SDC)
set out_sdc     $::env(HANDOFF_SDC)
set kit_corners {SS TT FF}

# ============================================================================
# Routed design at every corner
# ============================================================================

define_corners {*}$kit_corners
foreach kit_corner $kit_corners {
    read_corner_libraries $kit_corner $kit_corner
}
read_db $backend_dir/final.odb
foreach kit_corner $kit_corners {
    read_spef -corner $kit_corner $view_dir/${design}_$kit_corner.spef
}

# The port budgets are placed by the sign-off procedures that the source
# constraints call, once the tree and the parasitics are in
set ::clock_tree_built 1
read_sdc $source_sdc

# ============================================================================
# Reference pins and their arrivals
# ============================================================================

# Midpoint of the early and late arrival of the clock's rising edge at a pin,
# or nothing where that edge does not arrive
proc rising_arrival {pin clock kit_corner} {
    with_output_to_variable text {report_arrival -scene $kit_corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Register clock pins that the clock port reaches through buffers and delay
# cells alone
proc ungated_sinks {clock_port} {
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
            if {[get_property $port is_register_clock]} {
                lappend sinks [sta::db_to_sta_pin $iterm]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# The sign-off procedures name, for each clock, the register clock pin nearest
# the mean arrival of the clock's registers at every corner. A plain timing session
# passes no rising edge through a clock gate whose test enable is held at 1,
# which shift mode does, so a pin behind a gate gives the ports no budget
# there. Such a pin is replaced by the ungated register that is nearest the
# same means.
set notes        {}
set replacements {}
foreach clock {clk ring_clk} {
    set chosen [get_full_name [lindex [at_mean_arrival $clock] end]]
    set means  {}
    foreach kit_corner $kit_corners {
        dict set means $kit_corner [mean_clock_arrival $clock $kit_corner]
    }

    set best     ""
    set best_off ""
    foreach pin [ungated_sinks $clock] {
        set off 0.0
        foreach kit_corner $kit_corners {
            set arrival [rising_arrival $pin $clock $kit_corner]
            if {$arrival eq ""} {
                set off ""
                break
            }
            set off [expr {max($off, abs($arrival - [dict get $means $kit_corner]))}]
        }
        if {$off eq ""} {
            continue
        }
        set name [get_full_name $pin]
        if {$name eq $chosen} {
            set best $name
            break
        }
        if {$best eq "" || $off < $best_off} {
            set best     $name
            set best_off $off
        }
    }
    if {$best eq ""} {
        error "handoff_sdc: $clock reaches no register without a clock gate"
    }

    if {$best eq $chosen} {
        lappend notes "$clock counts from $best"
    } else {
        lappend notes "$clock counts from $best, in place of" \
            "  $chosen, the choice of the sign-off procedures, behind a clock gate"
        dict set replacements "-reference_pin \[get_pins {$chosen}\]" "-reference_pin \[get_pins {$best}\]"
    }
    set reference [get_pins $best]
    foreach kit_corner $kit_corners {
        lappend notes [format "  %s  arrival %6.1f ps  (mean of the registers %6.1f ps)" \
            $kit_corner [rising_arrival $reference $clock $kit_corner] [dict get $means $kit_corner]]
    }
}

# ============================================================================
# Constraints out of the routed database
# ============================================================================

set written $out_sdc.written
write_sdc $written

set channel [open $written r]
set body [read $channel]
close $channel
file delete $written

# The tool's own header lines are dropped; the SDC starts at the first command
set body [join [lsearch -all -inline -not -regexp [split $body \n] {^# (generated-by|libraries):}] \n]

# With several corners loaded, the driving cells come out tied to the slow
# library by name, which no session of another corner holds. They are freed
# of it, so that each corner takes its own BUFx4.
regsub -all -line {^(set_driving_cell) -library \S+ } $body {\1 } body
if {[regexp -line {^.*_nldm_.*$} $body line]} {
    error "handoff_sdc: a constraint still names a corner's library: $line"
}

dict for {from to} $replacements {
    if {[string first $from $body] < 0} {
        error "handoff_sdc: no constraint counts from $from"
    }
    set body [string map [list $from $to] $body]
}

set header [list \
    "# [string repeat = 76]" \
    "# [file tail $out_sdc] - hand-off constraints of $design, mode $mode" \
    "# [string repeat = 76]" \
    "# Written by flow/handoff_sdc.tcl from [file tail $source_sdc] on the routed" \
    "# layout, after the clock tree, with SS, TT and FF parasitics. The port" \
    "# budgets count from the clock arrival at one register clock pin without" \
    "# a clock gate, named by -reference_pin, so they hold at every corner:" \
    "#"]
foreach note $notes {
    lappend header "#   $note"
}
lappend header \
    "#" \
    "# The reasons for every exception stand in [file tail $source_sdc]." \
    "# Units are ps and fF."

set channel [open $out_sdc w]
puts $channel [join $header \n]
puts -nonewline $channel $body
close $channel

puts "handoff_sdc: wrote $out_sdc"
puts [join $notes \n]
