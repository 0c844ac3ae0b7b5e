# baldachin: the specification's limits for sign-off

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 105,000 instances; this is a ceiling at twice that.
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

# Clocks by mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "func_aged"]
period_ns      = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func", "func_aged"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "*"
modes          = ["shift", "shift_aged"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in the functional modes
[[timing.port]]
name     = ["fe_*"]
modes    = ["func", "func_aged"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = ["pt_ready"]
modes    = ["func", "func_aged"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = ["pt_valid", "pt_data"]
modes     = ["func", "func_aged"]
output_ns = [0.0, 3.5]

# Sustained throughput: points per 1000 clk_core cycles while a backlog drains
[[goal]]
figure = "bench_echoes_per_kcycle"
min    = 1000

# Outline at RTL freeze: 1.4 to 1 at 62% starting utilization
# (core 2635.68 x 1882.44 um, die 2655.84 x 1905.12 um)
[[goal]]
figure = "die_area_um2"
max    = 5060000
