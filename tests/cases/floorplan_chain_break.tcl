# ============================================================================
# floorplan_chain_break.tcl - bad layout with chain 3 cut after its head
# ============================================================================
# Expected miss: chains
# Writes CASE_OUT from the placed layout CASE_IN. The second flop of chain 3
# takes its scan input from scan_en, as it did before stitching.

source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_IN)

set block   [ord::get_db_block]
set scan_en [[$block findBTerm $scan_enable] getNet]

# Follows a net through buffers to the first scan input it reaches
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [next_scan_input [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

set head   [[next_scan_input [[$block findBTerm "$scan_in_port\[3\]"] getNet]] getInst]
set second [next_scan_input [[$head findITerm QN] getNet]]
$second disconnect
$second connect $scan_en

write_def $::env(CASE_OUT)
