# ============================================================================
# power_groups.tcl - routed power split by group from simulated activity
# ============================================================================

foreach name {POWER_DEF POWER_LEFS POWER_LIBS POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE
              POWER_MACRO_MW POWER_OUT POWER_THREADS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "power_groups: environment variable $name is not set"
    }
}
# A database before routing has no SPEF: POWER_SPEF=estimate takes the
# placement estimate with the layer values of POWER_RC instead
set estimated [expr {$::env(POWER_SPEF) eq "estimate"}]
set parasitics [expr {$estimated ? [list] : $::env(POWER_SPEF)}]
if {$estimated} {
    if {![info exists ::env(POWER_RC)] || [string trim $::env(POWER_RC)] eq ""} {
        error "power_groups: POWER_SPEF=estimate needs POWER_RC"
    }
    lappend parasitics $::env(POWER_RC)
}
foreach file [concat $::env(POWER_DEF) $::env(POWER_LEFS) $::env(POWER_LIBS) $parasitics \
                     $::env(POWER_SDC) $::env(POWER_SAIF)] {
    if {![file isfile $file] || ![file readable $file]} {
        error "power_groups: cannot read $file"
    }
}

set macro_mw [string trim $::env(POWER_MACRO_MW)]
if {[llength $macro_mw] == 0 || [llength $macro_mw] % 2 != 0} {
    error "power_groups: POWER_MACRO_MW must be master and mW pairs, not '$macro_mw'"
}
foreach {master value} $macro_mw {
    if {![string is double -strict $value] || $value < 0} {
        error "power_groups: POWER_MACRO_MW gives '$value' mW for $master"
    }
}

# Share of the pins that the activity file must reach
set least_annotated 0.95

set_thread_count $::env(POWER_THREADS)

# ============================================================================
# Design
# ============================================================================

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
if {$estimated} {
    source $::env(POWER_RC)
    estimate_parasitics -placement
} else {
    read_spef $::env(POWER_SPEF)
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ============================================================================
# Activity
# ============================================================================

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Pins on the ungated clock network take the clock's own activity, which
# is the one that the simulation gives them
set pins        0
set unannotated 0
set origins     [dict create]
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {saif clock}} {
            incr unannotated
        }
    }
}
if {$pins == 0} {
    error "power_groups: the design has no connected pins"
}
set annotated [expr {1.0 - double($unannotated) / $pins}]

# ============================================================================
# Clock trees
# ============================================================================

# The tree is traced from each clock port through buffers, inverters and
# clock gates, so that delay cells and repair buffers on a clock net count
# with the tree wherever the tools named them.
proc tree_cell_kind {master} {
    set name [$master getName]
    if {[string match ICG* $name]} {
        return gate
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        return repeater
    }
    return sink
}

proc trace_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "power_groups: no net on clock port $port"
    }
    set tree  [dict create]
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [tree_cell_kind [$inst getMaster]]
            if {$kind eq "sink" || [dict exists $tree [$inst getName]]} {
                continue
            }
            if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            dict set tree [$inst getName] [expr {$gated ? "behind" : "ahead"}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$gated || $kind eq "gate"}]]
                }
            }
        }
    }
    return $tree
}

set trees [dict create]
foreach port {clk ring_clk} {
    dict for {name place} [trace_tree $port] {
        dict set trees $name [list $port $place]
    }
}

# ============================================================================
# Groups
# ============================================================================

set groups {macros clk_tree_ahead clk_tree_behind ring_clk_tree registers combinational hold_buffers leakage}
foreach group $groups {
    dict set total_mw $group 0.0
    dict set count $group 0
}

set macro_masters [dict keys [dict create {*}$macro_mw]]
set macro_sta_mw 0.0
set internal_mw  0.0
set switching_mw 0.0
set instance_rows {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set master  [$db_inst getMaster]
    set name    [$db_inst getName]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set dynamic_mw [expr {($internal + $switching) * 1e3}]
    set internal_mw  [expr {$internal_mw + $internal * 1e3}]
    set switching_mw [expr {$switching_mw + $switching * 1e3}]
    set leakage_mw [expr {$leakage * 1e3}]

    if {[$master getName] in $macro_masters} {
        set group macros
        set macro_sta_mw [expr {$macro_sta_mw + $total * 1e3}]
    } elseif {[dict exists $trees $name]} {
        lassign [dict get $trees $name] port place
        set group [expr {$port eq "clk" ? "clk_tree_$place" : "ring_clk_tree"}]
    } elseif {[$master isSequential]} {
        set group registers
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set group hold_buffers
    } else {
        set group combinational
    }
    dict incr count $group
    lappend instance_rows [format "%s\t%s\t%s\t%.6g\t%.6g\t%.6g" $name [$master getName] $group \
                               [expr {$internal * 1e3}] [expr {$switching * 1e3}] $leakage_mw]
    dict set total_mw $group [expr {[dict get $total_mw $group] + $dynamic_mw}]
    dict set total_mw leakage [expr {[dict get $total_mw leakage] + $leakage_mw}]
}

# Macro power is the specification's figure for each instance, since the
# macro views carry no power of their own
set macro_spec_mw 0.0
foreach {master value} $macro_mw {
    set instances 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr instances
        }
    }
    if {$instances == 0} {
        error "power_groups: the layout has no instance of $master"
    }
    set macro_spec_mw [expr {$macro_spec_mw + $instances * $value}]
}
dict set total_mw macros [expr {[dict get $total_mw macros] + $macro_spec_mw}]

# The session's own total comes from the timer, apart from the sum by instance
set session_mw [expr {[lindex [sta::design_power $scene] 3] * 1e3 + $macro_spec_mw}]

# ============================================================================
# Report
# ============================================================================

set sum_mw 0.0
set lines {}
foreach group $groups {
    if {$group ne "leakage" && [dict get $count $group] == 0} {
        error "power_groups: group $group has no instance"
    }
    set value [dict get $total_mw $group]
    set sum_mw [expr {$sum_mw + $value}]
    lappend lines [format "%-18s %6d %9.3f" $group [dict get $count $group] $value]
}
if {abs($sum_mw - $session_mw) > 1e-6 * $session_mw} {
    error [format "power_groups: the groups add up to %.6f mW, the session to %.6f mW" $sum_mw $session_mw]
}

set out [open $::env(POWER_OUT) w]
puts $out [format "annotated          %6.2f %% of %d pins" [expr {100.0 * $annotated}] $pins]
dict for {origin number} $origins {
    puts $out [format "origin %-11s %6d pins" $origin $number]
}
puts $out [format "internal_mw        %9.3f" $internal_mw]
puts $out [format "switching_mw       %9.3f" $switching_mw]
puts $out [format "macro_views_mw     %9.3f" $macro_sta_mw]
puts $out [format "macro_spec_mw      %9.3f" $macro_spec_mw]
puts $out "group              cells       mW"
foreach line $lines {
    puts $out $line
}
puts $out [format "total              %6s %9.3f" "" $session_mw]
close $out

set table [open [file rootname $::env(POWER_OUT)]_instances.tsv w]
puts $table "instance\tmaster\tgroup\tinternal_mw\tswitching_mw\tleakage_mw"
puts $table [join $instance_rows \n]
close $table

if {$annotated < $least_annotated} {
    error [format "power_groups: the activity reaches %.2f%% of the pins, under %.0f%%" \
               [expr {100.0 * $annotated}] [expr {100.0 * $least_annotated}]]
}
puts "power_groups: [file tail $::env(POWER_OUT)] written, total [format %.3f $session_mw] mW"
