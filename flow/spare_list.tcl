# ============================================================================
# spare_list.tcl - spare cells of a layout, with places and connections
# ============================================================================

foreach name {SPARE_LIST_DB SPARE_LIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_list: environment variable $name is not set"
    }
}

# A release made by a metal-only ECO names the spares that it used
set used {}
if {[info exists ::env(SPARE_LIST_USED)] && $::env(SPARE_LIST_USED) ne ""} {
    set file [open $::env(SPARE_LIST_USED) r]
    gets $file header
    if {$header ne "instance\tcell\tcluster\tfunction\tpins"} {
        error "spare_list: $::env(SPARE_LIST_USED) does not start with the header of a used spare list"
    }
    while {[gets $file line] >= 0} {
        lassign [split $line \t] instance cell cluster function
        dict set used $instance $function
    }
    close $file
    if {[dict size $used] == 0} {
        error "spare_list: $::env(SPARE_LIST_USED) lists no spare"
    }
}

read_db $::env(SPARE_LIST_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set out [open $::env(SPARE_LIST_OUT) w]
set header "instance\tcell\tcluster\tx_um\ty_um\torient\tstatus\tdont_touch\tpins"
if {[dict size $used] > 0} {
    append header "\tuse\tfunction"
}
puts $out $header
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    set box [$inst getBBox]
    set line [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d\t%s" [$inst getName] [[$inst getMaster] getName] $cluster \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] [join $pins " "]]
    if {[dict size $used] > 0} {
        if {[dict exists $used [$inst getName]]} {
            append line "\tused\t[dict get $used [$inst getName]]"
            dict unset used [$inst getName]
        } else {
            append line "\tfree\t-"
        }
    }
    puts $out $line
    incr count
}
close $out
if {[dict size $used] > 0} {
    error "spare_list: used spares missing from the layout: [dict keys $used]"
}
puts "spare_list: $count spare cells in $::env(SPARE_LIST_OUT)"
