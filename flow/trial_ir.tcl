# ============================================================================
# trial_ir.tcl - trial static IR drop fed at the M7 strap ends
# ============================================================================

# Whenever Liberty is loaded, the solver adds the power that the Liberty
# views give each instance to the power set for it. The power phase therefore
# writes the instance power and the layer resistance to a file, and the solve
# phase reads them in a run of its own without Liberty.
if {![info exists ::env(IR_PHASE)] || $::env(IR_PHASE) ni {power solve}} {
    error "trial_ir: IR_PHASE must be power or solve"
}
set phase $::env(IR_PHASE)

set required [dict create \
    power {IR_DEF IR_LEFS IR_LIBS IR_SDC IR_RC IR_MACRO_MW IR_POWER_MW IR_THREADS IR_POWER_FILE} \
    solve {IR_DEF IR_LEFS IR_VOLTS IR_OUT IR_THREADS IR_POWER_FILE}]
foreach name [dict get $required $phase] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "trial_ir: environment variable $name is not set"
    }
}
set inputs [concat $::env(IR_DEF) $::env(IR_LEFS)]
if {$phase eq "power"} {
    lappend inputs {*}$::env(IR_LIBS) $::env(IR_SDC) $::env(IR_RC)
} else {
    lappend inputs $::env(IR_POWER_FILE)
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        error "trial_ir: cannot read $file"
    }
}

set threads $::env(IR_THREADS)
if {![string is integer -strict $threads] || $threads < 1} {
    error "trial_ir: IR_THREADS must be a positive integer, not '$threads'"
}
set written [expr {$phase eq "power" ? $::env(IR_POWER_FILE) : $::env(IR_OUT)}]
if {![file isdirectory [file dirname $written]] || ![file writable [file dirname $written]]} {
    error "trial_ir: cannot write into [file dirname $written]"
}

set grid_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}

set report_lines {}
proc note {line} {
    lappend ::report_lines $line
    puts "trial_ir: $line"
}

set_thread_count $threads

# ============================================================================
# Power phase
# ============================================================================

if {$phase eq "power"} {
    set power_mw $::env(IR_POWER_MW)
    if {![string is double -strict $power_mw] || $power_mw <= 0} {
        error "trial_ir: IR_POWER_MW must be a positive number of mW, not '$power_mw'"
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

    # ------------------------------------------------------------------------
    # Layer resistance
    # ------------------------------------------------------------------------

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

    # The kit's tech LEF carries no resistance at all, so the RC script
    # decides every layer's value. Its values per length are turned into
    # ohms per square at the layer's LEF width, and a via keeps its ohms per cut.
    source $::env(IR_RC)

    set layer_ohms [dict create]
    foreach name $grid_layers {
        set layer [$tech findLayer $name]
        set value [est::layer_resistance $layer $scene]
        if {$value <= 0} {
            error "trial_ir: $name has no resistance in the tech LEF or in $::env(IR_RC)"
        }
        if {[$layer getType] eq "ROUTING"} {
            set value [expr {$value * [$layer getWidth] / $dbu * 1e-6}]
        }
        dict set layer_ohms $name $value
    }
    if {[llength $lef_missing]} {
        note "tech LEF gives no resistance on [join $lef_missing { }], all taken from [file tail $::env(IR_RC)]"
    }

    # ------------------------------------------------------------------------
    # Instance power
    # ------------------------------------------------------------------------

    estimate_parasitics -placement

    set power_start [clock milliseconds]
    set activity    0.1
    set_power_activity -global -activity $activity -duty 0.5
    set_power_activity -input  -activity $activity -duty 0.5

    # Clock nets switch every cycle, and the power analysis already gives
    # them that activity, so their drivers keep their power unscaled.
    set clock_drivers [dict create]
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_drivers [[$iterm getInst] getName] 1
            }
        }
    }

    set scaled_insts {}
    set fixed_insts  {}
    set scaled_total 0.0
    set clock_total  0.0
    set cell_total   0.0
    set macro_total  0.0
    set fixed_total  0.0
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
                set power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
                lappend fixed_insts $db_inst $power
                set fixed_total [expr {$fixed_total + $power}]
                continue
            }
        } else {
            set cell_total [expr {$cell_total + $power}]
        }
        if {$power <= 0} {
            continue
        }
        if {[dict exists $clock_drivers [$db_inst getName]]} {
            lappend fixed_insts $db_inst $power
            set fixed_total [expr {$fixed_total + $power}]
            set clock_total [expr {$clock_total + $power}]
        } else {
            lappend scaled_insts $db_inst $power
            set scaled_total [expr {$scaled_total + $power}]
        }
    }
    if {$scaled_total <= 0} {
        error "trial_ir: the design's cells draw no power"
    }

    set target_total [expr {$power_mw * 1e-3}]
    if {$fixed_total >= $target_total} {
        error [format "trial_ir: the macros and clock drivers take %.2f mW, IR_POWER_MW or more" \
            [expr {$fixed_total * 1e3}]]
    }
    set scale [expr {($target_total - $fixed_total) / $scaled_total}]

    note "power at activity $activity and duty 0.5 on every net and input, clock nets at their clock's, with placement parasitics"
    note [format "power unscaled %.3f mW (cells %.3f, macros %.3f), target %.3f mW" \
        [expr {($cell_total + $macro_total) * 1e3}] [expr {$cell_total * 1e3}] \
        [expr {$macro_total * 1e3}] $power_mw]
    note [format "%d clock drivers kept at %.3f mW" [expr {[dict size $clock_drivers]}] [expr {$clock_total * 1e3}]]
    if {$macro_mw eq "liberty"} {
        note [format "macros from their Liberty views, every other instance scaled by %.4f" $scale]
    } else {
        note [format "macros fixed at %.3f mW in all, other cells scaled by %.4f" \
            [expr {($fixed_total - $clock_total) * 1e3}] $scale]
    }

    set channel [open $::env(IR_POWER_FILE) w]
    puts $channel "# trial_ir power of [file tail $::env(IR_DEF)], written by flow/trial_ir.tcl"
    foreach line $report_lines {
        puts $channel "note\t$line"
    }
    dict for {name value} $layer_ohms {
        puts $channel "layer\t$name\t$value"
    }
    foreach {db_inst power} $scaled_insts {
        puts $channel "inst\t[$db_inst getName]\t[expr {$power * $scale}]"
    }
    foreach {db_inst power} $fixed_insts {
        puts $channel "inst\t[$db_inst getName]\t$power"
    }
    close $channel
    note [format "instance power written in %.0f s" [expr {([clock milliseconds] - $power_start) / 1000.0}]]
    exit 0
}

# ============================================================================
# Solve phase
# ============================================================================

set volts    $::env(IR_VOLTS)
set out_path $::env(IR_OUT)
if {![string is double -strict $volts] || $volts <= 0} {
    error "trial_ir: IR_VOLTS must be a positive voltage, not '$volts'"
}

# The power file is read before the layout, so that a bad one stops at once
set nominal_resistance [dict create]
set file_power [dict create]
set power_path $::env(IR_POWER_FILE)
set channel [open $power_path r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind eq "note" && [llength $fields] == 2} {
        note [lindex $fields 1]
    } elseif {$kind eq "layer" && [llength $fields] == 3 && [string is double -strict [lindex $fields 2]]
              && [lindex $fields 2] > 0} {
        dict set nominal_resistance [lindex $fields 1] [lindex $fields 2]
    } elseif {$kind eq "inst" && [llength $fields] == 3 && [string is double -strict [lindex $fields 2]]
              && [lindex $fields 2] >= 0} {
        dict set file_power [lindex $fields 1] [lindex $fields 2]
    } else {
        close $channel
        error "trial_ir: cannot parse line $number of $power_path: '$line'"
    }
}
close $channel
set missing {}
foreach name $grid_layers {
    if {![dict exists $nominal_resistance $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "trial_ir: $power_path gives no resistance on [join $missing { }]"
}
if {[dict size $file_power] == 0} {
    error "trial_ir: $power_path gives no instance power"
}

foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

# Layer resistance
proc set_layer_resistance {name value} {
    [$::tech findLayer $name] setResistance $value
}
dict for {name value} $nominal_resistance {
    if {[$tech findLayer $name] eq "NULL"} {
        error "trial_ir: the tech LEF has no layer $name"
    }
    set_layer_resistance $name $value
}

# Instance power
set inst_power [dict create]
set power_total 0.0
dict for {name power} $file_power {
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
        error "trial_ir: $power_path gives power for $name, which [file tail $::env(IR_DEF)] lacks"
    }
    psm::set_inst_power $db_inst $scene $power
    dict set inst_power $name $power
    set power_total [expr {$power_total + $power}]
}
note [format "%d instances draw %.3f mW in all" [dict size $inst_power] [expr {$power_total * 1e3}]]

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
        note [format "%s draws %.4f mW" $inst [expr {[dict get $inst_power $inst] * 1e3}]]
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
puts $channel "trial IR drop of [file tail $::env(IR_DEF)] at [format %.2f [expr {$power_total * 1e3}]] mW and $volts V"
puts $channel "fed only at the M7 strap ends on the north and south die edges"
foreach line $report_lines {
    puts $channel $line
}
close $channel
