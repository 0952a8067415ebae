# ============================================================================
# spares_report_loaded.tcl - bad layout with a loaded spare flop
# ============================================================================
# Check: report
# Expected miss: report_placed: 1 register clock pins have no clock, such as spare_t30_dff0/CLK
# Writes CASE_OUT from the placed layout CASE_IN. The spare flop keeps its
# inputs tied, clock pin included, but its QN drives the input of the
# cluster's inverter, so it is in use and has no clock.

read_db $::env(CASE_IN)

set block    [ord::get_db_block]
set flop     [$block findInst spare_t30_dff0]
set inverter [$block findInst spare_t30_inv0]
if {$flop eq "NULL" || $inverter eq "NULL"} {
    error "spares_report_loaded: no spare_t30_dff0 or no spare_t30_inv0"
}
set clock [[$flop findITerm CLK] getNet]
if {$clock eq "NULL" || [$clock getName] ne "spare_t30_tie_low"} {
    error "spares_report_loaded: spare_t30_dff0 CLK is not on spare_t30_tie_low"
}

# Spare gates and tie nets are dont_touch
set output [odb::dbNet_create $block spare_t30_dff0_loaded]
set input  [$inverter findITerm A]
$inverter setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $output
[$flop findITerm QN] connect $output

write_db $::env(CASE_OUT)
