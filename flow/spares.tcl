# ============================================================================
# spares.tcl - spare cell clusters on the globally placed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_spares.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

read_db $::env(SPARE_START)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc barred {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Cells of the mix
# ============================================================================

# Each function takes the size that the design uses most; the scan flop is
# the design's own master, threshold included
set patterns {
    INV   {^INVx[0-9]+$}
    NAND2 {^NAND2x[0-9]+$}
    NOR2  {^NOR2x[0-9]+$}
    AOI21 {^AOI21x[0-9]+$}
    OAI21 {^OAI21x[0-9]+$}
    AOI22 {^AOI22x[0-9]+$}
    XOR2  {^XOR2x[0-9]+$}
    BUFx4 {^BUFx4$}
    SCAN  {^SDF[HL]x[0-9]+$}
}
set used [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base vt] || [barred $name]} {
        continue
    }
    foreach {function pattern} $patterns {
        if {[regexp $pattern $base]} {
            set key [expr {$function eq "SCAN" ? $name : $base}]
            dict incr used $function,$key
        }
    }
}
set sizes [dict create]
foreach {function pattern} $patterns {
    set best  ""
    set count 0
    foreach key [dict keys $used $function,*] {
        if {[dict get $used $key] > $count} {
            set count [dict get $used $key]
            set best  [lindex [split $key ,] 1]
        }
    }
    # A function that the netlist lacks takes its smallest size that the
    # flow may place
    if {$best eq "" && $function ne "SCAN"} {
        set least ""
        foreach lib [$db getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && [regexp $pattern $base] && ![barred $name]
                        && ($least eq "" || [$master getWidth] < [lindex $least 1])} {
                    set least [list $base [$master getWidth]]
                }
            }
        }
        set best [lindex $least 0]
    }
    if {$best eq ""} {
        error "spares: no $function cell that the flow may place"
    }
    dict set sizes $function $best
    puts "spares: $function takes $best, used $count times"
}

proc spare_master {function vt} {
    set base [dict get $::sizes $function]
    set name [expr {$function eq "SCAN" ? $base : "${base}_ASAP7_75t_$vt"}]
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# ============================================================================
# Free sites
# ============================================================================

# Row segments by their lower edge, and the spans that fixed cells hold
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# The site-aligned place nearest the target in one row segment, or none
proc fit {segment spans width target_x} {
    lassign $segment low high orient site
    set best ""
    set edges [list $low]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$end <= $low || $start >= $high} {
            continue
        }
        lappend edges $start $end
    }
    lappend edges $high
    foreach {start end} $edges {
        set first [expr {$low + (($start - $low + $site - 1) / $site) * $site}]
        set last  [expr {$low + (($end - $low - $width) / $site) * $site}]
        if {$last < $first} {
            continue
        }
        set x [expr {$low + round(($target_x - $width / 2.0 - $low) / $site) * $site}]
        set x [expr {max($first, min($last, $x))}]
        set cost [expr {abs($x + $width / 2.0 - $target_x)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $x $cost]
        }
    }
    return $best
}

# Places one cell on the free site nearest the target, within the search
proc place_spare {inst target_x target_y} {
    set width  [[$inst getMaster] getWidth]
    set search [expr {round($::spare_search * $::dbu)}]
    set best   ""
    foreach y [dict keys $::rows] {
        set dy [expr {abs($y + $::row_height / 2.0 - $target_y)}]
        if {$dy > $search} {
            continue
        }
        set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
        foreach segment [dict get $::rows $y] {
            set place [fit $segment $spans $width $target_x]
            if {$place eq ""} {
                continue
            }
            set cost [expr {[lindex $place 1] + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost [lindex $place 0] $y [lindex $segment 2]]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName] within $::spare_search um"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "spares: [$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
    }
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
}

# ============================================================================
# Clusters
# ============================================================================

set clusters {}

proc build_cluster {cluster target_x target_y vt} {
    set block $::block
    set tie_low  [odb::dbNet_create $block spare_${cluster}_tie_low]
    set tie_high [odb::dbNet_create $block spare_${cluster}_tie_high]
    set ties [dict create low $tie_low high $tie_high]

    set cells {}
    foreach {name function level} $::spare_mix {
        set inst [odb::dbInst_create $block [spare_master $function $vt] spare_${cluster}_$name]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect [dict get $ties $level]
            }
        }
        if {$function ne "SCAN"} {
            $inst setDoNotTouch 1
        }
        lappend cells $inst
    }
    foreach {name master net pin} [list tielo $::spare_tie_low $tie_low L tiehi $::spare_tie_high $tie_high H] {
        set inst [odb::dbInst_create $block [$::db findMaster $master] spare_${cluster}_$name]
        [$inst findITerm $pin] connect $net
        $inst setDoNotTouch 1
        lappend cells $inst
    }
    foreach net [list $tie_low $tie_high] {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $::spare_tie_fanout} {
            error "spares: [$net getName] drives $loads pins, over $::spare_tie_fanout"
        }
        $net setDoNotTouch 1
    }

    # Widest first, so the flops take the places nearest the target
    set order [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    foreach inst $order {
        place_spare $inst $target_x $target_y
    }

    set sum_x 0.0
    set sum_y 0.0
    set area  0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set area  [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    lappend ::clusters [list $cluster $vt $target_x $target_y $centre_x $centre_y [llength $cells] $area]
}

# The tile grid follows from the die: the fewest columns and rows whose
# tiles are at most spare_tile on each side, the tiles of equal size. The
# east column holds the SLVT clusters.
set die [$block getDieArea]
set spare_columns [expr {int(ceil([$die dx] / ($spare_tile * $dbu) - 1e-9))}]
set spare_rows    [expr {int(ceil([$die dy] / ($spare_tile * $dbu) - 1e-9))}]
set tile_x [expr {round(double([$die dx]) / $spare_columns)}]
set tile_y [expr {round(double([$die dy]) / $spare_rows)}]
puts [format "spares: %d x %d tiles of %.3f x %.3f um" $spare_columns $spare_rows [um $tile_x] [um $tile_y]]
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set vt [expr {$column == $spare_columns - 1 ? "SL" : "L"}]
        build_cluster t$column$row [expr {[$die xMin] + ($column + 0.5) * $tile_x}] \
            [expr {[$die yMin] + ($row + 0.5) * $tile_y}] $vt
    }
}

# Beside the grid_tready tree: the centre of the cells that the port drives
set sum_x 0.0
set sum_y 0.0
set loads 0
foreach iterm [[[$block findBTerm $spare_tready_port] getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
}
if {!$loads} {
    error "spares: $spare_tready_port drives no cell"
}
build_cluster tready [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] SL

# ============================================================================
# Reach
# ============================================================================

# Cells of the design, by their centres
set design_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend design_cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc farthest {} {
    set worst ""
    foreach cell $::design_cells {
        lassign $cell name x y
        set near ""
        foreach cluster $::clusters {
            set distance [expr {abs($x - [lindex $cluster 4]) + abs($y - [lindex $cluster 5])}]
            if {$near eq "" || $distance < $near} {
                set near $distance
            }
        }
        if {$worst eq "" || $near > [lindex $worst 1]} {
            set worst [list $name $near $x $y]
        }
    }
    return $worst
}

set limit [expr {($spare_reach - $spare_drift) * $dbu}]
set added 0
while {1} {
    lassign [farthest] name distance x y
    puts [format "spares: farthest cell %s, %.2f um from a cluster" $name [um $distance]]
    if {$distance <= $limit} {
        break
    }
    build_cluster a$added $x $y L
    incr added
}

# ============================================================================
# Reports
# ============================================================================

global_connect

set list [open $build_dir/reports/spares.tsv w]
puts $list "instance\tcell\tcluster\tx_um\ty_um\torient"
set count 0
set area  0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    puts $list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $cluster \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
    incr count
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
close $list

set report [open $build_dir/reports/spare_clusters.tsv w]
puts $report "cluster\tvt\ttarget_x_um\ttarget_y_um\tcentre_x_um\tcentre_y_um\tmoved_um\tcells\tarea_um2"
foreach cluster $clusters {
    lassign $cluster name vt target_x target_y centre_x centre_y cells cluster_area
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.4f" $name $vt [um $target_x] [um $target_y] \
        [um $centre_x] [um $centre_y] [um [expr {abs($centre_x - $target_x) + abs($centre_y - $target_y)}]] \
        $cells $cluster_area]
}
close $report

puts [format "spares: %d clusters (%d added for reach), %d cells, %.2f um2" [llength $clusters] $added $count $area]

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
