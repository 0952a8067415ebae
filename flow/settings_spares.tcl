# ============================================================================
# settings_spares.tcl - spare cell clusters of release 2.1
# ============================================================================
# Sourced by the spare stage after settings.tcl.

# ============================================================================
# Clusters
# ============================================================================

# One cluster at the centre of each tile, so that no point of a tile lies
# more than one tile width (Manhattan) from it before a cluster moves. The
# stage divides the die into the fewest equal tiles of at most spare_tile
# on each side: 8 x 4 tiles of 27 um on the 216 x 108 um die.
set spare_tile            27.0

# Every standard cell must lie within spare_reach of a cluster. The stage
# adds clusters until each cell of the global placement lies within
# spare_reach - spare_drift, which leaves room for legal placement and repair.
set spare_reach           30.0
set spare_drift           2.0

# Rows searched above and below a cluster's target, in um
set spare_search          8.0

# SLVT clusters: the tile column at the east edge, which holds the retire
# unit's stream control, and the cluster beside the grid_tready tree
set spare_tready_port     grid_tready

# ============================================================================
# Mix
# ============================================================================

# Name in the cluster, function and the level on every input. The sizes are
# the ones that the design uses most, and each tie cell drives at most
# spare_tie_fanout pins (16 low and 15 high).
set spare_mix {
    inv0   INV     low
    inv1   INV     high
    nand0  NAND2   high
    nand1  NAND2   high
    nor0   NOR2    low
    nor1   NOR2    low
    aoi21  AOI21   high
    oai21  OAI21   high
    aoi22  AOI22   high
    xor    XOR2    low
    buf    BUFx4   low
    dff0   SCAN    low
    dff1   SCAN    low
}
set spare_tie_fanout      16
set spare_tie_low         TIELOx1_ASAP7_75t_L
set spare_tie_high        TIEHIx1_ASAP7_75t_L
