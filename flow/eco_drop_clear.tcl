# ============================================================================
# eco_drop_clear.tcl - release 1.1 ECO, a WRITE clears DROP_COUNT
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
read_repair_corners
set_dont_use $dont_use_cells
set_thread_count $thread_count

set eco_dir    $::env(BACKEND_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
source $rc_script

source $flow_dir/timing_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Layers and capacity as the routing stage set them. Routes of the nets that
# the edits touch are updated when the session ends.
set_routing_layers -signal $signal_layers -clock M6-M7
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
global_route -start_incremental

# ============================================================================
# Registers and inputs of the ring stage
# ============================================================================

# The flops of one register of u_ring, by bit
proc ring_register {register width} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_ring\\.$register\\\\\\\[(\\d+)\\\\\\\]\\\$" [$inst getName] -> bit]} {
            dict set found $bit $inst
        }
    }
    set flops {}
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $found $bit]} {
            error "eco: no flop for u_ring.$register\[$bit\]"
        }
        lappend flops [dict get $found $bit]
    }
    if {[dict size $found] != $width} {
        error "eco: u_ring.$register has [dict size $found] flops, not $width"
    }
    return $flops
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The scan flops give QN only, so every register bit is read inverted
proc inverted_bits {register width} {
    lmap flop [ring_register $register $width] {pin_net $flop QN}
}

set opcode_n  [inverted_bits opcode 4]
set address_n [inverted_bits address 8]
set mode_n    [inverted_bits mode 2]
set index_n   [inverted_bits index 3]
set count_n   [inverted_bits drop_count 16]

set count_flops [ring_register drop_count 16]
set out_flops   [ring_register ring_out_data 16]

# An input port's net behind its input buffer, where it has one
proc input_net {port} {
    set net    [[[ord::get_db_block] findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set buffer [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

set ring_valid [input_net ring_in_valid]
set ring_first [input_net ring_in_first]

# ============================================================================
# New logic
# ============================================================================

set eco_prefix eco_drop_clear
set eco_cells  {}

# A cell of the kit's LVT library, its output on a new net. Cell and net
# names differ, since a netlist may not give one name to both.
proc eco_cell {name master inputs} {
    global eco_prefix eco_cells
    set block       [ord::get_db_block]
    set cell_master [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master ${eco_prefix}_$name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block ${eco_prefix}_${name}_y]
    $output setSigType SIGNAL
    [$inst findITerm Y] connect $output
    lappend eco_cells $inst
    return $output
}

# Takes a register's D pin off its net, and returns that net
proc take_d_pin {flop} {
    set iterm [$flop findITerm D]
    set net   [$iterm getNet]
    $iterm disconnect
    return $net
}

# Decoder of a body word of a WRITE to DROP_COUNT, for this engine
set opcode_0  [eco_cell opcode_0 INVx1 [list A [lindex $opcode_n 0]]]
set address_2 [eco_cell address_2 INVx1 [list A [lindex $address_n 2]]]
set mode_0    [eco_cell mode_0 INVx1 [list A [lindex $mode_n 0]]]
set index_1   [eco_cell index_1 INVx1 [list A [lindex $index_n 1]]]
set not_first [eco_cell not_first INVx1 [list A $ring_first]]

set zeros_low  [eco_cell zeros_low AND5x1 [list \
    A [lindex $opcode_n 1] B [lindex $opcode_n 2] C [lindex $opcode_n 3] \
    D [lindex $address_n 0] E [lindex $address_n 1]]]
set zeros_high [eco_cell zeros_high AND5x1 [list \
    A [lindex $address_n 3] B [lindex $address_n 4] C [lindex $address_n 5] \
    D [lindex $address_n 6] E [lindex $address_n 7]]]
set ones       [eco_cell ones AND4x1 [list \
    A $opcode_0 B $address_2 C $mode_0 D [lindex $mode_n 1]]]
set write_drop [eco_cell write_drop AND5x1 [list \
    A $zeros_low B $zeros_high C $ones D $ring_valid E $not_first]]

# The status word is index 2 of a WRITE, the data word any other
set index_2   [eco_cell index_2 AND3x1 [list A [lindex $index_n 0] B $index_1 C [lindex $index_n 2]]]
set index_2_n [eco_cell index_2_n NAND3x1 [list A [lindex $index_n 0] B $index_1 C [lindex $index_n 2]]]

set clear     [eco_cell clear AND2x2 [list A $write_drop B $index_2]]
set clear_n   [eco_cell clear_n NAND2x2 [list A $write_drop B $index_2]]
set replace   [eco_cell replace AND2x4 [list A $write_drop B $index_2_n]]
set replace_n [eco_cell replace_n NAND2x2 [list A $write_drop B $index_2_n]]

# DROP_COUNT's next state is cleared by the status word
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [lindex $count_flops $bit]
    set next [take_d_pin $flop]
    set d    [eco_cell count_$bit AND2x2 [list A $next B $clear_n]]
    [$flop findITerm D] connect $d
}

# ring_out_data takes the count on the data word and OK on the status word.
# The held word is formed inverted, so that one AOI22 selects between it and
# the inverted count: bit 0 is set and bit 1 cleared on the status word.
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [lindex $out_flops $bit]
    set next [take_d_pin $flop]
    if {$bit == 0} {
        set held_n [eco_cell held_$bit NOR2x1 [list A $next B $clear]]
    } elseif {$bit <= 2} {
        set held_n [eco_cell held_$bit NAND2x1 [list A $next B $clear_n]]
    } else {
        set held_n [eco_cell held_$bit INVx1 [list A $next]]
    }
    set d [eco_cell out_$bit AOI22x1 [list \
        A1 $replace A2 [lindex $count_n $bit] B1 $replace_n B2 $held_n]]
    [$flop findITerm D] connect $d
}

# ============================================================================
# Placement in place of fill
# ============================================================================

# Fill cells by row, as {x0 x1 inst} in x order
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $fills]
}

set row_orient [dict create]
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}

# Centre of the placed cells and ports that share a net with the cell
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$other_inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "eco: [$inst getName] shares no net with a placed cell"
    }
    set count [llength $xs]
    list [expr {round(double([tcl::mathop::+ {*}$xs]) / $count)}] \
         [expr {round(double([tcl::mathop::+ {*}$ys]) / $count)}]
}

# The run of abutting fill cells nearest to the centre that is wide enough,
# searched in rows up to reach_um away
proc fill_run {width centre reach_um} {
    global fill_rows row_height dbu
    lassign $centre cx cy
    set reach [expr {int($reach_um * $dbu)}]
    set best {}
    set best_cost {}
    dict for {y fills} $fill_rows {
        set dy [expr {abs($y + $row_height / 2 - $cy)}]
        if {$dy > $reach} {
            continue
        }
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set x0 [lindex $fills $first 0]
            set x1 [lindex $fills $first 1]
            set last $first
            while {$x1 - $x0 < $width && $last + 1 < $count && [lindex $fills [expr {$last + 1}] 0] == $x1} {
                incr last
                set x1 [lindex $fills $last 1]
            }
            if {$x1 - $x0 < $width} {
                continue
            }
            set cost [expr {abs($x0 + $width / 2 - $cx) + $dy}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $y $first $last $x0]
            }
        }
    }
    return $best
}

# Cells nearest the registers go first, so the decoder follows its loads
set removed_fill {}
foreach inst [lreverse $eco_cells] {
    set width [[$inst getMaster] getWidth]
    set centre [pin_centre $inst]
    set run {}
    foreach reach {5 10 20 40} {
        set run [fill_run $width $centre $reach]
        if {[llength $run]} {
            break
        }
    }
    if {![llength $run]} {
        error "eco: no room for [$inst getName]"
    }
    lassign $run y first last x
    set fills [dict get $fill_rows $y]
    foreach fill [lrange $fills $first $last] {
        set fill_inst [lindex $fill 2]
        lappend removed_fill [list [$fill_inst getName] [[$fill_inst getMaster] getName]]
        odb::dbInst_destroy $fill_inst
    }
    dict set fill_rows $y [lreplace $fills $first $last]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

global_connect
check_placement -verbose

# ============================================================================
# Routing of the touched nets
# ============================================================================

# Every net with a new or moved pin loses its wires and is routed again
set touched [dict create]
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach flop [concat $count_flops $out_flops] {
    set net [[$flop findITerm D] getNet]
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# What the router leaves is routed once more, and anything left then stops the
# stage
proc router_violations {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    set file [open $report r]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "eco: $report holds no violation that could be read"
    }
    return $count
}

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [router_violations $report_dir/eco_drc.rpt]
if {$violations > 0} {
    puts "eco: $violations router violations, routing again"
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    set violations [router_violations $report_dir/eco_drc.rpt]
}
if {$violations > 0} {
    error "eco: $violations router violations remain, see $report_dir/eco_drc.rpt"
}
check_antennas -report_file $report_dir/eco_antennas.rpt

global_connect
write_db  $eco_dir/route.odb
write_def $eco_dir/route.def

# ============================================================================
# Records
# ============================================================================

set record [open $report_dir/eco_cells.txt w]
puts $record [format "%-32s %-22s %9s %9s %9s %s" cell master x_um y_um width_um orient]
foreach inst $eco_cells {
    set box [$inst getBBox]
    puts $record [format "%-32s %-22s %9.3f %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box getDX]) / $dbu}] [$inst getOrient]]
}
close $record

set record [open $report_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $record $name
}
close $record

set record [open $report_dir/eco_fill_removed.txt w]
foreach fill $removed_fill {
    puts $record [join $fill]
}
close $record

puts [format "eco: %d cells added, %d nets rerouted, %d fill cells removed" \
    [llength $eco_cells] [dict size $touched] [llength $removed_fill]]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco_route.spef
read_spef  $report_dir/eco_route.spef
report_stage_timing eco_route $report_dir/eco_route_timing.rpt
