# ============================================================================
# spares_resized.tcl - bad layout with one spare buffer downsized
# ============================================================================
# Check: inventory
# Expected miss: spare_t41_buf is BUFx2_ASAP7_75t_L, listed BUFx4_ASAP7_75t_L
# Writes CASE_OUT from the placed layout CASE_IN. The x2 buffer is narrower,
# so it keeps the x4 buffer's place and orientation.

read_db $::env(CASE_IN)

set block  [ord::get_db_block]
set inst   [$block findInst spare_t41_buf]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$inst eq "NULL" || $master eq "NULL"} {
    error "spares_resized: no spare_t41_buf or no BUFx2_ASAP7_75t_L"
}
$inst setDoNotTouch 0
if {![$inst swapMaster $master]} {
    error "spares_resized: spare_t41_buf keeps its cell"
}
$inst setDoNotTouch 1

write_db $::env(CASE_OUT)
