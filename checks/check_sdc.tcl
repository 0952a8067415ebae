# ============================================================================
# check_sdc.tcl - hand-off constraints in a plain timing session
# ============================================================================
#
# Reads SDC_CHECK_SDC with SDC_CHECK_NETLIST and SDC_CHECK_SPEF at the kit
# corner SDC_CHECK_CORNER. Fails on any error, on any warning while the
# constraints are read, on a file that they would source, and on a port
# without its delay or a register without its clock.

proc fail {message} {
    puts "check_sdc: FAIL $message"
    exit 1
}

foreach name {SDC_CHECK_SDC SDC_CHECK_NETLIST SDC_CHECK_SPEF SDC_CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set sdc        $::env(SDC_CHECK_SDC)
set kit_corner $::env(SDC_CHECK_CORNER)
set label      "[file tail $sdc] at $kit_corner"

# ============================================================================
# Constraints that stand alone
# ============================================================================

# A hand-off SDC must not reach for any file, the sign-off procedures least of all
if {[catch {open $sdc r} channel]} {
    fail "$label: $channel"
}
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set command [string trim [lindex [split $line #] 0]]
    if {[regexp {(^|[\s\[;])source\s} $command] || [string match */opt/signoff* $command]} {
        fail "$label: line $number sources a file: $command"
    }
}
close $channel

# ============================================================================
# Design
# ============================================================================

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    source $flow_dir/corners.tcl
    read_corner_libraries $kit_corner
    read_verilog $::env(SDC_CHECK_NETLIST)
    link_design $design
    read_spef $::env(SDC_CHECK_SPEF)
} message]} {
    fail "$label: reading the design: $message"
}

# ============================================================================
# Constraints
# ============================================================================

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [string trim [sta::redirect_string_end]]
if {$failed} {
    fail "$label: $message"
}
if {$said ne ""} {
    fail "$label: [lindex [split $said \n] 0] ([llength [regexp -all -inline -line {^Warning} $said]] warnings)"
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set said [string trim [sta::redirect_string_end]]
if {$said ne ""} {
    fail "$label: check_setup: [join [lrange [split $said \n] 0 3] {; }]"
}

# An unused spare flop has its clock pin on its cluster's tie-low net, and
# no clock by design. Any other register without a clock fails.
sta::redirect_string_begin
check_setup -verbose -no_clock
set said [string trim [sta::redirect_string_end]]
set spare_flops 0
set unclocked   {}
set listed      0
foreach line [split $said \n] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unclocked} $line -> listed]} {
        continue
    }
    if {![regexp {^\s*(\S+)/(\S+)$} $line -> name pin]} {
        fail "$label: unparsed check_setup output: $line"
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name/$pin]]
    if {[regexp {^spare_([^_]+)_} $name -> cluster] && $net ne ""
        && [get_name $net] eq "spare_${cluster}_tie_low"} {
        incr spare_flops
    } else {
        lappend unclocked $name/$pin
    }
}
if {$spare_flops + [llength $unclocked] != $listed} {
    fail "$label: check_setup listed $listed unclocked pins, [expr {$spare_flops + [llength $unclocked]}] were read"
}
if {[llength $unclocked]} {
    fail "$label: [llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 2]"
}
if {$spare_flops} {
    puts "check_sdc: note: $label has $spare_flops unused spare flops, whose clock pins are tied low"
}

# Register pins and ports may still be left untimed, by the mode (functional
# data inputs in shift) or by the session, which passes no rising edge
# through a clock gate whose test enable is held at 1. Sign-off times those,
# so they are counted and named here, not failed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set said [string trim [sta::redirect_string_end]]
set untimed_ports {}
set untimed_pins  0
foreach line [lrange [split $said \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[string first / $name] < 0} {
        lappend untimed_ports $name
    } else {
        incr untimed_pins
    }
}
if {$said ne "" && $untimed_pins + [llength $untimed_ports] == 0} {
    fail "$label: unparsed check_setup output: [lindex [split $said \n] 0]"
}
if {[llength $untimed_ports]} {
    puts "check_sdc: note: $label leaves [llength $untimed_ports] ports untimed in this session, such as [lrange $untimed_ports 0 3]"
}

# ============================================================================
# Figures
# ============================================================================

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] != 2} {
    fail "$label: clocks {$clocks}, where clk and ring_clk are expected"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "check_sdc: PASS %s, clocks %s, untimed %d ports and %d register pins, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $label [join $clocks {, }] [llength $untimed_ports] $untimed_pins $setup $hold]
exit 0
