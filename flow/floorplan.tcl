# ============================================================================
# floorplan.tcl - die, rows, macros and pins of grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ============================================================================
# Netlist
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $flow_dir/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc $sdc_func

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}
}

proc snap {value grid origin} {
    expr {$origin + round(($value - $origin) / $grid) * $grid}
}

# ============================================================================
# Cell area by unit
# ============================================================================

# Flops count at the area of their scan twins, which replace them right after
# the floorplan, so that the starting utilization holds for the scan netlist.
proc start_area {master} {
    global db scan_twins scan_twins_inverted scan_inverter
    if {[regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} {
        if {[dict exists $scan_twins $base]} {
            return [master_area [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]]
        }
        if {[dict exists $scan_twins_inverted $base]} {
            set twin [$db findMaster [dict get $scan_twins_inverted $base]_ASAP7_75t_$vt]
            return [expr {[master_area $twin] + [master_area [$db findMaster $scan_inverter]]}]
        }
    }
    return [master_area $master]
}

# Registers and macros carry their unit in their names. Synthesis names the
# gates between them anew, so each gate joins the unit of the first named
# cell that it feeds, found by a search back from all named cells at once.
set unit_of [dict create]
set queue   {}
foreach inst [$block getInsts] {
    foreach {unit patterns} $unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set unit_of $inst $unit
                lappend queue $inst
                break
            }
        }
        if {[dict exists $unit_of $inst]} {
            break
        }
    }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![dict exists $unit_of [$driver getInst]]} {
                dict set unit_of [$driver getInst] $unit
                lappend queue [$driver getInst]
            }
        }
    }
}

set unit_area [dict create]
foreach unit [concat [dict keys $unit_patterns] other] {
    dict set unit_area $unit 0.0
}
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [start_area $master]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "other"}]
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

puts [format "floorplan: %d cells, %.1f um2 with scan flops, macros %.1f um2" \
    $cell_count $cell_area $macro_area]
dict for {unit area} $unit_area {
    puts [format "floorplan: unit %-8s %9.1f um2" $unit $area]
}

# ============================================================================
# Macros and their inputs
# ============================================================================

proc macros_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Macro inputs that logic drives need an input register and hold buffers
# beside the pins; clock pins (driven by a port or a clock gate) and tied
# pins need neither.
proc logic_inputs {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set cell [[$driver getInst] getMaster]
                if {![string match TIE* [$cell getName]] && ![string match ICG* [$cell getName]]} {
                    incr count
                }
                break
            }
        }
    }
    return $count
}

set slab_macros  [macros_of $slab_master]
set table_macros [macros_of $table_master]
set fifo_macros  [macros_of $fifo_master]
if {[llength $slab_macros] != 2 * $slab_columns || [llength $table_macros] != 2 || [llength $fifo_macros] != 2} {
    error "floorplan: expected [expr {2 * $slab_columns}] slab, 2 table and 2 FIFO macros,\
        found [llength $slab_macros], [llength $table_macros] and [llength $fifo_macros]"
}

set slab_cell  [$db findMaster $slab_master]
set table_cell [$db findMaster $table_master]
set fifo_cell  [$db findMaster $fifo_master]
set slab_w     [expr {[$slab_cell getWidth] / $dbu}]
set slab_h     [expr {[$slab_cell getHeight] / $dbu}]
set table_w    [expr {[$table_cell getWidth] / $dbu}]
set table_h    [expr {[$table_cell getHeight] / $dbu}]
set fifo_w     [expr {[$fifo_cell getWidth] / $dbu}]
set fifo_h     [expr {[$fifo_cell getHeight] / $dbu}]

set slab_inputs 0
foreach inst $slab_macros {
    set slab_inputs [expr {max($slab_inputs, [logic_inputs $inst])}]
}
set table_inputs [expr {max([logic_inputs [lindex $table_macros 0]], [logic_inputs [lindex $table_macros 1]])}]
set fifo_inputs  [expr {max([logic_inputs [lindex $fifo_macros 0]], [logic_inputs [lindex $fifo_macros 1]])}]

set west_ports 0
foreach {edge layers patterns} $pin_plan {
    if {$edge ne "west"} {
        continue
    }
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                incr west_ports
                break
            }
        }
    }
}

# Area that one macro input needs beside the macro. A layout may give the
# hold buffers by macro master, as counted on an earlier layout.
set register_area [master_area [$db findMaster $register_master]]
proc per_input_of {macro_master} {
    global register_area hold_per_input hold_per_input_of hold_master db
    set count $hold_per_input
    if {[info exists hold_per_input_of] && [dict exists $hold_per_input_of $macro_master]} {
        set count [dict get $hold_per_input_of $macro_master]
    }
    expr {$register_area + $count * [master_area [$db findMaster $hold_master]]}
}
set per_input [per_input_of $slab_master]

set west_cells 0.0
foreach unit $west_units {
    set west_cells [expr {$west_cells + [dict get $unit_area $unit]}]
}

# ============================================================================
# Die, bands, macros and taps
# ============================================================================

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]
set tap_area   [master_area [$db findMaster $tap_master]]
set pin_grid   [lindex [dict get $track_plan M4] 3]
set needed     [expr {$cell_area + $macro_area}]

# The first pass takes taps at both row ends and about every second tap
# distance along a row (alternate rows are offset). Macros cut rows and add
# endcaps, so the second pass takes the share of the core that the first
# pass's taps really took. Sites follow from rows so that the die, margins
# included, is exactly die_aspect times as wide as it is high.
set tap_share  {}
set built_rows 0
for {set pass 1} {1} {incr pass} {
    set rows_guess [expr {round(sqrt($needed / $core_utilization / $die_aspect) / $row_height)}]
    set best_error 1.0
    for {set rows [expr {$rows_guess - 12}]} {$rows <= $rows_guess + 12} {incr rows} {
        set sites [expr {round(($die_aspect * $rows * $row_height + ($die_aspect - 1) * 2 * $core_margin) / $site_width)}]
        set area  [expr {$sites * $site_width * $rows * $row_height}]
        if {$tap_share eq ""} {
            set share [expr {$rows * ($sites * $site_width / (2 * $tap_distance) + 2) * $tap_area / $area}]
        } else {
            set share $tap_share
        }
        set util [expr {$needed / $area + $share}]
        if {abs($util - $core_utilization) < $best_error} {
            set best_error [expr {abs($util - $core_utilization)}]
            set core_rows  $rows
            set core_sites $sites
        }
    }
    if {[info exists frozen_rows]} {
        set core_rows  $frozen_rows
        set core_sites $frozen_sites
    }
    if {$core_rows == $built_rows} {
        break
    }
    if {$pass > 3} {
        error "floorplan: die size does not settle ($built_rows, then $core_rows rows)"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }

    initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site $site_name

    foreach {layer values} $track_plan {
        lassign $values x_offset x_pitch y_offset y_pitch
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    lassign $m2_track_pitch x_offset x_pitch y_pitch
    foreach y_offset $m2_track_offsets {
        make_tracks M2 -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    align_tracks

    set core      [$block getCoreArea]
    set core_x0   [expr {[$core xMin] / $dbu}]
    set core_y0   [expr {[$core yMin] / $dbu}]
    set core_x1   [expr {[$core xMax] / $dbu}]
    set core_y1   [expr {[$core yMax] / $dbu}]
    set core_w    [expr {$core_x1 - $core_x0}]
    set core_h    [expr {$core_y1 - $core_y0}]
    set core_area [expr {$core_w * $core_h}]

    # Each band takes the share of the free area that its cells need at one
    # cell density for the whole die. The west band is held at least as
    # wide as its macros and their pin channels; the other bands then share
    # what is left at the density that remains.
    set fill [expr {$cell_area / ($core_area - $macro_area)}]

    # West band: input registers at the pins, the FIFO macros facing them,
    # the kernel evaluator, and the table macros at its east end facing it
    set west_macros   [expr {2 * $fifo_w * $fifo_h + 2 * $table_w * $table_h}]
    set west_w        [expr {($west_cells / $fill + $west_macros) / $core_h}]
    set fifo_channel  [expr {(2 * $fifo_inputs * [per_input_of $fifo_master] + $west_ports * $register_area) \
        / (2 * $fifo_h * $channel_fill) + $macro_halo}]
    set table_channel [expr {2 * $table_inputs * [per_input_of $table_master] / (2 * $table_h * $channel_fill) + $macro_halo}]
    set fifo_x        [snap [expr {$core_x0 + $fifo_channel}] $site_width $core_x0]
    set table_x       [snap [expr {max($core_x0 + $west_w - $table_w, $fifo_x + $fifo_w + $table_channel)}] \
        $site_width $core_x0]
    set west_w        [expr {max($west_w, $table_x + $table_w - $core_x0)}]
    set rest_fill     [expr {($cell_area - $west_cells) \
        / (($core_w - $west_w) * $core_h - ($macro_area - $west_macros))}]

    # East band: the slab block and the retire column at the east edge. Two
    # slab macros face each other across one channel and their backs abut
    # the next pair. A channel is at least as wide as the input registers and
    # hold buffers of both macros need; the slab block's share of the area
    # widens it further, and the read-modify-write units and the rotation
    # fill the middle band between the macro rows and the channels.
    set slab_pairs    [expr {$slab_columns / 2}]
    set east_fill     [expr {$slab_fill_basis eq "die" ? $fill : $rest_fill}]
    set slab_block_w  [expr {([dict get $unit_area slab] / $east_fill \
        + [llength $slab_macros] * $slab_w * $slab_h) / $core_h}]
    set least_channel [expr {2 * $slab_inputs * $per_input / ($slab_h * $channel_fill) + 2 * $macro_halo}]
    set slab_channel  [expr {max($least_channel, ($slab_block_w - $slab_columns * $slab_w) / $slab_pairs)}]
    set slab_channel  [expr {ceil($slab_channel / $site_width) * $site_width}]
    set slab_block_w  [expr {$slab_columns * $slab_w + $slab_pairs * $slab_channel}]
    set middle_h      [expr {$core_h - 2 * $slab_h - 2 * $macro_halo}]
    set retire_w      [expr {[dict get $unit_area retire] / ($east_fill * $core_h)}]
    set slab_x0       [snap [expr {$core_x1 - $retire_w - $slab_block_w}] $site_width $core_x0]
    set east_w        [expr {$core_x1 - $slab_x0}]

    set centre_w [expr {$core_w - $west_w - $east_w}]
    if {$centre_w <= 0} {
        error "floorplan: west ($west_w um) and east ($east_w um) bands leave no centre band"
    }

    # An east band held at the die's density must leave the west and centre
    # bands the width that their units need at that density, or the
    # floorplan goes back to review. The slab channels and the block's edge
    # round up to whole sites.
    set west_centre_need [expr {(($cell_area - [dict get $unit_area slab] - [dict get $unit_area retire]) / $fill \
        + $west_macros) / $core_h}]
    set rounding [expr {($slab_pairs + 1) * $site_width}]
    if {$slab_fill_basis eq "die" && $west_w + $centre_w < $west_centre_need - $rounding} {
        error [format "floorplan: west and centre bands %.2f um, under the %.2f um that their units need at density %.3f" \
            [expr {$west_w + $centre_w}] $west_centre_need $fill]
    }

    # Banks 0 to 7 stand along the north edge and 8 to 15 along the south
    # edge, west to east; the west macro of each pair is mirrored so that
    # both face the channel. Macro pins sit on the M4 track grid, so rows
    # are rounded inwards to it.
    set row_y [list [expr {floor(($core_y1 - $slab_h) / $pin_grid) * $pin_grid}] \
                    [expr {ceil($core_y0 / $pin_grid) * $pin_grid}]]
    set index 0
    foreach inst $slab_macros {
        set row    [expr {$index / $slab_columns}]
        set column [expr {$index % $slab_columns}]
        set x [expr {$slab_x0 + $column / 2 * (2 * $slab_w + $slab_channel)}]
        if {$column % 2 == 0} {
            set orient MY
        } else {
            set orient R0
            set x [expr {$x + $slab_w + $slab_channel}]
        }
        place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] -orientation $orient
        incr index
    }

    set centre_y [expr {round(($core_y0 + $core_h / 2) / $pin_grid) * $pin_grid}]
    set half_gap [expr {round($macro_gap / 2 / $pin_grid) * $pin_grid}]
    set upper_y  [expr {$centre_y + $half_gap}]
    set fifo_y   [expr {$centre_y - $half_gap - $fifo_h}]
    set table_y  [expr {$centre_y - $half_gap - $table_h}]
    foreach inst $fifo_macros y [list $fifo_y $upper_y] {
        place_macro -macro_name [$inst getName] -location [list $fifo_x $y] -orientation R0
    }
    foreach inst $table_macros y [list $table_y $upper_y] {
        place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation R0
    }

    # A derivative layout takes every macro's place from the layout that it
    # replaces, so that its bands and channels are exactly that layout's
    if {[info exists macro_source_def]} {
        set source [open $macro_source_def]
        set text   [read $source]
        close $source
        if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_dbu]} {
            error "floorplan: $macro_source_def has no units"
        }
        set pattern {\n\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|FN|S|FS) ;}
        set places {}
        foreach {match name master_name x y orient} [regexp -all -inline -- $pattern $text] {
            if {$master_name ni $macro_masters} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
                error "floorplan: $macro_source_def has macro $name, which the netlist lacks"
            }
            $inst setPlacementStatus NONE
            lappend places [list $inst $x $y $orient]
        }
        set moved 0
        foreach place $places {
            lassign $place inst x y orient
            place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $source_dbu}] \
                [expr {double($y) / $source_dbu}]] -orientation [dict get {N R0 FN MY S R180 FS MX} $orient]
            incr moved
        }
        if {$moved != [llength $slab_macros] + [llength $table_macros] + [llength $fifo_macros]} {
            error "floorplan: $moved macros placed from $macro_source_def"
        }
        puts "floorplan: $moved macros placed as in $macro_source_def"
    }

    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

    set tap_total 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set tap_total [expr {$tap_total + [master_area [$inst getMaster]]}]
        }
    }
    set tap_share  [expr {$tap_total / $core_area}]
    set built_rows $core_rows
}

set die    [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

set start_utilization [expr {($cell_area + $tap_total + $macro_area) / $core_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $core_w $core_h $core_rows $core_sites]
puts [format "floorplan: starting utilization %.4f (cells %.1f, taps %.1f, macros %.1f, core %.1f um2)" \
    $start_utilization $cell_area $tap_total $macro_area $core_area]
puts [format "floorplan: macro inputs driven by logic: slab %d, table %d, FIFO %d; %.3f um2 each" \
    $slab_inputs $table_inputs $fifo_inputs $per_input]
puts [format "floorplan: west band %.2f um (FIFO channel %.2f, table channel %.2f)" \
    $west_w $fifo_channel $table_channel]
puts [format "floorplan: centre band %.2f um, lane cells %.3f of it; fill %.3f, %.3f outside the west band" \
    $centre_w [expr {[dict get $unit_area lanes] / ($centre_w * $core_h)}] $fill $rest_fill]
puts [format "floorplan: east band %.2f um (slab channels %.2f, least %.2f, retire column %.2f, middle band %.2f x %.2f)" \
    $east_w $slab_channel $least_channel $retire_w $slab_block_w $middle_h]
puts [format "floorplan: slab block density %.3f, west and centre bands %.2f um against %.2f um at density %.3f" \
    [expr {[dict get $unit_area slab] / ($slab_block_w * $core_h - [llength $slab_macros] * $slab_w * $slab_h)}] \
    [expr {$west_w + $centre_w}] $west_centre_need $fill]
if {[info exists utilization_ceiling]} {
    if {$start_utilization > $utilization_ceiling} {
        error "floorplan: starting utilization $start_utilization over $utilization_ceiling"
    }
} elseif {abs($start_utilization - $core_utilization) > $utilization_tolerance} {
    error "floorplan: starting utilization $start_utilization misses $core_utilization"
}

# ============================================================================
# Pins
# ============================================================================

# M7 straps run to the north and south die edges, so pins there keep off
# them. The offset places the centre of a strap pair's first strap.
set m7_spans {}
lassign [dict get $strap_plan $top_layer] m7_width m7_spacing m7_pitch m7_offset
for {set x [expr {$core_x0 + $m7_offset}]} {$x < $die_x1} {set x [expr {$x + $m7_pitch}]} {
    lappend m7_spans [expr {$x - $m7_width / 2 - 0.1}] [expr {$x + 1.5 * $m7_width + $m7_spacing + 0.1}]
}

set clock_x [expr {$core_x0 + $clock_pin_inset}]
foreach {start end} $m7_spans {
    if {$clock_x > $start - 0.1 && $clock_x < $end + 0.1} {
        set clock_x [expr {$end + 0.2}]
    }
}
lassign [dict get $track_plan $clock_pin_layer] track_offset track_pitch
set clock_x [snap $clock_x $track_pitch $track_offset]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list $clock_x $die_y0] -force_to_die_boundary

set regions [dict create \
    west  "left:[expr {$fifo_y - $die_y0}]-[expr {$fifo_y + 2 * $fifo_h - $die_y0}]" \
    east  "right:*" \
    south "bottom:[expr {$clock_x + 1.0}]-[expr {$core_x0 + $west_w}]" \
    north "top:*"]

# Each chain's scan pins stand above the part of the die that its flops
# cover: the clk chains take slices from west to east, and the ring_clk
# chain the west band, where the ring logic sits.
set chain_pins {}
set slice_of   [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock  [lindex $chain_clocks $index]
    set slices [llength [lsearch -all $chain_clocks $clock]]
    dict incr slice_of $clock
    set slice  [expr {[dict get $slice_of $clock] - 1}]
    if {$slices > 1} {
        set start [expr {$core_x0 + $slice * $core_w / $slices}]
        set end   [expr {$core_x0 + ($slice + 1) * $core_w / $slices}]
    } else {
        set start $core_x0
        set end   [expr {$core_x0 + $west_w}]
    }
    set names [list "$scan_in_port\[$index\]" "$scan_out_port\[$index\]"]
    set_io_pin_constraint -pin_names $names -region "top:$start-$end"
    set chain_pins [concat $chain_pins $names]
}

set placed_ports [concat [list $clock_pin] $chain_pins]
foreach {edge layers patterns} $pin_plan {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in $placed_ports || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {[llength $names]} {
        set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
    }
    set placed_ports [concat $placed_ports $names]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_ports && [$bterm getSigType] ni {POWER GROUND}} {
        error "floorplan: port [$bterm getName] has no edge in the pin plan"
    }
}

set hor_layers {}
set ver_layers {}
foreach {edge layers patterns} $pin_plan {
    if {$edge in {west east}} {
        set hor_layers [lsort -unique [concat $hor_layers $layers]]
    } else {
        set ver_layers [lsort -unique [concat $ver_layers $layers]]
    }
}
set exclude {}
foreach {start end} $m7_spans {
    lappend exclude -exclude bottom:$start-$end -exclude top:$start-$end
}
place_pins -hor_layers $hor_layers -ver_layers $ver_layers -corner_avoidance $pin_corner_keepout {*}$exclude

# A drop-in grade takes every signal pin's layer and shape from the release
# that it replaces, so that the chip's abstract does not change
if {$pin_source_def ne "" && $pin_source_mode eq "copy"} {
    set dbu     [$block getDefUnits]
    set source  [open $pin_source_def]
    set text    [read $source]
    close $source
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set copied  0
    foreach {match name layer_name x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $text] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: $pin_source_def has pin $name, which the netlist lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$block getTech] findLayer $layer_name] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
        incr copied
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    if {$copied != $signal_ports} {
        error "floorplan: $copied pins copied from $pin_source_def for $signal_ports signal ports"
    }
    puts "floorplan: $copied pins copied from $pin_source_def"
}

# A smaller outline keeps each pin's edge, layer and shape and its order
# along the edge: the position scales with the edge, snapped up to the
# layer's track and held past the pin before it and off the M7 straps
if {$pin_source_def ne "" && $pin_source_mode eq "scale"} {
    set source [open $pin_source_def]
    set text   [read $source]
    close $source
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> src_x0 src_y0 src_x1 src_y1]} {
        error "floorplan: $pin_source_def has no die area"
    }
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set edges [dict create west {} east {} south {} north {}]
    foreach {match name layer_name x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $text] {
        set inset [dict create west [expr {$x - $src_x0}] east [expr {$src_x1 - $x}] \
            south [expr {$y - $src_y0}] north [expr {$src_y1 - $y}]]
        set edge  [lindex [lsort -integer -stride 2 -index 1 $inset] 0]
        if {[dict get $inset $edge] > [expr {max(abs($x1), abs($y1), abs($x2), abs($y2))}]} {
            error "floorplan: pin $name of $pin_source_def is on no die edge"
        }
        dict lappend edges $edge [list $name $layer_name $x1 $y1 $x2 $y2 $x $y [dict get $inset $edge]]
    }

    set dbu      [$block getDefUnits]
    set avoid    {}
    foreach {start end} $m7_spans {
        lappend avoid [expr {round($start * $dbu)}] [expr {round($end * $dbu)}]
    }
    set copied 0
    dict for {edge pins} $edges {
        set along [expr {$edge in {west east} ? 7 : 6}]
        set pins  [lsort -integer -index $along $pins]
        if {$edge in {west east}} {
            set src_lo $src_y0; set src_hi $src_y1; set lo [$die yMin]; set hi [$die yMax]
        } else {
            set src_lo $src_x0; set src_hi $src_x1; set lo [$die xMin]; set hi [$die xMax]
        }
        set previous ""
        foreach pin $pins {
            lassign $pin name layer_name x1 y1 x2 y2 x y inset
            lassign [dict get $track_plan $layer_name] x_offset x_pitch y_offset y_pitch
            if {$edge in {west east}} {
                set offset [expr {round($y_offset * $dbu)}]; set pitch [expr {round($y_pitch * $dbu)}]
                set half_lo [expr {-$y1}]; set half_hi $y2
            } else {
                set offset [expr {round($x_offset * $dbu)}]; set pitch [expr {round($x_pitch * $dbu)}]
                set half_lo [expr {-$x1}]; set half_hi $x2
            }
            set position [expr {$lo + double([lindex $pin $along] - $src_lo) * ($hi - $lo) / ($src_hi - $src_lo)}]
            set position [expr {$offset + int(ceil(($position - $offset) / double($pitch))) * $pitch}]
            while {1} {
                if {$previous ne "" && $position <= $previous} {
                    incr position $pitch
                    continue
                }
                set clear 1
                if {$edge in {south north}} {
                    foreach {start end} $avoid {
                        if {$position + $half_hi > $start && $position - $half_lo < $end} {
                            set clear 0
                            break
                        }
                    }
                }
                if {$clear} {
                    break
                }
                incr position $pitch
            }
            if {$position - $half_lo < $lo || $position + $half_hi > $hi} {
                error "floorplan: pin $name does not fit on the $edge edge"
            }
            set previous $position
            switch $edge {
                west  { set px [expr {[$die xMin] + $inset}]; set py $position }
                east  { set px [expr {[$die xMax] - $inset}]; set py $position }
                south { set px $position; set py [expr {[$die yMin] + $inset}] }
                north { set px $position; set py [expr {[$die yMax] - $inset}] }
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "floorplan: $pin_source_def has pin $name, which the netlist lacks"
            }
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[$block getTech] findLayer $layer_name] \
                [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
            $bpin setPlacementStatus FIRM
            incr copied
        }
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    if {$copied != $signal_ports} {
        error "floorplan: $copied pins placed from $pin_source_def for $signal_ports signal ports"
    }
    puts "floorplan: $copied pins placed in the order of $pin_source_def"
}

# ============================================================================
# Outputs
# ============================================================================

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
