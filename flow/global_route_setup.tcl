# ============================================================================
# global_route_setup.tcl - macro pin access and global route settings
# ============================================================================
# Sourced after settings.tcl with the layout loaded.

# ============================================================================
# Macro pin access
# ============================================================================

# The macros' M4 pins lie 48 nm from the ends of their M4 supply rails. A via
# dropped from M5 onto such a pin reaches the rail with its enclosure, so M5
# is blocked over each pin column, beside the supply straps already there,
# and the pins are entered on M4 from the side.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set pin_reach [expr {int(0.1 * $dbu)}]
set m5        [[[ord::get_db] getTech] findLayer M5]
set m5_pitch  [$m5 getPitch]
set m5_space  [$m5 getSpacing]

set straps {}
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set spans [list [list [expr {[tcl::mathfunc::min {*}$xs] - $pin_reach}] [expr {[tcl::mathfunc::max {*}$xs] + $pin_reach}]]]
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy1 <= $y0 || $sy0 >= $y1} {
            continue
        }
        set sx0 [expr {$sx0 - $m5_space}]
        set sx1 [expr {$sx1 + $m5_space}]
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$sx1 <= $x0 || $sx0 >= $x1} {
                lappend cut $span
                continue
            }
            if {$sx0 > $x0} {
                lappend cut [list $x0 $sx0]
            }
            if {$sx1 < $x1} {
                lappend cut [list $sx1 $x1]
            }
        }
        set spans $cut
    }
    foreach span $spans {
        lassign $span x0 x1
        if {$x1 - $x0 >= $m5_pitch} {
            odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1
        }
    }
}

# ============================================================================
# Global route settings
# ============================================================================

set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Layer capacity kept back for the detailed router, most on the pin layers
set layer_adjustments {
    M2  0.45
    M3  0.35
    M4  0.25
    M5  0.20
    M6  0.20
    M7  0.20
}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
