# ============================================================================
# floorplan_pin_side.tcl - bad layout with a sample pin on the east edge
# ============================================================================
# Expected miss: pins
# Writes CASE_OUT from the placed layout CASE_IN.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

place_pin -pin_name {sample_tdata[0]} -layer M4 \
    -location [list [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu - 2.0}]] -force_to_die_boundary

write_def $::env(CASE_OUT)
