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

<img src="runs/images/top_small.png" width="420" alt="Routed top, layout T12e">

The design is **not signed off**. The slice (layout S9g, its post-route
repair) gives SIGNOFF PASS in a whole sign-off run of both modes, recorded
with its full-rate power window. The top was rebuilt from its floorplan on
the slice's own views with its clock pin moved to the south edge, an
inverter H-tree, one tie cell a load and a new power grid (run T12), and
repaired after routing (T12e, `make top-eco`). Its sign-off run of both
modes, without drc, bench, coverage and mutants, passes hold, IR drop
(1.44%), routing, LVS, equivalence and the slice abstract, and fails on
setup (-99.0 ps on crossbar paths across the band), 13 slew pins and clock
slew on one leaf (runs/top_clock.rst).
The RTL is frozen at commit `0d8706f`; later commits change the testbench,
the flow and the documents only.

## Targets and results

The figures below come from the runs named beside them (runs/index.rst).
Bench, coverage and mutant figures were made on commit `36d6937`. The
slice's layout S9g was made with the scripts of commit `e75b524`, and its
recorded sign-off run on the tree of `800490c`. The routed top T12 was made
with the scripts of `d4ed9bd` and its repair T12e with those of `800490c`,
whose sign-off runs, own checks and flat timing ran on `800490c`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | slack >= 0 | slice +10.1 ps; top -99.0 ps (crossbar across the band); flat -99.0 ps | S9g sign-off; T12e sign-off; flat timing |
| Hold at FF | slack >= 0 | slice +3.1 ps; top +4.3 ps; flat -1.4 ps (inside the slices) | S9g sign-off; T12e sign-off; flat timing |
| Paths between spine and slice registers | slack >= 0 | setup +41.3 ps (SS), hold +5.0 ps (FF) | flat timing of T12e |
| Port throughput, 65-byte frames | >= 882 Mbeat/s | 992.3 Mbeat/s | bench test=workload |
| Verdict latency | <= 15 cycles | 14 cycles | bench test=latency |
| SLVT share | <= 25% of cells | slice 0.34%; top 9.99% (routed) | S9g, T12, scripts/check_slvt.tcl |
| Slice utilization | 52% | 52.29% (routed) | S9g |
| Top channels | <= 12 um | 8.8 to 11.0 um | T12 |
| Static IR drop, slice share | <= 0.75% | 0.42% (VDD and VSS) | S9g sign-off |
| Outline | slice <= 28,900 um2, top <= 328,000 um2 | 28,814 um2; 327,218 um2 | S9g, T12 |
| Static IR drop, top share | <= 2.25% | 1.44% (VDD), 1.05% (VSS) at 752.2 mW | T12e sign-off |
| Slew | <= 0.32 ns | slice: none over; top: 13 pins over, worst 0.355 ns | S9g, T12e sign-off |
| Clock skew and insertion, slice | measured | 279.5 to 348.8 ps insertion, 69.3 ps register skew at SS | S9g, make check-slice-final |
| Clock skew, top | <= 50 ps (own check) | spine 49.4 ps SS, 43.7 ps FF, insertion 551 to 601 ps SS; slices +4 to +27 ps (SS) and +38 to +59 ps (FF) from the spine mean | T12e, scripts/check_clock_tree_top.tcl |
| Scan | 16 chains per slice, 8 at the top | flushed: 16 slice chains on S9g; 136 top chains on T12e with eight S9g slices (1,632 shift cycles) | make scan-flush |
| Slice size | planned 27,000 cells | 52,315 cells after synthesis (corrected plan) | runs/hdr_bytes.rst |
| Coverage | 90% lines and branches | top 100% / 99.7%; slice 100% / 99.6% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 18 of 20; slice 27 of 30, 20 of 20 | signoff mutants |

The top is timed against the slice's Liberty views, and flat timing against
the slice netlist and extraction of layout S9g under each of the eight
instances. Figures that use the SRAMs' typical-only timing views are
estimates at SS and FF.

## Closed and open

Closed:
- Specification, interface, integration notes, memory map and review table (doc/).
- Murphi models of the lookup messages and the shard pipeline (`make model`).
- Python reference model with unit tests (model/), unit benches (`make check-unit`).
- Full RTL of every unit at full size with all 96 macros, frozen.
- Self-checking top-level testbench with twelve runs, the four-state run,
  coverage above 90% at both levels and mutants above their bars at both levels.
- Slice: clock tree, power grid, routing, GDS, post-route repair, abstract and
  Liberty views (one corner per session), and a whole sign-off run with SIGNOFF PASS.
- Top: clk on the south edge with an inverter H-tree (spine registers at
  578 ps at SS against 818 ps before), one tie cell a load, a grid sized
  from the slices' current (IR 1.44% against 4.37%), wire estimates fitted
  to the extraction, routing without a marker and a post-route repair
  (T12e), whose 136 chains flush; flat timing that counts port budgets as
  sign-off does.

Open (each miss stands in signoff/pending):
- Top setup -99.0 ps on 96 crossbar paths across the band (T12e): the
  register tree's west and east halves reach the two ends 76 ps apart once
  routed, and the repair's +10 ps before its reroute did not survive the
  new wires. A second repair round and a tree balanced on routed wires are
  next.
- Top slew on 13 pins (worst 0.355 ns) and clock slew on one leaf of
  `u_rep_east` (92.9 ps at TT against 60 ps).
- Top clock check: the slices' registers arrive up to 59 ps after the spine
  registers' mean at FF (limit 50 ps), since the H-tree is mostly wire and
  the register tree's delay stages are cells.
- Flat timing: hold -1.4 ps at FF on seven paths inside the slices, which
  the slice alone meets by 3.1 ps.
- The top's drc item was not run on T12e (2 h 23 min on T10b), nor bench,
  coverage and mutants, whose RTL and bench did not change. No whole top
  sign-off run of T12e is recorded; runs/signoff.csv keeps T10b's.
- The slice flow does not yet split tie loads before placement: one tie
  cell drives eight loads in S9g, which passes its slew limit. The split
  (flow/common/tie_split.tcl) waits for the next slice layout.
- `make signoff` has not been run end to end from a clean checkout. With
  both post-route repairs and the top's drc it is estimated at about eight
  hours sequentially, over the six-hour aim.
- A frame longer than 16,383 bytes is outside the interface, and the rx side
  does not cut it; its egress branch is the one branch no run reaches.
- Three slice mutants survive: two that change no output (a reset constant of
  an unused eop flag, an SRAM enable held on) and the sweep's pending bit of
  way 0 (mutant 20), whose effect no lookup stream can hold long enough to
  reach an output: the longest hold measured was 1,056 cycles against the
  32,769 needed (runs/slice_mutant20.rst). The shard's unit bench tests the
  delayed clear on way 1 only.
- The slice's timing views carry no derate, since `write_timing_model`
  leaves the SDC's derates out, so the top's flow repairs with 15 ps setup
  and 30 ps hold in hand at the slice clock pins.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3.11 and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make check` | The test command: model and unit tests, bench, coverage and mutants, four-state run, slice flow through placement with its checks, top floorplan, early sign-off runs, floorplan checks |
| `make model` | Both Murphi models (outside CI) |
| `make slice-route`, `make slice-eco`, `make slice-views` | Slice to GDS, its post-route repair, its views |
| `make top-place`, `make top-route`, `make top-final`, `make top-eco` | The top's stages and its post-route repair |
| `make slice-signoff`, `make top-signoff` | Each level's whole sign-off run (`TOP_LAYOUT=base` for the unrepaired top) |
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
