# ----------------------------------------------------------------------------
# vbw_slice.toml : sign-off configuration of the slice
# ----------------------------------------------------------------------------

include = "signoff/vbw_slice.limits.toml"
design  = "designs/vbw_slice.json"

# A routed level of 60,000 to 90,000 cells takes each tool several times the
# default time-outs
patience = 3

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/vbw_slice/1_synth.v"
odb   = "build/vbw_slice/6_final.odb"
gds   = "build/vbw_slice/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vbw_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vbw_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port meets a spine register of the top level: 60% of the period
# outside for inputs and 50% for outputs in functional mode, 30% of the
# 10 ns shift period each way.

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
# Committed views
# ----------------------------------------------------------------------------

# The top is built on the committed copies of the routed slice's views (make
# slice-commit-views), so they must equal the views of the slice judged here
[[rebuilt]]
committed = "views/vbw_slice/*.lef"
built     = "build/vbw_slice/final/*.lef"

[[rebuilt]]
committed = "views/vbw_slice/*.lib"
built     = "build/vbw_slice/final/*.lib"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# The drop is judged at the slow corner of the specification's targets, where
# leakage is highest. The slice is fed at its M6 pins.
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
