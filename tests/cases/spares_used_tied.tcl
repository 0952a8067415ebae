# ============================================================================
# spares_used_tied.tcl - bad layout with a used spare input tied again
# ============================================================================
# Check: inventory
# Stage: final
# Needs: SPARE_USED_LIST
# Expected miss: is left on tie net spare_
# Writes CASE_OUT from the final layout CASE_IN of a release whose ECO took
# the spares of CASE_USED into use. The first input that the list names of
# its first spare goes back onto the cluster's tie net of its level.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings_spares.tcl]
set levels [dict create]
foreach {name function level} $spare_mix {
    dict set levels $name $level
}

# First used spare and its first listed input
set channel [open $::env(CASE_USED) r]
gets $channel
set used {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell cluster function pins
    if {[regexp {^spare_[^_]+_(\w+)$} $name -> kind] && [dict exists $levels $kind]} {
        set used [list $name $cluster [dict get $levels $kind] [regexp -all -inline {[^=\s]+(?==)} $pins]]
        break
    }
}
close $channel
if {![llength $used]} {
    error "spares_used_tied: no used gate or flop in $::env(CASE_USED)"
}
lassign $used name cluster level pins

read_db $::env(CASE_IN)

set block [ord::get_db_block]
set inst  [$block findInst $name]
set tie   [$block findNet spare_${cluster}_tie_$level]
if {$inst eq "NULL" || $tie eq "NULL"} {
    error "spares_used_tied: no $name or no spare_${cluster}_tie_$level in $::env(CASE_IN)"
}
set input NULL
foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
        set input $iterm
        break
    }
}
if {$input eq "NULL"} {
    error "spares_used_tied: the used list names no input of $name"
}

# Spare gates and tie nets are dont_touch
$inst setDoNotTouch 0
$tie setDoNotTouch 0
if {[$input getNet] ne "NULL"} {
    [$input getNet] setDoNotTouch 0
}
$input disconnect
$input connect $tie
puts "spares_used_tied: $name pin [[$input getMTerm] getName] back on [$tie getName]"

write_db $::env(CASE_OUT)
