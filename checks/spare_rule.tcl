# ============================================================================
# spare_rule.tcl - rule for an unused spare cell
# ============================================================================

# An unused spare is named spare_<cluster>_<cell>, has every input on a tie
# net of its own cluster that only tie cells drive, and no output that
# reaches another pin or a port
proc unused_spare {inst} {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_tie_low spare_${cluster}_tie_high]} {
                return 0
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
                    return 0
                }
            }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}
