# ----------------------------------------------------------------------------
# vbw_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/vbw_top.limits.toml", "signoff/vbw_top_bumps.toml"]
design  = "design.json"

# A routed level of 60,000 to 90,000 cells takes each tool several times the
# default time-outs
patience = 3

# The routed slice's views; CI, which routes nothing, names the placed ones
[vars]
slice_views = "build/vbw_slice/final"

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/vbw_top/1_synth.v"
odb   = "build/vbw_top/6_final.odb"
gds   = "build/vbw_top/6_final.gds"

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
name   = "vbw_slice"
lef    = "$slice_views/vbw_slice.lef"
gds    = "build/vbw_slice/6_final.gds"
lib    = { SS = "$slice_views/vbw_slice_ss.lib", TT = "$slice_views/vbw_slice_tt.lib", FF = "$slice_views/vbw_slice_ff.lib" }
report = "build/signoff/vbw_slice/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# The drop is judged at the slow corner of the specification's targets, where
# leakage is highest. Each slice adds the power of its own run. The bump feed
# points on M9 come from signoff/vbw_top_bumps.toml, written by
# flow/vbw_top/bumps.tcl (make top-bumps).
[power]
mode     = "func"
corner   = "SS"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# A slice takes a raw tile every 16 cycles, measured by the raw run
[[goal]]
figure = "bench_raw_cycles_per_tile"
max    = 16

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

[[coverage.exclude]]
module = "vbw_core_ctrl"
text   = ["default: begin"]
reason = "the command state register takes only its six encoded states, so the recovery arm for the two unused codes is never reached"

[[coverage.exclude]]
module = "vbw_csr"
text   = ["default: ;"]
reason = "the AHB slave raises the register write only for L2_BASE, CLEAR_DEPTH, CLEAR_ID and CLEAR_RECT and answers every other write with an error, so the write case never sees another index"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["clear_busy", "core_ready", "flush_busy", "u_cdc_command.accept_core", "u_cdc_command.refuse_core",
          "u_cdc_command.request_clear_fabric", "u_cdc_command.request_flush_fabric",
          "u_cdc_config.reload_ack", "u_cdc_config.reload_request"]
reason = "status levels and the four-phase command and reload handshakes, each bit held until the other side answers, through the two-flop synchronizer wrapper"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_reset_core_sync.u_sync.stage1", "u_fabric_reset_sync.u_sync.stage1"]
reason = "the pin reaches flops only through a two-flop synchronizer on clk_fabric and one on clk_core, which sample it as data because no ASAP7 scan flop has an asynchronous reset, so the logic behind each enters and leaves reset two edges of its clock after the pin. The pin may fall at any time and rises on a clk_fabric edge, which is asynchronous to clk_core, so either first stage may go metastable and its second stage gives it a cycle to settle. While the pin is low it forces ahb_hreadyout to 1 and ahb_hresp and ahb_hrdata to 0 through logic, which covers the two edges before the synchronized reset asserts, and its rise, on a clk_fabric edge, drops ahb_hreadyout until the synchronized reset ends, so the rise is also timed as a clk_fabric input into the AHB outputs"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.u_sync.stage1"]
reason = "the pin reaches flops only through a two-flop synchronizer on clk_core, which samples it as data because no ASAP7 scan flop has an asynchronous reset, so the logic behind it enters and leaves reset two clk_core edges after the pin. The pin may fall and rise at any time, so the first stage may go metastable and the second gives it a cycle to settle. While the pin is low it forces rast_ready, l2w_valid, l2r_req_valid and l2r_rsp_ready low through logic, which covers the two edges before the synchronized reset asserts, and its rise changes no output"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_config.held_config"]
to     = ["clear_depth", "clear_id", "clear_rect", "l2_base"]
reason = "the fabric side holds the configuration while a reload or a command is open, and the core copies it only through a clock gate enabled by the synchronized reload acknowledge or by a command accepted after its synchronized request"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's own chains after placement"

[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lockup latches of the top's scan chains, one where a chain steps from one slice column's clock branch to the next, open while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = [
  "ahb_htrans[0]", "rast_data[203]", "rast_data[204]", "rast_data[205]",
  "rast_data[206]", "rast_data[207]", "rast_data[208]", "rast_data[209]",
  "rast_data[210]", "rast_data[211]", "rast_data[212]", "rast_data[213]",
  "rast_data[214]", "rast_data[215]", "rast_data[216]", "rast_data[217]",
  "rast_data[218]", "rast_data[219]", "rast_data[220]", "rast_data[221]",
  "rast_data[222]", "rast_data[223]", "rast_data[224]", "rast_data[225]",
  "rast_data[226]", "rast_data[227]", "rast_data[228]", "rast_data[229]",
  "rast_data[230]", "rast_data[231]", "rast_data[232]", "rast_data[233]",
  "rast_data[234]", "rast_data[235]", "rast_data[236]", "rast_data[237]",
  "rast_data[238]", "rast_data[239]", "rast_data[240]", "rast_data[241]",
  "rast_data[242]", "rast_data[243]", "rast_data[244]", "rast_data[245]",
  "rast_data[246]", "rast_data[247]", "rast_data[248]", "rast_data[249]",
  "rast_data[250]", "rast_data[251]", "rast_data[252]", "rast_data[253]",
  "rast_data[254]", "rast_data[255]"
]
reason = "bits 255:203 of a raster tile are reserved and never read, and an AHB-Lite slave with no burst handling needs only bit 1 of HTRANS to tell an active transfer (NONSEQ or SEQ) from IDLE or BUSY"