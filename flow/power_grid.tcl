# ============================================================================
# power_grid.tcl - rails, straps and macro connections of grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $build_dir/floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

# The M7 straps are the block's supply pins. They run to the north and south
# die edges, where the chip's M7 grid meets them.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign [dict get $strap_plan M5] width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign [dict get $strap_plan M6] width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign [dict get $strap_plan $top_layer] width spacing pitch offset
add_pdn_stripe -grid core -layer $top_layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $top_layer] -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Macros
# ============================================================================

# The core's M5 straps cross the macros' M4 supply rails
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# A layout that sets rail_end_reach gives every cut rail end a stack nearby
if {[info exists rail_end_reach]} {
    source $flow_dir/rail_ends.tcl
}

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net $power_net  -floorplanning
check_power_grid -net $ground_net -floorplanning

# A port shape on a supply strap would short it, so every port is compared
# with the straps of its own layer.
set block [ord::get_db_block]
set strap_boxes [dict create]
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend strap_boxes [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set shorts 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $strap_boxes $layer]} {
                continue
            }
            foreach strap [dict get $strap_boxes $layer] {
                lassign $strap x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    puts "power_grid: port [$bterm getName] overlaps a $layer strap"
                    incr shorts
                }
            }
        }
    }
}
if {$shorts} {
    error "power_grid: $shorts port shapes overlap supply straps"
}

write_db  $build_dir/grid.odb
write_def $build_dir/grid.def
