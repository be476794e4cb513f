==================================================
Runs T10b and T10e: the routed top and its repair
==================================================

T10b is the detailed route of T10's global-route database (runs/top_layout.rst)
made again on its own, and T10e the post-route repair of T10b against
sign-off's extraction (``make top-eco``). The slice views and the slice GDS
that the top takes are those of the slice's layout named beside each run.

1 Detailed route (T10b)
=======================

T10b ran ``flow/run.sh ddp_top do-5_2_route`` on ten threads with nothing
else heavy on the machine. It took 1 h 28 min and 29.1 GB at its peak, in the
17th iteration, and left one marker.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   Elapsed time: 1:27:52[h:]min:sec. CPU time: user 31088.01 sys 2181.24 (631%). Peak memory: 29846228KB.

   violation type: Metal Spacing
        srcs: net:VSS net:net35864
        bbox = (24.8040, 187.3490) - (24.8220, 187.3630) on Layer M3

``net35864`` is the scan enable of ``u_rep_west``. The final report wrote
41 nets under new names (``flow/ddp_top/netlist_names.tcl``), all of them
nets of the slice clock tree that carried their buffer's name, and the GDS
merge took the slice's layout S9e.

2 Sign-off of T10b
==================

A first run of the base layout (``-D layout=base``) left out bench,
coverage, mutants and drc and took 24 minutes; its extraction fed the
repair below. The whole run of both modes (``make top-signoff
TOP_LAYOUT=base SIGNOFF_FLAGS="--record -j 4"``, with the slice's views and
GDS of S9g) then took 2 h 50 min, 2 h 23 min of it in drc, which ran on 665
of the die's 3,321 windows and passed. It wrote runs/signoff.csv and ended
SIGNOFF FAIL on the following items.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 218 pins over; worst u_xbar/g_shard[7].u_arbiter/_0608_/C1 1.469 ns (at most 0.32)
   FAIL  slack        hold/func/SS: -0.013999 ns, rx3_data[182] to u_slice_3/rx_data[182]; 214 of 13799 endpoints miss
                      hold/func/FF: -0.012116 ns; 473 of 13799 endpoints miss
                      setup/func/SS: -0.069323 ns, rep_in[199] to u_rep_west/data_out[199]$_DFF_P_/D; 385 of 13802 endpoints miss
   FAIL  ir           drop/VDD: 4.3676 % (at most 2.25), 30.6 mV at u_slice_1 (301.797, 87.577)
                      drop/VSS: 3.7014 % (at most 2.25), 25.9 mV at u_slice_0 (105.381, 87.193)
   FAIL  routing      rules/Metal_Spacing/M3: 1, VSS and net35864 at 24.813 187.356 um
   FAIL  clocks       slew/func/TT: 97.682 ps (at most 60), u_xbar/g_source[3].u_fifo/target[0][0]$_DFFE_PN_/CLK; 5 of 5118 pins over
   FAIL  macros       lef/ddp_slice: the obstructions on SLVTN, the obstructions on SLVTP
   OPEN  levels       ddp_slice: build/signoff/slice_eco/report.json says FAIL
   FAIL  record       pending/*: nothing fails under the pending row ddp_top:record

The run took the pending list of its start, which still held rows for
levels and record. Its levels item read the slice's first S9g run, which
had failed only on a stale pending row; the slice's run that followed says
PASS, and ``--only levels`` then passed.

Lock, design, bench, coverage, mutants, size, structure, placement,
equivalence, crossings, parasitics, corners, grid, power (697.8 mW),
gatesim, rtl, lvs, drc, exceptions, constrained, sdc and goals passed.

Of the 113 nets behind the slew misses, 24 are driven by tie cells and the
rest by buffers and inverters on long wires. A tie net such as ``net40``
runs 400 um from one ``TIELOx1`` in ``u_xbar/g_source[4].u_fifo`` to the
same input of all eight arbiters (81 fF of wire), since repair after the
floorplan merged the separate tie nets. The flow's own repair had judged
the buffered wires on its estimates, which read them shorter than the
extraction.

The hold misses are the streams' feed-throughs into the slices, and the
setup misses the replication inputs, whose hold buffers (ten on a bit) are
needed because the 5% derates act on some 580 ps of clock at the fast
corner. The register tree is long because its root carries 15 delay stages
that balance the slices' clock pins plus their own insertion delay.

The IR misses are at the slices. Each slice draws its own run's 82.0 mW
(power), and the eight worst nodes are the slices' supply terminals, from
2.9% to 4.4% on VDD, while the worst standard cell of the top reads 2.15%
on VDD and 2.08% on VSS. M8 and M9 carry the current laterally to the
bumps in straps of 1.6 um, and sign-off reads M9 at 0.4 ohm a square. The
straps must be widened, which needs a new floorplan stage.

The macros item reads the slice abstract that the T6 placement was made
with, the budget abstract, which has no SLVT implant obstructions. The
routed database keeps that master, so only a top run from its floorplan
with the slice's own views clears the item.

3 Flat timing of T10b
=====================

``make flat-sta TOP_LAYOUT=base`` ran ``scripts/flat_sta.tcl`` on the
top's and the slice's netlists and extraction from their sign-off runs
(top_full on T10b, slice_eco on S9g), with the slice's SPEF read under each
of the eight instances, 503,384 cells in all, in about 6 minutes a corner.
The following table gives each mode and corner (build/flat_sta). A run on
the S9e slice before it read within 2 ps and 42 endpoints of these figures.

=====  ======  ==============  ==========  =============  ==========
Mode   Corner  Setup WNS (ps)  Setup ends  Hold WNS (ps)  Hold ends
=====  ======  ==============  ==========  =============  ==========
func   slow    -118.1          570         -6.0           21
func   fast    +164.4          0           -23.1          1,381
shift  slow    +713.7          0           +1.7           0
shift  fast    +804.9          0           -13.7          28
=====  ======  ==============  ==========  =============  ==========

Every path between spine and slice registers meets both checks. The worst
are +5.4 ps of setup from ``u_slice_0/vd_data[8]`` into the verdict return
at the slow corner and +13.9 ps of hold from the crossbar's ``lk_data`` into
``u_slice_2`` at the fast corner. The -83.8 ps of hold from a slice's
``lq_data`` that the earlier, partly estimated run showed is +46.9 ps on the
routed data. The misses are the ones sign-off reports on the views, worse
by up to 11 ps: hold on the streams' inputs into the slices and setup on
the replication inputs, where the flat run reads -118.1 ps against
sign-off's -69.3 ps. That difference was not traced. The port budgets
follow the registers' clock arrivals, and the flat run also sees the
slices' 57,840 registers, so its input delays may differ from sign-off's.

4 Post-route repair (T10e)
==========================

``make top-eco`` runs flow/common/eco.tcl on T10b with the extraction of
its sign-off run. A trial of the script up to its detailed route gave the
following figures (the resizer's, on that extraction).

.. code-block:: text

   [INFO RSZ-0042] Inserted 119 tie TIELOx1_ASAP7_75t_R instances.
   [INFO RSZ-0042] Inserted 96 tie TIEHIx1_ASAP7_75t_R instances.
   [INFO RSZ-0038] Inserted 211 buffers in 200 nets.
   [INFO RSZ-0051] Resized 1785 instances: 222 up, 1 up match, 0 down, 1562 VT
   [INFO RSZ-0032] Inserted 887 hold buffers.
   eco: 1456 new or resized cells, 1471 threshold voltage swaps
   eco: 10017 nets to route again
   worst slack max -3.24
   worst slack min 5.00

Setup went from -69.6 to -3.2 ps and hold from -14.2 to +5.0 ps before
routing. The detailed route of the 10,017 nets started from 22,507
markers after its first iteration and was ended by the kernel for memory
(16.4 GB) while the slice's and the top's sign-off runs shared the
machine. T10e therefore has no routed database and no sign-off run. Its
route is to be run with the machine otherwise idle, and it will hold the
cells of the T10b database for the items that the repair does not reach:
the IR drop, the clock slew, the budget abstract and the long register
tree.

5 Flat timing against sign-off
==============================

The replication inputs run from a top port through an input buffer and
nine hold buffers into the spine flops of ``u_rep_west``, and no slice is
on their data path. Their 550 ps budget is set with ``at_mean_arrival
clk``, which adds the port delay to the clock arrival of the register
nearest the mean arrival of all the clock's registers. Sign-off times the top on the slice's Liberty view,
where that mean covers the spine registers alone. Flat timing counted the
registers inside the eight slices as well.

The worst path, ``rep_in[199]`` into ``u_rep_west/data_out[199]``, was
reported again at SS with input pins in an OpenROAD session on the top's
sign-off database (-69.3 ps, as sign-off) and in an sta session on the
files of flat timing (-118.1 ps). Every stage of the data path, the capture
clock (1735.5 ps at the flop), the uncertainty (30.0 ps), the setup time
(23.2 ps) and the clock reconvergence pessimism (0.0 ps) agree line by
line. The whole difference lies in the arrival at the reference register.

.. code-block:: text

   sign-off, func SS
        0.0218    0.0015    0.8174 ^ u_xbar/g_source[6].u_fifo/payload[0][141]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_R)
                            0.5500    1.3674 v input external delay
                                     -0.0693   slack (VIOLATED)
   flat timing, func slow, run of section 3
          20.7    1.7  866.2 ^ u_slice_2/u_shard/window_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     550.0 1416.2 v input external delay
                           -118.1   slack (VIOLATED)

The following table splits the 48.8 ps. Mean arrivals are taken midway
between early and late, as the SDC helper takes them.

=============================================  ========  ========  ==========
Part at SS                                     Sign-off  Flat      Difference
=============================================  ========  ========  ==========
clk register pins in the mean                  4,816     62,656
Mean clock arrival (ps)                        770.2     814.2     +44.0
Reference register off the mean (ps)           0.0       0.0       0.0
Late minus mid arrival at the reference (ps)   47.2      52.0      +4.8
Late arrival at the reference (ps)             817.4     866.2     +48.8
Data path, capture clock, margins, CRPR (ps)   equal     equal     0.0
Setup slack (ps)                               -69.3     -118.1    -48.8
=============================================  ========  ========  ==========

The 57,744 slice flops arrive at 817.8 ps on average, behind the slice
clock tree and the slices' own insertion, against 770.2 ps for the spine.
The slices' 96 SRAM clock pins (868.5 ps) add 0.1 ps of the 44.0 ps. The
other 4.8 ps come from the derates, because setup takes the reference at
its late arrival and the 5% derates open a wider early-to-late spread on
the later register (104.0 against 94.4 ps). At the early side the same
reference had moved the hold budget of every clk input at SS by 39.2 ps
the other way (762.2 against 723.0 ps).

The other candidates add nothing. Both sessions run one corner with the SS
libraries and the SS extraction, and the derates come from the same SDC
lines. CRPR reads 0.0 ps in both, although the sign-off reference shares
the tree with the capture flop down to ``clkbuf_0_clk``. The 41 nets that
``flow/ddp_top/netlist_names.tcl`` renamed (``clock_split_net``,
``register_clock_delay_*_net`` and ``slice_clock_*_net``) each have a
D_NET in the top SPEF and are annotated in the flat session. The 328
unannotated top drivers are all ``clkload`` dummy loads of the tree with
open outputs, and the shared clock stages read the same delays in both
analyses.

``scripts/flat_sta.tcl`` now hides the slices' registers from
``all_registers`` while it reads the SDC and restores the command after,
so every port budget of both clocks counts from the spine registers, as in
sign-off. The slices' registers are timed as before. The summary gives the
means the budgets use (clk 770.2 ps and ring_clk 245.8 ps at SS, 539.5 and
173.3 ps at FF). ``make flat-sta TOP_LAYOUT=base`` was then run in full,
and ``make flat-sta-bad`` still stops on the cut slice SPEF.

The following table gives each run before the change (section 3) and after
it, as before / after.

=====  ======  ===============  ===========  ==============  ===========
Mode   Corner  Setup WNS (ps)   Setup ends   Hold WNS (ps)   Hold ends
=====  ======  ===============  ===========  ==============  ===========
func   slow    -118.1 / -69.3   570 / 383    -6.0 / -45.2    21 / 1,359
func   fast    +164.4 / +174.1  0 / 0        -23.1 / -28.4   1,381 / 1,789
shift  slow    +713.7 / +713.7  0 / 0        +1.7 / -40.2    0 / 64
shift  fast    +804.9 / +804.9  0 / 0        -13.7 / -24.4   28 / 99
=====  ======  ===============  ===========  ==============  ===========

Setup on the replication inputs now equals sign-off at both corners
(-69.3 and +174.1 ps on ``rep_in[199]``). Hold at the stream inputs into
the slices reads worse than sign-off, -45.2 against -14.0 ps at SS on
``rx3_data[182]``. Both analyses now use the same reference (723.0 ps
early) and reach ``u_slice_3/rx_data[182]`` at the same time (750.9 ps),
so the 31.2 ps lies between the slice view's hold arc at that pin and the
slice's own gated clock and hold buffers behind it. Before the change the
later reference hid it.

The split above was made at SS on one endpoint. The FF and shift figures
come from the summaries alone. The hold gap of the slice view at its input
pins was not traced, nor was the FF reading (-28.4 ps on ``rx3_data[34]``
against sign-off's -12.1 ps on ``rx3_data[182]``). In an sta session the
helper counts the eight slice clock pins of the view as registers, because
it leaves macros out only when a database is loaded, and the top on its
views then reads -68.9 ps. Sign-off runs OpenROAD and is not affected.

The gap at the slice inputs has one plain cause. A setup or hold arc of the
view holds the slice's own clock path to the capturing register (about 220
to 370 ps at SS), and the top's 5% derates act on the view's delay arcs
but never on the inside of a check arc. Flat timing derates that clock
path, 5% of about 350 ps late at the hold check. The views were written
once more with the 5% derates in their SDC: ``write_timing_model`` left
every arc unchanged (the hold arc at ``rx_data[182]`` stayed 152.6 ps),
so the derates cannot go into the views. The top's flow instead keeps
15 ps more setup and 30 ps more hold uncertainty at the slices' clock pins
while it repairs (``flow/ddp_top/slice_margins.tcl``), which sign-off
does not read.
