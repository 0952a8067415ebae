# ============================================================================
# settings_1200.tcl - layout settings of the 1.2 GHz grade
# ============================================================================
# Sourced at the end of settings.tcl, so each value here replaces 1.0's.

# ============================================================================
# Floorplan
# ============================================================================

# Release 1.0's floorplan gives every signal pin, so the grade is a drop-in
set pin_source_def        $::env(PIN_SOURCE_DEF)
