# ============================================================================
# check_spares.tcl - spare cells of a layout against their list
# ============================================================================

proc fail {message} {
    puts "check_spares: FAIL $message"
    exit 1
}

foreach name {SPARE_CHECK_DB SPARE_CHECK_LIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name does not name a readable file"
    }
}

# Input level of each cell of a cluster
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings_spares.tcl]
} message]} {
    fail "spare settings: $message"
}
set levels [dict create tielo low tiehi high]
foreach {name function level} $spare_mix {
    dict set levels $name $level
}

# ============================================================================
# Reference list
# ============================================================================

set listed [dict create]
set channel [open $::env(SPARE_CHECK_LIST) r]
set header [gets $channel]
if {$header ne "instance\tcell\tcluster\tx_um\ty_um\torient"} {
    fail "$::env(SPARE_CHECK_LIST): unparsed header '$header'"
}
set number 1
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![regexp {^spare_([^_]+)_(\w+)$} [lindex $fields 0] -> cluster cell]
            || $cluster ne [lindex $fields 2] || ![dict exists $levels $cell]} {
        fail "$::env(SPARE_CHECK_LIST):$number: unparsed line '$line'"
    }
    dict set listed [lindex $fields 0] $fields
}
close $channel
if {![dict size $listed]} {
    fail "$::env(SPARE_CHECK_LIST): no spare listed"
}

# ============================================================================
# Used spares
# ============================================================================

# SPARE_CHECK_USED, if set, lists the spares that an ECO has taken into use,
# with the net of every pin
set used [dict create]
if {[info exists ::env(SPARE_CHECK_USED)] && $::env(SPARE_CHECK_USED) ne ""} {
    set used_list $::env(SPARE_CHECK_USED)
    if {![file readable $used_list]} {
        fail "SPARE_CHECK_USED does not name a readable file"
    }
    set channel [open $used_list r]
    if {[gets $channel header] < 0} {
        fail "$used_list: empty file"
    }
    if {$header ne "instance\tcell\tcluster\tfunction\tpins"} {
        fail "$used_list: unparsed header '$header'"
    }
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        lassign $fields name cell cluster function pin_field
        if {[llength $fields] != 5 || [string trim $function] eq ""} {
            fail "$used_list:$number: unparsed line '$line'"
        }
        if {![dict exists $listed $name]} {
            fail "$used_list:$number: $name is not in the reference list"
        }
        lassign [lrange [dict get $listed $name] 1 2] listed_cell listed_cluster
        if {$cell ne $listed_cell || $cluster ne $listed_cluster} {
            fail "$used_list:$number: $name is $cell in $cluster, listed $listed_cell in $listed_cluster"
        }
        if {[dict exists $used $name]} {
            fail "$used_list:$number: $name is listed twice"
        }
        set pins [dict create]
        foreach item [regexp -all -inline {\S+} $pin_field] {
            if {![regexp {^([^=]+)=(.+)$} $item -> pin net] || [dict exists $pins $pin]} {
                fail "$used_list:$number: unparsed pin '$item'"
            }
            dict set pins $pin $net
        }
        if {![dict size $pins]} {
            fail "$used_list:$number: no pin listed for $name"
        }
        dict set used $name $pins
    }
    close $channel
    if {![dict size $used]} {
        fail "$used_list: no used spare listed"
    }
}

# ============================================================================
# Layout
# ============================================================================

if {[catch {read_db $::env(SPARE_CHECK_DB)} message]} {
    fail "reading $::env(SPARE_CHECK_DB): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Row segments by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc on_site {inst} {
    set box [$inst getBBox]
    if {![dict exists $::rows [$box yMin]]} {
        return 0
    }
    foreach segment [dict get $::rows [$box yMin]] {
        lassign $segment low high orient site
        if {[$box xMin] >= $low && [$box xMax] <= $high && ([$box xMin] - $low) % $site == 0
                && [$inst getOrient] eq $orient} {
            return 1
        }
    }
    return 0
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# A list writer may or may not escape brackets in a net name
proc same_net {name listed} {
    expr {[string map {\\ {}} $name] eq [string map {\\ {}} $listed]}
}

# Pins other than the driver's that a net reaches, ports included
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# ============================================================================
# Spares
# ============================================================================

set misses 0
proc miss {detail} {
    puts "check_spares: MISS $detail"
    incr ::misses
}

set found    [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        dict set found [$inst getName] $inst
        dict set clusters $cluster 1
    }
}

foreach name [lsort [dict keys $listed]] {
    lassign [dict get $listed $name] name cell cluster x y orient
    if {![dict exists $found $name]} {
        miss "$name is missing"
        continue
    }
    set inst   [dict get $found $name]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master ne $cell} {
        miss "$name is $master, listed $cell"
    }
    if {[um [$box xMin]] ne $x || [um [$box yMin]] ne $y || [$inst getOrient] ne $orient} {
        miss "$name is at [um [$box xMin]] [um [$box yMin]] [$inst getOrient], listed $x $y $orient"
    } elseif {![on_site $inst]} {
        miss "$name is off the sites of its row"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }

    # A used spare has every pin on its listed net, no input on a tie net
    # and a loaded output
    if {[dict exists $used $name]} {
        set pins [dict get $used $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {![dict exists $pins $pin]} {
                miss "used $name pin $pin is not in the used list"
                continue
            }
            set wanted [dict get $pins $pin]
            dict unset pins $pin
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                miss "used $name pin $pin is unconnected, listed $wanted"
                continue
            }
            if {![same_net [$net getName] $wanted]} {
                miss "used $name pin $pin is on [$net getName], listed $wanted"
            }
            if {[$iterm isInputSignal]} {
                if {[regexp {^spare_[^_]+_tie_(low|high)$} [$net getName]]} {
                    miss "used $name pin $pin is left on tie net [$net getName]"
                }
            } elseif {![load_count $net]} {
                miss "used $name pin $pin drives [$net getName], which has no load"
            }
        }
        foreach pin [dict keys $pins] {
            miss "used $name has no pin $pin, which the used list names"
        }
        continue
    }

    # Inputs on the cluster's tie net of their level; only tie cells drive
    set tie    spare_${cluster}_tie_[dict get $levels [regsub {^spare_[^_]+_} $name {}]]
    set is_tie [string match TIE* $master]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            if {[net_name $iterm] ne $tie} {
                miss "$name pin $pin is on [net_name $iterm], not $tie"
            }
        } elseif {$is_tie} {
            if {[net_name $iterm] ne $tie} {
                miss "$name pin $pin drives [net_name $iterm], not $tie"
            }
        } elseif {[$iterm getNet] ne "NULL"} {
            miss "$name pin $pin drives [net_name $iterm]"
        }
    }
}

# Tie nets reach the cluster's spares alone
foreach cluster [lsort [dict keys $clusters]] {
    foreach level {low high} {
        set net [$block findNet spare_${cluster}_tie_$level]
        if {$net eq "NULL"} {
            miss "cluster $cluster has no net spare_${cluster}_tie_$level"
            continue
        }
        foreach iterm [$net getITerms] {
            set owner [[$iterm getInst] getName]
            if {![string match spare_${cluster}_* $owner]} {
                miss "[$net getName] reaches $owner pin [[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            miss "[$net getName] reaches port [$bterm getName]"
        }
    }
}

foreach name [lsort [dict keys $found]] {
    if {![dict exists $listed $name]} {
        miss "$name is not in the reference list"
    }
}

# ============================================================================
# Verdict
# ============================================================================

set count [dict size $listed]
puts [format "check_spares: %s, %d spares listed in %d clusters, %d found" \
    [file tail $::env(SPARE_CHECK_DB)] $count [llength [lsort -unique [lmap entry [dict values $listed] {lindex $entry 2}]]] \
    [dict size $found]]
if {$misses} {
    fail "$misses misses"
}
if {[dict size $used]} {
    puts [format "check_spares: PASS every listed spare in place, of its cell and fixed, %d used spares on their listed nets and loaded, the others tied and unloaded" \
        [dict size $used]]
} else {
    puts "check_spares: PASS every listed spare in place, of its cell, fixed, tied and unloaded"
}
exit 0
