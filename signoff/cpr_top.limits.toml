# ==============================================================
# cpr_top.limits.toml  Specification limits of cpr_top
# ==============================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# --------------------------------------------------------------
# Clocks, functional mode
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# --------------------------------------------------------------
# Clocks, scan shift
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# --------------------------------------------------------------
# Ports, functional mode
# --------------------------------------------------------------

# symbol input, channelizer abuts
[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 3.4]
driver   = "sg13g2_buf_4"

# demapper interface
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# register port, on clk_reg
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 50.0

# --------------------------------------------------------------
# Other ports, and every port in scan shift
# --------------------------------------------------------------

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 50.0

# --------------------------------------------------------------
# Throughput
# --------------------------------------------------------------

# input symbols carried without loss per 1000 cycles, full load
[[goal]]
figure = "bench_symbols_per_kcycle"
min    = 1000

# --------------------------------------------------------------
# Outline, fixed at RTL freeze
# --------------------------------------------------------------

# die of the 53% outline at 1.4:1 (core 1,826.40 x 1,304.10 um)
[[goal]]
figure = "die_area_um2"
min    = 2449900
max    = 2450060

[[goal]]
figure = "die_width_um"
min    = 1846.50
max    = 1846.62

[[goal]]
figure = "die_height_um"
min    = 1326.72
max    = 1326.84
