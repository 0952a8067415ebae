# ============================================================================
# spare_list.tcl - spare cells of a layout, with places and connections
# ============================================================================

foreach name {SPARE_LIST_DB SPARE_LIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_list: environment variable $name is not set"
    }
}

read_db $::env(SPARE_LIST_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set out [open $::env(SPARE_LIST_OUT) w]
puts $out "instance\tcell\tcluster\tx_um\ty_um\torient\tstatus\tdont_touch\tpins"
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
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d\t%s" [$inst getName] [[$inst getMaster] getName] $cluster \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] [join $pins " "]]
    incr count
}
close $out
puts "spare_list: $count spare cells in $::env(SPARE_LIST_OUT)"
