# ============================================================================
# scan_insert.tcl - swap every flop of grd_engine for its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

source $flow_dir/libraries.tcl
read_db $build_dir/grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm $scan_enable] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_insert: port $scan_enable has no net"
}

# ============================================================================
# Swap
# ============================================================================

# Each flop is rebuilt under its own name on its scan twin. QN twins of QN
# flops keep the polarity; a Q flop gets the QN twin and an inverter that
# drives its old Q net. SI waits on scan_en, which holds it low in function,
# until the chains are stitched after global placement, so that no new net
# pulls the placement.
set swapped  0
set inverted 0
set missing  {}
foreach sta_inst [all_registers -edge_triggered -cells] {
    set inst   [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} {
        lappend missing "$name ([$master getName])"
        continue
    }
    if {[string match SDF* $base]} {
        continue
    }
    if {[dict exists $scan_twins $base]} {
        set twin   [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
        set output QN
    } elseif {[dict exists $scan_twins_inverted $base]} {
        set twin   [$db findMaster [dict get $scan_twins_inverted $base]_ASAP7_75t_$vt]
        set output Q
    } else {
        lappend missing "$name ([$master getName])"
        continue
    }

    set clock_net [[$inst findITerm CLK] getNet]
    set data_net  [[$inst findITerm D] getNet]
    set out_net   [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D]   connect $data_net
    [$scan_inst findITerm SE]  connect $scan_en_net
    [$scan_inst findITerm SI]  connect $scan_en_net
    if {$output eq "QN"} {
        if {$out_net ne "NULL"} {
            [$scan_inst findITerm QN] connect $out_net
        }
    } else {
        set qn_net [odb::dbNet_create $block ${name}_qn]
        [$scan_inst findITerm QN] connect $qn_net
        if {$out_net ne "NULL"} {
            set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_q]
            [$inverter findITerm A] connect $qn_net
            [$inverter findITerm Y] connect $out_net
        }
        incr inverted
    }
    incr swapped
}

if {[llength $missing]} {
    foreach flop [lrange $missing 0 19] {
        puts "scan_insert: no scan twin for $flop"
    }
    error "scan_insert: [llength $missing] flops have no scan twin"
}
puts "scan_insert: $swapped flops swapped, $inverted of them with an inverter"

global_connect

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
