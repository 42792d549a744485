# ----------------------------------------------------------------------------
# vbw_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/vbw_top.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/vbw_top/1_synth.v"
odb   = "build/vbw_top/3_3_detail.odb"

[[mode]]
name = "func"
sdc  = ["constraints/vbw_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vbw_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Slices and their memories
# ----------------------------------------------------------------------------

[[macro]]
name = "vbw_slice"
lef  = "build/vbw_slice/vbw_slice.lef"
lib  = { slow = "build/vbw_slice/vbw_slice_ss.lib", typical = "build/vbw_slice/vbw_slice_tt.lib", fast = "build/vbw_slice/vbw_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's own chains after placement"
