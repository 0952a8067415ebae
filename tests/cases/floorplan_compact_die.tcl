# ============================================================================
# floorplan_compact_die.tcl - bad layout one row taller than the fixed die
# ============================================================================
# Expected miss: outline
# Writes CASE_OUT from the placed layout CASE_IN.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_IN)

# 361 rows at 2:1 give 199.26 x 99.63 um, over the slot's area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect 0 0 [expr {round(199.26 * $dbu)}] [expr {round(99.63 * $dbu)}]]

write_def $::env(CASE_OUT)
