# ============================================================================
# eco_dropped_load.tcl - routed ECO database of release 2.2
# ============================================================================

foreach name {ECO_PLAN BACKEND_BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_dropped_load: environment variable $name is not set"
    }
}

source [file join [file dirname [info script]] settings.tcl]

set eco_dir    $::env(BACKEND_BUILD)
set report_dir $eco_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/eco_routed.def
source $::env(ECO_PLAN)

set block [ord::get_db_block]

# ============================================================================
# Spare flags
# ============================================================================

# The DEF keeps no dont_touch, so the spare gates and tie nets get it again,
# as the spare stage set it; flops stay free
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ============================================================================
# Changed nets
# ============================================================================

set record [open $report_dir/eco_nets.txt w]
puts $record [format "%-28s %-9s %6s %9s  %s" net change pins "wire um" layers]
set longest {0 {}}
foreach net_name [concat $eco_new_nets $eco_rerouted_nets $eco_branched_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco_dropped_load: no net $net_name in the routed DEF"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco_dropped_load: $net_name has no wires"
    }
    set layers {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    set length [expr {[$wire getLength] / 1000.0}]
    if {$net_name in $eco_new_nets} {
        set change new
        if {$length > [lindex $longest 0]} {
            set longest [list $length $net_name]
        }
    } elseif {$net_name in $eco_rerouted_nets} {
        set change rerouted
    } else {
        set change branched
    }
    puts $record [format "%-28s %-9s %6d %9.2f  %s" $net_name $change [llength [$net getITerms]] $length [lsort $layers]]
}
close $record
puts [format "eco_dropped_load: longest new net %s, %.2f um" [lindex $longest 1] [lindex $longest 0]]

# Used spares, for the pictures around the change
set dbu [$block getDefUnits]
set cells [open $report_dir/eco_cells.txt w]
puts $cells [format "%-24s %-24s %9s %9s %9s %s" cell master x_um y_um width_um orient]
foreach inst_name $eco_used_spares {
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    puts $cells [format "%-24s %-24s %9.3f %9.3f %9.3f %s" $inst_name [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box dx]) / $dbu}] [$inst getOrient]]
}
close $cells

write_db  $eco_dir/route.odb
write_def $eco_dir/route.def
