# ============================================================================
# check_spares_distance.tcl - reach from every cell to a spare cluster
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

# Manhattan distance from a cell's centre to the centre of the nearest
# cluster, which is the mean of its cells' centres
set target_reach    30.0

# Logic whose clusters are named in the log
set ring_patterns   {u_ring.* u_control.*}
set retire_patterns {u_retire.*}
set retire_gate     u_retire.u_skid_gate.u_icg
if {[info exists ::env(SPARE_CHECK_RETIRE_GATE)] && $::env(SPARE_CHECK_RETIRE_GATE) ne ""} {
    set retire_gate $::env(SPARE_CHECK_RETIRE_GATE)
}

# ============================================================================
# Layout
# ============================================================================

proc fail {message} {
    puts "check_spares_distance: FAIL $message"
    exit 1
}

if {![info exists ::env(SPARE_CHECK_DB)] || ![file readable $::env(SPARE_CHECK_DB)]} {
    fail "SPARE_CHECK_DB does not name a readable file"
}
if {[catch {read_db $::env(SPARE_CHECK_DB)} message]} {
    fail "reading $::env(SPARE_CHECK_DB): $message"
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $::dbu)}]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Spares by cluster, and the design's own standard cells. Taps, fill and
# decap cells are physical only; the design's tie cells count.
set members [dict create]
set cells   {}
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[regexp {^spare_([^_]+)_} $name -> cluster]} {
        dict lappend members $cluster [centre $inst]
    } elseif {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr skipped
    } elseif {![string match CORE* [$master getType]]} {
        fail "$name is a [$master getType] cell ([$master getName]), neither a standard cell nor a macro"
    } elseif {![$inst isPlaced]} {
        fail "$name is not placed"
    } else {
        lappend cells [list $name {*}[centre $inst]]
    }
}
if {![dict size $members]} {
    fail "no spare cluster in $::env(SPARE_CHECK_DB)"
}
if {![llength $cells]} {
    fail "no standard cell in $::env(SPARE_CHECK_DB)"
}

set clusters {}
dict for {cluster points} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend clusters [list $cluster [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc nearest {x y} {
    set best {}
    foreach cluster $::clusters {
        lassign $cluster name cluster_x cluster_y
        set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    return $best
}

# ============================================================================
# Reach
# ============================================================================

set worst  {}
set beyond 0
set served [dict create]
foreach cell $cells {
    lassign $cell name x y
    lassign [nearest $x $y] cluster distance
    if {![llength $worst] || $distance > [lindex $worst 2]} {
        set worst [list $name $cluster $distance]
    }
    if {$distance > $target_reach} {
        incr beyond
    }
    dict set served $name [list $cluster $distance]
}

puts [format "check_spares_distance: %s, %d cells (%d physical cells and macros left out), %d clusters" \
    [file tail $::env(SPARE_CHECK_DB)] [llength $cells] $skipped [llength $clusters]]
puts [format "check_spares_distance: largest distance %.2f um, from %s to cluster %s" \
    [lindex $worst 2] [lindex $worst 0] [lindex $worst 1]]

# Clusters of a group of cells: nearest to its centre, and those that serve it
proc group {label patterns} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set far   0.0
    set by    [dict create]
    foreach cell $::cells {
        lassign $cell name x y
        if {![matches $name $patterns]} {
            continue
        }
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lassign [dict get $::served $name] cluster distance
        dict incr by $cluster
        set far [expr {max($far, $distance)}]
    }
    if {!$count} {
        fail "no cell of $label ([join $patterns { }])"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [nearest $x $y] cluster distance
    set shares [lmap {name cells} [lsort -stride 2 -index 1 -integer -decreasing $by] {format "%s %d" $name $cells}]
    puts [format "check_spares_distance: %s, %d cells centred at %.1f %.1f um, nearest cluster %s at %.2f um" \
        $label $count $x $y $cluster $distance]
    puts [format "check_spares_distance: %s, farthest cell %.2f um from its cluster; cells by cluster: %s" \
        $label $far [join $shares {, }]]
}

group "ring logic" $ring_patterns
group "retire unit" $retire_patterns

if {![dict exists $served $retire_gate]} {
    fail "no cell $retire_gate"
}
lassign [dict get $served $retire_gate] cluster distance
puts [format "check_spares_distance: %s, nearest cluster %s at %.2f um" $retire_gate $cluster $distance]

# ============================================================================
# Verdict
# ============================================================================

if {$beyond} {
    puts [format "check_spares_distance: MISS reach: %d cells beyond %.1f um of every cluster, the farthest %s at %.2f um from %s" \
        $beyond $target_reach [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
    fail "1 miss"
}
puts [format "check_spares_distance: PASS every cell within %.1f um of a cluster" $target_reach]
exit 0
