# ============================================================================
# spares_cluster_removed.tcl - bad layout without the south-west cluster
# ============================================================================
# Check: distance
# Expected miss: reach:
# Writes CASE_OUT from the placed layout CASE_IN. Cluster t00 serves the
# south-west corner, which no other cluster reaches within the limit.

read_db $::env(CASE_IN)

set block   [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_t00_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach level {low high} {
    set net [$block findNet spare_t00_tie_$level]
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
if {!$removed} {
    error "spares_cluster_removed: no cluster t00 in $::env(CASE_IN)"
}

write_db $::env(CASE_OUT)
