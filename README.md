# Laitila-DDP

Laitila-DDP removes duplicate frames and cuts the survivors to a per-profile
length for eight 200GbE ports of a network packet broker. Each port has a
hardened slice (`ddp_slice`) that hashes a masked 48-byte header window into a
58-bit digest, holds one shard of the digest table in eight 256x64 SRAMs,
buffers frames in four 64x64 two-port SRAMs, and sends survivors with a new
802.3 FCS. The eight slices stand in two rows around a spine (`ddp_top`) that
holds the digest crossbar, the verdict return, the ring node with its clock
crossing, the time base and the 552-bit replication pipe. The block is built
in ASAP7 at 1.0 GHz on OpenROAD-flow-scripts.

![Placed slice, run S4 (same floorplan as S5)](runs/images/ddp_slice_small.png)

The design is **not signed off**. The first milestone (specification, models,
full RTL, testbench, constraints and flow through placement) is in; routing,
the clock trees and the sign-off runs are open.

## Targets and results

The figures below come from the runs named beside them (runs/index.rst), made on
the commits up to `3bc3917`. The bench figures were rerun on `3bc3917`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup slack >= 0 | slice +59.0 ps at placement; top -1,396 ps at placement | S5, T1 |
| Hold at FF | slack >= 0 | not signed off; +12.9 ps in the slice flow after the tree | S4c |
| Port throughput, 65-byte frames | >= 882 Mbeat/s | 992.7 Mbeat/s | bench test=workload |
| Verdict latency | <= 15 cycles | 13 cycles | bench test=latency |
| SLVT share | <= 25% of cells | slice 0.00% placed, 0.95% after global routing; top not measured | S5, S4c |
| Slice utilization | 52% | 49.8% placed | S5 |
| Top channels | <= 12 um | 9.97 um between slices, 8.8 to 11.0 um at the edges | T1 |
| Static IR drop | 3% per rail (0.75% slice, 2.25% top) | not run | |
| Scan | 16 chains per slice, 8 at the top | stitched in the flow; shift simulation not written | S4, T1 |
| Slice size | planned 27,000 cells | 52,315 cells after synthesis (corrected plan) | runs/hdr_bytes.rst |
| Mutants (top bench) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | runs/mutants_first.rst |

## Closed and open

Closed:
- Specification, interface, integration notes, memory map and review table (doc/).
- Murphi models of the lookup messages and of the shard pipeline (`make model`).
- Python reference model with unit tests (model/).
- Full RTL of every unit at full size with all 96 macros.
- Self-checking top-level testbench with twelve runs, and the four-state run.
- Constraints by mode for both levels; flows through placement for both levels.

Open:
- Timing at placement of the top: the crossbar's grant path and the ring agent's crossing need RTL changes (runs/top_crossbar.rst). The slice meets at placement (runs/slice_sweep_fixed.rst).
- The top is timed against budget views of the slice, not the slice's own timing views.
- Clock trees, routing, GDS, the whole sign-off runs, IR drop, the scan shift simulation and flat timing across the hierarchy.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3.11 and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make check` | The test command: model unit tests, bench and mutants, four-state run, slice flow through global placement with its checks, top floorplan, early sign-off runs, floorplan checks |
| `make model` | Both Murphi models (outside CI) |
| `make slice-place`, `make top-place` | Each level through placement |

`.ci/run` installs what it needs and calls `make check`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | Simulation models of the two SRAM macros |
| tb/ | Top-level testbench, four-state bench, unit benches, cell model |
| model/ | Python reference model and Murphi models |
| constraints/ | SDC by level, mode and interface |
| flow/ | ORFS settings and hooks of both levels |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configurations, locked limits, pending list |
| doc/ | Specification and integration documents |
| runs/ | Run table, run records and layout pictures |
