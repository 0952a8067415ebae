# ============================================================================
# spares_removed.tcl - bad layout with one spare NAND2 taken out
# ============================================================================
# Check: inventory
# Expected miss: spare_t52_nand0 is missing
# Writes CASE_OUT from the placed layout CASE_IN.

read_db $::env(CASE_IN)

set block [ord::get_db_block]
set inst  [$block findInst spare_t52_nand0]
if {$inst eq "NULL"} {
    error "spares_removed: no spare_t52_nand0 in $::env(CASE_IN)"
}
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $inst

write_db $::env(CASE_OUT)
