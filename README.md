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

<img src="runs/images/slice_route.png" width="360" alt="Routed slice, layout S9g">

The design is **not signed off**. The slice (layout S9g, its post-route
repair) gives SIGNOFF PASS in a whole sign-off run of both modes. The top is
routed to GDS with the eight slices merged (run T10b), and its whole
sign-off run of both modes (recorded) passes 22 checks, DRC and LVS among
them, and fails on slew, hold and setup at the ports, static IR drop, one
routing marker, clock slew on one leaf and the abstract its database holds
(runs/top_route.rst). Its post-route repair is written (`make
top-eco`) but has not been routed to its end.
The RTL is frozen at commit `0d8706f`; later commits change the testbench,
the flow and the documents only.

## Targets and results

The figures below come from the runs named beside them (runs/index.rst).
Bench, coverage and mutant figures were made on commit `36d6937`. The
slice's layout S9g was made with the scripts of commit `e75b524`. The
routed top T10b comes from the scripts of `f7031d8` for its placement, tree
and global route, with the final report of `dc5bd9e` and the GDS merge of
`e75b524`. Both sign-off runs were made on the tree of `e75b524`, with the
pending list of `df64573` for the slice's, and flat timing on `73aca1d`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | slack >= 0 | slice +10.1 ps; top -69.3 ps (rep_in); flat -118.1 ps | S9g sign-off; T10b sign-off; flat timing |
| Hold at FF | slack >= 0 | slice +3.1 ps; top -12.1 ps (stream inputs into the slices); flat -23.1 ps | S9g sign-off; T10b sign-off; flat timing |
| Paths between spine and slice registers | slack >= 0 | setup +5.4 ps (SS), hold +13.9 ps (FF) | flat timing of T10b |
| Port throughput, 65-byte frames | >= 882 Mbeat/s | 992.3 Mbeat/s | bench test=workload |
| Verdict latency | <= 15 cycles | 14 cycles | bench test=latency |
| SLVT share | <= 25% of cells | slice 0.34%; top 16.57% (routed) | S9g, T10b, scripts/check_slvt.tcl |
| Slice utilization | 52% | 52.29% (routed) | S9g |
| Top channels | <= 12 um | 8.8 to 11.0 um | T10b |
| Static IR drop, slice share | <= 0.75% | 0.42% (VDD and VSS) | S9g sign-off |
| Static IR drop, top share | <= 2.25% | 4.37% (VDD), 3.70% (VSS) at the slices' terminals | T10b sign-off |
| Slew | <= 0.32 ns | slice: none over; top: 218 pins over, worst 1.469 ns | S9g, T10b sign-off |
| Clock skew and insertion, slice | measured | 279.5 to 348.8 ps insertion, 69.3 ps register skew at SS | S9g, make check-slice-final |
| Clock skew, top spine registers | <= 50 ps (own check) | 58.8 ps, 795 to 854 ps insertion at SS; slice clk pins 67.5 to 71.7 ps late | T10b, make check-top-final |
| Scan | 16 chains per slice, 8 at the top | flushed: 16 slice chains on S9g; 136 top chains on T10b with eight S9e slices | make scan-flush |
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
- Top: placement, clock tree, routing and GDS with the slices merged, a whole
  sign-off run of both modes, flat timing of both modes at both corners, and
  the scan flush of all 136 chains on the routed netlists.

Open (each stands in signoff/pending):
- Top slew (218 pins) and hold at the slice inputs: the post-route repair
  (`make top-eco`) fixes both before routing, but its detailed route needs
  the machine alone and was ended for memory.
- Top setup on the replication inputs (-69.3 ps), behind the long register
  tree that balances the slices' clock pins; spine register skew 58.8 ps.
- Top static IR drop (4.37%) at the slices: the M8 and M9 straps need widening.
- One M3 spacing marker at the top, clock slew on one crossbar leaf, and the
  budget abstract that the top's database holds.
- A frame longer than 16,383 bytes is outside the interface, and the rx side
  does not cut it; its egress branch is the one branch no run reaches.
- Three slice mutants survive: two that change no output (a reset constant of
  an unused eop flag, an SRAM enable held on) and the sweep's pending bit of
  way 0 (mutant 20), whose effect no lookup stream can hold long enough to
  reach an output: the longest hold measured was 1,056 cycles against the
  32,769 needed (runs/slice_mutant20.rst). The shard's unit bench tests the
  delayed clear on way 1 only.
- The slice's power window covers the whole workload run, slower phases
  included; the top's ends at `rate_end_ns`.
- `make signoff` has not been run end to end from a clean checkout; each of
  its stages has been run on its own.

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
