# ============================================================================
# check_spares_area.tcl - spare cell area and utilization of a layout
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

set max_spare_area 88.0

# The floorplan log gives the starting utilization to four places
set start_tolerance 0.00005

# ============================================================================
# Inputs
# ============================================================================

proc fail {message} {
    puts "check_spares_area: FAIL $message"
    exit 1
}

foreach name {SPARE_CHECK_DB SPARE_CHECK_START_DEF SPARE_CHECK_FLOORPLAN_LOG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name does not name a readable file"
    }
}

if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
} message]} {
    fail "settings: $message"
}

# Starting utilization as the floorplan stage logged it
set logged ""
set channel [open $::env(SPARE_CHECK_FLOORPLAN_LOG) r]
while {[gets $channel line] >= 0} {
    regexp {^floorplan: starting utilization ([0-9.]+) } $line -> logged
}
close $channel
if {$logged eq ""} {
    fail "$::env(SPARE_CHECK_FLOORPLAN_LOG): no starting utilization"
}

if {[catch {read_db $::env(SPARE_CHECK_DB)} message]} {
    fail "reading $::env(SPARE_CHECK_DB): $message"
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

proc box_area {box} {
    expr {[$box getDX] * [$box getDY] / ($::dbu * $::dbu)}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [box_area $core]

# ============================================================================
# Placed area
# ============================================================================

# Utilization as the floorplan figures it: standard cells, taps and macros
# over the core
set spare_count 0
set spare_area  0.0
set cell_area   0.0
set macro_area  0.0
set halo_area   0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [box_area $box]}]
        set x0 [expr {max([$core xMin], [$box xMin] - round($macro_halo * $dbu))}]
        set y0 [expr {max([$core yMin], [$box yMin] - round($macro_halo * $dbu))}]
        set x1 [expr {min([$core xMax], [$box xMax] + round($macro_halo * $dbu))}]
        set y1 [expr {min([$core yMax], [$box yMax] + round($macro_halo * $dbu))}]
        set halo_area [expr {$halo_area + ($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
    } elseif {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + [box_area $box]}]
    } else {
        set cell_area [expr {$cell_area + [box_area $box]}]
    }
}
if {!$spare_count} {
    fail "no spare cell in $::env(SPARE_CHECK_DB)"
}

set with    [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
set without [expr {($cell_area + $macro_area) / $core_area}]
set free    [expr {$core_area - $halo_area}]

# ============================================================================
# Starting utilization
# ============================================================================

# The layout that enters placement, by its components, on the same die
set channel [open $::env(SPARE_CHECK_START_DEF) r]
set in_components 0
set start_area 0.0
set start_count 0
set start_die {}
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set start_die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "$::env(SPARE_CHECK_START_DEF): no cell $master_name"
        }
        if {[string match spare_* $name]} {
            fail "$::env(SPARE_CHECK_START_DEF): spare $name before placement"
        }
        set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        incr start_count
    }
}
close $channel
if {!$start_count} {
    fail "$::env(SPARE_CHECK_START_DEF): no components"
}
set start    [expr {$start_area / $core_area}]
set same_die [expr {$start_die eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]

# ============================================================================
# Report
# ============================================================================

puts [format "check_spares_area: %s, core %.1f um2, macros %.1f um2, %.1f um2 with their halos" \
    [file tail $::env(SPARE_CHECK_DB)] $core_area $macro_area $halo_area]
puts [format "check_spares_area: %-28s %d cells, %.2f um2 (at most %.2f)" \
    spares $spare_count $spare_area $max_spare_area]
puts [format "check_spares_area: %-28s %.2f%% (floorplan log %.2f%%)" \
    "starting utilization" [expr {100 * $start}] [expr {100 * $logged}]]
puts [format "check_spares_area: %-28s %.2f%%, %.2f%% without spares" \
    "placed utilization" [expr {100 * $with}] [expr {100 * $without}]]
puts [format "check_spares_area: %-28s %.2f%%, %.2f%% without spares" \
    "cell density outside halos" [expr {100 * ($cell_area + $spare_area) / $free}] [expr {100 * $cell_area / $free}]]

set misses {}
if {$spare_area > $max_spare_area} {
    lappend misses [format "area: %d spare cells take %.2f um2, over %.2f um2" $spare_count $spare_area $max_spare_area]
}
if {!$same_die} {
    lappend misses "start: the layout's die differs from the die that entered placement"
}
if {abs($start - $logged) > $start_tolerance} {
    lappend misses [format "start: starting utilization %.4f, the floorplan logged %.4f" $start $logged]
}
if {[info exists utilization_ceiling]} {
    if {$start > $utilization_ceiling} {
        lappend misses [format "start: starting utilization %.4f over %.2f" $start $utilization_ceiling]
    }
} elseif {abs($start - $core_utilization) > $utilization_tolerance} {
    lappend misses [format "start: starting utilization %.4f misses %.2f" $start $core_utilization]
}
foreach miss $misses {
    puts "check_spares_area: MISS $miss"
}
if {[llength $misses]} {
    fail "[llength $misses] misses"
}
puts [format "check_spares_area: PASS %.2f um2 of spares, starting utilization %.2f%% unchanged" \
    $spare_area [expr {100 * $start}]]
exit 0
