# ==============================================================================
# bte_final_164.limits.toml
# Specification limits, final revision with known-bit aiding, 163.68 MHz speed grade
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size at four lanes with aiding, 8% over the base
cells = 67500

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.109

# ------------------------------------------------------------------------------
# Clocks: core at eight times the 20.46 MHz sample rate, AXI4-Lite at half
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 6.109
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 12.218
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------------------
# Ports: each neighbor's share of the period as at 143.22 MHz
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "corr_*"
modes     = ["func"]
input_ns  = [0.0, 2.45]
output_ns = [0.0, 2.45]

[[timing.port]]
name      = "est_*"
modes     = ["func"]
input_ns  = [0.0, 3.06]
output_ns = [0.0, 3.06]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 5.51]
output_ns = [0.0, 5.51]

[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 2.71]
output_ns = [0.0, 2.71]

[[timing.port]]
name      = "scan_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One channel update per 640/LANES cycles, sustained
[[goal]]
figure = "update_lane_cycles"
value  = "bench_update_cycles * bench_lanes"
max    = 640

# Frozen outline, 2205.60 x 1470.42 um
[[goal]]
figure = "die_area_um2"
min    = 3243000
max    = 3243300

# Sustained workload power, the 143.22 MHz goal scaled by 8/7
[[goal]]
figure = "power_mw"
max    = 90.0
