# ============================================================================
# rail_ends.tcl - via stacks at the cut ends of follow-pin rails
# ============================================================================
# Sourced by power_grid.tcl after the grid is built, where the settings give
# rail_end_reach, rail_end_clearance and rail_end_macro_gap.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set reach     [expr {round($rail_end_reach * $dbu)}]
set clearance [expr {round($rail_end_clearance * $dbu)}]
set macro_gap [expr {round($rail_end_macro_gap * $dbu)}]
set halo      [expr {round($macro_halo * $dbu)}]
set end_slack [expr {$halo + 2 * $dbu}]

# ============================================================================
# Grid shapes
# ============================================================================

# Follow-pin rails on M2 by net and height, merged into segments
proc rail_segments {} {
    global block power_net ground_net
    set rails [dict create]
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend rails $net_name,$y [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set segments [dict create]
    dict for {key pieces} $rails {
        set merged {}
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece x0 x1
            if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        dict set segments $key $merged
    }
    return $segments
}
set segments [rail_segments]

# Straps on M5 and M6, and the vias at each point by the lower layer of each
set m5_shapes {}
set m6_straps [dict create]
set vias_at   [dict create]
set via_use   [dict create]
set swire_of  [dict create]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
        error "rail_ends: $net_name has no special wiring"
    }
    dict set swire_of $net_name $swire
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                lassign [$box getViaXY] x y
                set lower [[$via getBottomLayer] getName]
                dict set vias_at $net_name $x,$y $lower [$via getName]
                dict incr via_use $lower,[$via getName]
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq "M5"} {
                lappend m5_shapes [concat $net_name $shape]
            } elseif {$layer eq "M6"} {
                dict lappend m6_straps $net_name $shape
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend m5_shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# The stack of the open grid: the via most used on each lower layer
proc most_used {lower} {
    global via_use block
    set best ""
    dict for {key count} $via_use {
        lassign [split $key ,] layer name
        if {$layer eq $lower && ($best eq "" || $count > $best_count)} {
            set best       $name
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "rail_ends: the grid has no via from $lower"
    }
    return [$block findVia $best]
}
set stack_vias [dict create]
foreach lower {M2 M3 M4} {
    dict set stack_vias $lower [most_used $lower]
}
set strap_via [most_used M5]

# Half extents of a via's shape on one layer
proc via_half {via layer} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
        }
    }
    error "rail_ends: via [$via getName] has no $layer shape"
}
set pad_half   [lindex [via_half [dict get $stack_vias M2] M2] 0]
set stack_half 0
foreach {lower layer} {M2 M2 M2 M3 M3 M4 M4 M4 M4 M5} {
    set stack_half [expr {max($stack_half, [lindex [via_half [dict get $stack_vias $lower] $layer] 0])}]
}
set vias_replaced 0
set m3_patch   [list 0 0]
foreach lower {M2 M3} {
    lassign [via_half [dict get $stack_vias $lower] M3] half_x half_y
    set m3_patch [list [expr {max([lindex $m3_patch 0], $half_x)}] [expr {max([lindex $m3_patch 1], $half_y)}]]
}
set strap_half [expr {round([lindex [dict get $strap_plan M5] 0] * $dbu / 2)}]
set rail_half  [expr {round($rail_width * $dbu / 2)}]
set stack_top  [lindex [via_half [dict get $stack_vias M4] M5] 1]
set m6_top     [lindex [via_half $strap_via M5] 1]

proc has_stack {net_name x y} {
    global vias_at
    if {![dict exists $vias_at $net_name $x,$y]} {
        return 0
    }
    set found [dict get $vias_at $net_name $x,$y]
    expr {[dict exists $found M2] && [dict exists $found M3] && [dict exists $found M4]}
}

proc stacks_on {net_name y x0 x1} {
    global vias_at
    set found {}
    if {![dict exists $vias_at $net_name]} {
        return $found
    }
    dict for {point lowers} [dict get $vias_at $net_name] {
        lassign [split $point ,] x py
        if {$py == $y && $x >= $x0 && $x <= $x1 && [has_stack $net_name $x $y]} {
            lappend found $x
        }
    }
    return $found
}

# ============================================================================
# Cut ends
# ============================================================================

# The macro edge beside a rail end, or the core edge
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc macro_edge {x y side} {
    global macros halo end_slack
    set best ""
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {$y < $y0 - $halo || $y > $y1 + $halo} {
            continue
        }
        set gap [expr {$side eq "west" ? $x - $x1 : $x0 - $x}]
        if {$gap > 0 && $gap <= $end_slack && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $name $gap [expr {$side eq "west" ? $x1 : $x0}]]
        }
    }
    return $best
}

proc cut_ends {} {
    global segments core
    set ends {}
    dict for {key pieces} $segments {
        lassign [split $key ,] net_name y
        foreach piece $pieces {
            lassign $piece x0 x1
            foreach side {west east} x [list $x0 $x1] core_x [list [$core xMin] [$core xMax]] {
                if {$x == $core_x} {
                    continue
                }
                set macro [macro_edge $x $y $side]
                if {$macro eq ""} {
                    error "rail_ends: the $net_name rail at y $y ends at x $x beside no macro and off the core edge"
                }
                lappend ends [list $net_name $y $side $x $x0 $x1 {*}$macro]
            }
        }
    }
    return $ends
}

proc end_distance {end} {
    lassign $end net_name y side x x0 x1
    set best ""
    foreach stack [stacks_on $net_name $y $x0 $x1] {
        set distance [expr {abs($stack - $x)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# ============================================================================
# Edits
# ============================================================================

proc add_via {net_name via x y} {
    global swire_of vias_at
    set lower [[$via getBottomLayer] getName]
    if {[dict exists $vias_at $net_name $x,$y $lower]} {
        return 0
    }
    odb::dbSBox_create [dict get $swire_of $net_name] $via $x $y STRIPE
    dict set vias_at $net_name $x,$y $lower [$via getName]
    return 1
}

# The grid's own vias on the rail whose pads the new stack would overlap
# (a part stack where a strap passes close to a macro) give way to it, and a
# new stack gets the M3 patch that the grid gives its own, since the two
# vias' M3 pads alone form a cross that breaks the rectangle-only rule
proc add_stack {net_name x y} {
    global stack_vias vias_at pad_half m3_patch swire_of
    if {[has_stack $net_name $x $y]} {
        return 0
    }
    set removed 0
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] px py
            set lower [[$via getBottomLayer] getName]
            if {$py == $y && $px != $x && abs($px - $x) < 2 * $pad_half && $lower in {M2 M3 M4}} {
                dict unset vias_at $net_name $px,$py
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    if {$removed} {
        incr ::vias_replaced $removed
    }
    set added 0
    foreach lower {M2 M3 M4} {
        incr added [add_via $net_name [dict get $stack_vias $lower] $x $y]
    }
    lassign $m3_patch half_x half_y
    add_box $net_name M3 [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}] DRCFILL
    return [expr {$added > 0}]
}

proc add_box {net_name layer x0 y0 x1 y1 type} {
    global swire_of tech
    odb::dbSBox_create [dict get $swire_of $net_name] [$tech findLayer $layer] $x0 $y0 $x1 $y1 $type
}

# True if an M5 shape from x0 to x1 and y0 to y1 keeps the clearance from
# every other M5 shape, the one given left out
proc m5_clear {x0 y0 x1 y1 {except ""}} {
    global m5_shapes clearance
    foreach shape $m5_shapes {
        if {$shape eq $except} {
            continue
        }
        lassign $shape owner sx0 sy0 sx1 sy1
        if {$sy0 >= $y1 + $clearance || $sy1 <= $y0 - $clearance} {
            continue
        }
        if {$sx0 < $x1 + $clearance && $sx1 > $x0 - $clearance} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Lengthened rails
# ============================================================================

# Where an M5 strap of the net crosses within reach of the end, the rail is
# lengthened to take the stack's M2 pad and the strap is run down or up to
# the rail where it stops short. The stack stays macro_gap off the macro.
set before     [cut_ends]
set open_ends  {}
set at_straps  0
set lengthened 0
set stacks_added 0
set strap_runs [dict create]
foreach end $before {
    set distance [end_distance $end]
    if {$distance ne "" && $distance <= $reach} {
        continue
    }
    lassign $end net_name y side x x0 x1 macro gap edge
    set chosen ""
    foreach shape $m5_shapes {
        lassign $shape owner sx0 sy0 sx1 sy1
        if {$owner ne $net_name || $sx1 - $sx0 != 2 * $strap_half} {
            continue
        }
        set centre [expr {($sx0 + $sx1) / 2}]
        if {abs($centre - $x) > $reach} {
            continue
        }
        if {$side eq "west" ? $centre - $stack_half - $edge < $macro_gap : $edge - $centre - $stack_half < $macro_gap} {
            continue
        }
        if {$chosen eq "" || abs($centre - $x) < abs([lindex $chosen 0] - $x)} {
            set chosen [list $centre $shape]
        }
    }
    if {$chosen eq ""} {
        lappend open_ends $end
        continue
    }
    lassign $chosen centre shape
    if {$side eq "west" && $centre - $pad_half < $x0} {
        add_box $net_name M2 [expr {$centre - $pad_half}] [expr {$y - $rail_half}] $x0 [expr {$y + $rail_half}] FOLLOWPIN
        incr lengthened
    } elseif {$side eq "east" && $centre + $pad_half > $x1} {
        add_box $net_name M2 $x1 [expr {$y - $rail_half}] [expr {$centre + $pad_half}] [expr {$y + $rail_half}] FOLLOWPIN
        incr lengthened
    }
    lassign $shape owner sx0 sy0 sx1 sy1
    if {$y - $stack_top < $sy0 || $y + $stack_top > $sy1} {
        dict lappend strap_runs $shape [expr {$y - $stack_top}] [expr {$y + $stack_top}]
    }
    incr stacks_added [add_stack $net_name $centre $y]
    incr at_straps
}

# A strap that stops short of a rail is run on to it
dict for {shape span} $strap_runs {
    lassign $shape owner sx0 sy0 sx1 sy1
    set low  [tcl::mathfunc::min $sy0 {*}$span]
    set high [tcl::mathfunc::max $sy1 {*}$span]
    if {![m5_clear $sx0 $low $sx1 $high $shape]} {
        error "rail_ends: the $owner M5 strap at x $sx0 cannot run from $low to $high"
    }
    add_box $owner M5 $sx0 $low $sx1 $high STRIPE
    lappend m5_shapes [list $owner $sx0 $low $sx1 $high]
}

# ============================================================================
# Short straps
# ============================================================================

# The other ends take a short M5 strap, one for the rails of a net that one
# macro edge cuts, run on to the nearest M6 strap of its net where none
# crosses it. It goes just inside the channel edge where it clears the other
# straps, else into the halo with the rails lengthened to it.
set groups [dict create]
foreach end $open_ends {
    lassign $end net_name y side x x0 x1 macro gap edge
    dict lappend groups [list $net_name $side $macro] $end
}

# Centres to try, those that need no longer rail first
proc strap_centres {side xs edge} {
    global pad_half reach macro_gap stack_half
    set inward [expr {$side eq "west" ? 1 : -1}]
    set nearest [expr {$side eq "west" ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
    set farthest [expr {$side eq "west" ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::max {*}$xs]}]
    set inner [expr {$farthest + $inward * $reach}]
    set outer [expr {$edge + $inward * ($macro_gap + $stack_half)}]
    if {$inward * ($outer - ($nearest - $inward * $reach)) < 0} {
        set outer [expr {$nearest - $inward * $reach}]
    }
    set centres {}
    for {set centre [expr {$nearest + $inward * $pad_half}]} {$inward * ($inner - $centre) >= 0} {incr centre [expr {2 * $inward}]} {
        lappend centres $centre
    }
    for {set centre [expr {$nearest + $inward * ($pad_half - 2)}]} {$inward * ($centre - $outer) >= 0} {incr centre [expr {-2 * $inward}]} {
        lappend centres $centre
    }
    return $centres
}

set short_straps 0
dict for {key ends} $groups {
    lassign $key net_name side macro
    set xs   [lmap end $ends {lindex $end 3}]
    set ys   [lmap end $ends {lindex $end 1}]
    set edge [lindex $ends 0 8]
    set low  [expr {[tcl::mathfunc::min {*}$ys] - $stack_top}]
    set high [expr {[tcl::mathfunc::max {*}$ys] + $stack_top}]

    set placed ""
    foreach centre [strap_centres $side $xs $edge] {
        set sx0 [expr {$centre - $strap_half}]
        set sx1 [expr {$centre + $strap_half}]
        set crossings {}
        set nearest   ""
        foreach m6 [dict get $m6_straps $net_name] {
            lassign $m6 mx0 my0 mx1 my1
            if {$mx0 > $sx0 || $mx1 < $sx1} {
                continue
            }
            set my [expr {($my0 + $my1) / 2}]
            if {$my - $m6_top >= $low && $my + $m6_top <= $high} {
                lappend crossings $my
            } else {
                set beyond [expr {$my < $low ? $low - $my : $my - $high}]
                if {$nearest eq "" || $beyond < [lindex $nearest 1]} {
                    set nearest [list $my $beyond]
                }
            }
        }
        set strap_low  $low
        set strap_high $high
        if {![llength $crossings]} {
            if {$nearest eq ""} {
                continue
            }
            set my [lindex $nearest 0]
            lappend crossings $my
            set strap_low  [expr {min($low, $my - $m6_top)}]
            set strap_high [expr {max($high, $my + $m6_top)}]
        }
        if {[m5_clear $sx0 $strap_low $sx1 $strap_high]} {
            set placed [list $centre $strap_low $strap_high $crossings]
            break
        }
    }
    if {$placed eq ""} {
        error "rail_ends: no room for a $net_name M5 strap within $rail_end_reach um of the $side rail ends beside $macro"
    }

    lassign $placed centre strap_low strap_high crossings
    set sx0 [expr {$centre - $strap_half}]
    set sx1 [expr {$centre + $strap_half}]
    add_box $net_name M5 $sx0 $strap_low $sx1 $strap_high STRIPE
    lappend m5_shapes [list $net_name $sx0 $strap_low $sx1 $strap_high]
    foreach my $crossings {
        add_via $net_name $strap_via $centre $my
    }
    foreach end $ends {
        lassign $end net_name y side x x0 x1
        if {$side eq "west" && $centre - $pad_half < $x} {
            add_box $net_name M2 [expr {$centre - $pad_half}] [expr {$y - $rail_half}] $x [expr {$y + $rail_half}] FOLLOWPIN
            incr lengthened
        } elseif {$side eq "east" && $centre + $pad_half > $x} {
            add_box $net_name M2 $x [expr {$y - $rail_half}] [expr {$centre + $pad_half}] [expr {$y + $rail_half}] FOLLOWPIN
            incr lengthened
        }
    }

    # Every rail of the net that the strap crosses takes a stack
    set segments [rail_segments]
    dict for {rail_key pieces} $segments {
        lassign [split $rail_key ,] rail_net y
        if {$rail_net ne $net_name || $y - $stack_top < $strap_low || $y + $stack_top > $strap_high} {
            continue
        }
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$x0 <= $centre - $pad_half && $x1 >= $centre + $pad_half} {
                incr stacks_added [add_stack $net_name $centre $y]
            }
        }
    }
    incr short_straps
}

# ============================================================================
# Result
# ============================================================================

# The rails as they now stand, read back from the database
set segments [rail_segments]
set after    [cut_ends]
set farthest 0
set far_ends 0
foreach end $after {
    set distance [end_distance $end]
    if {$distance eq ""} {
        set distance [expr {[lindex $end 5] - [lindex $end 4]}]
    }
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach} {
        incr far_ends
    }
}
puts [format "rail_ends: %d cut rail ends, %d given a stack on a strap that crosses near them, %d on %d short straps" \
    [llength $after] $at_straps [llength $open_ends] $short_straps]
puts [format "rail_ends: %d stacks added, %d rails lengthened, %d overlapped grid vias replaced" \
    $stacks_added $lengthened $vias_replaced]
puts [format "rail_ends: farthest cut end %.3f um from a stack, %d over %.3f um" \
    [expr {double($farthest) / $dbu}] $far_ends $rail_end_reach]
if {$far_ends} {
    foreach end $after {
        set distance [end_distance $end]
        if {$distance eq "" || $distance > $reach} {
            lassign $end net_name y side x x0 x1
            set near {}
            dict for {point lowers} [dict get $vias_at $net_name] {
                lassign [split $point ,] px py
                if {$py == $y && abs($px - $x) < 1500} {
                    lappend near "$px:[join [dict keys $lowers] /]"
                }
            }
            puts "rail_ends: far end $net_name y $y $side x $x segment $x0 $x1 vias $near"
        }
    }
    error "rail_ends: $far_ends cut rail ends farther than $rail_end_reach um from a stack"
}
