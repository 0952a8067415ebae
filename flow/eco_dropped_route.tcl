# ============================================================================
# eco_dropped_route.tcl - held-wire routing of the dropped flag ECO
# ============================================================================
# A scratch session from the patched DEF. Its database is never saved: only
# the wiring of the changed nets is taken from its DEF.

foreach name {ECO_PLAN BACKEND_BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_dropped_route: environment variable $name is not set"
    }
}

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set eco_dir    $::env(BACKEND_BUILD)
set report_dir $eco_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/eco_patched.def
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Branches
# ============================================================================

# A net that only gained pins keeps its wires. Its new pins and its nearest
# old pin go onto a branch net of their own, whose wiring is later added to
# the net. That old pin stays covered by the net's held wires, which the
# router takes as fixed.
set branches {}
foreach net_name $eco_branched_nets {
    set net [$block findNet $net_name]
    set new_pins {}
    foreach connection $eco_connections {
        lassign $connection inst_name pin_name connected
        if {$connected eq $net_name} {
            lappend new_pins [[$block findInst $inst_name] findITerm $pin_name]
        }
    }
    if {$new_pins eq {}} {
        error "eco_dropped_route: $net_name gains no pin"
    }
    set x 0
    set y 0
    foreach iterm $new_pins {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px / [llength $new_pins]}]
        set y [expr {$y + $py / [llength $new_pins]}]
    }
    set nearest {}
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        set reach [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq {} || $reach < [lindex $nearest 0]} {
            set nearest [list $reach $iterm]
        }
    }
    if {$nearest eq {}} {
        error "eco_dropped_route: $net_name has no old pin"
    }
    set anchor [lindex $nearest 1]
    set branch [odb::dbNet_create $block eco_branch_$net_name]
    $branch setSigType SIGNAL
    foreach iterm [concat $new_pins [list $anchor]] {
        $iterm disconnect
        $iterm connect $branch
    }
    lappend branches $branch
    puts [format "eco_dropped_route: %s branches from %s/%s" $net_name \
        [[$anchor getInst] getName] [[$anchor getMTerm] getName]]
}

# ============================================================================
# Held wires
# ============================================================================

# Every other net is made special, with its shapes as special wires, so that
# the router neither moves nor removes them
set routed {}
foreach net_name [concat $eco_rerouted_nets $eco_new_nets] {
    lappend routed [$block findNet $net_name]
}
set routed [concat $routed $branches]

set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] vx vy
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $vx $vy NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $vx $vy NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "eco_dropped_route: $held_nets nets held as $held_shapes special shapes"

foreach net $routed {
    if {[$net getWire] ne "NULL"} {
        error "eco_dropped_route: [$net getName] still has wires"
    }
}
puts "eco_dropped_route: [llength $routed] nets to route"

# ============================================================================
# Routing on M1 to M4
# ============================================================================

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose

detailed_route -output_drc $report_dir/eco_drc.rpt -top_routing_layer M4 -verbose 1

# A branch lands on its net's held wires, which the router sees as another
# net's, so it reports shorts, spacing and area there between the two. Those
# join one net in the layout and are counted apart; every other violation
# fails the stage.
set file [open $report_dir/eco_drc.rpt r]
set text [read $file]
close $file
set internal 0
set other 0
foreach violation [lrange [regexp -all -inline -line -indices {^violation type:} $text] 0 end] {
    lassign $violation start
    set end [string first "\nviolation type:" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set block_text [string range $text $start $end]
    if {![regexp -line {^\s*srcs:(.*)$} $block_text -> sources]} {
        error "eco_dropped_route: a violation in $report_dir/eco_drc.rpt has no sources"
    }
    set nets {}
    foreach source $sources {
        if {[string match net:* $source]} {
            set name [string range $source 4 end]
            regsub {^eco_branch_} $name {} name
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    if {[llength $nets] == 1 && [lindex $nets 0] in $eco_branched_nets} {
        incr internal
    } else {
        incr other
        puts "eco_dropped_route: violation: [string trim [lindex [split $block_text \n] 0]] $sources"
    }
}
if {$internal + $other == 0 && [string trim $text] ne ""} {
    error "eco_dropped_route: $report_dir/eco_drc.rpt holds no violation that could be read"
}
puts "eco_dropped_route: $internal violations between a branch and its own net, $other others"
if {$other > 0} {
    error "eco_dropped_route: $other router violations, see $report_dir/eco_drc.rpt"
}

foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        error "eco_dropped_route: [$net getName] has no wire after routing"
    }
}

write_def $eco_dir/eco_scratch.def
