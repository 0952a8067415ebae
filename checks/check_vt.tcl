#!/usr/bin/env tclsh
# ============================================================================
# check_vt.tcl - SLVT share of the placed standard cells
# ============================================================================
#
# usage: tclsh checks/check_vt.tcl DEF [MAX_PERCENT]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: check_vt.tcl DEF \[MAX_PERCENT\]"
    exit 2
}
set def_file    [lindex $argv 0]
set max_percent 25.0
if {[llength $argv] == 2} {
    set max_percent [lindex $argv 1]
}

proc fail {message} {
    puts "check_vt: FAIL $message"
    exit 1
}

# ============================================================================
# Components
# ============================================================================

if {[catch {open $def_file r} channel]} {
    fail "cannot read $def_file"
}
fconfigure $channel -translation binary
set text [read $channel]
close $channel

set head [string first "\nCOMPONENTS " $text]
set tail [string first "\nEND COMPONENTS" $text [expr {max($head, 0)}]]
if {$head < 0 || $tail < 0} {
    fail "no complete COMPONENTS section in $def_file"
}
set body [string range $text $head $tail]
set text ""
if {![regexp {^\s*COMPONENTS\s+(\d+)\s*;} $body header declared]} {
    fail "unparsed COMPONENTS line in $def_file"
}
set body [string range $body [string length $header] end]

# Physical-only cells are left out, and so are the macros, which have no
# threshold flavour
set counts     [dict create SL 0 L 0 R 0 SRAM 0]
set statements 0
set skipped    0
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
        continue
    }
    if {![regexp {^-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
        fail "unparsed component: [string range $statement 0 80]"
    }
    incr statements
    if {![regexp {\+\s+(PLACED|FIXED)\s} $rest]} {
        fail "component $name is not placed"
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} {
        incr skipped
        continue
    }
    dict incr counts $flavour
}

if {$statements != $declared} {
    fail "$declared components declared and $statements found in $def_file"
}

# ============================================================================
# Share
# ============================================================================

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    fail "no standard cell in $def_file"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]

puts [format "check_vt: %d cells (%d left out), SLVT %d, LVT %d, RVT %d, SRAM %d" \
    $cells $skipped [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts SRAM]]
if {$share > $max_percent} {
    fail [format "SLVT share %.2f%% over %.2f%%" $share $max_percent]
}
puts [format "check_vt: PASS SLVT share %.2f%% of at most %.2f%%" $share $max_percent]
