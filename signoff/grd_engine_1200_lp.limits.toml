# ============================================================================
# grd_engine_1200_lp.limits.toml - 1.2 GHz grade, smaller outline, low power
# ============================================================================

kind = "block"
kit  = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

# Seven-layer stack
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.01, 0.03]

# Scan shift from the tester, both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.01, 0.03]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Sample stream from the adjacent distributor
[[timing.port]]
name      = "sample_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# Grid stream to the distant NoC port
[[timing.port]]
name      = "grid_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Configuration ring
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 4

# Tester budget in scan shift, 40% of the shift period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# Every other port, clocks and resets included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Power at full load at 1.2 GHz, the specification's macro figures scaled
# with the clock, at the slow corner like every target
# ----------------------------------------------------------------------------

[power]
corner                      = "SS"
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_64x28     = 0.6
macro_mw.fakeregfile_32x46  = 0.6

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained stack-of-spirals rate, percent of the peak of L/64 samples a cycle
[[goal]]
figure = "bench_sample_rate_pct"
min    = 80

# Drop-in for the smaller outline's die, 198.72 x 99.36 um
[[goal]]
figure = "die_area_um2"
max    = 19745

# Power on the workload at SS, recovered from 46.85 mW
[[goal]]
figure = "power_mw"
max    = 45.0
