# ============================================================================
# leakage.tcl - threshold swaps for leakage on the routed grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

proc fail {message} {
    puts "leakage: FAIL $message"
    exit 1
}

foreach name {BACKEND_BUILD SDC_SHIFT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
}
foreach name {leakage_steps leakage_round_slack_ps leakage_setup_floor_ps leakage_hold_floor_ps
              leakage_revert_rounds} {
    if {![info exists $name]} {
        fail "setting $name is not set"
    }
}

# A bad input for the stage's own checks changes settings here
if {[info exists ::env(LEAKAGE_CASE)] && $::env(LEAKAGE_CASE) ne ""} {
    source $::env(LEAKAGE_CASE)
}

set backend_dir $::env(BACKEND_BUILD)
set report_dir  $backend_dir/reports
set start_db    $backend_dir/route.odb
set start_spef  $report_dir/route.spef
file mkdir $report_dir

# ============================================================================
# Corners and design
# ============================================================================

# Setup is judged at SS and hold at FF and TT, so the typical corner joins
# the two corners of the repairs
define_corners slow fast typical
dict set corner_files slow    [read_corner_libraries SS slow]
dict set corner_files fast    [read_corner_libraries FF fast]
dict set corner_files typical [read_corner_libraries TT typical]
set_thread_count $thread_count

read_db $start_db
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
source $rc_script

# The routing stage's own extraction of this database is read, because an
# extraction in this session would drop the router's patches from the
# database that it writes
if {![file readable $start_spef] || [file mtime $start_spef] < [file mtime $start_db]} {
    fail "$start_spef is missing or older than $start_db"
}
read_spef $start_spef

# Leakage depends on the state of each cell, so a simulated activity may be
# given; without it the timer's default activity serves
set activity "default activity"
if {[info exists ::env(LEAKAGE_ACTIVITY)] && $::env(LEAKAGE_ACTIVITY) ne ""} {
    read_saif -scope $::env(LEAKAGE_ACTIVITY_SCOPE) $::env(LEAKAGE_ACTIVITY)
    set activity "activity of [file tail $::env(LEAKAGE_ACTIVITY)]"
}

set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set power_scene [sta::find_scene slow]

source $flow_dir/timing_report.tcl

# ============================================================================
# Cells by kind
# ============================================================================

# The clock tree is every clock gate and every other combinational cell
# with a clock on an input: buffers, inverters and delay cells on clock nets
proc cell_kind {inst} {
    # Spares keep the cells that the spare inventory lists, flops included
    if {[string match spare_* [$inst getName]]} {
        return held
    }
    set cell [sta::db_to_sta_inst $inst]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_clock_gate]} {
        return clock_tree
    }
    if {[get_property $lib_cell is_sequential]} {
        return register
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
            return clock_tree
        }
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        return hold_buffer
    }
    if {[$inst isDoNotTouch]} {
        return held
    }
    return logic
}

proc threshold {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

# Standard cells with a timing view, by name: kind and master at the start
set kinds     [dict create]
set originals [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [threshold [$master getName]] eq ""} {
        continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        continue
    }
    dict set kinds     [$inst getName] [cell_kind $inst]
    dict set originals [$inst getName] [$master getName]
}
set kind_names {clock_tree register hold_buffer logic held}

# ============================================================================
# Census
# ============================================================================

# Leakage at SS, cells and area by kind and threshold, in one dict
proc census {} {
    global kinds block dbu power_scene
    set counts [dict create]
    foreach {name kind} $kinds {
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        set vt     [threshold [$master getName]]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set leak   [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $power_scene] 2]
        foreach key [list "$kind $vt" "all $vt"] {
            dict incr counts "$key cells"
            dict set counts "$key area"    [expr {[dict_value $counts "$key area"] + $area}]
            dict set counts "$key leakage" [expr {[dict_value $counts "$key leakage"] + $leak}]
        }
    }
    return $counts
}

proc dict_value {dict key} {
    if {[dict exists $dict $key]} {
        return [dict get $dict $key]
    }
    return 0
}

proc total {counts kind item} {
    set sum 0.0
    foreach vt {SL L R} {
        set sum [expr {$sum + [dict_value $counts "$kind $vt $item"]}]
    }
    return $sum
}

# ============================================================================
# Footprints
# ============================================================================

proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # The threshold implant is the one layer that differs between twins
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
            set layer_name IMPLANT
        }
        lappend shapes [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# A twin must have the same outline, pins and pin shapes, so that every wire
# of the routed database still lands where it did
set footprints [dict create]
proc same_footprint {old new} {
    global footprints
    set key "[$old getName] [$new getName]"
    if {![dict exists $footprints $key]} {
        set same [expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]
                        && [master_shapes $old] eq [master_shapes $new]}]
        dict set footprints $key $same
    }
    return [dict get $footprints $key]
}

# ============================================================================
# Start
# ============================================================================

report_stage_timing leakage_start $report_dir/leakage_start_timing.rpt

# Endpoints under a floor at the start, by scene and side, with their slack
proc endpoints_below {side floor} {
    set below [dict create]
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        foreach end [find_timing_paths -scenes $scene_name -path_delay $side -slack_max $floor \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set key   [list $scene_name [get_full_name [get_property $end endpoint]]]
            set slack [get_property $end slack]
            if {![dict exists $below $key] || $slack < [dict get $below $key]} {
                dict set below $key $slack
            }
        }
    }
    return $below
}

set start_setup [endpoints_below max $leakage_setup_floor_ps]
set start_hold  [endpoints_below min $leakage_hold_floor_ps]
set start_census [census]

puts [format "leakage: start, %d endpoints under %.1f ps of setup and %d under %.1f ps of hold, by scene" \
    [dict size $start_setup] $leakage_setup_floor_ps [dict size $start_hold] $leakage_hold_floor_ps]

# ============================================================================
# Swaps
# ============================================================================

# Cells go onto twins of equal footprint by swapMaster, rather than by
# repair_timing -recover_power, which also resizes and removes cells (new
# footprints on a routed database) and gives slack away down to one margin
# on every path, those that start under it included. Each step first swaps
# the cells with most setup slack in whole rounds, then tries the rest one at
# a time, most leakage first, and a single swap stands only if no pin that it
# can slow goes under its floor, or under its slack where that was lower.
# After each round and each step the design is timed in full, and every
# endpoint under its floor gets swaps taken back until it holds.

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Worst setup slack over a cell's pins; an untimed cell reads INF
proc setup_slack {inst} {
    set worst INF
    foreach iterm [signal_iterms $inst] {
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Endpoints under their floor: {scene endpoint side start now floor}
proc violations {} {
    global start_setup start_hold leakage_setup_floor_ps leakage_hold_floor_ps
    set found {}
    foreach {side floor start} [list max $leakage_setup_floor_ps $start_setup min $leakage_hold_floor_ps $start_hold] {
        dict for {key slack} [endpoints_below $side $floor] {
            set limit $floor
            set was   over
            if {[dict exists $start $key]} {
                set was   [dict get $start $key]
                set limit [expr {min($floor, $was)}]
            }
            if {$slack < $limit} {
                lappend found [concat $key $side $was $slack $limit]
            }
        }
    }
    return $found
}

proc worst_path {scene side endpoint} {
    lindex [find_timing_paths -to [sta::find_pin $endpoint] -scenes $scene -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1] 0
}

proc db_inst_of {pin} {
    sta::sta_to_db_inst [get_property $pin instance]
}

# The swapped cells on a setup path whose delay, at about a quarter of each
# (a step's share of a higher threshold's delay), makes up the missing slack
proc slowest_on_path {end missing} {
    set delays {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]
            && [get_property $pin direction] eq "output"
            && [get_property $pin instance] eq [get_property $previous instance]} {
            lappend delays [list [db_inst_of $pin] [expr {[get_property $point arrival] - $previous_arrival}]]
        }
        set previous         $pin
        set previous_arrival [get_property $point arrival]
    }
    set chosen {}
    set gained 0.0
    foreach entry [lsort -real -decreasing -index 1 $delays] {
        lassign $entry inst delay
        if {$gained > $missing + 0.5} {
            break
        }
        if {[moved $inst]} {
            lappend chosen $inst
            set gained [expr {$gained + 0.25 * $delay}]
        }
    }
    return $chosen
}

# Every cell that touches a path: its cells, the other cells on its nets,
# the drivers of their side inputs and the sinks of its registers' clocks
proc cells_touching_path {end} {
    set near [dict create]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [db_inst_of $pin]
        dict set near $inst 1
        foreach iterm [signal_iterms $inst] {
            foreach other [[$iterm getNet] getITerms] {
                dict set near [$other getInst] 1
            }
        }
    }
    return [dict keys $near]
}

proc cone_of {endpoint} {
    set cone [dict create]
    foreach cell [get_fanin -to [sta::find_pin $endpoint] -only_cells] {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        dict set cone $inst 1
        foreach iterm [signal_iterms $inst] {
            if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
                foreach other [[$iterm getNet] getITerms] {
                    dict set cone [$other getInst] 1
                }
            }
        }
    }
    return [dict keys $cone]
}

proc moved {inst} {
    global back_to
    set name [$inst getName]
    expr {[dict exists $back_to $name] && [[$inst getMaster] getName] ne [dict get $back_to $name]}
}

# An endpoint under its floor gets back first the slowest swapped cells of
# its worst setup path, then every swapped cell that touches the path, then
# these and its fan-in cone with the clock sinks of its registers, each
# where the one before finds nothing or the endpoint keeps coming back.
# Hold starts at the second, since a swap only slows the path itself, and a
# hold path loses slack where the loads beside it lose input capacitance.
proc cells_to_take_back {violation} {
    global hits
    lassign $violation scene endpoint side was now limit
    set key [list $scene $endpoint $side]
    dict incr hits $key
    set level [expr {[dict get $hits $key] > 5 ? 3 : [dict get $hits $key] > 3 ? 2 : 1}]
    if {$side eq "min"} {
        set level [expr {max($level, 2)}]
    }
    set end [worst_path $scene $side $endpoint]
    if {$level == 1} {
        set chosen [slowest_on_path $end [expr {$limit - $now}]]
        if {[llength $chosen]} {
            return $chosen
        }
        incr level
    }
    set chosen [lmap inst [cells_touching_path $end] {expr {[moved $inst] ? $inst : [continue]}}]
    if {$level == 2 && [llength $chosen]} {
        return $chosen
    }
    concat $chosen [lmap inst [cone_of $endpoint] {expr {[moved $inst] ? $inst : [continue]}}]
}

# Takes swaps back until every endpoint holds its floor or the rounds run
# out; a cell taken back is not swapped again in this step
proc settle {} {
    global leakage_revert_rounds back_to frozen db hits
    set hits  [dict create]
    set taken 0
    for {set round 0} {$round < $leakage_revert_rounds} {incr round} {
        set found [violations]
        if {![llength $found]} {
            break
        }
        set back [dict create]
        foreach violation $found {
            foreach inst [cells_to_take_back $violation] {
                dict set back $inst 1
            }
        }
        foreach inst [dict keys $back] {
            $inst swapMaster [$db findMaster [dict get $back_to [$inst getName]]]
            dict set frozen [$inst getName] 1
        }
        incr taken [dict size $back]
    }
    return $taken
}

# The twin one step up of a cell, or NULL where the kit has none
proc twin_of {inst from to} {
    global db
    set master_name [[$inst getMaster] getName]
    set twin        [string range $master_name 0 end-[string length $from]]$to
    set master      [$db findMaster $twin]
    if {$master eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
        return NULL
    }
    if {![same_footprint [$inst getMaster] $master]} {
        fail "footprint of $twin differs from $master_name ([$inst getName])"
    }
    return $master
}

# Pins whose slack a swap can lower: the cell's own, the drivers of its
# inputs (whose other loads see less capacitance), the outputs of its loads
# (whose worst slew may now come from it) and, for a register, the pins of
# the other sinks of its clock net (whose clock arrives a little earlier)
proc watched_pins {inst} {
    set pins {}
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        lappend pins [sta::db_to_sta_pin $iterm]
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    foreach output [signal_iterms [$load getInst]] {
                        if {[$output isOutputSignal]} {
                            lappend pins [sta::db_to_sta_pin $output]
                        }
                    }
                }
            }
        } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
            foreach sink [$net getITerms] {
                if {[$sink getInst] ne $inst} {
                    foreach other [signal_iterms [$sink getInst]] {
                        if {$other ne $sink} {
                            lappend pins [sta::db_to_sta_pin $other]
                        }
                    }
                }
            }
        } else {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend pins [sta::db_to_sta_pin $driver]
                }
            }
        }
    }
    return $pins
}

# An untimed side reads INF
proc pin_slacks {pins} {
    lmap pin $pins {
        lmap side {slack_max slack_min} {
            set slack [get_property $pin $side]
            expr {$slack eq "" ? "INF" : $slack}
        }
    }
}

# A lower bound of the delay of the cell's latest arc: its latest output
# arrival less its latest input arrival
proc least_delay {inst} {
    set latest_in  -INF
    set latest_out -INF
    foreach iterm [signal_iterms $inst] {
        set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max]
        if {$arrival eq "" || [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set latest_out [expr {max($latest_out, $arrival)}]
        } else {
            set latest_in [expr {max($latest_in, $arrival)}]
        }
    }
    expr {$latest_out > $latest_in ? $latest_out - $latest_in : 0.0}
}

proc try_swap {inst master} {
    global leakage_setup_floor_ps leakage_hold_floor_ps
    set pins   [watched_pins $inst]
    set before [pin_slacks $pins]
    set old    [$inst getMaster]
    $inst swapMaster $master
    foreach old_slacks $before new_slacks [pin_slacks $pins] {
        lassign $old_slacks old_setup old_hold
        lassign $new_slacks new_setup new_hold
        if {$new_setup < min($leakage_setup_floor_ps, $old_setup)
            || $new_hold < min($leakage_hold_floor_ps, $old_hold)} {
            $inst swapMaster $old
            return 0
        }
    }
    return 1
}

set swap_kinds {register logic hold_buffer}
set start_time [clock seconds]
foreach {from to growth} $leakage_steps {
    set back_to [dict create]
    set frozen  [dict create]
    set slacks  [dict create]
    foreach {name kind} $kinds {
        set master_name [[[$block findInst $name] getMaster] getName]
        if {$kind in $swap_kinds && [string match *$from $master_name]} {
            dict set back_to $name $master_name
        }
    }

    # Rounds over the cells with most slack
    foreach threshold $leakage_round_slack_ps {
        set batch {}
        dict for {name master_name} $back_to {
            set inst [$block findInst $name]
            if {[dict exists $frozen $name] || [[$inst getMaster] getName] ne $master_name
                || ([dict exists $slacks $name] && [dict get $slacks $name] < $threshold)} {
                continue
            }
            set slack [setup_slack $inst]
            dict set slacks $name $slack
            if {$slack < $threshold} {
                continue
            }
            set master [twin_of $inst $from $to]
            if {$master eq "NULL"} {
                dict set frozen $name 1
                continue
            }
            lappend batch [list $inst $master]
        }
        foreach entry $batch {
            lassign $entry inst master
            $inst swapMaster $master
        }
        set taken [settle]
        puts [format "leakage: %s to %s, slack from %s ps: %d swapped, %d taken back, %d s" \
            $from $to $threshold [llength $batch] $taken [expr {[clock seconds] - $start_time}]]
    }

    # One swap at a time for the rest, the most leakage first
    set candidates {}
    dict for {name master_name} $back_to {
        set inst [$block findInst $name]
        if {![dict exists $frozen $name] && [[$inst getMaster] getName] eq $master_name} {
            lappend candidates [list $inst [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $power_scene] 2]]
        }
    }
    set tried 0
    set kept  0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        if {[setup_slack $inst] - $growth * [least_delay $inst] < $leakage_setup_floor_ps} {
            continue
        }
        set master [twin_of $inst $from $to]
        if {$master ne "NULL"} {
            incr tried
            incr kept [try_swap $inst $master]
        }
    }
    set taken [settle]
    puts [format "leakage: %s to %s, one at a time: %d candidates, %d tried, %d kept, %d taken back, %d s" \
        $from $to [llength $candidates] $tried $kept $taken [expr {[clock seconds] - $start_time}]]
}

# ============================================================================
# Timing again
# ============================================================================

# Reading the parasitics again times every net afresh. Anything taken back
# now returns to its start master.
read_spef $start_spef
set back_to   $originals
set frozen    [dict create]
set reverted  [settle]
set found     [violations]
file delete $report_dir/leakage_violations.rpt
foreach violation $found {
    lassign $violation scene endpoint side was now
    puts [format "leakage: %s %s %s from %s to %.3f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
        $endpoint $was $now]
    report_checks -to [sta::find_pin $endpoint] -scenes $scene -path_delay $side \
        -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $report_dir/leakage_violations.rpt
}
if {[llength $found]} {
    fail "setup or hold under the floor at [llength $found] endpoints"
}

proc swapped_insts {} {
    global originals block
    set swapped {}
    dict for {name original} $originals {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $original} {
            lappend swapped $inst
        }
    }
    return $swapped
}

report_stage_timing leakage $report_dir/leakage_timing.rpt

# ============================================================================
# Footprints, wires and the clock tree
# ============================================================================

set swapped [swapped_insts]
foreach inst $swapped {
    set name [$inst getName]
    if {[dict get $kinds $name] ni $swap_kinds} {
        fail "$name of the [dict get $kinds $name] cells was swapped"
    }
    if {![same_footprint [$db findMaster [dict get $originals $name]] [$inst getMaster]]} {
        fail "$name changed footprint"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms > 1 && [$net getWire] eq "NULL"} {
            fail "net [$net getName] of $name has no routed wire"
        }
    }
}
puts "leakage: [llength $swapped] swapped cells keep their footprints, and every net on them keeps its wire"

# ============================================================================
# Reports
# ============================================================================

set end_census [census]

set lines {}
lappend lines "leakage at SS, $activity, in mW; cells; area in um2"
lappend lines [format "%-12s %-4s %10s %10s %8s %8s %10s %10s" kind vt start end start end start end]
foreach kind [concat $kind_names all] {
    foreach vt {SL L R} {
        if {![dict exists $start_census "$kind $vt cells"] && ![dict exists $end_census "$kind $vt cells"]} {
            continue
        }
        lappend lines [format "%-12s %-4s %10.4f %10.4f %8d %8d %10.1f %10.1f" $kind $vt \
            [expr {1e3 * [dict_value $start_census "$kind $vt leakage"]}] \
            [expr {1e3 * [dict_value $end_census "$kind $vt leakage"]}] \
            [dict_value $start_census "$kind $vt cells"] [dict_value $end_census "$kind $vt cells"] \
            [dict_value $start_census "$kind $vt area"] [dict_value $end_census "$kind $vt area"]]
    }
    lappend lines [format "%-12s %-4s %10.4f %10.4f %8d %8d %10.1f %10.1f" $kind total \
        [expr {1e3 * [total $start_census $kind leakage]}] [expr {1e3 * [total $end_census $kind leakage]}] \
        [expr {int([total $start_census $kind cells])}] [expr {int([total $end_census $kind cells])}] \
        [total $start_census $kind area] [total $end_census $kind area]]
}
foreach {label census} [list start $start_census end $end_census] {
    lappend lines [format "SLVT share at the %s: %.2f%% of cells, %.2f%% of area" $label \
        [expr {100.0 * [dict_value $census "all SL cells"] / [total $census all cells]}] \
        [expr {100.0 * [dict_value $census "all SL area"] / [total $census all area]}]]
}

set moves [dict create]
set table [open $report_dir/leakage_swaps.tsv w]
puts $table "instance\tkind\tfrom\tto"
foreach inst $swapped {
    set name [$inst getName]
    set from [dict get $originals $name]
    set to   [[$inst getMaster] getName]
    dict incr moves "[dict get $kinds $name] [threshold $from] [threshold $to]"
    puts $table "$name\t[dict get $kinds $name]\t$from\t$to"
}
close $table
foreach kind $swap_kinds {
    foreach {from to} {SL L SL R L R} {
        lappend lines [format "swapped %-12s %-2s to %-2s %6d" $kind $from $to [dict_value $moves "$kind $from $to"]]
    }
}
lappend lines "swaps taken back after the loop: $reverted"

set channel [open $report_dir/leakage_power.rpt w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel

# ============================================================================
# Database
# ============================================================================

global_connect
write_db  $backend_dir/leakage.odb
write_def $backend_dir/leakage.def
