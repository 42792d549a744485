# Ishizuchi-VBW slice partition: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the estimate of 26,000 cells per slice

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]                   # IR-drop assumption for the SRAMs, every cycle
fakeram_256x128 = 1.4
fakeram_256x64  = 0.8
fakeram7_256x32 = 0.8

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline frozen with the RTL: 204.768 x 177.120 um, the 52% starting
# utilization with the macro arrangement

[[goal]]
figure = "die_area_um2"
max    = 36270
