# ============================================================================
# spares_clock_used.tcl - bad layout with a spare flop clocked by data
# ============================================================================
# Check: clock
# Expected miss: check_clock: FAIL 1 register or macro clock pins reached by no clock, such as spare_t30_dff0/CLK
# Writes CASE_OUT from the routed layout CASE_IN. The spare's clock pin
# leaves its tie net for the data net of u_control.armed, so the flop is no
# longer an unused spare and has no clock.

read_db $::env(CASE_IN)

set block [ord::get_db_block]
set spare [$block findInst spare_t30_dff0]
set donor [$block findInst {u_control.armed$_DFFE_PP_}]
if {$spare eq "NULL" || $donor eq "NULL"} {
    error "spares_clock_used: no spare_t30_dff0 or no u_control.armed register"
}
set clock [$spare findITerm CLK]
[$clock getNet] setDoNotTouch 0
$clock disconnect
$clock connect [[$donor findITerm D] getNet]

write_db $::env(CASE_OUT)
