# ============================================================================
# eco_dropped.tcl - dropped flag connected on release 2.1's spares
# ============================================================================

foreach name {ECO_START_DB ECO_PLAN BACKEND_BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_dropped: environment variable $name is not set"
    }
}

source [file join [file dirname [info script]] settings.tcl]

set eco_dir $::env(BACKEND_BUILD)
file mkdir $eco_dir/reports

read_db $::env(ECO_START_DB)
source $::env(ECO_PLAN)
set block [ord::get_db_block]

# ============================================================================
# Checks of the start
# ============================================================================

set cells_before [llength [$block getInsts]]

foreach net $eco_new_nets {
    if {[$block findNet $net] ne "NULL"} {
        error "eco_dropped: net $net already exists"
    }
}
foreach net [concat $eco_rerouted_nets $eco_branched_nets] {
    if {[$block findNet $net] eq "NULL"} {
        error "eco_dropped: no net $net"
    }
}

foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_dropped: no instance $inst_name"
    }
    if {[$inst findITerm $pin_name] eq "NULL"} {
        error "eco_dropped: $inst_name has no pin $pin_name"
    }
}

# Every used spare still has its inputs on its tie nets and no output net
foreach inst_name $eco_used_spares {
    set inst [$block findInst $inst_name]
    if {![string match spare_* $inst_name] || ![$inst isFixed]} {
        error "eco_dropped: $inst_name is not a fixed spare"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                error "eco_dropped: $inst_name/[[$iterm getMTerm] getName] already drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
            error "eco_dropped: $inst_name/[[$iterm getMTerm] getName] is not on a tie net"
        }
    }
}

# ============================================================================
# Connections
# ============================================================================

# Spare gates and tie nets are dont_touch, which bars every pin edit, so the
# flag is lifted around the edits and set again after them
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        lappend held $object
        $object setDoNotTouch 0
    }
}

foreach connection $eco_connections {
    lassign $connection inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

foreach object $held {
    $object setDoNotTouch 1
}

# ============================================================================
# Wiring
# ============================================================================

# A net that lost a pin is routed again from scratch. The others keep their
# wires: those that gained pins get a branch in the routing stage.
foreach net_name $eco_rerouted_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

if {[llength [$block getInsts]] != $cells_before} {
    error "eco_dropped: the cell count moved from $cells_before to [llength [$block getInsts]]"
}

write_def $eco_dir/eco_patched.def
puts "eco_dropped: [llength $eco_connections] pins connected, [llength $eco_new_nets] new nets,\
      [llength $eco_rerouted_nets] nets to route again, [llength $eco_branched_nets] to branch"
