# ============================================================================
# leakage_no_take_back.tcl - swaps with no round to take them back
# ============================================================================
# Every SLVT cell with 40 ps of setup slack becomes LVT at once, which takes
# long paths under the floor, and nothing is taken back. The growth of ten
# times a cell's delay keeps every swap one at a time from being tried.
# The check fails with: setup or hold under the floor

set leakage_steps {
    _ASAP7_75t_SL  _ASAP7_75t_L  10.0
}
set leakage_round_slack_ps {40}
set leakage_revert_rounds  0
