# ============================================================================
# cts.tcl - clock trunk, H-tree and register trees of grd_engine
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
read_repair_corners
set_dont_use $dont_use_cells
set_thread_count $thread_count

set backend_dir $::env(BACKEND_BUILD)
set report_dir  $backend_dir/reports
file mkdir $report_dir

read_db $build_dir/placed.odb
read_func_mode $sdc_func
source $rc_script

set db    [ord::get_db]
set block [ord::get_db_block]

source $flow_dir/clock_network.tcl
source $flow_dir/timing_report.tcl

# Non-leaf clock nets, the trunk among them, route on the top two layers
set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis gives the gates the flops' threshold; the clock path takes SLVT
set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICG\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        incr swapped
    }
}
puts "cts: $swapped clock gates made SLVT"

# ============================================================================
# Macro clock pins
# ============================================================================

# Taken off before the tree, or the tree builder gives the macros a tree of
# their own, clocked far earlier than the registers
set macro_pins [detach_macro_clock_pins]
puts "cts: [llength $macro_pins] macro clock pins taken off their nets"

# ============================================================================
# Trunk and H-tree
# ============================================================================

set root_master  BUFx16f_ASAP7_75t_SL
set htree_master BUFx12f_ASAP7_75t_SL
set tap_master   BUFx16f_ASAP7_75t_SL
set tap_columns  4
set tap_rows     2

set clock_net [[$block findBTerm $clock_pin] getNet]
set loads     [net_loads $clock_net]

set core     [$block getCoreArea]
set core_x0  [$core xMin]
set core_y0  [$core yMin]
set core_w   [expr {[$core xMax] - $core_x0}]
set core_h   [expr {[$core yMax] - $core_y0}]
set centre_x [expr {$core_x0 + $core_w / 2}]
set centre_y [expr {$core_y0 + $core_h / 2}]

# Root buffer just inside the core from the pin
set pin_box   [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set root_x    [expr {max($core_x0, ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
if {![info exists engine_gate]} {
    set trunk_net [add_clock_buffer clock_root $root_master $root_x $core_y0 $clock_net clock_trunk]
}

# With an engine gate at the root, the root buffer drives the gate and one
# free-branch buffer. The gate stands beside it and drives the trunk, so the
# loads of its gated net take the place of the clock pin's loads below. The
# free buffer sits among every other load of the clock pin, the control
# unit's gates among them.
if {[info exists engine_gate]} {
    set gate_inst [$block findInst $engine_gate]
    if {$gate_inst eq "NULL" || [[$gate_inst getMaster] getName] ne $engine_gate_master} {
        error "cts: no $engine_gate_master named $engine_gate"
    }
    set gate_clock [$gate_inst findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
        error "cts: $engine_gate takes its clock from [[$gate_clock getNet] getName], not $clock_pin"
    }
    set trunk_net  [[$gate_inst findITerm GCLK] getNet]
    set free_loads [lsearch -all -inline -not -exact $loads $gate_clock]
    set loads      [net_loads $trunk_net]

    set root_net [add_clock_buffer clock_root $root_master $root_x $core_y0 $clock_net clock_root_out]
    set root_box [[$block findInst clock_root] getBBox]
    $gate_inst setLocation [$root_box xMax] [$root_box yMin]
    $gate_inst setPlacementStatus PLACED
    $gate_clock disconnect
    $gate_clock connect $root_net

    # The enable register goes one row above the gate
    set enable_insts {}
    foreach inst [$block getInsts] {
        if {[string match $engine_enable* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend enable_insts $inst
        }
    }
    if {[llength $enable_insts] != 1} {
        error "cts: [llength $enable_insts] registers named $engine_enable*, not one"
    }
    set enable_inst [lindex $enable_insts 0]
    $enable_inst setLocation [$root_box xMax] [$root_box yMax]
    $enable_inst setPlacementStatus PLACED

    # As at a tap, the free buffer drives the gates directly, and one buffer
    # in each tap region the registers there that no gate drives, so that
    # each is a branch of its own and none spans more than a region
    set free_gates     {}
    set free_registers [dict create]
    foreach iterm $free_loads {
        if {[is_clock_gate [$iterm getInst]]} {
            lappend free_gates $iterm
            continue
        }
        lassign [pin_xy $iterm] x y
        set column [expr {min($tap_columns - 1, max(0, int(($x - $core_x0) * $tap_columns / $core_w)))}]
        set row    [expr {min($tap_rows - 1, max(0, int(($y - $core_y0) * $tap_rows / $core_h)))}]
        dict lappend free_registers $column,$row $iterm
    }
    set free_xs   [lmap iterm $free_loads {lindex [pin_xy $iterm] 0}]
    set free_ys   [lmap iterm $free_loads {lindex [pin_xy $iterm] 1}]
    set free_root [add_clock_buffer clock_free_root $engine_free_master [mean $free_xs] [mean $free_ys] \
        $root_net clock_free_root_out]
    foreach iterm $free_gates {
        $iterm disconnect
        $iterm connect $free_root
    }
    set free_register_nets {}
    dict for {region iterms} $free_registers {
        lassign [split $region ,] column row
        set xs  [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
        set ys  [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
        set net [add_clock_buffer clock_free_root_${column}_$row $engine_register_master [mean $xs] [mean $ys] \
            $free_root clock_free_root_${column}_${row}_out]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend free_register_nets $net
        puts "cts: clock_free_root_${column}_$row drives [llength $iterms] free registers"
    }
    puts "cts: $engine_gate drives the trunk, clock_free_root [llength $free_gates] clock gates\
        and [dict size $free_registers] register buffers"
}

# Trunk from the southwest corner to the die centre
set htree_net  [add_clock_buffer clock_centre $htree_master $centre_x $centre_y $trunk_net clock_htree]
set htree_nets [list $trunk_net $htree_net]

# H-tree by halves, then rows, to a tap at the centre of each of eight regions
set tap_nets [dict create]
foreach half {0 1} {
    set half_x   [expr {$core_x0 + (2 * $half + 1) * $core_w / 4}]
    set half_net [add_clock_buffer clock_half_$half $htree_master $half_x $centre_y $htree_net clock_half_${half}_out]
    lappend htree_nets $half_net
    for {set row 0} {$row < $tap_rows} {incr row} {
        set row_y   [expr {$core_y0 + (2 * $row + 1) * $core_h / (2 * $tap_rows)}]
        set row_net [add_clock_buffer clock_row_${half}_$row $htree_master $half_x $row_y $half_net clock_row_${half}_${row}_out]
        lappend htree_nets $row_net
        foreach side {0 1} {
            set column [expr {2 * $half + $side}]
            set tap_x  [expr {$core_x0 + (2 * $column + 1) * $core_w / (2 * $tap_columns)}]
            dict set tap_nets $column,$row \
                [add_clock_buffer clock_tap_${column}_$row $tap_master $tap_x $row_y $row_net clock_tap_${column}_${row}_out]
        }
    }
}

# Every load of the clock pin moves to the tap of its region
foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set column [expr {min($tap_columns - 1, max(0, int(($x - $core_x0) * $tap_columns / $core_w)))}]
    set row    [expr {min($tap_rows - 1, max(0, int(($y - $core_y0) * $tap_rows / $core_h)))}]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $column,$row]
}

# Each tap drives its region's clock gates and one buffer for the registers
# that no gate drives, so that these, few against the gated ones, form one
# branch that is balanced as a whole
set free_master BUFx8_ASAP7_75t_SL
set free_nets   [dict create]
dict for {tap tap_net} $tap_nets {
    lassign [split $tap ,] column row
    lassign [pin_xy [net_driver $tap_net]] x y
    set free_net [add_clock_buffer clock_free_${column}_$row $free_master $x $y $tap_net clock_free_${column}_${row}_out]
    dict set free_nets $tap $free_net
    set gates 0
    foreach iterm [net_loads $tap_net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            incr gates
        } elseif {[$inst getName] ne "clock_free_${column}_$row"} {
            $iterm disconnect
            $iterm connect $free_net
        }
    }
    puts "cts: tap $tap drives $gates clock gates and [llength [net_loads $free_net]] other loads"
}

# Double width and spacing on the trunk and the H-tree, which no step may change
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
foreach net $htree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
    [[net_driver $net] getInst] setDoNotTouch 1
}
foreach net [dict values $tap_nets] {
    [[net_driver $net] getInst] setDoNotTouch 1
}

# ============================================================================
# Trees below the taps
# ============================================================================

set ring_clock_pin ring_clk
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_skew     30

# With a list of nets the builder leaves every other net alone, so each gated
# net and the ring_clk net are named too. The taps drive their gates directly.
set tree_nets [lmap net [dict values $free_nets] {$net getName}]
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
set ring_net [[$block findBTerm $ring_clock_pin] getNet]
lappend tree_nets [$ring_net getName]

# The engine gate's net is the trunk, and the free branch gets a tree
if {[info exists engine_gate]} {
    set tree_nets [lsearch -all -inline -not -exact $tree_nets [$trunk_net getName]]
    foreach net $free_register_nets {
        lappend tree_nets [$net getName]
    }
}

# Clock wires are estimated as M5, nearer the routed tree than the
# platform's figure
set_wire_rc -clock -layer M5
set tree_root    $htree_master
set tree_options {}
if {[info exists clock_tree_root_master]} {
    set tree_root $clock_tree_root_master
}
if {[info exists clock_tree_options]} {
    set tree_options $clock_tree_options
}
clock_tree_synthesis \
    -root_buf  $tree_root \
    -buf_list  $clock_buffers \
    -clk_nets  $tree_nets \
    -max_skew  $tree_skew \
    {*}$tree_options
set_propagated_clock [all_clocks]

# A clock of ten registers or fewer may get no tree at all
set ring_tree 0
foreach iterm [net_loads $ring_net] {
    if {[is_tree_cell [$iterm getInst]]} {
        set ring_tree 1
    }
}
if {!$ring_tree} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$ring_net getName] \
        -buffer_name ring_clock_root -net_name ring_clock_tree
}

# ============================================================================
# Macros and balance
# ============================================================================

set macro_master BUFx12f_ASAP7_75t_SL
if {[info exists engine_gate]} {
    attach_macro_clock_pins $macro_pins [$trunk_net getName] [dict values $tap_nets] $macro_master
} else {
    attach_macro_clock_pins $macro_pins [$clock_net getName] [dict values $tap_nets] $macro_master
}
detailed_placement
estimate_parasitics -placement
puts "cts: after the tree, [clock_balance $clock_pin]"

# Every branch waits for the latest one. The macros come a little earlier,
# which takes part of their 55 ps of hold off the register-driven inputs and
# costs those short paths nothing of note in setup.
set macro_lead   30
set skew_goal    40
# A release may balance with delay cells that are barred elsewhere
set own_delay_cells [info exists clock_delay_cells]
if {$own_delay_cells} {
    unset_dont_use [get_lib_cells [lmap {master step} $clock_delay_cells {format */%s $master}]]
} else {
    set clock_delay_cells {BUFx2_ASAP7_75t_SL 16}
}

# The free branch's registers and gates share one chain ahead of its buffer
if {[info exists engine_gate] && [info exists engine_free_shared_delay]} {
    set added [delay_shared_branch $clock_pin [$block findInst clock_free_root] $macro_lead $clock_delay_cells]
    estimate_parasitics -placement
    puts "cts: $added delay cells ahead of clock_free_root, [clock_balance $clock_pin]"
}

for {set round 0} {$round < 10} {incr round} {
    set arrivals [lmap sink [clock_sinks $clock_pin] {lindex $sink 1}]
    if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] <= $skew_goal} {
        break
    }
    set added [delay_early_branches $clock_pin $macro_lead $clock_delay_cells]
    estimate_parasitics -placement
    puts "cts: balance round $round, $added delay cells, [clock_balance $clock_pin]"
    if {!$added} {
        break
    }
}
if {$own_delay_cells} {
    set_dont_use $dont_use_cells
}
detailed_placement
estimate_parasitics -placement
puts "cts: balanced, [clock_balance $clock_pin]"

# Repairs keep the balanced tree as it stands
foreach port_net [list $clock_net $ring_net] {
    foreach inst [clock_network_insts $port_net] {
        $inst setDoNotTouch 1
    }
}

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
estimate_parasitics -placement

# Setup keeps some slack in hand for routing. About 1,470 macro inputs need
# 55 ps of hold each, and every scan hop some; the platform's delay cells,
# barred elsewhere, do that with fewer cells.
set setup_margin 20
set hold_margin  5

# A release may name hold cells of its own
if {[info exists hold_cells]} {
    set hold_buffers [get_lib_cells $hold_cells]
} else {
    set hold_buffers [get_lib_cells {*/HB*_ASAP7_75t_L}]
}

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $dont_use_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts $report_dir/cts_timing.rpt

global_connect
write_db  $backend_dir/cts.odb
write_def $backend_dir/cts.def
