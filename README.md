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

<img src="runs/images/top_small_t24h.png" width="560" alt="Routed top T24h with its eight S16e2 slices, merged GDS, M1 to M7 (flow/ddp_top/gds_image.py)">

The layouts of record are S16e2 for the slice and T24h for the top, built
from the RTL after its two fault fixes (`6a13a25`, `6da400e`) with the
west slice column on the grid (`fdcbf55`). Each gives SIGNOFF PASS in a
whole sign-off run of both modes, drc and LVS included: S16e2 with setup
+9.5 ps and hold +11.0 ps, T24h with setup +11.9 ps and hold +2.5 ps. The
project's own checks pass on them: flat timing of the whole block in both
modes at both corners (setup +11.9 ps, hold +1.6 ps at FF, no pin over a slew
or capacitance limit), the top's clock check, the channel check from the
die edge (11.904 um at the west end), the SLVT, utilization and
floorplan checks, and the scan flush of all 136 chains.

The block is not signed off, because no clean `make signoff` run has
given that result. S16e2 and T24h were built stage by stage from
committed scripts, and the scripts changed on the way (the last change,
the third top pass's delay buffers ahead of three tx_ready pins, is
`f0267bd`). Six earlier clean runs each missed at the top
(runs/signoff_run.rst), and one needs more than six hours.

## Targets and results

The figures below come from the layouts S16e2 (slice) and T24h (top), built
from the RTL of `6da400e`, and from the runs named beside them
(runs/index.rst, runs/fixes_s15_t22.rst). S16e2 was made with the scripts
of `6ae67cd`, and its views with the view constraints of `f0267bd`. T24
was placed and routed with the scripts of `8fc08b1`, its first two repair
passes ran on `ca73672` with the slice's earlier views, and its third pass
(T24h) and its whole sign-off run on `f0267bd`. The bench figures are of
`ca73672`. runs/signoff.csv holds the figures of both levels' recorded
sign-off runs. Figures that use the
SRAMs' typical-only timing views are estimates at SS and FF.

The following table gives each target against the measured result.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | slack >= 0 | slice +9.5 ps; top +11.9 ps; flat +11.9 ps | S16e2 and T24h sign-off; flat timing of T24h |
| Hold at FF | slack >= 0 | slice +11.0 ps; top +2.5 ps; flat +1.6 ps | S16e2 and T24h sign-off; flat timing of T24h |
| Paths between spine and slice registers | slack >= 0 | setup +80.6 ps (SS), hold +14.8 ps (FF) | flat timing of T24h |
| Port throughput, 65-byte frames | >= 882 Mbeat/s | 992.3 Mbeat/s | bench test=workload |
| Verdict latency | <= 15 cycles | 14 cycles | bench test=latency |
| SLVT share | <= 25% of cells | slice 0.48%; top 9.77% | S16e2, T24h, scripts/check_slvt.tcl |
| Slice utilization | 52% | 51.75% (routed) | S16e2, scripts/check_utilization.tcl |
| Top channels | <= 12 um, end strips from the die edge | 11.904 um west, 11.982 um east, 10.038 um between slices | T24h, scripts/check_channels.sh |
| Static IR drop, slice share | <= 0.75% | 0.42% (VDD), 0.40% (VSS) | S16e2 sign-off |
| Static IR drop, top share | <= 2.25% | 1.42% (VDD), 0.99% (VSS) at 748.6 mW | T24h sign-off |
| Outline | slice <= 28,900 um2, top <= 328,000 um2 | 28,814 um2; 327,218 um2 | S16e2, T24h |
| Slew | <= 0.32 ns | slice, top and flat: no pin over | S16e2, T24h sign-off; flat timing of T24h |
| Clock skew and insertion, slice | measured | 271.1 to 325.4 ps insertion, 54.3 ps register skew at SS | S16e2, make check-slice-final |
| Clock skew, top | <= 50 ps (own check) | spine registers 608.3 to 650.2 ps at SS (skew 41.9 ps) and 418.8 to 458.1 ps at FF (39.4 ps); slices -33.7 to -16.7 ps (SS) and +10.7 to +22.7 ps (FF) from the spine mean | T24h, scripts/check_clock_tree_top.tcl |
| Scan | 16 chains per slice, 8 at the top | flushed: 16 slice chains on S16e2 (1,160 shift cycles); 136 top chains on T24h with eight S16e2 slices (1,632 shift cycles) | make scan-flush |
| Slice size | planned 27,000 cells | 49,690 cells after synthesis (corrected plan) | S16e2 sign-off, runs/hdr_bytes.rst |
| Coverage | 90% lines and branches | top 100% / 99.7%; slice 100% / 99.6% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 18 of 20; slice 27 of 30, 20 of 20 | signoff mutants (slice: --only bench,mutants on `ca73672`) |
| Hand-off read-back | sign-off's slacks | both levels, both modes, every corner: equal within 1 ps; every hand-off SDC equals its source constraints | make handoff-check on S16e2 and T24h |

The top is timed against the slice's Liberty views, and flat timing against
the slice's netlist and sign-off extraction under each of the eight
instances.

## Closed and open

Closed:
- Specification, interface, integration notes (figures of T24h and S16e2),
  memory map with the macros' places read from the final slice,
  and review table (doc/).
- Murphi models of the lookup messages and the shard pipeline (`make model`).
- Python reference model with unit tests (model/), unit benches (`make check-unit`).
- Full RTL of every unit at full size with all 96 macros, frozen at
  `0d8706f`, then changed twice for faults with their failing cases in the
  commit messages: `6a13a25` (the egress reads `SLICE_LEN` once a frame,
  so a write while a frame leaves no longer breaks the frame or hangs the
  port) and `6da400e` (`rx<k>_ready` and `ring_in_ready` are held low by
  the reset of the logic behind them, so no beat or flit is taken at the
  reset edge). With them, `fdcbf55` rounds the west slice column down to
  the grid (west end strip 11.904 um), and `0a3c0d0` measures the end
  strips from the die edge.
- Self-checking top-level testbench with twelve runs, the four-state run,
  coverage above 90% and mutants above their bars at both levels.
- Slice S16e2: clock tree, power grid, routing, hold repair with the HB
  delay cells (`121fb79`), a first repair pass that routes every net again
  from its guides (`9883bbc`) and a second that swaps threshold voltages
  on the first's extraction (`6ae67cd`); SIGNOFF PASS; views written one
  corner a session.
- Top T24h: clk on the south edge with an inverter H-tree and a clock trim
  on extracted wires, a grid sized from the slices' current, routing
  without a marker, and three post-route repair passes, the third with a
  delay buffer ahead of three tx_ready pins (`f0267bd`).
- Hand-off: `make top-views` writes the top's LEF and Liberty at SS, TT
  and FF, one corner a session and without input driving cells, `make
  handoff` collects database, GDS, LEF, Liberty, netlist, SPEF and a
  stand-alone SDC for each mode and corner of both levels, and `make
  handoff-check` reads them back.
- `make signoff` runs both levels from a clean checkout, side by side where
  memory allows (scripts/signoff_all.sh), restarts a repair route that
  stops on DRT-1231 (flow/common/eco_run.sh), and checks that the top's
  two extractions agree (scripts/same_extraction.sh).

Open (each miss of a check stands in signoff/pending):
- No clean `make signoff` run has been made with the scripts of
  `f0267bd`, so the block is not signed off (signoff/pending). The top's
  flow needs three repair passes, each with a detailed route of 25 to 30
  minutes, and the whole run more than six hours.
- The slice's timing views are written without the slice's derates. The
  top derates the views' delay arcs as its own cells, but not their check
  arcs, so a view's hold constraint is short by the slice's derates
  (about 11 ps of the 18.1 ps by which the top's sign-off and flat timing
  of T24g differed at `u_slice_7/tx_ready`). The top's flow repairs with 15
  ps of setup and 30 ps of hold in hand at the slice clock pins and times
  the slices' arcs 10% early for hold (flow/ddp_top/slice_margins.tcl),
  but its hold repair stops at the tx_ready pins (RSZ-0064), and the last
  pass buffers named pins instead. Until views with the derates are
  written, flat timing is the check of the slice boundary.
- Three slice mutants survive: two that change no output (a reset
  constant of an unused eop flag, an SRAM enable held on) and the sweep's
  pending bit of way 0 (mutant 20), whose effect no lookup stream can
  hold long enough to reach an output: the longest hold measured was
  1,056 cycles against the 32,769 needed (runs/slice_mutant20.rst). The
  shard's unit bench tests the delayed clear on way 1 only. Mutant 13
  (the frame limit of `rx_ready`), which survived S16e's and S16e2's runs,
  is caught since the interface states the stalled port's capacity
  (section 5.1) and the backpressure run checks it (`ca73672`).
- A frame longer than 16,383 bytes is outside the interface, and the rx side
  does not cut it; its egress branch is the one branch no run reaches.
- The post-route repair's detailed route can stop on a scan flop's pin
  that lost its access point (DRT-1231). The top's repair then restarts
  its route with that flop's wires destroyed (T24e met one such stop);
  the slice's first pass routes every net again, which costs 28 minutes.
- The top's global-route hold repair adds one buffer an iteration on a
  slice's tx_ready until RSZ-0064 (3,544 iterations on T23b, about 15
  minutes).

The layouts of record before the faults were mended, S9h and T13g (RTL of
`0d8706f`), gave SIGNOFF PASS at both levels (runs/top_t13g.rst), with
T13g's west column 96 nm over the channel limit and its flat timing 2.7
ps short of hold. Their hand-off, the six earlier clean runs and the
changes that each led to are in runs/signoff_run.rst and the other run
records.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3.11 and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make check` | The test command: model and unit tests, bench, coverage and mutants, four-state run, slice flow through placement with its checks, top floorplan, early sign-off runs, floorplan checks |
| `make model` | Both Murphi models (outside CI) |
| `make slice-route`, `make slice-eco`, `make slice-eco2`, `make slice-views` | Slice to GDS, its two post-route repair passes (the second swaps threshold voltages and sizes slew drivers only), its views |
| `make top-place`, `make top-route`, `make top-final`, `make top-eco`, `make top-eco2`, `make top-eco3` | The top's stages and its three post-route repair passes (the second only sizes cells when the first leaves setup within 40 ps and no hold miss, the third always, and puts a delay buffer ahead of each slice pin in `TOP_ECO3_HOLD_PINS`) |
| `make slice-signoff`, `make top-signoff` | Each level's whole sign-off run (`TOP_LAYOUT=eco2`, `eco` or `base` for an earlier pass or the unrepaired top) |
| `make scan-flush`, `make flat-sta` | Scan shift simulation and flat timing of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, both sign-off runs (recorded into runs/signoff.csv), the own checks and the hand-off, side by side where memory allows (the fifth run reached the top's sign-off after 5.4 hours) |
| `make top-views`, `make memory-map` | The top's LEF and Liberty views; the memory map's macro table from the final slice |
| `make handoff`, `make handoff-check`, `make handoff-sdc-bad` | Database, GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff; their read-back; the read-back's failing case |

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
