# ----------------------------------------------------------------------------
# vbw_slice_eco.toml : sign-off of the slice after the kit update
# ----------------------------------------------------------------------------

# The ECO stage writes the resized cells that moved as frozen.except, next to
# its database, since their names change from run to run
include = ["signoff/vbw_slice.limits.toml", "$eco_dir/frozen_except.toml"]
design  = "designs/vbw_slice.json"
patience = 3

[vars]
eco_dir  = "build/vbw_slice_eco"
eco_kit  = "build/eco_kit"
start_db = "build/vbw_slice/6_final.odb"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/vbw_slice/1_synth.v"
odb   = "$eco_dir/7_eco_final.odb"
gds   = "$eco_dir/7_eco_final.gds"

[frozen]
start  = "$start_db"
keep   = ["placement", "logic", "ports", "pins", "pin_order", "outline"]
reason = "the repair for the kit update's wire capacitance resizes cells, and a cell that grew is legalized beside its old place. An SLVT flop, latch or clock gate that only took its LVT twin is held in place and never listed"

# ----------------------------------------------------------------------------
# Updated wire capacitance
# ----------------------------------------------------------------------------

# Every corner is extracted with the kit update's rules, M1 to M4 at 1.10
# and M5 to M7 at 1.06 times the platform's capacitance
[[corner]]
name = "SS"
role = "slow"
rcx  = "$eco_kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "$eco_kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "$eco_kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc  = ["constraints/vbw_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vbw_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# As for the frozen slice: 60% of the period outside for inputs and 50% for
# outputs in functional mode, 30% of the 10 ns shift period each way

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.471]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

[power]
mode     = "func"
corner   = "SS"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "vbw_fill"
text   = ["default: begin"]
reason = "the fill state register takes only its five encoded states, so the recovery arm for the three unused codes is never reached"

[[coverage.exclude]]
module = "vbw_slice_ctrl"
text   = ["default: begin"]
reason = "the control state register takes only its 19 encoded states, so the recovery arm for the 13 unused codes is never reached. The same text also takes out the empty default arm of the record access case, which is covered"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains after global placement"
