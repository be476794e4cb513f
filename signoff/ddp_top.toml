# ============================================================================
# ddp_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/ddp_top.limits.toml"
design  = "designs/ddp_top.json"
patience = 8

# Budget views of the slice until its own timing views are written
[vars]
slice_views = "build/ddp_top/slice_views"

[files]
synth = "build/ddp_top/results/asap7/ddp_top/base/1_2_yosys.v"
odb   = "build/ddp_top/results/asap7/ddp_top/base/6_final.odb"
gds   = "build/ddp_top/results/asap7/ddp_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddp_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# The strap is read on the ring side only, so it carries the ring budget.
[[timing.port]]
name     = "ring_id*"
input_ns = [0.0, 4.5]

# Scan ports idle in functional mode and shift at 100 MHz.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets while the chains shift.
[[timing.port]]
name      = "rep_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "rx*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "tx*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "st*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "ddp_slice"
lef  = "$slice_views/ddp_slice.lef"
gds  = "build/ddp_slice/results/asap7/ddp_slice/base/6_final.gds"
lib  = { slow = "$slice_views/ddp_slice_slow.lib", typical = "$slice_views/ddp_slice_typical.lib", fast = "$slice_views/ddp_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer per clock"

[[crossing]]
scheme = "static"
from   = ["ring_id"]
reason = "board strap, held for as long as the block is powered"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"
