# ============================================================================
# settings_compact.tcl - layout settings of release 3.0, smaller outline
# ============================================================================
# Sourced at the end of settings.tcl, so each value here replaces 1.0's.

# ============================================================================
# Floorplan
# ============================================================================

# 360 rows of 3,640 sites: a die of 198.72 x 99.36 um (19,744 um2) within
# the slot's 19,829 um2. 361 rows would give 19,852 um2, so the die is fixed
# and the starting utilization follows from it, held under a ceiling that
# leaves about 240 um2 for a register stage that the layout may need.
set frozen_rows           360
set frozen_sites          3640
set utilization_ceiling   0.63

# Hold buffers in front of a logic-driven macro input on release 2.1's
# routed layout, at most, by macro master (flow/hold_count.py)
set hold_per_input_of {
    fakeregfile_128x64  2
    fakeram7_64x28      1
    fakeregfile_32x46   1
}

# The band between the slab rows loses all of the height, so the slab block
# and the retire column are sized at the density of the whole die and the
# west and centre bands give up the width
set slab_fill_basis       die

# Each pin keeps its edge, layer and order along the edge of release 1.0
set pin_source_def        $::env(PIN_SOURCE_DEF)
set pin_source_mode       scale
