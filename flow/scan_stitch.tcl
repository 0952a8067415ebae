# ============================================================================
# scan_stitch.tcl - scan chains of grd_engine, stitched by location
# ============================================================================
# Sourced by place.tcl after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Clock of each scan flop
# ============================================================================

# Follows a clock net back to its port, through clock gates (their CLK pin)
# and buffers or inverters (their one input)
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } else {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [lindex $inputs 0]
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set domain_flops [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $chain_clocks} {
        lappend unclocked "[$inst getName] ($port)"
        continue
    }
    dict lappend domain_flops $port $inst
}
if {[llength $unclocked]} {
    foreach flop [lrange $unclocked 0 19] {
        puts "scan_stitch: flop on no chain clock: $flop"
    }
    error "scan_stitch: [llength $unclocked] scan flops are on no chain clock"
}

# ============================================================================
# First stages of synchronizers
# ============================================================================

# A synchronizer flop lies inside a wrapper instance whose name matches
# sync_patterns; the first stage is the one whose D no flop of the same
# wrapper drives.
proc sync_wrapper {name} {
    global sync_patterns
    set parts  [split [string map {\\ {}} $name] ./]
    set prefix {}
    foreach part [lrange $parts 0 end-1] {
        lappend prefix $part
        foreach pattern $sync_patterns {
            if {[string match $pattern $part]} {
                return [join $prefix .]
            }
        }
    }
    return ""
}

set first_stages [dict create]
dict for {port flops} $domain_flops {
    foreach inst $flops {
        set wrapper [sync_wrapper [$inst getName]]
        if {$wrapper eq ""} {
            continue
        }
        set inner 0
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [sync_wrapper [[$iterm getInst] getName]] eq $wrapper} {
                set inner 1
            }
        }
        if {!$inner} {
            dict set first_stages [$inst getName] $wrapper
        }
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# ============================================================================
# Order by location
# ============================================================================

# A chain runs from the north edge down the west half of its flops and back
# up the east half, in serpentine bands, so that both of its ends lie near
# the scan pins on the north edge.

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

proc serpentine {flops downwards} {
    global chain_band dbu
    set banded {}
    foreach inst $flops {
        set band [expr {int([flop_y $inst] / ($chain_band * $dbu))}]
        if {$downwards} {
            set band [expr {-$band}]
        }
        set x [flop_x $inst]
        if {$band % 2} {
            set x [expr {-$x}]
        }
        lappend banded [list $band $x $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {lindex $item 2}]
}

proc order_chain {flops} {
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops {list [flop_x $inst] $inst}]] {lindex $item 1}]
    set half [expr {[llength $by_x] / 2}]
    concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]
}

# Flops of a clock that carries several chains are cut into slices by x
set chains {}
foreach port [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all $chain_clocks $port]]
    set flops [dict get $domain_flops $port]
    set by_x  [lmap item [lsort -integer -index 0 [lmap inst $flops {list [flop_x $inst] $inst}]] {lindex $item 1}]
    set total [llength $by_x]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last  [expr {($slice + 1) * $total / $count - 1}]
        dict lappend chains $port [order_chain [lrange $by_x $first $last]]
    }
}

# ============================================================================
# Stitch
# ============================================================================

set buffer_master [$db findMaster $scan_out_buffer]
set chain_report  [open $build_dir/reports/scan_chains.txt w]
set slice_of      [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set port  [lindex $chain_clocks $index]
    dict incr slice_of $port
    set chain [lindex [dict get $chains $port] [expr {[dict get $slice_of $port] - 1}]]

    # No chain ends on a synchronizer's first stage: the last other flop
    # moves to the end.
    if {[dict exists $first_stages [[lindex $chain end] getName]]} {
        for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
            if {![dict exists $first_stages [[lindex $chain $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            error "scan_stitch: chain $index holds only synchronizer first stages"
        }
        set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
    }

    set scan_in_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set previous_net $scan_in_net
    set position 0
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set qn [$inst findITerm QN]
        set previous_net [$qn getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous_net
        }
        puts $chain_report "$index $position [$inst getName]"
        incr position
    }

    # scan_out is tied low in the RTL; the tie gives way to a buffer from
    # the chain's last flop.
    set scan_out_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
    foreach iterm [$scan_out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set loads 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    incr loads
                }
            }
            if {!$loads} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "${scan_out_port}${index}_buffer"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $scan_out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan_stitch: chain %d on %s, %d flops, from %s to %s" $index $port [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_report
