# ============================================================================
# floorplan_macro_orient.tcl - bad layout with a slab macro in MX
# ============================================================================
# Expected miss: macros
# Writes CASE_OUT from the placed layout CASE_IN.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_IN)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slab_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        break
    }
}

write_def $::env(CASE_OUT)
