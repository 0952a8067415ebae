# ============================================================================
# clock_network.tcl - clock net queries and edits of the tree stage
# ============================================================================

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Pin centre, or the cell centre where the pin has no shape
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# The pin by which a tree cell or gate takes the clock
proc clock_input {inst} {
    if {[is_clock_gate $inst]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# A buffer centred on (x, y) in database units, legalized later. Its net is
# named apart from it, since a SPEF reader takes a net named like an
# instance for that instance.
proc add_clock_buffer {name master_name x y input_net output_name} {
    global db block
    set master [$db findMaster $master_name]
    set inst   [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $output_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Nets of the tree below a net, through buffers and inverters, not gates
proc tree_nets_below {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [net_loads $current] {
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                continue
            }
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL" && $out ni $found} {
                lappend found $out
                lappend queue $out
            }
        }
    }
    return $found
}

# Buffers, inverters and gates of a clock, from its port's net down
proc clock_network_insts {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [net_loads $current] {
            set inst [$iterm getInst]
            if {$inst in $found || !([is_tree_cell $inst] || [is_clock_gate $inst])} {
                continue
            }
            if {$iterm ne [clock_input $inst]} {
                continue
            }
            lappend found $inst
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        }
    }
    return $found
}

# Nets among these that drive a register clock pin directly
proc leaf_nets {nets} {
    set leaves {}
    foreach net $nets {
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# ============================================================================
# Macro clock pins
# ============================================================================

proc is_macro_clock_pin {iterm} {
    set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
    expr {$port ne "" && [get_property $port is_clock]}
}

# Clock pins of the macros, found by their Liberty, taken off their nets
proc detach_macro_clock_pins {} {
    global block
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || ![is_macro_clock_pin $iterm]} {
                continue
            }
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

# Each macro gets a clock buffer of its own beside its clock pins, which
# hangs on the nearest tap if the pins came off the clock port's net, else
# on the nearest leaf net of the tree of their own net
proc attach_macro_clock_pins {detached port_net_name tap_nets buffer_master} {
    global block
    set by_macro [dict create]
    foreach pin $detached {
        lassign $pin inst_name mterm_name net_name
        dict lappend by_macro $inst_name [list $mterm_name $net_name]
    }
    set index 0
    dict for {inst_name pins} $by_macro {
        set inst   [$block findInst $inst_name]
        set iterms [lmap pin $pins {$inst findITerm [lindex $pin 0]}]
        set xs     [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
        set ys     [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
        set here   [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]

        set net_name [lindex $pins 0 1]
        if {$net_name eq $port_net_name} {
            set candidates $tap_nets
        } else {
            set candidates [leaf_nets [tree_nets_below [$block findNet $net_name]]]
        }
        set nearest ""
        foreach net $candidates {
            set gap [distance $here [pin_xy [net_driver $net]]]
            if {$nearest eq "" || $gap < $best} {
                set nearest $net
                set best    $gap
            }
        }
        if {$nearest eq ""} {
            error "clock: no net to hang the clock pins of $inst_name on"
        }

        set net [add_clock_buffer clock_macro_$index $buffer_master {*}$here $nearest clock_macro_${index}_out]
        foreach iterm $iterms {
            $iterm connect $net
        }
        incr index
    }
}

# ============================================================================
# Arrivals and balance
# ============================================================================

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The clock pin at the head of each branch below the taps, and the arrivals
# of the sinks behind it: a gate's, a free-register buffer's or a macro
# buffer's
proc clock_branches {clock_name} {
    set branches [dict create]
    foreach sink [clock_sinks $clock_name] {
        lassign $sink iterm arrival
        set driver [net_driver [$iterm getNet]]
        while {$driver ne ""} {
            set inst [$driver getInst]
            if {[is_clock_gate $inst] || [regexp {^clock_(free|macro)_} [$inst getName]]} {
                dict lappend branches [clock_input $inst] $arrival
                break
            }
            if {![is_tree_cell $inst]} {
                break
            }
            set driver [net_driver [[clock_input $inst] getNet]]
        }
    }
    return $branches
}

# Branches that end early get delay cells ahead of their head, one for each
# whole step of delay that they lack, so that none overtakes the aim. The
# latest register branch sets the aim, and macro branches aim earlier by the
# lead given. The delay cells come as pairs of master and step, the longest
# step first, and the remainder of one goes to the next.
proc branch_lacks {clock_name macro_lead} {
    set branches [dict create]
    set means    {}
    dict for {iterm values} [clock_branches $clock_name] {
        dict set branches $iterm [mean $values]
        if {![string match clock_macro_* [[$iterm getInst] getName]]} {
            lappend means [mean $values]
        }
    }
    set aim   [tcl::mathfunc::max {*}$means]
    set lacks [dict create]
    dict for {iterm arrival} $branches {
        set lack [expr {$aim - $arrival}]
        if {[string match clock_macro_* [[$iterm getInst] getName]]} {
            set lack [expr {$lack - $macro_lead}]
        }
        dict set lacks $iterm $lack
    }
    return $lacks
}

proc insert_delay_cells {iterm lack delay_cells limit} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    lassign [pin_xy $iterm] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set added 0
    foreach {master step} $delay_cells {
        set count [expr {min($limit - $added, int($lack / $step))}]
        for {set cell 0} {$cell < $count} {incr cell} {
            insert_buffer -buffer_cell $master -load_pins [list [sta::db_to_sta_pin $iterm]] \
                -location $location -buffer_name clock_delay -net_name clock_delay_out
        }
        set lack  [expr {$lack - $count * $step}]
        incr added $count
    }
    return $added
}

proc delay_early_branches {clock_name macro_lead delay_cells} {
    set added 0
    dict for {iterm lack} [branch_lacks $clock_name $macro_lead] {
        if {$lack > 0} {
            incr added [insert_delay_cells $iterm $lack $delay_cells 6]
        }
    }
    return $added
}

# A buffer whose every branch ends early gets the delay that all of them
# lack ahead of its own input, less one step of the first delay cell, so
# that its branches share one chain where each would have its own
proc delay_shared_branch {clock_name head macro_lead delay_cells} {
    set below [tree_nets_below [[$head getFirstOutput] getNet]]
    set least ""
    dict for {iterm lack} [branch_lacks $clock_name $macro_lead] {
        set driver [net_driver [$iterm getNet]]
        while {$driver ne "" && [$driver getNet] ni $below} {
            set inst [$driver getInst]
            if {![is_tree_cell $inst]} {
                set driver ""
                break
            }
            set driver [net_driver [[clock_input $inst] getNet]]
        }
        if {$driver eq "" && [$iterm getNet] ni $below} {
            continue
        }
        if {$least eq "" || $lack < $least} {
            set least $lack
        }
    }
    if {$least eq "" || $least <= [lindex $delay_cells 1]} {
        return 0
    }
    insert_delay_cells [clock_input $head] [expr {$least - [lindex $delay_cells 1]}] $delay_cells 1000
}
