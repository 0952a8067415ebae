# ============================================================================
# check_floorplan.tcl - placed grd_engine against its floorplan and scan targets
# ============================================================================
# Reads CHECK_DEF, the placed layout, and CHECK_START_DEF, the layout that
# enters placement; exits 1 on any miss.

# ============================================================================
# Targets
# ============================================================================

set target_utilization    0.52
set target_tolerance      0.005
set target_aspect         2.0
set aspect_tolerance      0.001
set target_top_layer      M7
set target_macros         {fakeregfile_128x64 16 fakeram7_64x28 2 fakeregfile_32x46 2}
set target_orients        {R0 MY}
set target_chain_clocks   {clk clk clk clk clk clk clk ring_clk}
set target_pins {
    west  {M4 M6} {sample_*}
    east  {M4 M6} {grid_*}
    south {M5 M7} {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}
    north {M5 M7} {scan_en scan_in* scan_out*}
}

# Least keep-out of rows around a macro, and least width free of other
# macros in front of its pins
set least_halo            0.5
set least_channel         2.0

# clk stands at the SW corner, the other south pins in the west quarter of
# that edge, and the sample pins in the middle half of the west edge
set clock_corner_reach    10.0
set south_share           0.25
set sample_span           {0.25 0.75}

# Release 3.0 takes a fixed die in the smaller slot, and its starting
# utilization follows from that die under a ceiling
set target_die            {}
set target_ceiling        {}
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ne ""} {
    if {$::env(CHECK_OUTLINE) ne "compact"} {
        error "check_floorplan: no targets for outline $::env(CHECK_OUTLINE)"
    }
    set target_die        {198.72 99.36}
    set target_ceiling    0.63
}

# ============================================================================
# Results
# ============================================================================

set misses 0
proc result {passed item detail} {
    global misses
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "MISS $item: $detail"
        incr misses
    }
}

foreach name {CHECK_DEF CHECK_START_DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "check_floorplan: $name is not set or not readable"
    }
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# ============================================================================
# Flow settings
# ============================================================================

set detail {}
if {$target_ceiling ne ""} {
    if {![info exists utilization_ceiling] || $utilization_ceiling > $target_ceiling} {
        lappend detail "utilization ceiling [expr {[info exists utilization_ceiling] ? $utilization_ceiling : {none}}]"
    }
} else {
    if {$core_utilization != $target_utilization} {
        lappend detail "core_utilization $core_utilization"
    }
    if {$utilization_tolerance > $target_tolerance} {
        lappend detail "utilization tolerance $utilization_tolerance"
    }
}
if {$die_aspect != $target_aspect} {
    lappend detail "die_aspect $die_aspect"
}
if {$top_layer ne $target_top_layer} {
    lappend detail "top_layer $top_layer"
}
foreach range [list $signal_layers $clock_layers] {
    if {[lindex [split $range -] end] ne $target_top_layer} {
        lappend detail "routing layers $range"
    }
}
if {$chain_clocks ne $target_chain_clocks} {
    lappend detail "chain clocks $chain_clocks"
}
if {[llength $pin_plan] != [llength $target_pins]} {
    lappend detail "pin plan of [expr {[llength $pin_plan] / 3}] edges"
} else {
    foreach {edge layers patterns} $pin_plan {target_edge target_layers target_patterns} $target_pins {
        if {$edge ne $target_edge || [list {*}$layers] ne [list {*}$target_layers]
                || [list {*}$patterns] ne [list {*}$target_patterns]} {
            lappend detail "pin plan $edge {$layers} {$patterns}"
        }
    }
}
if {$macro_halo < $least_halo} {
    lappend detail "macro halo $macro_halo"
}
result [expr {![llength $detail]}] settings \
    [expr {[llength $detail] ? [join $detail {, }] : "utilization, aspect, layers, chains, pin plan and halo as targeted"}]

# ============================================================================
# Layout
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc box_um {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

# ============================================================================
# Outline
# ============================================================================

set aspect [expr {$die_w / $die_h}]
set die_held 1
if {$target_die ne ""} {
    lassign $target_die target_w target_h
    set die_held [expr {abs($die_w - $target_w) < 0.001 && abs($die_h - $target_h) < 0.001}]
}
result [expr {$die_held && abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] outline \
    [format "die %.3f x %.3f um%s, width over height %.4f" $die_w $die_h \
        [expr {$target_die ne "" ? " (fixed at [join $target_die { x }] um)" : ""}] $aspect]

# ============================================================================
# Starting utilization
# ============================================================================

# Cell area of the netlist that enters placement (scan flops and taps in
# it) and the macros, over the core
proc master_area {name} {
    global db dbu
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "check_floorplan: no LEF for $name"
    }
    expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}
}

set start [open $::env(CHECK_START_DEF) r]
set in_components 0
set start_area 0.0
set start_plain_flops 0
set start_die {}
while {[gets $start line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set start_die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        set start_area [expr {$start_area + [master_area $master]}]
        if {[string match DFF* $master]} {
            incr start_plain_flops
        }
    }
}
close $start
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {$start_area / $core_area}]
set same_die [expr {$start_die eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]
if {$target_ceiling ne ""} {
    result [expr {$same_die && !$start_plain_flops && $start_utilization <= $target_ceiling}] utilization \
        [format "starting %.2f%% (at most %.0f%%), %d flops not yet scan, same die: %s" \
            [expr {100 * $start_utilization}] [expr {100 * $target_ceiling}] \
            $start_plain_flops [expr {$same_die ? "yes" : "no"}]]
} else {
    result [expr {$same_die && !$start_plain_flops
            && abs($start_utilization - $target_utilization) <= $target_tolerance}] utilization \
        [format "starting %.2f%% (target %.0f%% +- %.1f), %d flops not yet scan, same die: %s" \
            [expr {100 * $start_utilization}] [expr {100 * $target_utilization}] [expr {100 * $target_tolerance}] \
            $start_plain_flops [expr {$same_die ? "yes" : "no"}]]
}

# ============================================================================
# Macros, halos and keep-outs
# ============================================================================

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

set detail {}
foreach {master count} $target_macros {
    set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
    if {$found != $count} {
        lappend detail "$found of $count $master"
    }
}
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set boxes [dict create]
foreach inst $macros {
    set name [$inst getName]
    set box  [box_um [$inst getBBox]]
    dict set boxes $name $box
    if {[$inst getOrient] ni $target_orients} {
        lappend detail "$name in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend detail "$name [$inst getPlacementStatus]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend detail "$name off the manufacturing grid"
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend detail "$name outside the core"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] < [$b getName] && [overlaps [dict get $boxes [$a getName]] [dict get $boxes [$b getName]]]} {
            lappend detail "[$a getName] overlaps [$b getName]"
        }
    }
}

# Pins face a channel: no other macro within least_channel of the pin edge
foreach inst $macros {
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / (2 * $dbu)}]
        }
    }
    lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    if {$mean < ($x0 + $x1) / 2} {
        set front [list [expr {$x0 - $least_channel}] $y0 $x0 $y1]
    } else {
        set front [list $x1 $y0 [expr {$x1 + $least_channel}] $y1]
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [dict get $boxes [$other getName]]]} {
            lappend detail "[$inst getName] has its pins against [$other getName]"
        }
    }
}
result [expr {![llength $detail]}] macros \
    [expr {[llength $detail] ? [join [lrange $detail 0 9] {, }] : "[llength $macros] macros in R0 or MY, on grid, apart, pins facing channels"}]

set intruders {}
set halo [expr {$macro_halo - 0.001}]
foreach inst $macros {
    lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach cell $cells {
        if {[$cell isPlaced] && [overlaps $keepout [box_um [$cell getBBox]]]} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
result [expr {![llength $intruders]}] keepout \
    [expr {[llength $intruders] ? "[llength $intruders] cells: [join [lrange $intruders 0 4] {, }]" \
        : "no cell within $macro_halo um of a macro"}]

# ============================================================================
# Pins
# ============================================================================

proc planned_edge {name} {
    global target_pins
    foreach {edge layers patterns} $target_pins {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $edge $layers]
            }
        }
    }
    return {}
}

set detail {}
set sample_y {}
set south_x  {}
set clock_box {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set plan [planned_edge $name]
    if {![llength $plan]} {
        lappend detail "$name has no planned edge"
        continue
    }
    lassign $plan edge layers
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend detail "$name has no pin"
        continue
    }
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend detail "$name not placed"
        }
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            set sides {}
            if {$x0 <= $die_x0} { lappend sides west }
            if {$x1 >= $die_x1} { lappend sides east }
            if {$y0 <= $die_y0} { lappend sides south }
            if {$y1 >= $die_y1} { lappend sides north }
            if {$edge ni $sides} {
                lappend detail "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], planned $edge"
            }
            if {$layer ni $layers} {
                lappend detail "$name on $layer, planned [join $layers { or }]"
            }
            if {[string match sample_* $name]} {
                lappend sample_y [expr {($y0 + $y1) / 2}]
            }
            if {$edge eq "south"} {
                lappend south_x [expr {($x0 + $x1) / 2}]
            }
            if {$name eq "clk"} {
                set clock_box [list $x0 $y0 $x1 $y1]
            }
        }
    }
}
if {![llength $clock_box]} {
    lappend detail "clk has no pin"
} elseif {[lindex $clock_box 0] - $die_x0 > $clock_corner_reach} {
    lappend detail [format "clk %.2f um from the SW corner" [expr {[lindex $clock_box 0] - $die_x0}]]
}
foreach y $sample_y {
    if {$y < $die_y0 + [lindex $sample_span 0] * $die_h || $y > $die_y0 + [lindex $sample_span 1] * $die_h} {
        lappend detail [format "sample pin at y %.2f outside the middle of the west edge" $y]
    }
}
foreach x $south_x {
    if {$x > $die_x0 + $south_share * $die_w} {
        lappend detail [format "south pin at x %.2f outside the west quarter" $x]
    }
}
result [expr {![llength $detail]}] pins \
    [expr {[llength $detail] ? [join [lrange $detail 0 9] {, }] : "every port on its planned edge and layers"}]

# ============================================================================
# Scan chains
# ============================================================================

proc is_repeater {inst} {
    string match {[BI][UN][FV]*} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters
proc scan_loads {net} {
    global scan_out_port
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string first "$scan_out_port\[" [$bterm getName]] == 0} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend nets [output_net $inst]
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

# Port that drives a net through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[$driver findITerm CLK] ne "NULL" && ![is_scan_flop $driver]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

# Synchronizer first stages, as the flow finds them by wrapper name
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

proc first_stage {inst} {
    set wrapper [sync_wrapper [$inst getName]]
    if {$wrapper eq ""} {
        return 0
    }
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [sync_wrapper [[$iterm getInst] getName]] eq $wrapper} {
            return 0
        }
    }
    return 1
}

set detail  {}
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < [llength $target_chain_clocks]} {incr index} {
    set clock [lindex $target_chain_clocks $index]
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$block findBTerm "$scan_out_port\[$index\]"] eq "NULL"} {
        lappend detail "chain $index has no scan ports"
        continue
    }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set tail {}
    while {1} {
        if {[llength $loads] != 1} {
            lappend detail "chain $index forks or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "$scan_out_port\[$index\]"} {
                lappend detail "chain $index ends on $target"
            } elseif {$tail ne "" && [first_stage $tail]} {
                lappend detail "chain $index ends on synchronizer first stage [$tail getName]"
            }
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            lappend detail "chain $index meets [$target getName] again"
            break
        }
        dict set on_chain [$target getName] $index
        incr length
        set flop_clock [source_port [[$target findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
            lappend detail "chain $index ($clock) holds [$target getName] on [expr {$flop_clock eq {} ? {no port} : $flop_clock}]"
        }
        if {[source_port [[$target findITerm SE] getNet]] ne $scan_enable} {
            lappend detail "[$target getName] has SE off $scan_enable"
        }
        set tail  $target
        set loads [scan_loads [[$target findITerm QN] getNet]]
    }
    lappend lengths $length
}

# Unused spare flops carry no function and stay off the chains
source [file join [file dirname [file normalize [info script]]] spare_rule.tcl]

set plain 0
set off_chain 0
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set flop [expr {[string match DFF* $master] || [is_scan_flop $inst]}]
    if {$flop && ![dict exists $on_chain [$inst getName]] && [unused_spare $inst]} {
        incr spare_flops
    } elseif {[string match DFF* $master]} {
        incr plain
    } elseif {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
}
set spare_note [expr {$spare_flops ? " but $spare_flops unused spares" : ""}]
if {$plain} {
    lappend detail "$plain flops without scan"
}
if {$off_chain} {
    lappend detail "$off_chain scan flops on no chain"
}
result [expr {![llength $detail]}] chains \
    [expr {[llength $detail] ? [join [lrange $detail 0 9] {, }] \
        : "[llength $lengths] chains of [join $lengths { }] flops, each in one clock, every flop on one$spare_note"}]

# ============================================================================
# Routing layers
# ============================================================================

set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$layer getName]
    }
}
set above_cuts {}
set seen_top 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $target_top_layer} {
        set seen_top 1
    } elseif {$seen_top && [$layer getType] eq "CUT"} {
        lappend above_cuts [$layer getName]
    }
}

# Any shape of the layout on such a layer, in the DEF as written
set used {}
if {[llength $above] || [llength $above_cuts]} {
    set pattern "\\m([join [concat $above $above_cuts] |])\\M"
    set layout [open $::env(CHECK_DEF) r]
    set section ""
    while {[gets $layout line] >= 0} {
        if {[regexp {^(PINS|SPECIALNETS|NETS|VIAS)\s} $line -> section]} {
            continue
        }
        if {[regexp {^END } $line]} {
            set section ""
        }
        if {$section ne "" && [regexp $pattern $line -> name]} {
            lappend used "$name in $section"
        }
    }
    close $layout
}
result [expr {![llength $above] && ![llength $above_cuts]}] layers \
    [expr {[llength $above] ? "technology still has [join [concat $above $above_cuts] {, }]" \
        : "technology ends at $target_top_layer"}]
result [expr {![llength $used]}] shapes \
    [expr {[llength $used] ? [join [lsort -unique $used] {, }] : "no shape above $target_top_layer"}]

# The block's supply pins are M7 straps that reach the north and south edges
set detail {}
foreach net_name [list $power_net $ground_net] {
    set reach {}
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $target_top_layer} {
                    lassign [box_um $box] x0 y0 x1 y1
                    if {$y0 <= $die_y0} { lappend reach south }
                    if {$y1 >= $die_y1} { lappend reach north }
                }
            }
        }
    }
    foreach edge {north south} {
        if {$edge ni $reach} {
            lappend detail "$net_name has no $target_top_layer pin on the $edge edge"
        }
    }
}
result [expr {![llength $detail]}] supply \
    [expr {[llength $detail] ? [join $detail {, }] : "$power_net and $ground_net pins on $target_top_layer at both edges"}]

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
