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

<img src="runs/images/slice_route.png" width="360" alt="Routed slice, run S9">

The design is **not signed off**. The slice is routed to GDS, and its whole
sign-off run passes every check but the slew limit on 3 pins. The top is
placed, its clock tree built and globally routed against the slice's own
views. Its detailed routing reached 8 violations and was then stopped when
the machine ran out of memory (run T10), so its GDS and whole sign-off run
were not made.
The RTL is frozen at commit `0d8706f`; later commits change the testbench,
the flow and the documents only.

## Targets and results

The figures below come from the runs named beside them (runs/index.rst).
Bench, coverage and mutant figures were made on commit `36d6937`, the slice's
layout and sign-off figures on the tree of commit `f7031d8`, and the top's
flow figures on the tree of `f7031d8` before its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | slack >= 0 | slice +11.9 ps (sign-off); top -79.5 ps at global route (flow) | slice_eco sign-off; T10 |
| Hold at FF | slack >= 0 | slice +2.8 ps (sign-off); top +7.4 ps at global route (flow) | slice_eco sign-off; T10 |
| Port throughput, 65-byte frames | >= 882 Mbeat/s | 992.3 Mbeat/s | bench test=workload |
| Verdict latency | <= 15 cycles | 14 cycles | bench test=latency |
| SLVT share | <= 25% of cells | slice 0.34% (routed); top 16.6% at global route | S9e, T10 |
| Slice utilization | 52% | 52.29% (routed) | S9e |
| Top channels | <= 12 um | 9.97 um between slices, 8.8 to 11.0 um at the edges | T1, checked again on T10 |
| Static IR drop, slice share | <= 0.75% | 0.42% (VDD), 0.40% (VSS) | slice_eco sign-off |
| Static IR drop, top share | <= 2.25% | not run | |
| Clock skew and insertion, slice | measured | 279 to 348 ps insertion, 70 ps register skew at SS; sign-off: skew 65 ps, port skew 40 ps | S9e |
| Clock skew, top spine registers | measured | 52 ps after the tree | T10 |
| Scan | 16 chains per slice, 8 at the top | flushed: 16 slice chains on the routed slice; 136 top chains on the top's clock-tree netlist | make scan-flush |
| Slice size | planned 27,000 cells | 52,315 cells after synthesis (corrected plan) | runs/hdr_bytes.rst |
| Coverage | 90% lines and branches | top 100% / 99.7%; slice 100% / 99.6% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 18 of 20; slice 27 of 30, 20 of 20 | signoff mutants |

Figures from the flow (T10) rest on the flow's own parasitic estimates, and
the top's rest on the slice's abstract and Liberty views. Figures that use
the SRAMs' typical-only timing views are estimates at SS and FF.

## Closed and open

Closed:
- Specification, interface, integration notes, memory map and review table (doc/).
- Murphi models of the lookup messages and the shard pipeline (`make model`).
- Python reference model with unit tests (model/), unit benches (`make check-unit`).
- Full RTL of every unit at full size with all 96 macros, frozen.
- Self-checking top-level testbench with twelve runs, the four-state run,
  coverage above 90% at both levels and mutants above their bars at both levels.
- Slice: clock tree, power grid, routing, GDS, post-route repair, abstract and
  Liberty views (one corner per session), and a whole sign-off run.
- Top placement within 5% of the period (-33.9 ps, run T6), as the first plan asked.

Open (each stands in signoff/pending):
- Slice: 3 pins over the 0.32 ns slew limit after the post-route repair.
- Top: detailed routing (8 violations when it was stopped), GDS, the IR check
  and the whole sign-off run in both modes. Setup at global route misses by 79.5 ps on the reset input and the
  replication bus, behind the delay stages that balance the slices' clock
  insertion. Spine register skew is 52 ps.
- Flat timing across the hierarchy and the scan flush of the routed top wait
  for the routed top.
- The clock nets of the top's slice tree share their names with their buffers,
  which makes `write_verilog` output that Yosys rejects; the scan flush renames
  them and flat timing loses 28 drivers' parasitics.
- A frame longer than 16,383 bytes is outside the interface, and the rx side
  does not cut it; its egress branch is the one branch no run reaches.
- Three slice mutants survive: two that change no output (a reset constant of
  an unused eop flag, an SRAM enable held on) and one sweep mutant whose effect
  needs about 65,536 ticks of a repeated collision to show.
- The slice's power window covers the whole workload run, slower phases
  included; the top's ends at `rate_end_ns`.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3.11 and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make check` | The test command: model and unit tests, bench, coverage and mutants, four-state run, slice flow through placement with its checks, top floorplan, early sign-off runs, floorplan checks |
| `make model` | Both Murphi models (outside CI) |
| `make slice-route`, `make slice-eco`, `make slice-views` | Slice to GDS, its post-route repair, its views |
| `make top-place`, `make top-route`, `make top-final` | The top's stages |
| `make scan-flush`, `make flat-sta` | Scan shift simulation and flat timing of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, both sign-off runs and the own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff |

`.ci/run` installs what it needs and calls `make check`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | Simulation models of the two SRAM macros |
| tb/ | Top-level testbench, four-state bench, unit benches, scan bench, cell model |
| model/ | Python reference model and Murphi models |
| constraints/ | SDC by level, mode and interface |
| flow/ | ORFS settings and hooks of both levels |
| scripts/ | The project's own checks and simulations |
| signoff/ | Sign-off configurations, locked limits, pending list |
| doc/ | Specification and integration documents |
| runs/ | Run table, run records, layout pictures and signoff.csv |
