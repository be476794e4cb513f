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

The design is **not signed off**. The slice (layout S9h, its post-route
repair with 12 ps of hold in hand) gives SIGNOFF PASS in a whole sign-off
run of both modes, recorded with its full-rate power window. The top's
most fully measured layout is T12e: its clock pin on the south edge, an
inverter H-tree, one tie cell a load, the new power grid and a post-route
repair. Its sign-off run of both modes, without bench, coverage and
mutants, passes hold, IR drop (1.44%), routing, LVS, equivalence, the slice
abstract and, in a run of its own, drc; it fails on setup (-99.0 ps on
crossbar paths across the band), 13 slew pins and clock slew on one leaf
(runs/top_clock.rst). T13 ran the clock tree and routing again on T12's
placement with the changes of runs/top_t13.rst: its unrepaired layout
reads -93.7 ps of setup against T12's -143.3 ps and no clock slew miss.
Its post-route repair T13e, which now trims the clock on the extraction
and estimates the nets of new cells, reads -65.0 ps of setup on 47
endpoints, hold met, 19 slew pins, and every slice within 50 ps of the
spine registers' mean at both corners, but a spine register skew of
66.0 ps; only its slack, electrical and extraction items were run.
The RTL is frozen at commit `0d8706f`; later commits change the testbench,
the flow and the documents only.

## Targets and results

The figures below come from the runs named beside them (runs/index.rst).
Bench, coverage and mutant figures were made on commit `36d6937`. The
slice's layout S9h, its recorded sign-off run and its own checks were made
with the scripts of commit `a781913`. The routed top T12 was made with the
scripts of `d4ed9bd` and its repair T12e with those of `800490c`, whose
sign-off runs, own checks and flat timing ran on `800490c`; T12e's drc run
ran on `a781913`. T13 was made with the scripts of `5cce7b8` from T12's
placement, and its sign-off figures come from a run of the slack,
electrical and clock checks only. T13e was made with the scripts of
`7470f32`, and its figures come from a run of the extraction, slack and
electrical checks only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | slack >= 0 | slice +8.8 ps; top -99.0 ps (crossbar across the band), T13 unrepaired -93.7 ps, T13e -65.0 ps; flat -99.0 ps (T12e) | S9h sign-off; T12e, T13, T13e sign-off; flat timing of T12e |
| Hold at FF | slack >= 0 | slice +10.4 ps; top +4.3 ps, T13 +1.7 ps; flat +4.3 ps (T12e with S9h slices; -1.4 ps with S9g) | S9h sign-off; T12e, T13 sign-off; flat timing |
| Paths between spine and slice registers | slack >= 0 | setup +41.3 ps (SS), hold +5.0 ps (FF) | flat timing of T12e |
| Port throughput, 65-byte frames | >= 882 Mbeat/s | 992.3 Mbeat/s | bench test=workload |
| Verdict latency | <= 15 cycles | 14 cycles | bench test=latency |
| SLVT share | <= 25% of cells | slice 0.33%; top 9.99% (routed) | S9h, T12, scripts/check_slvt.tcl |
| Slice utilization | 52% | 52.29% (routed) | S9h |
| Top channels | <= 12 um | 8.8 to 11.0 um | T12 |
| Static IR drop, slice share | <= 0.75% | 0.42% (VDD), 0.40% (VSS) | S9h sign-off |
| Outline | slice <= 28,900 um2, top <= 328,000 um2 | 28,814 um2; 327,218 um2 | S9h, T12 |
| Static IR drop, top share | <= 2.25% | 1.44% (VDD), 1.05% (VSS) at 752.2 mW | T12e sign-off |
| Slew | <= 0.32 ns | slice: none over; top: 13 pins over, worst 0.355 ns (T13 unrepaired: 117; T13e: 19, worst 0.391 ns) | S9h, T12e, T13, T13e sign-off |
| Clock skew and insertion, slice | measured | 279.3 to 349.2 ps insertion, 69.9 ps register skew at SS | S9h, make check-slice-final |
| Clock skew, top | <= 50 ps (own check) | T12e: spine 49.4 ps SS, 43.7 ps FF, insertion 551 to 601 ps SS; slices +4 to +27 ps (SS) and +38 to +59 ps (FF) from the spine mean. T13 unrepaired: spine 54.9 ps SS, 45.1 ps FF; slices -22 to -63 ps (SS) and -7 to +31 ps (FF). T13e: spine 66.0 ps SS, 59.4 ps FF; slices -43 to -18 ps (SS) and +6 to +32 ps (FF) | T12e, T13, T13e, scripts/check_clock_tree_top.tcl |
| Scan | 16 chains per slice, 8 at the top | flushed: 16 slice chains on S9h; 136 top chains on T12e with eight S9h slices (1,632 shift cycles) | make scan-flush |
| Slice size | planned 27,000 cells | 52,315 cells after synthesis (corrected plan) | runs/hdr_bytes.rst |
| Coverage | 90% lines and branches | top 100% / 99.7%; slice 100% / 99.6% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 18 of 20; slice 27 of 30, 20 of 20 | signoff mutants |

The top is timed against the slice's Liberty views, and flat timing against
the slice netlist and extraction of layout S9h under each of the eight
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
- Slice: clock tree, power grid, routing, GDS, post-route repair with 12 ps
  of hold in hand (S9h), abstract and Liberty views (one corner per
  session), and a whole sign-off run with SIGNOFF PASS.
- Top: clk on the south edge with an inverter H-tree (spine registers at
  578 ps at SS against 818 ps before), one tie cell a load, a grid sized
  from the slices' current (IR 1.44% against 4.37%), wire estimates fitted
  to the extraction, routing without a marker and a post-route repair
  (T12e), whose 136 chains flush; flat timing that counts port budgets as
  sign-off does.

Open (each miss stands in signoff/pending):
- Top setup -99.0 ps on 96 crossbar paths across the band (T12e). T13
  showed the cause of most of the gap between the flow and sign-off: long
  crossbar runs between repeaters lie on M2 in the busy band, where they
  extract about 20% heavier than the per-layer estimate, and T12e's repair
  worked on the nets it had cut with no parasitics at all. T13 keeps 30 ps
  of setup margin in its flow (-93.7 ps unrepaired, against T12's -143.3),
  and its repair now estimates the nets of new cells: the repaired T13e
  reads -65.0 ps on 47 endpoints, still on FIFO to arbiter paths three
  columns apart.
- Top slew on 13 pins (T12e, worst 0.355 ns), left by the reroute of the
  repair. The clock slew miss of T12e's east leaf is gone in T13, whose
  flow splits that leaf, but no repaired T13 layout has been judged.
- Top clock check: T12e's slices reach their registers up to 59 ps after
  the spine registers' mean at FF. T13's tree leads the slices by 45 ps and
  meets the FF side, but its routed H-tree puts the east columns 41 ps
  ahead of the west ones at SS (-63 ps). After the post-route trim (T13e)
  every slice lies within 50 ps at both corners, but the spine registers
  spread 66.0 ps at SS (54.9 ps before the trim): the leaf trim overshot,
  cause not yet traced.
- Flat timing of T12e now meets hold with S9h slices (+4.3 ps at FF in
  functional mode, where S9g read -1.4 ps inside the slices); setup stays
  at -99.0 ps, so its own check still fails.
- The top's bench, coverage and mutants were not run on T12e, whose RTL and
  bench did not change, and no whole top sign-off run of T12e is recorded;
  runs/signoff.csv keeps T10b's. T12e's drc passed in a run of its own
  (665 of 3,321 windows, 1 h 42 min).
- The slice flow does not yet split tie loads before placement: one tie
  cell drives eight loads in S9h (repaired from S9's routed database),
  which passes its slew limit. The split (flow/common/tie_split.tcl) waits
  for the next slice layout from placement.
- The post-route repair's detailed route can stop on a scan flop's pin
  that lost its access point (DRT-1231); each such flop is named in the
  Makefile's reroute list, found one run at a time.
- `make signoff` has not been run end to end from a clean checkout. The
  base runs before each repair now stop after the extraction; the stage
  times of this round add up to about nine hours sequentially with the
  top's drc, over the six-hour aim.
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
