# ============================================================================
# spare_trial.tcl - spare buffer wired ahead of the skid clock gate
# ============================================================================

foreach name {TRIAL_START_DB TRIAL_START_SPEF TRIAL_THREADS BACKEND_BUILD SDC_SHIFT RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_trial: environment variable $name is not set"
    }
}

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
read_repair_corners
set_dont_use $dont_use_cells
set_thread_count $::env(TRIAL_THREADS)

set trial_dir  $::env(BACKEND_BUILD)
set report_dir $trial_dir/reports
file mkdir $report_dir

read_db $::env(TRIAL_START_DB)
set ::clock_tree_built 1
read_func_mode $sdc_func
read_shift_mode $::env(SDC_SHIFT)
source $rc_script

source $flow_dir/timing_report.tcl

set block [ord::get_db_block]

# ============================================================================
# Gate, its enable net and the spare
# ============================================================================

set gate_name  u_retire.u_skid_gate.u_icg
set gate_pin   ENA
set spare_name spare_tready_buf
set trial_name spare_tready_trial

set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
    error "spare_trial: no instance $gate_name"
}
set gate_iterm  [$gate findITerm $gate_pin]
set enable_net  [$gate_iterm getNet]
if {$enable_net eq "NULL"} {
    error "spare_trial: $gate_name/$gate_pin is not connected"
}

set drivers {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
    }
}
if {[llength $drivers] != 1 || [llength [$enable_net getBTerms]]} {
    error "spare_trial: [$enable_net getName] has [llength $drivers] cell drivers and [llength [$enable_net getBTerms]] ports"
}
set driver [lindex $drivers 0]

set spare [$block findInst $spare_name]
if {$spare eq "NULL"} {
    error "spare_trial: no instance $spare_name"
}
set spare_input  [$spare findITerm A]
set spare_output [$spare findITerm Y]
set tie_net      [$spare_input getNet]
if {$tie_net eq "NULL" || ![string match spare_*_tie_low [$tie_net getName]]} {
    error "spare_trial: $spare_name/A is not on a spare tie net"
}
if {[$spare_output getNet] ne "NULL"} {
    error "spare_trial: $spare_name/Y already drives [[$spare_output getNet] getName]"
}
if {[$block findNet $trial_name] ne "NULL"} {
    error "spare_trial: net $trial_name already exists"
}

puts [format "spare_trial: %s/%s on %s, driven by %s/%s (%s)" $gate_name $gate_pin [$enable_net getName] \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName]]
puts [format "spare_trial: %s (%s) takes the enable, its input now on %s" $spare_name \
    [[$spare getMaster] getName] [$tie_net getName]]

# ============================================================================
# Path before
# ============================================================================

set tready_port [get_ports grid_tready]
set enable_pin  [get_pins $gate_name/$gate_pin]

# Functional mode, slow corner
proc enable_report {file} {
    global tready_port enable_pin
    set fields {slew capacitance fanout}
    report_checks -path_delay max -scenes slow -from $tready_port -to $enable_pin \
        -fields $fields -digits 1 > $file
    report_checks -path_delay max -scenes slow -to $enable_pin -fields $fields -digits 1 >> $file
}

proc enable_slack {} {
    global tready_port enable_pin
    set paths [find_timing_paths -path_delay max -scenes slow -from $tready_port -to $enable_pin]
    if {[llength $paths] != 1} {
        error "spare_trial: [llength $paths] paths from grid_tready to the gate enable"
    }
    set path [lindex $paths 0]
    list [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path arrival]]
}

read_spef $::env(TRIAL_START_SPEF)
enable_report $report_dir/trial_before.rpt
lassign [enable_slack] slack_before arrival_before

# ============================================================================
# Edits
# ============================================================================

# Layers and capacity as the routing stage set them. Routes of the nets that
# the edits touch are updated when the session ends.
set_routing_layers -signal $signal_layers -clock M6-M7
set layer_adjustments {
    M2  0.45
    M3  0.35
    M4  0.25
    M5  0.20
    M6  0.20
    M7  0.20
}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The spare, the gate and the tie net are dont_touch, which bars every pin
# edit, so the flag is lifted around the edits and set again after them
set held [list $spare $gate $tie_net]
foreach object $held {
    $object setDoNotTouch 0
}

# Spare input onto the enable net
$spare_input disconnect
$spare_input connect $enable_net

# Gate enable onto the spare output
set trial_net [odb::dbNet_create $block $trial_name]
$trial_net setSigType SIGNAL
$spare_output connect $trial_net
$gate_iterm disconnect
$gate_iterm connect $trial_net

foreach object $held {
    $object setDoNotTouch 1
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

set touched [list $enable_net $trial_net $tie_net]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set started [clock milliseconds]
global_route -end_incremental -congestion_report_file $report_dir/trial_congestion.rpt
set global_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

proc router_violations {report} {
    if {![file exists $report]} {
        error "spare_trial: the router wrote no report $report"
    }
    set file [open $report r]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "spare_trial: $report holds no violation that could be read"
    }
    return $count
}

set started [clock milliseconds]
detailed_route -output_drc $report_dir/trial_drc.rpt -verbose 1
set detailed_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set violations [router_violations $report_dir/trial_drc.rpt]
puts [format "spare_trial: global route %.1f s, detailed route %.1f s, %d violations" \
    $global_seconds $detailed_seconds $violations]
if {$violations > 0} {
    error "spare_trial: $violations router violations remain, see $report_dir/trial_drc.rpt"
}
check_antennas -report_file $report_dir/trial_antennas.rpt

foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        error "spare_trial: [$net getName] has no wire after routing"
    }
}

# Written before extraction, which drops the router's patches
write_db  $trial_dir/trial.odb
write_def $trial_dir/trial.def

# ============================================================================
# Path after, on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $trial_dir/trial_SS.spef
read_spef  $trial_dir/trial_SS.spef
enable_report $report_dir/trial_after.rpt
lassign [enable_slack] slack_after arrival_after
report_stage_timing trial $report_dir/trial_timing.rpt

set record [open $report_dir/trial_summary.txt w]
foreach line [list \
    [format "%-34s %s" "enable net"              [$enable_net getName]] \
    [format "%-34s %s" "driver"                  [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
    [format "%-34s %s" "spare"                   $spare_name] \
    [format "%-34s %s" "new net"                 $trial_name] \
    [format "%-34s %s" "nets rerouted by script" [join [lmap net $touched {$net getName}]]] \
    [format "%-34s %.1f s" "global route"        $global_seconds] \
    [format "%-34s %.1f s" "detailed route"      $detailed_seconds] \
    [format "%-34s %d" "router violations"       $violations] \
    [format "%-34s %8.1f ps" "arrival at enable before" $arrival_before] \
    [format "%-34s %8.1f ps" "arrival at enable after"  $arrival_after] \
    [format "%-34s %8.1f ps" "delay added"              [expr {$arrival_after - $arrival_before}]] \
    [format "%-34s %8.1f ps" "slack at enable before"   $slack_before] \
    [format "%-34s %8.1f ps" "slack at enable after"    $slack_after]] {
    puts "spare_trial: $line"
    puts $record $line
}
close $record
