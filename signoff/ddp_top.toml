# ============================================================================
# ddp_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/ddp_top.limits.toml"
design  = "designs/ddp_top.json"
patience = 8

# The slice's own views and layout, and the top's layout: the reroute of
# the router's markers (make top-eco), or the flow's own with -D layout=base
[vars]
slice_views  = "build/ddp_slice/views"
slice_layout = "eco"
layout       = "eco"

[files]
synth = "build/ddp_top/results/asap7/ddp_top/base/1_2_yosys.v"
odb   = "build/ddp_top/results/asap7/ddp_top/$layout/6_final.odb"
gds   = "build/ddp_top/results/asap7/ddp_top/$layout/6_final.gds"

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
# Power
# ----------------------------------------------------------------------------
# Bump sources, written by flow/ddp_top/bump_sources.py
# from the M9 straps of a 50 um bump grid with 16 um pads.
[power]
# The power window ends with the workload's full-rate traffic.
to_ns = "rate_end_ns"
sources.VDD = [
  ["M9", 29.880, 19.000],
  ["M9", 29.880, 23.000],
  ["M9", 29.880, 27.000],
  ["M9", 29.880, 31.000],
  ["M9", 19.080, 19.000],
  ["M9", 19.080, 23.000],
  ["M9", 19.080, 27.000],
  ["M9", 19.080, 31.000],
  ["M9", 73.080, 19.000],
  ["M9", 73.080, 23.000],
  ["M9", 73.080, 27.000],
  ["M9", 73.080, 31.000],
  ["M9", 127.080, 19.000],
  ["M9", 127.080, 23.000],
  ["M9", 127.080, 27.000],
  ["M9", 127.080, 31.000],
  ["M9", 117.040, 19.000],
  ["M9", 117.040, 23.000],
  ["M9", 117.040, 27.000],
  ["M9", 117.040, 31.000],
  ["M9", 181.080, 19.000],
  ["M9", 181.080, 23.000],
  ["M9", 181.080, 27.000],
  ["M9", 181.080, 31.000],
  ["M9", 170.280, 19.000],
  ["M9", 170.280, 23.000],
  ["M9", 170.280, 27.000],
  ["M9", 170.280, 31.000],
  ["M9", 224.280, 19.000],
  ["M9", 224.280, 23.000],
  ["M9", 224.280, 27.000],
  ["M9", 224.280, 31.000],
  ["M9", 278.280, 19.000],
  ["M9", 278.280, 23.000],
  ["M9", 278.280, 27.000],
  ["M9", 278.280, 31.000],
  ["M9", 267.640, 19.000],
  ["M9", 267.640, 23.000],
  ["M9", 267.640, 27.000],
  ["M9", 267.640, 31.000],
  ["M9", 332.240, 19.000],
  ["M9", 332.240, 23.000],
  ["M9", 332.240, 27.000],
  ["M9", 332.240, 31.000],
  ["M9", 321.480, 19.000],
  ["M9", 321.480, 23.000],
  ["M9", 321.480, 27.000],
  ["M9", 321.480, 31.000],
  ["M9", 375.480, 19.000],
  ["M9", 375.480, 23.000],
  ["M9", 375.480, 27.000],
  ["M9", 375.480, 31.000],
  ["M9", 429.480, 19.000],
  ["M9", 429.480, 23.000],
  ["M9", 429.480, 27.000],
  ["M9", 429.480, 31.000],
  ["M9", 418.680, 19.000],
  ["M9", 418.680, 23.000],
  ["M9", 418.680, 27.000],
  ["M9", 418.680, 31.000],
  ["M9", 482.840, 19.000],
  ["M9", 482.840, 23.000],
  ["M9", 482.840, 27.000],
  ["M9", 482.840, 31.000],
  ["M9", 472.680, 19.000],
  ["M9", 472.680, 23.000],
  ["M9", 472.680, 27.000],
  ["M9", 472.680, 31.000],
  ["M9", 526.680, 19.000],
  ["M9", 526.680, 23.000],
  ["M9", 526.680, 27.000],
  ["M9", 526.680, 31.000],
  ["M9", 580.680, 19.000],
  ["M9", 580.680, 23.000],
  ["M9", 580.680, 27.000],
  ["M9", 580.680, 31.000],
  ["M9", 569.880, 19.000],
  ["M9", 569.880, 23.000],
  ["M9", 569.880, 27.000],
  ["M9", 569.880, 31.000],
  ["M9", 623.880, 19.000],
  ["M9", 623.880, 23.000],
  ["M9", 623.880, 27.000],
  ["M9", 623.880, 31.000],
  ["M9", 677.880, 19.000],
  ["M9", 677.880, 23.000],
  ["M9", 677.880, 27.000],
  ["M9", 677.880, 31.000],
  ["M9", 667.440, 19.000],
  ["M9", 667.440, 23.000],
  ["M9", 667.440, 27.000],
  ["M9", 667.440, 31.000],
  ["M9", 731.880, 19.000],
  ["M9", 731.880, 23.000],
  ["M9", 731.880, 27.000],
  ["M9", 731.880, 31.000],
  ["M9", 721.080, 19.000],
  ["M9", 721.080, 23.000],
  ["M9", 721.080, 27.000],
  ["M9", 721.080, 31.000],
  ["M9", 775.080, 19.000],
  ["M9", 775.080, 23.000],
  ["M9", 775.080, 27.000],
  ["M9", 775.080, 31.000],
  ["M9", 29.880, 69.000],
  ["M9", 29.880, 73.000],
  ["M9", 29.880, 77.000],
  ["M9", 29.880, 81.000],
  ["M9", 19.080, 69.000],
  ["M9", 19.080, 73.000],
  ["M9", 19.080, 77.000],
  ["M9", 19.080, 81.000],
  ["M9", 73.080, 69.000],
  ["M9", 73.080, 73.000],
  ["M9", 73.080, 77.000],
  ["M9", 73.080, 81.000],
  ["M9", 127.080, 69.000],
  ["M9", 127.080, 73.000],
  ["M9", 127.080, 77.000],
  ["M9", 127.080, 81.000],
  ["M9", 117.040, 69.000],
  ["M9", 117.040, 73.000],
  ["M9", 117.040, 77.000],
  ["M9", 117.040, 81.000],
  ["M9", 181.080, 69.000],
  ["M9", 181.080, 73.000],
  ["M9", 181.080, 77.000],
  ["M9", 181.080, 81.000],
  ["M9", 170.280, 69.000],
  ["M9", 170.280, 73.000],
  ["M9", 170.280, 77.000],
  ["M9", 170.280, 81.000],
  ["M9", 224.280, 69.000],
  ["M9", 224.280, 73.000],
  ["M9", 224.280, 77.000],
  ["M9", 224.280, 81.000],
  ["M9", 278.280, 69.000],
  ["M9", 278.280, 73.000],
  ["M9", 278.280, 77.000],
  ["M9", 278.280, 81.000],
  ["M9", 267.640, 69.000],
  ["M9", 267.640, 73.000],
  ["M9", 267.640, 77.000],
  ["M9", 267.640, 81.000],
  ["M9", 332.240, 69.000],
  ["M9", 332.240, 73.000],
  ["M9", 332.240, 77.000],
  ["M9", 332.240, 81.000],
  ["M9", 321.480, 69.000],
  ["M9", 321.480, 73.000],
  ["M9", 321.480, 77.000],
  ["M9", 321.480, 81.000],
  ["M9", 375.480, 69.000],
  ["M9", 375.480, 73.000],
  ["M9", 375.480, 77.000],
  ["M9", 375.480, 81.000],
  ["M9", 429.480, 69.000],
  ["M9", 429.480, 73.000],
  ["M9", 429.480, 77.000],
  ["M9", 429.480, 81.000],
  ["M9", 418.680, 69.000],
  ["M9", 418.680, 73.000],
  ["M9", 418.680, 77.000],
  ["M9", 418.680, 81.000],
  ["M9", 482.840, 69.000],
  ["M9", 482.840, 73.000],
  ["M9", 482.840, 77.000],
  ["M9", 482.840, 81.000],
  ["M9", 472.680, 69.000],
  ["M9", 472.680, 73.000],
  ["M9", 472.680, 77.000],
  ["M9", 472.680, 81.000],
  ["M9", 526.680, 69.000],
  ["M9", 526.680, 73.000],
  ["M9", 526.680, 77.000],
  ["M9", 526.680, 81.000],
  ["M9", 580.680, 69.000],
  ["M9", 580.680, 73.000],
  ["M9", 580.680, 77.000],
  ["M9", 580.680, 81.000],
  ["M9", 569.880, 69.000],
  ["M9", 569.880, 73.000],
  ["M9", 569.880, 77.000],
  ["M9", 569.880, 81.000],
  ["M9", 623.880, 69.000],
  ["M9", 623.880, 73.000],
  ["M9", 623.880, 77.000],
  ["M9", 623.880, 81.000],
  ["M9", 677.880, 69.000],
  ["M9", 677.880, 73.000],
  ["M9", 677.880, 77.000],
  ["M9", 677.880, 81.000],
  ["M9", 667.440, 69.000],
  ["M9", 667.440, 73.000],
  ["M9", 667.440, 77.000],
  ["M9", 667.440, 81.000],
  ["M9", 731.880, 69.000],
  ["M9", 731.880, 73.000],
  ["M9", 731.880, 77.000],
  ["M9", 731.880, 81.000],
  ["M9", 721.080, 69.000],
  ["M9", 721.080, 73.000],
  ["M9", 721.080, 77.000],
  ["M9", 721.080, 81.000],
  ["M9", 775.080, 69.000],
  ["M9", 775.080, 73.000],
  ["M9", 775.080, 77.000],
  ["M9", 775.080, 81.000],
  ["M9", 29.880, 119.000],
  ["M9", 29.880, 123.000],
  ["M9", 29.880, 127.000],
  ["M9", 29.880, 131.000],
  ["M9", 19.080, 119.000],
  ["M9", 19.080, 123.000],
  ["M9", 19.080, 127.000],
  ["M9", 19.080, 131.000],
  ["M9", 73.080, 119.000],
  ["M9", 73.080, 123.000],
  ["M9", 73.080, 127.000],
  ["M9", 73.080, 131.000],
  ["M9", 127.080, 119.000],
  ["M9", 127.080, 123.000],
  ["M9", 127.080, 127.000],
  ["M9", 127.080, 131.000],
  ["M9", 117.040, 119.000],
  ["M9", 117.040, 123.000],
  ["M9", 117.040, 127.000],
  ["M9", 117.040, 131.000],
  ["M9", 181.080, 119.000],
  ["M9", 181.080, 123.000],
  ["M9", 181.080, 127.000],
  ["M9", 181.080, 131.000],
  ["M9", 170.280, 119.000],
  ["M9", 170.280, 123.000],
  ["M9", 170.280, 127.000],
  ["M9", 170.280, 131.000],
  ["M9", 224.280, 119.000],
  ["M9", 224.280, 123.000],
  ["M9", 224.280, 127.000],
  ["M9", 224.280, 131.000],
  ["M9", 278.280, 119.000],
  ["M9", 278.280, 123.000],
  ["M9", 278.280, 127.000],
  ["M9", 278.280, 131.000],
  ["M9", 267.640, 119.000],
  ["M9", 267.640, 123.000],
  ["M9", 267.640, 127.000],
  ["M9", 267.640, 131.000],
  ["M9", 332.240, 119.000],
  ["M9", 332.240, 123.000],
  ["M9", 332.240, 127.000],
  ["M9", 332.240, 131.000],
  ["M9", 321.480, 119.000],
  ["M9", 321.480, 123.000],
  ["M9", 321.480, 127.000],
  ["M9", 321.480, 131.000],
  ["M9", 375.480, 119.000],
  ["M9", 375.480, 123.000],
  ["M9", 375.480, 127.000],
  ["M9", 375.480, 131.000],
  ["M9", 429.480, 119.000],
  ["M9", 429.480, 123.000],
  ["M9", 429.480, 127.000],
  ["M9", 429.480, 131.000],
  ["M9", 418.680, 119.000],
  ["M9", 418.680, 123.000],
  ["M9", 418.680, 127.000],
  ["M9", 418.680, 131.000],
  ["M9", 482.840, 119.000],
  ["M9", 482.840, 123.000],
  ["M9", 482.840, 127.000],
  ["M9", 482.840, 131.000],
  ["M9", 472.680, 119.000],
  ["M9", 472.680, 123.000],
  ["M9", 472.680, 127.000],
  ["M9", 472.680, 131.000],
  ["M9", 526.680, 119.000],
  ["M9", 526.680, 123.000],
  ["M9", 526.680, 127.000],
  ["M9", 526.680, 131.000],
  ["M9", 580.680, 119.000],
  ["M9", 580.680, 123.000],
  ["M9", 580.680, 127.000],
  ["M9", 580.680, 131.000],
  ["M9", 569.880, 119.000],
  ["M9", 569.880, 123.000],
  ["M9", 569.880, 127.000],
  ["M9", 569.880, 131.000],
  ["M9", 623.880, 119.000],
  ["M9", 623.880, 123.000],
  ["M9", 623.880, 127.000],
  ["M9", 623.880, 131.000],
  ["M9", 677.880, 119.000],
  ["M9", 677.880, 123.000],
  ["M9", 677.880, 127.000],
  ["M9", 677.880, 131.000],
  ["M9", 667.440, 119.000],
  ["M9", 667.440, 123.000],
  ["M9", 667.440, 127.000],
  ["M9", 667.440, 131.000],
  ["M9", 731.880, 119.000],
  ["M9", 731.880, 123.000],
  ["M9", 731.880, 127.000],
  ["M9", 731.880, 131.000],
  ["M9", 721.080, 119.000],
  ["M9", 721.080, 123.000],
  ["M9", 721.080, 127.000],
  ["M9", 721.080, 131.000],
  ["M9", 775.080, 119.000],
  ["M9", 775.080, 123.000],
  ["M9", 775.080, 127.000],
  ["M9", 775.080, 131.000],
  ["M9", 29.880, 169.000],
  ["M9", 29.880, 173.000],
  ["M9", 29.880, 177.000],
  ["M9", 29.880, 181.000],
  ["M9", 19.080, 169.000],
  ["M9", 19.080, 173.000],
  ["M9", 19.080, 177.000],
  ["M9", 19.080, 181.000],
  ["M9", 73.080, 169.000],
  ["M9", 73.080, 173.000],
  ["M9", 73.080, 177.000],
  ["M9", 73.080, 181.000],
  ["M9", 127.080, 169.000],
  ["M9", 127.080, 173.000],
  ["M9", 127.080, 177.000],
  ["M9", 127.080, 181.000],
  ["M9", 117.040, 169.000],
  ["M9", 117.040, 173.000],
  ["M9", 117.040, 177.000],
  ["M9", 117.040, 181.000],
  ["M9", 181.080, 169.000],
  ["M9", 181.080, 173.000],
  ["M9", 181.080, 177.000],
  ["M9", 181.080, 181.000],
  ["M9", 170.280, 169.000],
  ["M9", 170.280, 173.000],
  ["M9", 170.280, 177.000],
  ["M9", 170.280, 181.000],
  ["M9", 224.280, 169.000],
  ["M9", 224.280, 173.000],
  ["M9", 224.280, 177.000],
  ["M9", 224.280, 181.000],
  ["M9", 278.280, 169.000],
  ["M9", 278.280, 173.000],
  ["M9", 278.280, 177.000],
  ["M9", 278.280, 181.000],
  ["M9", 267.640, 169.000],
  ["M9", 267.640, 173.000],
  ["M9", 267.640, 177.000],
  ["M9", 267.640, 181.000],
  ["M9", 332.240, 169.000],
  ["M9", 332.240, 173.000],
  ["M9", 332.240, 177.000],
  ["M9", 332.240, 181.000],
  ["M9", 321.480, 169.000],
  ["M9", 321.480, 173.000],
  ["M9", 321.480, 177.000],
  ["M9", 321.480, 181.000],
  ["M9", 375.480, 169.000],
  ["M9", 375.480, 173.000],
  ["M9", 375.480, 177.000],
  ["M9", 375.480, 181.000],
  ["M9", 429.480, 169.000],
  ["M9", 429.480, 173.000],
  ["M9", 429.480, 177.000],
  ["M9", 429.480, 181.000],
  ["M9", 418.680, 169.000],
  ["M9", 418.680, 173.000],
  ["M9", 418.680, 177.000],
  ["M9", 418.680, 181.000],
  ["M9", 482.840, 169.000],
  ["M9", 482.840, 173.000],
  ["M9", 482.840, 177.000],
  ["M9", 482.840, 181.000],
  ["M9", 472.680, 169.000],
  ["M9", 472.680, 173.000],
  ["M9", 472.680, 177.000],
  ["M9", 472.680, 181.000],
  ["M9", 526.680, 169.000],
  ["M9", 526.680, 173.000],
  ["M9", 526.680, 177.000],
  ["M9", 526.680, 181.000],
  ["M9", 580.680, 169.000],
  ["M9", 580.680, 173.000],
  ["M9", 580.680, 177.000],
  ["M9", 580.680, 181.000],
  ["M9", 569.880, 169.000],
  ["M9", 569.880, 173.000],
  ["M9", 569.880, 177.000],
  ["M9", 569.880, 181.000],
  ["M9", 623.880, 169.000],
  ["M9", 623.880, 173.000],
  ["M9", 623.880, 177.000],
  ["M9", 623.880, 181.000],
  ["M9", 677.880, 169.000],
  ["M9", 677.880, 173.000],
  ["M9", 677.880, 177.000],
  ["M9", 677.880, 181.000],
  ["M9", 667.440, 169.000],
  ["M9", 667.440, 173.000],
  ["M9", 667.440, 177.000],
  ["M9", 667.440, 181.000],
  ["M9", 731.880, 169.000],
  ["M9", 731.880, 173.000],
  ["M9", 731.880, 177.000],
  ["M9", 731.880, 181.000],
  ["M9", 721.080, 169.000],
  ["M9", 721.080, 173.000],
  ["M9", 721.080, 177.000],
  ["M9", 721.080, 181.000],
  ["M9", 775.080, 169.000],
  ["M9", 775.080, 173.000],
  ["M9", 775.080, 177.000],
  ["M9", 775.080, 181.000],
  ["M9", 29.880, 219.000],
  ["M9", 29.880, 223.000],
  ["M9", 29.880, 227.000],
  ["M9", 29.880, 231.000],
  ["M9", 19.080, 219.000],
  ["M9", 19.080, 223.000],
  ["M9", 19.080, 227.000],
  ["M9", 19.080, 231.000],
  ["M9", 73.080, 219.000],
  ["M9", 73.080, 223.000],
  ["M9", 73.080, 227.000],
  ["M9", 73.080, 231.000],
  ["M9", 127.080, 219.000],
  ["M9", 127.080, 223.000],
  ["M9", 127.080, 227.000],
  ["M9", 127.080, 231.000],
  ["M9", 117.040, 219.000],
  ["M9", 117.040, 223.000],
  ["M9", 117.040, 227.000],
  ["M9", 117.040, 231.000],
  ["M9", 181.080, 219.000],
  ["M9", 181.080, 223.000],
  ["M9", 181.080, 227.000],
  ["M9", 181.080, 231.000],
  ["M9", 170.280, 219.000],
  ["M9", 170.280, 223.000],
  ["M9", 170.280, 227.000],
  ["M9", 170.280, 231.000],
  ["M9", 224.280, 219.000],
  ["M9", 224.280, 223.000],
  ["M9", 224.280, 227.000],
  ["M9", 224.280, 231.000],
  ["M9", 278.280, 219.000],
  ["M9", 278.280, 223.000],
  ["M9", 278.280, 227.000],
  ["M9", 278.280, 231.000],
  ["M9", 267.640, 219.000],
  ["M9", 267.640, 223.000],
  ["M9", 267.640, 227.000],
  ["M9", 267.640, 231.000],
  ["M9", 332.240, 219.000],
  ["M9", 332.240, 223.000],
  ["M9", 332.240, 227.000],
  ["M9", 332.240, 231.000],
  ["M9", 321.480, 219.000],
  ["M9", 321.480, 223.000],
  ["M9", 321.480, 227.000],
  ["M9", 321.480, 231.000],
  ["M9", 375.480, 219.000],
  ["M9", 375.480, 223.000],
  ["M9", 375.480, 227.000],
  ["M9", 375.480, 231.000],
  ["M9", 429.480, 219.000],
  ["M9", 429.480, 223.000],
  ["M9", 429.480, 227.000],
  ["M9", 429.480, 231.000],
  ["M9", 418.680, 219.000],
  ["M9", 418.680, 223.000],
  ["M9", 418.680, 227.000],
  ["M9", 418.680, 231.000],
  ["M9", 482.840, 219.000],
  ["M9", 482.840, 223.000],
  ["M9", 482.840, 227.000],
  ["M9", 482.840, 231.000],
  ["M9", 472.680, 219.000],
  ["M9", 472.680, 223.000],
  ["M9", 472.680, 227.000],
  ["M9", 472.680, 231.000],
  ["M9", 526.680, 219.000],
  ["M9", 526.680, 223.000],
  ["M9", 526.680, 227.000],
  ["M9", 526.680, 231.000],
  ["M9", 580.680, 219.000],
  ["M9", 580.680, 223.000],
  ["M9", 580.680, 227.000],
  ["M9", 580.680, 231.000],
  ["M9", 569.880, 219.000],
  ["M9", 569.880, 223.000],
  ["M9", 569.880, 227.000],
  ["M9", 569.880, 231.000],
  ["M9", 623.880, 219.000],
  ["M9", 623.880, 223.000],
  ["M9", 623.880, 227.000],
  ["M9", 623.880, 231.000],
  ["M9", 677.880, 219.000],
  ["M9", 677.880, 223.000],
  ["M9", 677.880, 227.000],
  ["M9", 677.880, 231.000],
  ["M9", 667.440, 219.000],
  ["M9", 667.440, 223.000],
  ["M9", 667.440, 227.000],
  ["M9", 667.440, 231.000],
  ["M9", 731.880, 219.000],
  ["M9", 731.880, 223.000],
  ["M9", 731.880, 227.000],
  ["M9", 731.880, 231.000],
  ["M9", 721.080, 219.000],
  ["M9", 721.080, 223.000],
  ["M9", 721.080, 227.000],
  ["M9", 721.080, 231.000],
  ["M9", 775.080, 219.000],
  ["M9", 775.080, 223.000],
  ["M9", 775.080, 227.000],
  ["M9", 775.080, 231.000],
  ["M9", 29.880, 269.000],
  ["M9", 29.880, 273.000],
  ["M9", 29.880, 277.000],
  ["M9", 29.880, 281.000],
  ["M9", 19.080, 269.000],
  ["M9", 19.080, 273.000],
  ["M9", 19.080, 277.000],
  ["M9", 19.080, 281.000],
  ["M9", 73.080, 269.000],
  ["M9", 73.080, 273.000],
  ["M9", 73.080, 277.000],
  ["M9", 73.080, 281.000],
  ["M9", 127.080, 269.000],
  ["M9", 127.080, 273.000],
  ["M9", 127.080, 277.000],
  ["M9", 127.080, 281.000],
  ["M9", 117.040, 269.000],
  ["M9", 117.040, 273.000],
  ["M9", 117.040, 277.000],
  ["M9", 117.040, 281.000],
  ["M9", 181.080, 269.000],
  ["M9", 181.080, 273.000],
  ["M9", 181.080, 277.000],
  ["M9", 181.080, 281.000],
  ["M9", 170.280, 269.000],
  ["M9", 170.280, 273.000],
  ["M9", 170.280, 277.000],
  ["M9", 170.280, 281.000],
  ["M9", 224.280, 269.000],
  ["M9", 224.280, 273.000],
  ["M9", 224.280, 277.000],
  ["M9", 224.280, 281.000],
  ["M9", 278.280, 269.000],
  ["M9", 278.280, 273.000],
  ["M9", 278.280, 277.000],
  ["M9", 278.280, 281.000],
  ["M9", 267.640, 269.000],
  ["M9", 267.640, 273.000],
  ["M9", 267.640, 277.000],
  ["M9", 267.640, 281.000],
  ["M9", 332.240, 269.000],
  ["M9", 332.240, 273.000],
  ["M9", 332.240, 277.000],
  ["M9", 332.240, 281.000],
  ["M9", 321.480, 269.000],
  ["M9", 321.480, 273.000],
  ["M9", 321.480, 277.000],
  ["M9", 321.480, 281.000],
  ["M9", 375.480, 269.000],
  ["M9", 375.480, 273.000],
  ["M9", 375.480, 277.000],
  ["M9", 375.480, 281.000],
  ["M9", 429.480, 269.000],
  ["M9", 429.480, 273.000],
  ["M9", 429.480, 277.000],
  ["M9", 429.480, 281.000],
  ["M9", 418.680, 269.000],
  ["M9", 418.680, 273.000],
  ["M9", 418.680, 277.000],
  ["M9", 418.680, 281.000],
  ["M9", 482.840, 269.000],
  ["M9", 482.840, 273.000],
  ["M9", 482.840, 277.000],
  ["M9", 482.840, 281.000],
  ["M9", 472.680, 269.000],
  ["M9", 472.680, 273.000],
  ["M9", 472.680, 277.000],
  ["M9", 472.680, 281.000],
  ["M9", 526.680, 269.000],
  ["M9", 526.680, 273.000],
  ["M9", 526.680, 277.000],
  ["M9", 526.680, 281.000],
  ["M9", 580.680, 269.000],
  ["M9", 580.680, 273.000],
  ["M9", 580.680, 277.000],
  ["M9", 580.680, 281.000],
  ["M9", 569.880, 269.000],
  ["M9", 569.880, 273.000],
  ["M9", 569.880, 277.000],
  ["M9", 569.880, 281.000],
  ["M9", 623.880, 269.000],
  ["M9", 623.880, 273.000],
  ["M9", 623.880, 277.000],
  ["M9", 623.880, 281.000],
  ["M9", 677.880, 269.000],
  ["M9", 677.880, 273.000],
  ["M9", 677.880, 277.000],
  ["M9", 677.880, 281.000],
  ["M9", 667.440, 269.000],
  ["M9", 667.440, 273.000],
  ["M9", 667.440, 277.000],
  ["M9", 667.440, 281.000],
  ["M9", 731.880, 269.000],
  ["M9", 731.880, 273.000],
  ["M9", 731.880, 277.000],
  ["M9", 731.880, 281.000],
  ["M9", 721.080, 269.000],
  ["M9", 721.080, 273.000],
  ["M9", 721.080, 277.000],
  ["M9", 721.080, 281.000],
  ["M9", 775.080, 269.000],
  ["M9", 775.080, 273.000],
  ["M9", 775.080, 277.000],
  ["M9", 775.080, 281.000],
  ["M9", 29.880, 319.000],
  ["M9", 29.880, 323.000],
  ["M9", 29.880, 327.000],
  ["M9", 29.880, 331.000],
  ["M9", 19.080, 319.000],
  ["M9", 19.080, 323.000],
  ["M9", 19.080, 327.000],
  ["M9", 19.080, 331.000],
  ["M9", 73.080, 319.000],
  ["M9", 73.080, 323.000],
  ["M9", 73.080, 327.000],
  ["M9", 73.080, 331.000],
  ["M9", 127.080, 319.000],
  ["M9", 127.080, 323.000],
  ["M9", 127.080, 327.000],
  ["M9", 127.080, 331.000],
  ["M9", 117.040, 319.000],
  ["M9", 117.040, 323.000],
  ["M9", 117.040, 327.000],
  ["M9", 117.040, 331.000],
  ["M9", 181.080, 319.000],
  ["M9", 181.080, 323.000],
  ["M9", 181.080, 327.000],
  ["M9", 181.080, 331.000],
  ["M9", 170.280, 319.000],
  ["M9", 170.280, 323.000],
  ["M9", 170.280, 327.000],
  ["M9", 170.280, 331.000],
  ["M9", 224.280, 319.000],
  ["M9", 224.280, 323.000],
  ["M9", 224.280, 327.000],
  ["M9", 224.280, 331.000],
  ["M9", 278.280, 319.000],
  ["M9", 278.280, 323.000],
  ["M9", 278.280, 327.000],
  ["M9", 278.280, 331.000],
  ["M9", 267.640, 319.000],
  ["M9", 267.640, 323.000],
  ["M9", 267.640, 327.000],
  ["M9", 267.640, 331.000],
  ["M9", 332.240, 319.000],
  ["M9", 332.240, 323.000],
  ["M9", 332.240, 327.000],
  ["M9", 332.240, 331.000],
  ["M9", 321.480, 319.000],
  ["M9", 321.480, 323.000],
  ["M9", 321.480, 327.000],
  ["M9", 321.480, 331.000],
  ["M9", 375.480, 319.000],
  ["M9", 375.480, 323.000],
  ["M9", 375.480, 327.000],
  ["M9", 375.480, 331.000],
  ["M9", 429.480, 319.000],
  ["M9", 429.480, 323.000],
  ["M9", 429.480, 327.000],
  ["M9", 429.480, 331.000],
  ["M9", 418.680, 319.000],
  ["M9", 418.680, 323.000],
  ["M9", 418.680, 327.000],
  ["M9", 418.680, 331.000],
  ["M9", 482.840, 319.000],
  ["M9", 482.840, 323.000],
  ["M9", 482.840, 327.000],
  ["M9", 482.840, 331.000],
  ["M9", 472.680, 319.000],
  ["M9", 472.680, 323.000],
  ["M9", 472.680, 327.000],
  ["M9", 472.680, 331.000],
  ["M9", 526.680, 319.000],
  ["M9", 526.680, 323.000],
  ["M9", 526.680, 327.000],
  ["M9", 526.680, 331.000],
  ["M9", 580.680, 319.000],
  ["M9", 580.680, 323.000],
  ["M9", 580.680, 327.000],
  ["M9", 580.680, 331.000],
  ["M9", 569.880, 319.000],
  ["M9", 569.880, 323.000],
  ["M9", 569.880, 327.000],
  ["M9", 569.880, 331.000],
  ["M9", 623.880, 319.000],
  ["M9", 623.880, 323.000],
  ["M9", 623.880, 327.000],
  ["M9", 623.880, 331.000],
  ["M9", 677.880, 319.000],
  ["M9", 677.880, 323.000],
  ["M9", 677.880, 327.000],
  ["M9", 677.880, 331.000],
  ["M9", 667.440, 319.000],
  ["M9", 667.440, 323.000],
  ["M9", 667.440, 327.000],
  ["M9", 667.440, 331.000],
  ["M9", 731.880, 319.000],
  ["M9", 731.880, 323.000],
  ["M9", 731.880, 327.000],
  ["M9", 731.880, 331.000],
  ["M9", 721.080, 319.000],
  ["M9", 721.080, 323.000],
  ["M9", 721.080, 327.000],
  ["M9", 721.080, 331.000],
  ["M9", 775.080, 319.000],
  ["M9", 775.080, 323.000],
  ["M9", 775.080, 327.000],
  ["M9", 775.080, 331.000],
  ["M9", 29.880, 369.000],
  ["M9", 29.880, 373.000],
  ["M9", 29.880, 377.000],
  ["M9", 29.880, 381.000],
  ["M9", 19.080, 369.000],
  ["M9", 19.080, 373.000],
  ["M9", 19.080, 377.000],
  ["M9", 19.080, 381.000],
  ["M9", 73.080, 369.000],
  ["M9", 73.080, 373.000],
  ["M9", 73.080, 377.000],
  ["M9", 73.080, 381.000],
  ["M9", 127.080, 369.000],
  ["M9", 127.080, 373.000],
  ["M9", 127.080, 377.000],
  ["M9", 127.080, 381.000],
  ["M9", 117.040, 369.000],
  ["M9", 117.040, 373.000],
  ["M9", 117.040, 377.000],
  ["M9", 117.040, 381.000],
  ["M9", 181.080, 369.000],
  ["M9", 181.080, 373.000],
  ["M9", 181.080, 377.000],
  ["M9", 181.080, 381.000],
  ["M9", 170.280, 369.000],
  ["M9", 170.280, 373.000],
  ["M9", 170.280, 377.000],
  ["M9", 170.280, 381.000],
  ["M9", 224.280, 369.000],
  ["M9", 224.280, 373.000],
  ["M9", 224.280, 377.000],
  ["M9", 224.280, 381.000],
  ["M9", 278.280, 369.000],
  ["M9", 278.280, 373.000],
  ["M9", 278.280, 377.000],
  ["M9", 278.280, 381.000],
  ["M9", 267.640, 369.000],
  ["M9", 267.640, 373.000],
  ["M9", 267.640, 377.000],
  ["M9", 267.640, 381.000],
  ["M9", 332.240, 369.000],
  ["M9", 332.240, 373.000],
  ["M9", 332.240, 377.000],
  ["M9", 332.240, 381.000],
  ["M9", 321.480, 369.000],
  ["M9", 321.480, 373.000],
  ["M9", 321.480, 377.000],
  ["M9", 321.480, 381.000],
  ["M9", 375.480, 369.000],
  ["M9", 375.480, 373.000],
  ["M9", 375.480, 377.000],
  ["M9", 375.480, 381.000],
  ["M9", 429.480, 369.000],
  ["M9", 429.480, 373.000],
  ["M9", 429.480, 377.000],
  ["M9", 429.480, 381.000],
  ["M9", 418.680, 369.000],
  ["M9", 418.680, 373.000],
  ["M9", 418.680, 377.000],
  ["M9", 418.680, 381.000],
  ["M9", 482.840, 369.000],
  ["M9", 482.840, 373.000],
  ["M9", 482.840, 377.000],
  ["M9", 482.840, 381.000],
  ["M9", 472.680, 369.000],
  ["M9", 472.680, 373.000],
  ["M9", 472.680, 377.000],
  ["M9", 472.680, 381.000],
  ["M9", 526.680, 369.000],
  ["M9", 526.680, 373.000],
  ["M9", 526.680, 377.000],
  ["M9", 526.680, 381.000],
  ["M9", 580.680, 369.000],
  ["M9", 580.680, 373.000],
  ["M9", 580.680, 377.000],
  ["M9", 580.680, 381.000],
  ["M9", 569.880, 369.000],
  ["M9", 569.880, 373.000],
  ["M9", 569.880, 377.000],
  ["M9", 569.880, 381.000],
  ["M9", 623.880, 369.000],
  ["M9", 623.880, 373.000],
  ["M9", 623.880, 377.000],
  ["M9", 623.880, 381.000],
  ["M9", 677.880, 369.000],
  ["M9", 677.880, 373.000],
  ["M9", 677.880, 377.000],
  ["M9", 677.880, 381.000],
  ["M9", 667.440, 369.000],
  ["M9", 667.440, 373.000],
  ["M9", 667.440, 377.000],
  ["M9", 667.440, 381.000],
  ["M9", 731.880, 369.000],
  ["M9", 731.880, 373.000],
  ["M9", 731.880, 377.000],
  ["M9", 731.880, 381.000],
  ["M9", 721.080, 369.000],
  ["M9", 721.080, 373.000],
  ["M9", 721.080, 377.000],
  ["M9", 721.080, 381.000],
  ["M9", 775.080, 369.000],
  ["M9", 775.080, 373.000],
  ["M9", 775.080, 377.000],
  ["M9", 775.080, 381.000],
]
sources.VSS = [
  ["M9", 48.280, 44.000],
  ["M9", 48.280, 48.000],
  ["M9", 48.280, 52.000],
  ["M9", 48.280, 56.000],
  ["M9", 102.280, 44.000],
  ["M9", 102.280, 48.000],
  ["M9", 102.280, 52.000],
  ["M9", 102.280, 56.000],
  ["M9", 92.140, 44.000],
  ["M9", 92.140, 48.000],
  ["M9", 92.140, 52.000],
  ["M9", 92.140, 56.000],
  ["M9", 156.280, 44.000],
  ["M9", 156.280, 48.000],
  ["M9", 156.280, 52.000],
  ["M9", 156.280, 56.000],
  ["M9", 145.480, 44.000],
  ["M9", 145.480, 48.000],
  ["M9", 145.480, 52.000],
  ["M9", 145.480, 56.000],
  ["M9", 199.480, 44.000],
  ["M9", 199.480, 48.000],
  ["M9", 199.480, 52.000],
  ["M9", 199.480, 56.000],
  ["M9", 253.480, 44.000],
  ["M9", 253.480, 48.000],
  ["M9", 253.480, 52.000],
  ["M9", 253.480, 56.000],
  ["M9", 242.740, 44.000],
  ["M9", 242.740, 48.000],
  ["M9", 242.740, 52.000],
  ["M9", 242.740, 56.000],
  ["M9", 307.340, 44.000],
  ["M9", 307.340, 48.000],
  ["M9", 307.340, 52.000],
  ["M9", 307.340, 56.000],
  ["M9", 296.680, 44.000],
  ["M9", 296.680, 48.000],
  ["M9", 296.680, 52.000],
  ["M9", 296.680, 56.000],
  ["M9", 350.680, 44.000],
  ["M9", 350.680, 48.000],
  ["M9", 350.680, 52.000],
  ["M9", 350.680, 56.000],
  ["M9", 404.680, 44.000],
  ["M9", 404.680, 48.000],
  ["M9", 404.680, 52.000],
  ["M9", 404.680, 56.000],
  ["M9", 393.880, 44.000],
  ["M9", 393.880, 48.000],
  ["M9", 393.880, 52.000],
  ["M9", 393.880, 56.000],
  ["M9", 457.940, 44.000],
  ["M9", 457.940, 48.000],
  ["M9", 457.940, 52.000],
  ["M9", 457.940, 56.000],
  ["M9", 447.880, 44.000],
  ["M9", 447.880, 48.000],
  ["M9", 447.880, 52.000],
  ["M9", 447.880, 56.000],
  ["M9", 501.880, 44.000],
  ["M9", 501.880, 48.000],
  ["M9", 501.880, 52.000],
  ["M9", 501.880, 56.000],
  ["M9", 555.880, 44.000],
  ["M9", 555.880, 48.000],
  ["M9", 555.880, 52.000],
  ["M9", 555.880, 56.000],
  ["M9", 545.080, 44.000],
  ["M9", 545.080, 48.000],
  ["M9", 545.080, 52.000],
  ["M9", 545.080, 56.000],
  ["M9", 599.080, 44.000],
  ["M9", 599.080, 48.000],
  ["M9", 599.080, 52.000],
  ["M9", 599.080, 56.000],
  ["M9", 653.080, 44.000],
  ["M9", 653.080, 48.000],
  ["M9", 653.080, 52.000],
  ["M9", 653.080, 56.000],
  ["M9", 642.540, 44.000],
  ["M9", 642.540, 48.000],
  ["M9", 642.540, 52.000],
  ["M9", 642.540, 56.000],
  ["M9", 707.080, 44.000],
  ["M9", 707.080, 48.000],
  ["M9", 707.080, 52.000],
  ["M9", 707.080, 56.000],
  ["M9", 696.280, 44.000],
  ["M9", 696.280, 48.000],
  ["M9", 696.280, 52.000],
  ["M9", 696.280, 56.000],
  ["M9", 750.280, 44.000],
  ["M9", 750.280, 48.000],
  ["M9", 750.280, 52.000],
  ["M9", 750.280, 56.000],
  ["M9", 48.280, 94.000],
  ["M9", 48.280, 98.000],
  ["M9", 48.280, 102.000],
  ["M9", 48.280, 106.000],
  ["M9", 102.280, 94.000],
  ["M9", 102.280, 98.000],
  ["M9", 102.280, 102.000],
  ["M9", 102.280, 106.000],
  ["M9", 92.140, 94.000],
  ["M9", 92.140, 98.000],
  ["M9", 92.140, 102.000],
  ["M9", 92.140, 106.000],
  ["M9", 156.280, 94.000],
  ["M9", 156.280, 98.000],
  ["M9", 156.280, 102.000],
  ["M9", 156.280, 106.000],
  ["M9", 145.480, 94.000],
  ["M9", 145.480, 98.000],
  ["M9", 145.480, 102.000],
  ["M9", 145.480, 106.000],
  ["M9", 199.480, 94.000],
  ["M9", 199.480, 98.000],
  ["M9", 199.480, 102.000],
  ["M9", 199.480, 106.000],
  ["M9", 253.480, 94.000],
  ["M9", 253.480, 98.000],
  ["M9", 253.480, 102.000],
  ["M9", 253.480, 106.000],
  ["M9", 242.740, 94.000],
  ["M9", 242.740, 98.000],
  ["M9", 242.740, 102.000],
  ["M9", 242.740, 106.000],
  ["M9", 307.340, 94.000],
  ["M9", 307.340, 98.000],
  ["M9", 307.340, 102.000],
  ["M9", 307.340, 106.000],
  ["M9", 296.680, 94.000],
  ["M9", 296.680, 98.000],
  ["M9", 296.680, 102.000],
  ["M9", 296.680, 106.000],
  ["M9", 350.680, 94.000],
  ["M9", 350.680, 98.000],
  ["M9", 350.680, 102.000],
  ["M9", 350.680, 106.000],
  ["M9", 404.680, 94.000],
  ["M9", 404.680, 98.000],
  ["M9", 404.680, 102.000],
  ["M9", 404.680, 106.000],
  ["M9", 393.880, 94.000],
  ["M9", 393.880, 98.000],
  ["M9", 393.880, 102.000],
  ["M9", 393.880, 106.000],
  ["M9", 457.940, 94.000],
  ["M9", 457.940, 98.000],
  ["M9", 457.940, 102.000],
  ["M9", 457.940, 106.000],
  ["M9", 447.880, 94.000],
  ["M9", 447.880, 98.000],
  ["M9", 447.880, 102.000],
  ["M9", 447.880, 106.000],
  ["M9", 501.880, 94.000],
  ["M9", 501.880, 98.000],
  ["M9", 501.880, 102.000],
  ["M9", 501.880, 106.000],
  ["M9", 555.880, 94.000],
  ["M9", 555.880, 98.000],
  ["M9", 555.880, 102.000],
  ["M9", 555.880, 106.000],
  ["M9", 545.080, 94.000],
  ["M9", 545.080, 98.000],
  ["M9", 545.080, 102.000],
  ["M9", 545.080, 106.000],
  ["M9", 599.080, 94.000],
  ["M9", 599.080, 98.000],
  ["M9", 599.080, 102.000],
  ["M9", 599.080, 106.000],
  ["M9", 653.080, 94.000],
  ["M9", 653.080, 98.000],
  ["M9", 653.080, 102.000],
  ["M9", 653.080, 106.000],
  ["M9", 642.540, 94.000],
  ["M9", 642.540, 98.000],
  ["M9", 642.540, 102.000],
  ["M9", 642.540, 106.000],
  ["M9", 707.080, 94.000],
  ["M9", 707.080, 98.000],
  ["M9", 707.080, 102.000],
  ["M9", 707.080, 106.000],
  ["M9", 696.280, 94.000],
  ["M9", 696.280, 98.000],
  ["M9", 696.280, 102.000],
  ["M9", 696.280, 106.000],
  ["M9", 750.280, 94.000],
  ["M9", 750.280, 98.000],
  ["M9", 750.280, 102.000],
  ["M9", 750.280, 106.000],
  ["M9", 48.280, 144.000],
  ["M9", 48.280, 148.000],
  ["M9", 48.280, 152.000],
  ["M9", 48.280, 156.000],
  ["M9", 102.280, 144.000],
  ["M9", 102.280, 148.000],
  ["M9", 102.280, 152.000],
  ["M9", 102.280, 156.000],
  ["M9", 92.140, 144.000],
  ["M9", 92.140, 148.000],
  ["M9", 92.140, 152.000],
  ["M9", 92.140, 156.000],
  ["M9", 156.280, 144.000],
  ["M9", 156.280, 148.000],
  ["M9", 156.280, 152.000],
  ["M9", 156.280, 156.000],
  ["M9", 145.480, 144.000],
  ["M9", 145.480, 148.000],
  ["M9", 145.480, 152.000],
  ["M9", 145.480, 156.000],
  ["M9", 199.480, 144.000],
  ["M9", 199.480, 148.000],
  ["M9", 199.480, 152.000],
  ["M9", 199.480, 156.000],
  ["M9", 253.480, 144.000],
  ["M9", 253.480, 148.000],
  ["M9", 253.480, 152.000],
  ["M9", 253.480, 156.000],
  ["M9", 242.740, 144.000],
  ["M9", 242.740, 148.000],
  ["M9", 242.740, 152.000],
  ["M9", 242.740, 156.000],
  ["M9", 307.340, 144.000],
  ["M9", 307.340, 148.000],
  ["M9", 307.340, 152.000],
  ["M9", 307.340, 156.000],
  ["M9", 296.680, 144.000],
  ["M9", 296.680, 148.000],
  ["M9", 296.680, 152.000],
  ["M9", 296.680, 156.000],
  ["M9", 350.680, 144.000],
  ["M9", 350.680, 148.000],
  ["M9", 350.680, 152.000],
  ["M9", 350.680, 156.000],
  ["M9", 404.680, 144.000],
  ["M9", 404.680, 148.000],
  ["M9", 404.680, 152.000],
  ["M9", 404.680, 156.000],
  ["M9", 393.880, 144.000],
  ["M9", 393.880, 148.000],
  ["M9", 393.880, 152.000],
  ["M9", 393.880, 156.000],
  ["M9", 457.940, 144.000],
  ["M9", 457.940, 148.000],
  ["M9", 457.940, 152.000],
  ["M9", 457.940, 156.000],
  ["M9", 447.880, 144.000],
  ["M9", 447.880, 148.000],
  ["M9", 447.880, 152.000],
  ["M9", 447.880, 156.000],
  ["M9", 501.880, 144.000],
  ["M9", 501.880, 148.000],
  ["M9", 501.880, 152.000],
  ["M9", 501.880, 156.000],
  ["M9", 555.880, 144.000],
  ["M9", 555.880, 148.000],
  ["M9", 555.880, 152.000],
  ["M9", 555.880, 156.000],
  ["M9", 545.080, 144.000],
  ["M9", 545.080, 148.000],
  ["M9", 545.080, 152.000],
  ["M9", 545.080, 156.000],
  ["M9", 599.080, 144.000],
  ["M9", 599.080, 148.000],
  ["M9", 599.080, 152.000],
  ["M9", 599.080, 156.000],
  ["M9", 653.080, 144.000],
  ["M9", 653.080, 148.000],
  ["M9", 653.080, 152.000],
  ["M9", 653.080, 156.000],
  ["M9", 642.540, 144.000],
  ["M9", 642.540, 148.000],
  ["M9", 642.540, 152.000],
  ["M9", 642.540, 156.000],
  ["M9", 707.080, 144.000],
  ["M9", 707.080, 148.000],
  ["M9", 707.080, 152.000],
  ["M9", 707.080, 156.000],
  ["M9", 696.280, 144.000],
  ["M9", 696.280, 148.000],
  ["M9", 696.280, 152.000],
  ["M9", 696.280, 156.000],
  ["M9", 750.280, 144.000],
  ["M9", 750.280, 148.000],
  ["M9", 750.280, 152.000],
  ["M9", 750.280, 156.000],
  ["M9", 48.280, 194.000],
  ["M9", 48.280, 198.000],
  ["M9", 48.280, 202.000],
  ["M9", 48.280, 206.000],
  ["M9", 102.280, 194.000],
  ["M9", 102.280, 198.000],
  ["M9", 102.280, 202.000],
  ["M9", 102.280, 206.000],
  ["M9", 92.140, 194.000],
  ["M9", 92.140, 198.000],
  ["M9", 92.140, 202.000],
  ["M9", 92.140, 206.000],
  ["M9", 156.280, 194.000],
  ["M9", 156.280, 198.000],
  ["M9", 156.280, 202.000],
  ["M9", 156.280, 206.000],
  ["M9", 145.480, 194.000],
  ["M9", 145.480, 198.000],
  ["M9", 145.480, 202.000],
  ["M9", 145.480, 206.000],
  ["M9", 199.480, 194.000],
  ["M9", 199.480, 198.000],
  ["M9", 199.480, 202.000],
  ["M9", 199.480, 206.000],
  ["M9", 253.480, 194.000],
  ["M9", 253.480, 198.000],
  ["M9", 253.480, 202.000],
  ["M9", 253.480, 206.000],
  ["M9", 242.740, 194.000],
  ["M9", 242.740, 198.000],
  ["M9", 242.740, 202.000],
  ["M9", 242.740, 206.000],
  ["M9", 307.340, 194.000],
  ["M9", 307.340, 198.000],
  ["M9", 307.340, 202.000],
  ["M9", 307.340, 206.000],
  ["M9", 296.680, 194.000],
  ["M9", 296.680, 198.000],
  ["M9", 296.680, 202.000],
  ["M9", 296.680, 206.000],
  ["M9", 350.680, 194.000],
  ["M9", 350.680, 198.000],
  ["M9", 350.680, 202.000],
  ["M9", 350.680, 206.000],
  ["M9", 404.680, 194.000],
  ["M9", 404.680, 198.000],
  ["M9", 404.680, 202.000],
  ["M9", 404.680, 206.000],
  ["M9", 393.880, 194.000],
  ["M9", 393.880, 198.000],
  ["M9", 393.880, 202.000],
  ["M9", 393.880, 206.000],
  ["M9", 457.940, 194.000],
  ["M9", 457.940, 198.000],
  ["M9", 457.940, 202.000],
  ["M9", 457.940, 206.000],
  ["M9", 447.880, 194.000],
  ["M9", 447.880, 198.000],
  ["M9", 447.880, 202.000],
  ["M9", 447.880, 206.000],
  ["M9", 501.880, 194.000],
  ["M9", 501.880, 198.000],
  ["M9", 501.880, 202.000],
  ["M9", 501.880, 206.000],
  ["M9", 555.880, 194.000],
  ["M9", 555.880, 198.000],
  ["M9", 555.880, 202.000],
  ["M9", 555.880, 206.000],
  ["M9", 545.080, 194.000],
  ["M9", 545.080, 198.000],
  ["M9", 545.080, 202.000],
  ["M9", 545.080, 206.000],
  ["M9", 599.080, 194.000],
  ["M9", 599.080, 198.000],
  ["M9", 599.080, 202.000],
  ["M9", 599.080, 206.000],
  ["M9", 653.080, 194.000],
  ["M9", 653.080, 198.000],
  ["M9", 653.080, 202.000],
  ["M9", 653.080, 206.000],
  ["M9", 642.540, 194.000],
  ["M9", 642.540, 198.000],
  ["M9", 642.540, 202.000],
  ["M9", 642.540, 206.000],
  ["M9", 707.080, 194.000],
  ["M9", 707.080, 198.000],
  ["M9", 707.080, 202.000],
  ["M9", 707.080, 206.000],
  ["M9", 696.280, 194.000],
  ["M9", 696.280, 198.000],
  ["M9", 696.280, 202.000],
  ["M9", 696.280, 206.000],
  ["M9", 750.280, 194.000],
  ["M9", 750.280, 198.000],
  ["M9", 750.280, 202.000],
  ["M9", 750.280, 206.000],
  ["M9", 48.280, 244.000],
  ["M9", 48.280, 248.000],
  ["M9", 48.280, 252.000],
  ["M9", 48.280, 256.000],
  ["M9", 102.280, 244.000],
  ["M9", 102.280, 248.000],
  ["M9", 102.280, 252.000],
  ["M9", 102.280, 256.000],
  ["M9", 92.140, 244.000],
  ["M9", 92.140, 248.000],
  ["M9", 92.140, 252.000],
  ["M9", 92.140, 256.000],
  ["M9", 156.280, 244.000],
  ["M9", 156.280, 248.000],
  ["M9", 156.280, 252.000],
  ["M9", 156.280, 256.000],
  ["M9", 145.480, 244.000],
  ["M9", 145.480, 248.000],
  ["M9", 145.480, 252.000],
  ["M9", 145.480, 256.000],
  ["M9", 199.480, 244.000],
  ["M9", 199.480, 248.000],
  ["M9", 199.480, 252.000],
  ["M9", 199.480, 256.000],
  ["M9", 253.480, 244.000],
  ["M9", 253.480, 248.000],
  ["M9", 253.480, 252.000],
  ["M9", 253.480, 256.000],
  ["M9", 242.740, 244.000],
  ["M9", 242.740, 248.000],
  ["M9", 242.740, 252.000],
  ["M9", 242.740, 256.000],
  ["M9", 307.340, 244.000],
  ["M9", 307.340, 248.000],
  ["M9", 307.340, 252.000],
  ["M9", 307.340, 256.000],
  ["M9", 296.680, 244.000],
  ["M9", 296.680, 248.000],
  ["M9", 296.680, 252.000],
  ["M9", 296.680, 256.000],
  ["M9", 350.680, 244.000],
  ["M9", 350.680, 248.000],
  ["M9", 350.680, 252.000],
  ["M9", 350.680, 256.000],
  ["M9", 404.680, 244.000],
  ["M9", 404.680, 248.000],
  ["M9", 404.680, 252.000],
  ["M9", 404.680, 256.000],
  ["M9", 393.880, 244.000],
  ["M9", 393.880, 248.000],
  ["M9", 393.880, 252.000],
  ["M9", 393.880, 256.000],
  ["M9", 457.940, 244.000],
  ["M9", 457.940, 248.000],
  ["M9", 457.940, 252.000],
  ["M9", 457.940, 256.000],
  ["M9", 447.880, 244.000],
  ["M9", 447.880, 248.000],
  ["M9", 447.880, 252.000],
  ["M9", 447.880, 256.000],
  ["M9", 501.880, 244.000],
  ["M9", 501.880, 248.000],
  ["M9", 501.880, 252.000],
  ["M9", 501.880, 256.000],
  ["M9", 555.880, 244.000],
  ["M9", 555.880, 248.000],
  ["M9", 555.880, 252.000],
  ["M9", 555.880, 256.000],
  ["M9", 545.080, 244.000],
  ["M9", 545.080, 248.000],
  ["M9", 545.080, 252.000],
  ["M9", 545.080, 256.000],
  ["M9", 599.080, 244.000],
  ["M9", 599.080, 248.000],
  ["M9", 599.080, 252.000],
  ["M9", 599.080, 256.000],
  ["M9", 653.080, 244.000],
  ["M9", 653.080, 248.000],
  ["M9", 653.080, 252.000],
  ["M9", 653.080, 256.000],
  ["M9", 642.540, 244.000],
  ["M9", 642.540, 248.000],
  ["M9", 642.540, 252.000],
  ["M9", 642.540, 256.000],
  ["M9", 707.080, 244.000],
  ["M9", 707.080, 248.000],
  ["M9", 707.080, 252.000],
  ["M9", 707.080, 256.000],
  ["M9", 696.280, 244.000],
  ["M9", 696.280, 248.000],
  ["M9", 696.280, 252.000],
  ["M9", 696.280, 256.000],
  ["M9", 750.280, 244.000],
  ["M9", 750.280, 248.000],
  ["M9", 750.280, 252.000],
  ["M9", 750.280, 256.000],
  ["M9", 48.280, 294.000],
  ["M9", 48.280, 298.000],
  ["M9", 48.280, 302.000],
  ["M9", 48.280, 306.000],
  ["M9", 102.280, 294.000],
  ["M9", 102.280, 298.000],
  ["M9", 102.280, 302.000],
  ["M9", 102.280, 306.000],
  ["M9", 92.140, 294.000],
  ["M9", 92.140, 298.000],
  ["M9", 92.140, 302.000],
  ["M9", 92.140, 306.000],
  ["M9", 156.280, 294.000],
  ["M9", 156.280, 298.000],
  ["M9", 156.280, 302.000],
  ["M9", 156.280, 306.000],
  ["M9", 145.480, 294.000],
  ["M9", 145.480, 298.000],
  ["M9", 145.480, 302.000],
  ["M9", 145.480, 306.000],
  ["M9", 199.480, 294.000],
  ["M9", 199.480, 298.000],
  ["M9", 199.480, 302.000],
  ["M9", 199.480, 306.000],
  ["M9", 253.480, 294.000],
  ["M9", 253.480, 298.000],
  ["M9", 253.480, 302.000],
  ["M9", 253.480, 306.000],
  ["M9", 242.740, 294.000],
  ["M9", 242.740, 298.000],
  ["M9", 242.740, 302.000],
  ["M9", 242.740, 306.000],
  ["M9", 307.340, 294.000],
  ["M9", 307.340, 298.000],
  ["M9", 307.340, 302.000],
  ["M9", 307.340, 306.000],
  ["M9", 296.680, 294.000],
  ["M9", 296.680, 298.000],
  ["M9", 296.680, 302.000],
  ["M9", 296.680, 306.000],
  ["M9", 350.680, 294.000],
  ["M9", 350.680, 298.000],
  ["M9", 350.680, 302.000],
  ["M9", 350.680, 306.000],
  ["M9", 404.680, 294.000],
  ["M9", 404.680, 298.000],
  ["M9", 404.680, 302.000],
  ["M9", 404.680, 306.000],
  ["M9", 393.880, 294.000],
  ["M9", 393.880, 298.000],
  ["M9", 393.880, 302.000],
  ["M9", 393.880, 306.000],
  ["M9", 457.940, 294.000],
  ["M9", 457.940, 298.000],
  ["M9", 457.940, 302.000],
  ["M9", 457.940, 306.000],
  ["M9", 447.880, 294.000],
  ["M9", 447.880, 298.000],
  ["M9", 447.880, 302.000],
  ["M9", 447.880, 306.000],
  ["M9", 501.880, 294.000],
  ["M9", 501.880, 298.000],
  ["M9", 501.880, 302.000],
  ["M9", 501.880, 306.000],
  ["M9", 555.880, 294.000],
  ["M9", 555.880, 298.000],
  ["M9", 555.880, 302.000],
  ["M9", 555.880, 306.000],
  ["M9", 545.080, 294.000],
  ["M9", 545.080, 298.000],
  ["M9", 545.080, 302.000],
  ["M9", 545.080, 306.000],
  ["M9", 599.080, 294.000],
  ["M9", 599.080, 298.000],
  ["M9", 599.080, 302.000],
  ["M9", 599.080, 306.000],
  ["M9", 653.080, 294.000],
  ["M9", 653.080, 298.000],
  ["M9", 653.080, 302.000],
  ["M9", 653.080, 306.000],
  ["M9", 642.540, 294.000],
  ["M9", 642.540, 298.000],
  ["M9", 642.540, 302.000],
  ["M9", 642.540, 306.000],
  ["M9", 707.080, 294.000],
  ["M9", 707.080, 298.000],
  ["M9", 707.080, 302.000],
  ["M9", 707.080, 306.000],
  ["M9", 696.280, 294.000],
  ["M9", 696.280, 298.000],
  ["M9", 696.280, 302.000],
  ["M9", 696.280, 306.000],
  ["M9", 750.280, 294.000],
  ["M9", 750.280, 298.000],
  ["M9", 750.280, 302.000],
  ["M9", 750.280, 306.000],
  ["M9", 48.280, 344.000],
  ["M9", 48.280, 348.000],
  ["M9", 48.280, 352.000],
  ["M9", 48.280, 356.000],
  ["M9", 102.280, 344.000],
  ["M9", 102.280, 348.000],
  ["M9", 102.280, 352.000],
  ["M9", 102.280, 356.000],
  ["M9", 92.140, 344.000],
  ["M9", 92.140, 348.000],
  ["M9", 92.140, 352.000],
  ["M9", 92.140, 356.000],
  ["M9", 156.280, 344.000],
  ["M9", 156.280, 348.000],
  ["M9", 156.280, 352.000],
  ["M9", 156.280, 356.000],
  ["M9", 145.480, 344.000],
  ["M9", 145.480, 348.000],
  ["M9", 145.480, 352.000],
  ["M9", 145.480, 356.000],
  ["M9", 199.480, 344.000],
  ["M9", 199.480, 348.000],
  ["M9", 199.480, 352.000],
  ["M9", 199.480, 356.000],
  ["M9", 253.480, 344.000],
  ["M9", 253.480, 348.000],
  ["M9", 253.480, 352.000],
  ["M9", 253.480, 356.000],
  ["M9", 242.740, 344.000],
  ["M9", 242.740, 348.000],
  ["M9", 242.740, 352.000],
  ["M9", 242.740, 356.000],
  ["M9", 307.340, 344.000],
  ["M9", 307.340, 348.000],
  ["M9", 307.340, 352.000],
  ["M9", 307.340, 356.000],
  ["M9", 296.680, 344.000],
  ["M9", 296.680, 348.000],
  ["M9", 296.680, 352.000],
  ["M9", 296.680, 356.000],
  ["M9", 350.680, 344.000],
  ["M9", 350.680, 348.000],
  ["M9", 350.680, 352.000],
  ["M9", 350.680, 356.000],
  ["M9", 404.680, 344.000],
  ["M9", 404.680, 348.000],
  ["M9", 404.680, 352.000],
  ["M9", 404.680, 356.000],
  ["M9", 393.880, 344.000],
  ["M9", 393.880, 348.000],
  ["M9", 393.880, 352.000],
  ["M9", 393.880, 356.000],
  ["M9", 457.940, 344.000],
  ["M9", 457.940, 348.000],
  ["M9", 457.940, 352.000],
  ["M9", 457.940, 356.000],
  ["M9", 447.880, 344.000],
  ["M9", 447.880, 348.000],
  ["M9", 447.880, 352.000],
  ["M9", 447.880, 356.000],
  ["M9", 501.880, 344.000],
  ["M9", 501.880, 348.000],
  ["M9", 501.880, 352.000],
  ["M9", 501.880, 356.000],
  ["M9", 555.880, 344.000],
  ["M9", 555.880, 348.000],
  ["M9", 555.880, 352.000],
  ["M9", 555.880, 356.000],
  ["M9", 545.080, 344.000],
  ["M9", 545.080, 348.000],
  ["M9", 545.080, 352.000],
  ["M9", 545.080, 356.000],
  ["M9", 599.080, 344.000],
  ["M9", 599.080, 348.000],
  ["M9", 599.080, 352.000],
  ["M9", 599.080, 356.000],
  ["M9", 653.080, 344.000],
  ["M9", 653.080, 348.000],
  ["M9", 653.080, 352.000],
  ["M9", 653.080, 356.000],
  ["M9", 642.540, 344.000],
  ["M9", 642.540, 348.000],
  ["M9", 642.540, 352.000],
  ["M9", 642.540, 356.000],
  ["M9", 707.080, 344.000],
  ["M9", 707.080, 348.000],
  ["M9", 707.080, 352.000],
  ["M9", 707.080, 356.000],
  ["M9", 696.280, 344.000],
  ["M9", 696.280, 348.000],
  ["M9", 696.280, 352.000],
  ["M9", 696.280, 356.000],
  ["M9", 750.280, 344.000],
  ["M9", 750.280, 348.000],
  ["M9", 750.280, 352.000],
  ["M9", 750.280, 356.000],
  ["M9", 48.280, 394.000],
  ["M9", 48.280, 398.000],
  ["M9", 48.280, 402.000],
  ["M9", 48.280, 406.000],
  ["M9", 102.280, 394.000],
  ["M9", 102.280, 398.000],
  ["M9", 102.280, 402.000],
  ["M9", 102.280, 406.000],
  ["M9", 92.140, 394.000],
  ["M9", 92.140, 398.000],
  ["M9", 92.140, 402.000],
  ["M9", 92.140, 406.000],
  ["M9", 156.280, 394.000],
  ["M9", 156.280, 398.000],
  ["M9", 156.280, 402.000],
  ["M9", 156.280, 406.000],
  ["M9", 145.480, 394.000],
  ["M9", 145.480, 398.000],
  ["M9", 145.480, 402.000],
  ["M9", 145.480, 406.000],
  ["M9", 199.480, 394.000],
  ["M9", 199.480, 398.000],
  ["M9", 199.480, 402.000],
  ["M9", 199.480, 406.000],
  ["M9", 253.480, 394.000],
  ["M9", 253.480, 398.000],
  ["M9", 253.480, 402.000],
  ["M9", 253.480, 406.000],
  ["M9", 242.740, 394.000],
  ["M9", 242.740, 398.000],
  ["M9", 242.740, 402.000],
  ["M9", 242.740, 406.000],
  ["M9", 307.340, 394.000],
  ["M9", 307.340, 398.000],
  ["M9", 307.340, 402.000],
  ["M9", 307.340, 406.000],
  ["M9", 296.680, 394.000],
  ["M9", 296.680, 398.000],
  ["M9", 296.680, 402.000],
  ["M9", 296.680, 406.000],
  ["M9", 350.680, 394.000],
  ["M9", 350.680, 398.000],
  ["M9", 350.680, 402.000],
  ["M9", 350.680, 406.000],
  ["M9", 404.680, 394.000],
  ["M9", 404.680, 398.000],
  ["M9", 404.680, 402.000],
  ["M9", 404.680, 406.000],
  ["M9", 393.880, 394.000],
  ["M9", 393.880, 398.000],
  ["M9", 393.880, 402.000],
  ["M9", 393.880, 406.000],
  ["M9", 457.940, 394.000],
  ["M9", 457.940, 398.000],
  ["M9", 457.940, 402.000],
  ["M9", 457.940, 406.000],
  ["M9", 447.880, 394.000],
  ["M9", 447.880, 398.000],
  ["M9", 447.880, 402.000],
  ["M9", 447.880, 406.000],
  ["M9", 501.880, 394.000],
  ["M9", 501.880, 398.000],
  ["M9", 501.880, 402.000],
  ["M9", 501.880, 406.000],
  ["M9", 555.880, 394.000],
  ["M9", 555.880, 398.000],
  ["M9", 555.880, 402.000],
  ["M9", 555.880, 406.000],
  ["M9", 545.080, 394.000],
  ["M9", 545.080, 398.000],
  ["M9", 545.080, 402.000],
  ["M9", 545.080, 406.000],
  ["M9", 599.080, 394.000],
  ["M9", 599.080, 398.000],
  ["M9", 599.080, 402.000],
  ["M9", 599.080, 406.000],
  ["M9", 653.080, 394.000],
  ["M9", 653.080, 398.000],
  ["M9", 653.080, 402.000],
  ["M9", 653.080, 406.000],
  ["M9", 642.540, 394.000],
  ["M9", 642.540, 398.000],
  ["M9", 642.540, 402.000],
  ["M9", 642.540, 406.000],
  ["M9", 707.080, 394.000],
  ["M9", 707.080, 398.000],
  ["M9", 707.080, 402.000],
  ["M9", 707.080, 406.000],
  ["M9", 696.280, 394.000],
  ["M9", 696.280, 398.000],
  ["M9", 696.280, 402.000],
  ["M9", 696.280, 406.000],
  ["M9", 750.280, 394.000],
  ["M9", 750.280, 398.000],
  ["M9", 750.280, 402.000],
  ["M9", 750.280, 406.000],
]
# End of bump sources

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
gds  = "build/ddp_slice/results/asap7/ddp_slice/$slice_layout/6_final.gds"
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
reason = "request level of the ring side, taken into clk by u_ring.u_agent.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_agent.acknowledge"]
reason = "acknowledge level of the agent, taken into ring_clk by u_ring.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_write", "u_ring.held_unit", "u_ring.held_address", "u_ring.held_data"]
to     = ["u_ring.u_agent.access_write", "u_ring.u_agent.access_unit", "u_ring.u_agent.access_register", "u_ring.u_agent.access_data"]
reason = "request fields, held by the ring side while request is high and loaded by the agent on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_agent.response_status", "u_ring.u_agent.response_data"]
to     = ["u_ring.held_status", "u_ring.held_response"]
reason = "response fields, held by the agent while acknowledge is high and loaded by the ring side on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"
