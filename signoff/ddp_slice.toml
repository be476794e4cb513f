# ============================================================================
# ddp_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/ddp_slice.limits.toml"
design  = "designs/ddp_slice.json"
patience = 4

# The routed layout is the post-route repair (make slice-eco) of the flow's
# own result, which -D layout=base selects.
[vars]
layout = "eco"

[files]
synth = "build/ddp_slice/results/asap7/ddp_slice/base/1_2_yosys.v"
odb   = "build/ddp_slice/results/asap7/ddp_slice/$layout/6_final.odb"
gds   = "build/ddp_slice/results/asap7/ddp_slice/$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddp_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Spine-side ports keep 35% of the cycle inside the slice and leave 65% to
# the top. Port-side streams carry the top's 400 ps and 80 ps for its port buffer and wire.
[[timing.port]]
name      = "lq_*"
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "lk_*"
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "vd_*"
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "vr_*"
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "rx_*"
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "tx_*"
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "st_*"
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "srst_n"
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "ts_tick"
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.45]

# In shift mode scan_en is held at the scan flops' SE pins, not at the
# port, and reaches the clock gates' SE pins as data with the scan budget.
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 0.45]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window ends with the workload's full-rate traffic, as at the top.
[power]
to_ns = "rate_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"
