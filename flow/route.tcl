# ============================================================================
# route.tcl - global and detailed routing of grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
read_repair_corners
set_dont_use $dont_use_cells
set_thread_count $thread_count

set backend_dir $::env(BACKEND_BUILD)
set report_dir  $backend_dir/reports
file mkdir $report_dir

read_db $backend_dir/cts.odb
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
source $rc_script

source $flow_dir/timing_report.tcl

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
# Global route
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

# Without -allow_congestion the router stops with an error on any overflow
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route $report_dir/global_route_timing.rpt

# ============================================================================
# Repair on global routes
# ============================================================================

# Hold keeps 10 ps in hand, because the extracted wires took about 3 ps off
# the hold slack that the global routes showed
set setup_margin 15
set hold_margin  10
set hold_buffers [get_lib_cells {*/HB*_ASAP7_75t_L}]

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
report_stage_timing global_route_repaired $report_dir/global_route_repaired_timing.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so there is nothing to repair; the check records that
check_antennas -report_file $report_dir/route_antennas.rpt

# Written before extraction, which drops the router's patches
global_connect
write_db  $backend_dir/route.odb
write_def $backend_dir/route.def

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The timer takes the extracted values by way of a SPEF file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/route.spef
read_spef  $report_dir/route.spef
report_stage_timing route $report_dir/route_timing.rpt
