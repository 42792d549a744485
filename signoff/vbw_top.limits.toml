# Ishizuchi-VBW top level: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 24000                      # twice the estimate of 12,000 cells of the top's own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer        = "M7"            # M8 and M9 carry power only
top_supply_layer = "M9"

# Clocks by mode

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode

[[timing.port]]
name      = "rast_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "l2w_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "l2r_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan shift at 100 MHz

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Throughput of the evenly spread workload, tiles accepted per 1000 cycles

[[goal]]
figure = "bench_tiles_per_kcycle"
min    = 990

# Outline frozen with the RTL: 870.912 x 435.456 um, the 2:1 top around the
# frozen slice with channels of at most 12 um

[[goal]]
figure = "die_area_um2"
max    = 379250
