# ============================================================================
# spares_extra_clusters.tcl - bad layout with fourteen clusters too many
# ============================================================================
# Check: area
# Expected miss: area:
# Writes CASE_OUT from the placed layout CASE_IN. Clusters a0 to a13 copy
# the cells and ties of cluster t00 onto free sites along the middle of the
# core, which takes the spares past the area limit.

read_db $::env(CASE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Free sites
# ============================================================================

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# First free site at or east of x in the rows nearest y
proc place_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    foreach row_y [lsort -integer -command {apply {{a b} {
        expr {abs($a - $::target_y) - abs($b - $::target_y)}
    }}} [dict keys $::rows]] {
        set spans [lsort -integer -index 0 [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]]
        foreach segment [dict get $::rows $row_y] {
            lassign $segment low high orient site
            set start [expr {$low + max(0, ($x - $low + $site - 1) / $site) * $site}]
            foreach span $spans {
                lassign $span span_low span_high
                if {$span_high <= $start} {
                    continue
                }
                if {$span_low >= $start + $width} {
                    break
                }
                set start [expr {$low + (($span_high - $low + $site - 1) / $site) * $site}]
            }
            if {$start + $width <= $high} {
                $inst setOrient $orient
                $inst setLocation $start $row_y
                $inst setPlacementStatus FIRM
                dict lappend ::taken $row_y [list $start [expr {$start + $width}]]
                return
            }
        }
    }
    error "spares_extra_clusters: no free site for [$inst getName]"
}

# ============================================================================
# Clusters
# ============================================================================

set model {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_t00_(\w+)$} [$inst getName] -> cell]} {
        lappend model [list $cell $inst]
    }
}
if {![llength $model]} {
    error "spares_extra_clusters: no cluster t00 in $::env(CASE_IN)"
}

set core [$block getCoreArea]
for {set index 0} {$index < 14} {incr index} {
    set cluster a$index
    set target_x [expr {[$core xMin] + round(($index + 0.5) * [$core dx] / 14.0)}]
    set ::target_y [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach level {low high} {
        set tie($level) [odb::dbNet_create $block spare_${cluster}_tie_$level]
    }
    foreach pair $model {
        lassign $pair cell source
        set inst [odb::dbInst_create $block [$source getMaster] spare_${cluster}_$cell]
        foreach iterm [$source getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [regexp {_tie_(low|high)$} [$net getName] -> level]} {
                [$inst findITerm [[$iterm getMTerm] getName]] connect $tie($level)
            }
        }
        place_at $inst $target_x $::target_y
    }
}

write_db $::env(CASE_OUT)
