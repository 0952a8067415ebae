# ============================================================================
# spares_chain_used.tcl - bad layout with a used spare flop off the chains
# ============================================================================
# Check: floorplan
# Expected miss: MISS chains: 1 scan flops on no chain
# Writes CASE_OUT from the placed layout CASE_IN. The spare's D takes the
# data net of u_control.armed, so the flop is in use but on no chain.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set spare [$block findInst spare_t30_dff0]
set donor [$block findInst {u_control.armed$_DFFE_PP_}]
if {$spare eq "NULL" || $donor eq "NULL"} {
    error "spares_chain_used: no spare_t30_dff0 or no u_control.armed register"
}
set data [$spare findITerm D]
$data disconnect
$data connect [[$donor findITerm D] getNet]

write_def $::env(CASE_OUT)
