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

<img src="runs/images/top_small_t13g.png" width="560" alt="Routed top T13g with its eight slices, merged GDS, M1 to M7 (make top-gds-image)">

Both levels give SIGNOFF PASS in a whole sign-off run of both modes on
their layouts of record: S9h for the slice and T13g for the top, whose
run passes every item, drc and LVS included, with setup +2.6 ps and hold
+4.0 ps (runs/top_t13g.rst). The block is not signed off. Those layouts
were built from the RTL of `0d8706f`, before the three faults below were
mended, and T13g's west column stands at 12.096 um, 96 nm over the
channel limit. The mended design's slice, S16e2, gives SIGNOFF PASS in
its whole sign-off run (setup +9.5 ps, hold +11.0 ps), and its top, T24,
is routed to GDS but has no repair pass and no whole sign-off run yet
(runs/fixes_s15_t22.rst). The
project's
flat timing of T13g misses hold by 2.7 ps at FF and finds 81 pins over
their slew limit at the slice boundaries, and no `make signoff` from a
clean checkout has yet given SIGNOFF PASS at both levels with every own
check passing. Six clean runs were made (runs/signoff_run.rst). From
the third on, each rebuilt the slice with SIGNOFF PASS (S9h, then S14e).
Their tops missed: T14f (third run, `11fa08e`) setup by 9.2 ps and
clock slew on four pins; T16g (fourth, `2269dde`) setup by 1.1 ps, slew
at three slice pins and the clock check at FF; T19g (fifth, `6c07ef2`)
slew on one crossbar arbiter net (391.8 ps at FF), the spine clock skew
check (62.4 ps at SS) and flat hold (-3.1 ps at FF), while it passes
sign-off's setup and hold in both modes at every corner. The fifth run
needs about 6.6 hours to the top's verdict, longer than it can run
before its results are recorded, and it was stopped in the top's
sign-off.

The sixth clean run (`1eb6cf2`, runs/signoff_run.rst, section 8) carries
the fixes of T20 below. Its slice, S14f, gives SIGNOFF PASS in its whole
sign-off run (setup +10.4 ps, hold +11.2 ps) and in `signoff run
--release`, and passes its own checks. Its top, T21g after three repair
passes, misses sign-off's setup by 11.5 ps at SS on three crossbar
endpoints (a source FIFO's read select to the shard 2 arbiter, launched
from a leaf that the clock trim delayed) and the slew limit on one pin
(336.1 ps at SS). Its spine clock skew now passes (31.9 ps at SS, 30.4
ps at FF), but slices 1 and 5 lie 53.1 and 53.8 ps after the spine
mean at FF, outside the 50 ps window, because the trim's two stages a
column gave about 24 ps each instead of 20. Hold passes (+5.3 ps). The
run needed 5.85 hours to reach the top's sign-off, since the first
repair pass's detailed route stopped twice on DRT-1231 and started over
each time; its drc, LVS, IR, flat timing and hand-off had not ended
when it was recorded.

T20 (runs/top_t20.rst, not a clean run) rebuilt T19's top from its clock
tree on the fifth run's placement and slices, with the fixes of those
misses: clock leaf buffers moved onto their nearest parent, slew nets
split at their far loads, a hold margin on the slices' arcs, and repair
passes without weak buffers or gate clones. Its second pass, T20f,
passes 28 items of a whole sign-off run, drc, LVS and IR included
(setup +0.7 ps, hold +5.4 ps, no slew miss), and fails only the record
item, which holds it to T13g's recorded cell area and wire length (7%
and 6% less). It passes the project's clock check at both corners
(spine skew 34.0 ps at SS and 32.5 ps at FF) and flat timing in both
modes at both corners (`make flat-sta`: setup +0.7 ps, hold +5.4 ps, no
slew miss, slice outputs into the spine at +7.6 ps of hold), its SLVT,
channel and floorplan checks and the scan flush. Its third pass showed
that threshold-voltage swaps inside the incremental global route leave
nets open when the detailed route is skipped, which the repair now
checks for. Run again with that check (T20h), the third pass routes
those 39 nets and passes sign-off's slack and electrical items (setup
+7.9 ps, hold +5.4 ps); its whole sign-off run was not made. T20 was made with the scripts
of `6683b7e`, its second and third passes with the 10% margin of
`cf05b52`, and its base route without the iteration limit of `843c082`.

The RTL was frozen at commit `0d8706f`. Two changes followed, each for a
fault with its failing case in the commit message and a bench check that
fails without it: `6a13a25` (the egress reads `SLICE_LEN` once a frame,
so a write while a frame leaves no longer breaks the frame or hangs the
port) and `6da400e` (`rx<k>_ready` and `ring_in_ready` are held low by
the reset of the logic behind them, so no beat or flit is taken at the
reset edge). With them, `fdcbf55` rounds the west slice column down to
the grid, so the west end strip is 11.904 um, and `0a3c0d0` measures the
end strips from the die edge.

## Targets and results

The figures below come from the runs named beside them (runs/index.rst).
The slice's layout S9h, its recorded sign-off run and its own checks were
made with the scripts of commit `a781913`, with bench, coverage and
mutant figures from commit `36d6937`. The top's T13 was made with the
scripts of `5cce7b8` from T12's placement (scripts of `d4ed9bd`), its
first repair pass T13f with those of `82fad24` and its second pass T13g
with those of `9c4f183`. T13g's whole sign-off run (bench, coverage and
mutants included), recorded in runs/signoff.csv, its flat timing, scan
flush, own checks and hand-off ran on `409ab6e`. S9h's sign-off figures
come from the slice half of a clean `make signoff` run of `16c4375`,
which rebuilt S9h's netlist exactly and gave the same slacks; the third
clean run (`11fa08e`) gave them again. runs/signoff.csv now holds the
slice figures of S16e2's run (scripts of `6ae67cd`). T13g's flat timing with
the slew check ran on `2ba9a2a`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | slack >= 0 | slice +8.8 ps; top +2.6 ps (FIFO to arbiter three columns apart); flat +2.6 ps | S9h sign-off; T13g sign-off; flat timing of T13g |
| Hold at FF | slack >= 0 | slice +10.4 ps; top +4.0 ps; flat -2.7 ps on five rx ports into slice registers, in both modes | S9h sign-off; T13g sign-off; flat timing of T13g (shift mode run again with the constraints of `72bcdb8`) |
| Paths between spine and slice registers | slack >= 0 | setup +30.5 ps (SS), hold +9.8 ps (FF) | flat timing of T13g |
| Port throughput, 65-byte frames | >= 882 Mbeat/s | 992.3 Mbeat/s | bench test=workload |
| Verdict latency | <= 15 cycles | 14 cycles | bench test=latency |
| SLVT share | <= 25% of cells | slice 0.33%; top 12.23% | S9h, T13g, scripts/check_slvt.tcl |
| Slice utilization | 52% | 52.29% (routed) | S9h |
| Top channels | <= 12 um, end strips from the die edge | 10.038 to 11.982 um; T13g: 12.096 um at the west end, a miss | floorplan of `fdcbf55` (CI run of `6ae67cd`, T24); T13g |
| Static IR drop, slice share | <= 0.75% | 0.42% (VDD), 0.40% (VSS) | S9h sign-off |
| Outline | slice <= 28,900 um2, top <= 328,000 um2 | 28,814 um2; 327,218 um2 | S9h, T13g |
| Static IR drop, top share | <= 2.25% | 1.44% (VDD), 1.10% (VSS) at 751.6 mW | T13g sign-off |
| Slew | <= 0.32 ns | slice: none over; top: none over, worst 0.3199 ns at SS; flat: 81 pins over at SS, 51 at FF, up to 613 ps, at the slice boundaries | S9h, T13g sign-off; flat timing of T13g |
| Clock skew and insertion, slice | measured | 279.3 to 349.2 ps insertion, 69.9 ps register skew at SS | S9h, make check-slice-final |
| Clock skew, top | <= 50 ps (own check) | spine registers 629.8 to 671.7 ps at SS (skew 41.9 ps) and 429.4 to 465.5 ps at FF (36.1 ps); slices' registers -35 to -18 ps (SS) and +15 to +29 ps (FF) from the spine mean | T13g, scripts/check_clock_tree_top.tcl |
| Scan | 16 chains per slice, 8 at the top | flushed: 16 slice chains on S9h; 136 top chains on T13g with eight S9h slices (1,632 shift cycles) | make scan-flush |
| Slice size | planned 27,000 cells | 52,315 cells after synthesis (corrected plan) | runs/hdr_bytes.rst |
| Coverage | 90% lines and branches | top 100% / 99.7%; slice 100% / 99.6% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 18 of 20; slice 27 of 30, 20 of 20 | signoff mutants |
| Hand-off read-back | sign-off's slacks | both levels, both modes, every corner: equal within 1 ps (shift mode with the constant on the scan flops' SE pins) | make handoff-check on T13g and S9h, against sign-off runs of their timing and constraint items with the shift constraints of `72bcdb8` (runs/signoff_run.rst) |

The mended design's slice S16e2 (RTL of `6da400e`, scripts of `6ae67cd`)
reads, in its whole sign-off run and the project's checks: setup +9.5 ps
at SS and hold +11.0 ps at FF in the func mode, no slew or capacitance
miss, 0.48% SLVT, 51.75% utilization, and 271.1 to 325.4 ps of clock
insertion at SS with 54.3 ps of register skew (`make check-slice-final`),
and its 16 scan chains flush in 1,160 shift cycles (`scripts/scan_flush.sh`
on its netlist, the slice half of `make scan-flush`).

The top is timed against the slice's Liberty views, and flat timing against
the slice netlist and extraction of layout S9h under each of the eight
instances. Figures that use the SRAMs' typical-only timing views are
estimates at SS and FF.

## Closed and open

Closed:
- Specification, interface, integration notes (as built from T13g and
  S9h), memory map with the macros' places read from the final slice, and
  review table (doc/).
- Murphi models of the lookup messages and the shard pipeline (`make model`).
- Python reference model with unit tests (model/), unit benches (`make check-unit`).
- Full RTL of every unit at full size with all 96 macros, frozen.
- Self-checking top-level testbench with twelve runs, the four-state run,
  coverage above 90% at both levels and mutants above their bars at both levels.
- Slice: clock tree, power grid, routing, GDS, post-route repair with 12 ps
  of hold in hand (S9h), abstract and Liberty views (one corner per
  session), and a whole sign-off run with SIGNOFF PASS.
- Top: clk on the south edge with an inverter H-tree, one tie cell a load,
  a grid sized from the slices' current, wire estimates fitted to the
  extraction, routing without a marker, and two post-route repair passes
  that trim the clock on the extraction, size drivers for slew and repair
  setup without pin swaps (T13g). Its whole sign-off run gives SIGNOFF
  PASS, its spine registers lie within 41.9 ps (SS) and 36.1 ps (FF), every
  slice within 35 ps of their mean, and its 136 chains flush.
- Hand-off: `make top-views` writes the top's LEF and Liberty at SS, TT and
  FF, `make handoff` collects database, GDS, LEF, Liberty, netlist, SPEF
  and a stand-alone SDC for each mode and corner of both levels, and
  `make handoff-check` reads them back. On S9h and T13g every hand-off SDC
  equals its source constraints and every read-back equals sign-off's
  slacks within 1 ps, in both modes at every corner. The shift
  constraints of both levels now hold the scan flops' SE pins rather than
  the scan_en port, since OpenSTA passes no rising edge through a clock
  gate whose SE is held at 1 and a plain session then left 4,213 of each
  slice's registers without a clock (runs/signoff_run.rst).
- `make signoff` runs its stages side by side where memory allows
  (scripts/signoff_all.sh, stage times in build/signoff_run): the top is
  placed on the views of the slice before repair while that repair runs,
  and the slice is built on eight threads, which rebuilds S9's layout. It
  restarts a repair route that stops on DRT-1231 from the kept database
  with the named cell's wires rerouted (flow/common/eco_run.sh), and checks
  that the top's two extractions agree (scripts/same_extraction.sh).

Open (each miss of a check stands in signoff/pending):
- The design with the three mended faults (`6a13a25`, `6da400e`,
  `fdcbf55`) is signed off at the slice only. Its first slice, S15,
  stalled in the rx corner, where the hold repair had built each rx and
  scan_in bit's delay from four BUFx2 (587 cells in 15 x 11.5 um). The
  slice's hold repair now takes the HB delay cells (`121fb79`), and S16,
  rebuilt from S15's placement, routes without a marker. Its first
  repair pass routes every net again from its guides (`9883bbc`), since
  patched routes stopped on DRT-1231 at untouched scan pins, and a second
  pass swaps threshold voltages on the first pass's extraction
  (`6ae67cd`). S16e2 gives SIGNOFF PASS (runs/fixes_s15_t22.rst). The
  top's global placement on the new views first diverged (T22,
  GPL-0305); its kept timing buffers stood in the die's end strips, and
  its routability mode read a congestion that no placement changed, so
  both are off (`8fc08b1`). T24, the top rebuilt from synthesis on S16's
  views, routes without a marker, and passes the channel check from the
  die edge (11.904 um west, 11.982 um east). Before any repair pass,
  sign-off's slack and electrical items read -48.9 ps of setup on the
  replication hop, -12.3 ps of hold at FF on one ring-agent path and 19
  pins over the slew limit. Its three repair passes, whole sign-off run,
  flat timing and scan flush were not made, so the top's layout of
  record stays T13g.
- Flat timing of T13g misses hold at FF by 2.7 ps (TNS -5.5 ps) on five
  rx ports into slice rx_if registers. The repair read only the source
  SDC and so lacked the flow's 40 ps hold uncertainty at the slice clk
  pins, which stands in for the slice's own derates that its timing view
  leaves out. eco.tcl now reads those margins too. A third pass with them
  on T13g (T13h, 1,313 hold buffers at the rx ports, made by hand with the
  eco2 recipe) meets flat timing in both modes at both corners (hold +5.5
  ps, setup +5.1 ps) and passes every sign-off item it ran, but it has no
  drc run and no make target, so T13g stays the layout of record.
- `make signoff` has not yet given SIGNOFF PASS at both levels (six
  clean runs, see the status above and runs/signoff_run.rst; the first
  stalled in the slice's route with the tie split, the second ended
  during the top's route). The sixth run, with T20's changes, gave the
  slice SIGNOFF PASS and a passing release run, and left the top (T21g)
  with a setup miss of 11.5 ps on one crossbar path, one slew pin and
  two slices 53 ps late at FF in the clock check. Two causes remain
  open: the clock trim rounds each slice column to whole stages of an
  assumed 20 ps (about 24 ps on T21e) and never takes a stage out, and
  the repair passes' own view reads the crossbar paths 18 ps better
  than sign-off after routing. The run also needs more than 6.6 hours
  to the top's verdict, longer than a session allows, mostly because
  each DRT-1231 stop in a repair pass starts the whole detailed route
  over.
- T13g was signed off with the earlier shift constraints (scan_en held at
  the port). Its timing and constraint items pass with the new ones, but
  no whole sign-off run of it was made with these.
- The slice's layouts up to S9h keep one tie cell driving eight loads
  (which passes its slew limit) and 16 tie cells that drive nothing. The
  slice flow now removes dead ties and gives each tie load its own cell
  after global placement, keeping S9's placement (S13, to global route
  only); the top's split before placement, tried on the slice again,
  crowded the rx corner as in the stalled clean run
  (runs/slice_boundary.rst, section 6).
- Flat timing now also judges slew and capacitance on the whole nets
  (`make flat-sta` fails on any miss). On T13g it reads 81 pins over
  their slew limit at SS and 51 at FF, at the slice boundaries: spine
  nets into slice inputs up to 613 ps, and slice outputs whose port
  buffer stood up to 145 um from its pin. The slice views gave their pins
  no limit, so neither the top's repair nor its sign-off saw them. The
  slice flow now moves each port's buffer onto its pin and its views give
  every input a 150 ps limit (runs/slice_boundary.rst). Both are in
  S14e, and flat timing of T16g, T19g and T20f finds no pin over its
  limit at the slice boundaries.
- A repair pass that adds cells times their nets without parasitics
  (the placement estimates that it called for had no effect, EST-0027),
  and routed in the band they come out longer than any estimate (T19e:
  +10.0 ps in the first pass's own view, -116.1 ps extracted; T20e:
  +10.0 ps, -48.9 ps), so the top takes up to three passes, the last
  one sizing cells only on extracted wires.
- The post-route repair's detailed route can stop on a scan flop's pin
  that lost its access point (DRT-1231). The repair restarts its route
  with that flop's wires destroyed; T14e's pass met one such stop and
  ended without a marker after the restart.
- A frame longer than 16,383 bytes is outside the interface, and the rx side
  does not cut it; its egress branch is the one branch no run reaches.
- Three slice mutants survive on the RTL of `0d8706f`: two that change no
  output (a reset constant of an unused eop flag, an SRAM enable held on)
  and the sweep's pending bit of way 0 (mutant 20), whose effect no lookup
  stream can hold long enough to reach an output: the longest hold
  measured was 1,056 cycles against the 32,769 needed
  (runs/slice_mutant20.rst). The shard's unit bench tests the delayed
  clear on way 1 only. On the RTL of `6da400e` (S16e's sign-off run,
  26 of 30 killed, the bar) a fourth survives: mutant 13 inverts bit 3 of
  the frame count in `rx_ready`'s limit (`rtl/ddp_rx_if.sv`, line 160),
  so `rx_ready` falls at 22 frames held instead of 30 and the count
  stops at 23. The interface states only when `rx_ready` may be 1
  (section 5.1), not when it must be, so no bench check can fail on it
  yet, and none was written.
- The slice's timing views carry no derate, since `write_timing_model`
  leaves the SDC's derates out, so the top's flow repairs with 15 ps setup
  and 30 ps hold in hand at the slice clock pins, and times the slices'
  arcs 10% early for hold (flow/ddp_top/slice_margins.tcl).
- The top's Liberty views gave clk the clock-tree-path values of the
  slice pins, not of the registers; `flow/ddp_top/write_views.tcl` now
  writes them from the registers (T13g: 487 to 678 ps at SS), which the
  third clean run's views carry. The hand-off of record (T13g) was not
  written again.

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
Python 3.11 and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make check` | The test command: model and unit tests, bench, coverage and mutants, four-state run, slice flow through placement with its checks, top floorplan, early sign-off runs, floorplan checks |
| `make model` | Both Murphi models (outside CI) |
| `make slice-route`, `make slice-eco`, `make slice-eco2`, `make slice-views` | Slice to GDS, its two post-route repair passes (the second swaps threshold voltages and sizes slew drivers only), its views |
| `make top-place`, `make top-route`, `make top-final`, `make top-eco`, `make top-eco2`, `make top-eco3` | The top's stages and its three post-route repair passes (the second only sizes cells when the first leaves setup within 40 ps and no hold miss, the third always) |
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
