#!/usr/bin/env tclsh
# ============================================================================
# derive_macro_lib.tcl - macro Liberty without placeholder power
# ============================================================================
#
# usage: tclsh tech/derive_macro_lib.tcl KIT_LIB OUT_LIB

if {[llength $argv] != 2} {
    puts stderr "usage: derive_macro_lib.tcl KIT_LIB OUT_LIB"
    exit 2
}
lassign $argv kit_lib out_lib

proc fail {message} {
    puts stderr "derive_macro_lib: $message"
    exit 1
}

if {![file readable $kit_lib]} {
    fail "cannot read $kit_lib"
}
set channel [open $kit_lib r]
fconfigure $channel -translation binary
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Power groups and attributes
# ----------------------------------------------------------------------------

# The kit's energies (1.345 pJ a clock edge) and 128.9 uW of leakage are
# placeholders. They are removed so that the sign-off power of each macro is
# the figure that the limits add, and nothing else. Timing groups stay as
# they are.
set kept {}
set depth 0
set removed_groups 0
foreach line [split [string trimright $text \n] \n] {
    if {$depth == 0} {
        if {[regexp {^\s*(internal_power|leakage_power)\s*\([^)]*\)\s*\{} $line]} {
            incr removed_groups
        } elseif {[regexp {^\s*cell_leakage_power\s*:} $line]} {
            continue
        } else {
            lappend kept $line
            continue
        }
    }
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
}
if {$depth != 0} {
    fail "$kit_lib: unbalanced braces in a power group"
}
if {$removed_groups == 0} {
    fail "$kit_lib has no internal_power group"
}

# Only the library-wide defaults, all zero, may still mention power.
foreach line $kept {
    if {[regexp {internal_power|leakage_power\s*[:(]} $line]
        && ![regexp {^\s*default_cell_leakage_power\s*:\s*0\s*;} $line]} {
        fail "$kit_lib: power left in $line"
    }
}

set header "/* Derived from [file tail $kit_lib] by derive_macro_lib.tcl,\
with its internal and leakage power removed. */"
file mkdir [file dirname $out_lib]
set channel [open $out_lib.tmp w]
fconfigure $channel -translation binary
puts -nonewline $channel "$header\n[join $kept \n]\n"
close $channel
file rename -force $out_lib.tmp $out_lib
