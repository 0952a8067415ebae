# ============================================================================
# trial_ir.tcl - trial static IR drop fed at the M7 strap ends
# ============================================================================

foreach name {IR_DEF IR_LEFS IR_LIBS IR_SDC IR_RC IR_MACRO_MW IR_POWER_MW IR_VOLTS IR_OUT IR_THREADS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "trial_ir: environment variable $name is not set"
    }
}
foreach file [concat $::env(IR_DEF) $::env(IR_LEFS) $::env(IR_LIBS) $::env(IR_SDC) $::env(IR_RC)] {
    if {![file isfile $file] || ![file readable $file]} {
        error "trial_ir: cannot read $file"
    }
}

set power_mw $::env(IR_POWER_MW)
set volts    $::env(IR_VOLTS)
set threads  $::env(IR_THREADS)
set out_path $::env(IR_OUT)
if {![string is double -strict $power_mw] || $power_mw <= 0} {
    error "trial_ir: IR_POWER_MW must be a positive number of mW, not '$power_mw'"
}
if {![string is double -strict $volts] || $volts <= 0} {
    error "trial_ir: IR_VOLTS must be a positive voltage, not '$volts'"
}
if {![string is integer -strict $threads] || $threads < 1} {
    error "trial_ir: IR_THREADS must be a positive integer, not '$threads'"
}
if {![file isdirectory [file dirname $out_path]] || ![file writable [file dirname $out_path]]} {
    error "trial_ir: cannot write into [file dirname $out_path]"
}

# Macro power is either "liberty" or master and mW pairs
set macro_mw [string trim $::env(IR_MACRO_MW)]
if {$macro_mw ne "liberty"} {
    if {[llength $macro_mw] % 2 != 0} {
        error "trial_ir: IR_MACRO_MW must be 'liberty' or master and mW pairs, not '$macro_mw'"
    }
    foreach {master value} $macro_mw {
        if {![string is double -strict $value] || $value < 0} {
            error "trial_ir: IR_MACRO_MW gives '$value' mW for $master"
        }
    }
}

set report_lines {}
proc note {line} {
    lappend ::report_lines $line
    puts "trial_ir: $line"
}

set_thread_count $threads

# ============================================================================
# Design
# ============================================================================

foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

# ============================================================================
# Layer resistance
# ============================================================================

set grid_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}

set lef_missing {}
foreach name $grid_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "trial_ir: the tech LEF has no layer $name"
    }
    if {[$layer getResistance] <= 0} {
        lappend lef_missing $name
    }
}

# The kit's tech LEF carries no resistance at all. The solver takes the
# per-layer values of set_layer_rc ahead of the LEF's, so the RC script
# decides every layer's value, and each is checked after it.
source $::env(IR_RC)

proc layer_resistance {name} {
    est::layer_resistance [$::tech findLayer $name] $::scene
}
proc set_layer_resistance {name value} {
    set layer [$::tech findLayer $name]
    est::set_layer_rc_cmd $layer $::scene $value [est::layer_capacitance $layer $::scene]
}

set nominal_resistance [dict create]
foreach name $grid_layers {
    set value [layer_resistance $name]
    if {$value <= 0} {
        error "trial_ir: $name has no resistance in the tech LEF or in $::env(IR_RC)"
    }
    dict set nominal_resistance $name $value
}
if {[llength $lef_missing]} {
    note "tech LEF gives no resistance on [join $lef_missing { }], all taken from [file tail $::env(IR_RC)]"
}

# ============================================================================
# Feeds at the strap ends
# ============================================================================

# The DEF's supply pins cover whole M7 straps, which would feed the grid
# along their full length. They are replaced by one pin box over the last
# micron of each strap at the north and south die edges.
set feed_length [expr {round(1.0 * $dbu)}]
set top         [$tech findLayer M7]
set die         [$block getDieArea]

set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
if {[llength $supply_nets] == 0} {
    error "trial_ir: the DEF has no POWER or GROUND net"
}

foreach net $supply_nets {
    set name  [$net getName]
    set south {}
    set north {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top || [$box getDY] <= [$box getDX]} {
                continue
            }
            if {[$box yMin] <= [$die yMin]} {
                lappend south [list [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $feed_length}]]
            }
            if {[$box yMax] >= [$die yMax]} {
                lappend north [list [$box xMin] [expr {[$die yMax] - $feed_length}] [$box xMax] [$die yMax]]
            }
        }
    }
    if {[llength $south] == 0 || [llength $north] == 0} {
        error "trial_ir: $name has [llength $south] M7 strap ends on the south edge and [llength $north] on the north edge"
    }

    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
        set bterms [list [odb::dbBTerm_create $net $name]]
        [lindex $bterms 0] setIoType INOUT
        [lindex $bterms 0] setSigType [$net getSigType]
    }
    foreach bterm $bterms {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    foreach feed [concat $south $north] {
        set bpin [odb::dbBPin_create [lindex $bterms 0]]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $top {*}$feed
    }
    note "$name fed at [llength $south] south and [llength $north] north M7 strap ends"

    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net $name -voltage $volts
    } else {
        set_pdnsim_net_voltage -net $name -voltage 0.0
    }
}

# ============================================================================
# Instance power
# ============================================================================

estimate_parasitics -placement

set power_start [clock milliseconds]
set activity    0.1
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input  -activity $activity -duty 0.5

set scaled_insts {}
set macro_insts  {}
set scaled_total 0.0
set cell_total   0.0
set macro_total  0.0
foreach inst [get_cells *] {
    set power   [lindex [sta::instance_power $inst $scene] 3]
    set db_inst [sta::sta_to_db_inst $inst]
    set master  [$db_inst getMaster]
    if {[$master isBlock]} {
        set macro_total [expr {$macro_total + $power}]
        if {$macro_mw ne "liberty"} {
            if {![dict exists $macro_mw [$master getName]]} {
                error "trial_ir: IR_MACRO_MW gives no power for macro [$master getName]"
            }
            lappend macro_insts $db_inst [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
            continue
        }
    } else {
        set cell_total [expr {$cell_total + $power}]
    }
    if {$power > 0} {
        lappend scaled_insts $db_inst $power
        set scaled_total [expr {$scaled_total + $power}]
    }
}
if {$scaled_total <= 0} {
    error "trial_ir: the design's cells draw no power"
}

set fixed_total 0.0
foreach {db_inst power} $macro_insts {
    set fixed_total [expr {$fixed_total + $power}]
}
set target_total [expr {$power_mw * 1e-3}]
if {$fixed_total >= $target_total} {
    error "trial_ir: the macros' [format %.2f [expr {$fixed_total * 1e3}]] mW exceed IR_POWER_MW"
}
set scale [expr {($target_total - $fixed_total) / $scaled_total}]

note "power at activity $activity and duty 0.5 on every net and input, with placement parasitics"
note [format "power unscaled %.3f mW (cells %.3f, macros %.3f), target %.3f mW" \
    [expr {($cell_total + $macro_total) * 1e3}] [expr {$cell_total * 1e3}] \
    [expr {$macro_total * 1e3}] $power_mw]
if {$macro_mw eq "liberty"} {
    note [format "macros from their Liberty views, every instance scaled by %.4f" $scale]
} else {
    note [format "%d macros fixed at %.3f mW in all, cells scaled by %.4f" \
        [expr {[llength $macro_insts] / 2}] [expr {$fixed_total * 1e3}] $scale]
}

set inst_power [dict create]
foreach {db_inst power} $scaled_insts {
    psm::set_inst_power $db_inst $scene [expr {$power * $scale}]
    dict set inst_power [$db_inst getName] [expr {$power * $scale}]
}
foreach {db_inst power} $macro_insts {
    psm::set_inst_power $db_inst $scene $power
    dict set inst_power [$db_inst getName] $power
}
note [format "instance power set in %.0f s" [expr {([clock milliseconds] - $power_start) / 1000.0}]]

# ============================================================================
# Analysis
# ============================================================================

set out_dir [file dirname $out_path]
set stem    [file rootname [file tail $out_path]]

# Returns the worst instance drop as {mV instance x y layer}, then the
# drop at the reference instance when one is named
proc solve {net tag {reference ""}} {
    set name    [$net getName]
    set nominal [expr {[$net getSigType] eq "POWER" ? $::volts : 0.0}]
    set path    [file join $::out_dir $::stem.$name.$tag.volts.csv]
    file delete -force $path

    set start [clock milliseconds]
    analyze_power_grid -net $name -voltage_file $path
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

    if {![file exists $path]} {
        error "trial_ir: the solver wrote no voltage file for $name ($tag)"
    }
    set channel [open $path r]
    gets $channel header
    if {![string match "Instance,*Voltage" $header]} {
        close $channel
        error "trial_ir: $path has no voltage header"
    }
    set worst    -1.0
    set at       {}
    set rows     0
    set at_ref   ""
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            close $channel
            error "trial_ir: cannot parse '$line' in $path"
        }
        lassign $fields inst terminal layer x y voltage
        set drop [expr {abs($voltage - $nominal) * 1e3}]
        incr rows
        if {$drop > $worst} {
            set worst $drop
            set at [list $inst $x $y $layer]
        }
        if {$inst eq $reference} {
            set at_ref $drop
        }
    }
    close $channel
    if {$rows == 0} {
        error "trial_ir: $path holds no instance voltages"
    }
    if {$reference ne "" && $at_ref eq ""} {
        error "trial_ir: $path has no voltage for $reference"
    }
    if {$worst >= $::volts * 1e3} {
        error "trial_ir: $name drops by the whole supply ($tag), so the grid is not fed"
    }
    note [format "%s %-8s worst %7.3f mV in %.1f s, %d instances" $name $tag $worst $seconds $rows]
    return [list $worst {*}$at $at_ref]
}

# Groups of the layer split: V2 to V4 go with M5, because on this grid they
# are the stacked vias that take each rail up to the M5 straps
set layer_groups {
    rails   {M1 V1 M2}
    stacks  {V2 M3 V3 M4 V4 M5}
    M6      {V5 M6}
    M7      {V6 M7}
}

set results [dict create]
foreach net $supply_nets {
    set name [$net getName]
    lassign [solve $net full] worst inst x y layer
    dict set results $name full [list $worst $inst $x $y $layer]

    foreach {group layers} $layer_groups {
        foreach layer $layers {
            set_layer_resistance $layer [expr {[dict get $nominal_resistance $layer] * 1e-6}]
        }
        set run [solve $net $group $inst]
        foreach layer $layers {
            set_layer_resistance $layer [dict get $nominal_resistance $layer]
        }
        dict set results $name $group [list [expr {$worst - [lindex $run 5]}] [lindex $run 0]]
    }
}

# ============================================================================
# Report
# ============================================================================

note ""
note [format "%-6s %10s %8s   %s" net "worst mV" "% supply" "instance at x, y (um)"]
dict for {name result} $results {
    lassign [dict get $result full] worst inst x y layer
    note [format "%-6s %10.3f %7.2f%%   %s at %s, %s on %s" \
        $name $worst [expr {$worst / ($volts * 10.0)}] $inst $x $y $layer]
}
dict for {name result} $results {
    set inst [lindex [dict get $result full] 1]
    if {[dict exists $inst_power $inst]} {
        note [format "%s draws %.4f mW after scaling" $inst [expr {[dict get $inst_power $inst] * 1e3}]]
    }
}

note ""
note "share of each group: the drop at the worst instance that goes when the group's resistance is cut to 1e-6"
note [format "%-6s %-8s %-22s %10s %8s %14s" net group layers "share mV" "% drop" "worst left mV"]
dict for {name result} $results {
    set worst [lindex [dict get $result full] 0]
    set sum 0.0
    foreach {group layers} $layer_groups {
        lassign [dict get $result $group] share left
        set sum [expr {$sum + $share}]
        note [format "%-6s %-8s %-22s %10.3f %7.1f%% %14.3f" \
            $name $group [join $layers " "] $share [expr {100.0 * $share / $worst}] $left]
    }
    note [format "%-6s %-8s %-22s %10.3f %7.1f%%" \
        $name sum "" $sum [expr {100.0 * $sum / $worst}]]
}
note "the shares need not add up to the worst drop, since each group is removed alone and the M5 and M7 straps carry the current in parallel"

set channel [open $out_path w]
puts $channel "trial IR drop of [file tail $::env(IR_DEF)] at $power_mw mW and $volts V"
puts $channel "fed only at the M7 strap ends on the north and south die edges"
foreach line $report_lines {
    puts $channel $line
}
close $channel
