=======================================
make signoff from a Clean Checkout
=======================================

This record covers ``make signoff`` as one run from a clean checkout: how
its stages are ordered so that it fits the machine (15 cores, 48 GB) in
about six hours, the pieces that were added for it and how each was tried
on its own, and the changes to the slice that the run carries.

1 Stage times before
====================

The stage times below were read from the flow's logs of S9h and T13g
(``Elapsed time`` of each step; the repair's route from its
``DRT-0267`` line). Those runs used eight threads for the slice and ten to
twelve for the top, some beside other runs.

=====================================  ==========  =============
Stage                                  Time (min)  Peak (GB)
=====================================  ==========  =============
slice synthesis to clock tree          11          1.6
slice global route                     8           2.5
slice detailed route                   75          24.2
slice final report and GDS             3           2.7
slice repair (of which its route)      about 48    26.0
                                       (44)
top synthesis to clock tree            20          2.7
top global route                       18          4.5
top detailed route                     52          17.3
top final report and GDS               14          7.7
top repair pass (of which its route)   about 50    23.2
                                       (38)
top final report after each pass       12 to 14    7.7
slice whole sign-off run               41          not read
top whole sign-off run (-j 8)          70          about 20
=====================================  ==========  =============

In sequence, with two top repair passes and the checks, this adds up to
about ten hours. Of each 14-minute final report step of the top, 13
minutes went to the flow's metric reports (``report_metrics``), which
nothing in the project reads; the slice already skipped them.

2 Order of the run
==================

``make signoff`` calls ``scripts/signoff_all.sh``, which runs make's
stages in six phases and writes each stage's log and its start, end,
duration and status to ``build/signoff_run/stages.csv``:

1. The slice to GDS, alone. The second and third runs used eight
   threads, the count S9 was made with, since the flow then reproduces
   S9's databases bit for bit (section 3.3) and detailed routing depends
   on the thread count. With the slice flow changed after them
   (``runs/slice_boundary.rst``), the stage takes 14 threads. Then the
   views of this layout before repair, one session a corner.
2. The slice's post-route repair (eight threads) beside the top's flow to
   global route (six threads), which takes those views.
3. The slice's final views, whose LEF must equal the one before repair
   (it did for S9 and S9h: the abstract blocks each used layer whole).
   Then the top to GDS on ten threads, on the same views as before, since
   the flow remakes every stage from synthesis when a library is newer,
   beside the slice's whole sign-off run (``-j 4 --record``), the slice's
   own checks and the memory map.
4. The top's repair passes, alone on 14 threads, on the slice's final
   views: two that add cells, then (from the fourth run on) a third that
   only sizes cells, on the second's extraction (``runs/top_t14f.rst``).
5. The top's whole sign-off run (``-j 10 --record``), beside a second
   extraction of the same layout into ``build/signoff/top_eco3_rc``
   (``top_eco2_rc`` before the third pass), from
   which the top's views, its SLVT share, channels, floorplan and clock
   checks, the scan flush of both levels and flat timing in both modes at
   both corners are made, and the four-state run. (The second clean run
   was started before the top's SLVT share and the four-state run were
   added.)
6. ``scripts/same_extraction.sh`` compares the two extractions of the top,
   then the hand-off, its read-back and its failing case run, and both
   verdicts are read from the sign-off reports.

No two detailed routes run at once. The script stops at the first failed
stage that a later phase needs, and fails at the end if any stage or
verdict failed. The top's flow now skips the metric reports
(``SKIP_REPORT_METRICS = 1``). By the stage times above, the run takes
about six hours.

3 Pieces tried on their own
===========================

3.1 Restart of a repair route stopped on DRT-1231
-------------------------------------------------

The repair's detailed route can stop on an untouched scan flop's pin that
has lost its access point (DRT-1231). Until now each such flop was found
by a failed pass, named in the Makefile's reroute list and the whole pass
run again (about 50 minutes at the top each time). ``eco.tcl`` now keeps
the database as it goes into the router (``5_4_eco_grt.odb`` and its
SDC), and ``flow/common/eco_run.sh`` reads the cell from the error line,
then runs ``flow/common/eco_route.tcl`` on that database with the wires of
the cell and of its neighbours within 1 um destroyed. The nets are routed
again from the guides that the database holds; the script stops if a net
with two pins or more has none. Each restart adds the new cell; a cell
that stops the router twice, or a fourth restart, ends the run.

Routed databases hold their guides: 58,226 of 58,242 signal nets of the
slice's base layout and all 47,034 of the top's have them (the others
have one pin). The restart was tried on the flow's small ``gcd`` design
in a scratch folder, with a stand-in make command that wrote a DRT-1231
line for ``ctrl.state.out\[0\]$_DFF_P_`` and failed the first pass:

.. code-block:: text

   eco_run: restart 1 of the detailed route, with the wires of: ctrl.state.out\[0\]$_DFF_P_
   eco: 109 nets to route again
   [INFO DRT-0198] Complete detail routing.

A first try stopped on a net without guides (a net with one pin), which
led to the two-pin condition above. The whole pass with the restructured
``eco.tcl`` (repair, legalization, reroute list, kept database, route)
also ran on ``gcd`` with a relaxed clock to the end. A real DRT-1231 was
not reproduced then; the third clean run met one (section 5).

3.2 Second extraction
---------------------

``scripts/same_extraction.sh`` compares two sign-off extractions corner by
corner, without the SPEF's date line. On T13g's two runs (parasitics only
and the whole run) it passed with 47,314 nets at each corner; on T13f's
extraction against T13g's it failed:

.. code-block:: text

   same_extraction: FAIL, SS differs between build/signoff/top_eco/parasitics/SS.spef and build/signoff/top_eco2_full/parasitics/SS.spef

3.3 Tie split in the slice, and the first clean start
-----------------------------------------------------

A first clean run (commit ``d4151e6``, slice on 14 threads) gave the slice
the top's tie split before global placement: the split removed 3,648
synthesis buffers and inserted 264 TIEHI cells, each driving one load (S9h
has one TIELO driving eight loads and 16 tie cells driving none). Its
placement then differed from S9's, and its detailed route stalled:

==========  ===============  ===============
Iteration   S9 (8 threads)   split (14)
==========  ===============  ===============
0           24,792           29,709
1           6,661            11,029
2           5,685            10,719
3           706              5,295
5           173              4,383
7           79               4,099
==========  ===============  ===============

The router's report after the fifth iteration placed every one of its
4,383 markers within x 20 to 60 um, y 0 to 20 um, the slice's south-west
corner at the rx inputs. There, 4,113 cells (1,472 named ``hold*``) stood
in 800 um2 against S9's 3,745 (1,117): the global route's hold repair had
inserted 641 buffers against S9's 376. The run was stopped after 84
minutes of detailed routing.

The flow is deterministic: the clean run's databases carried the same
checksums as S9's from synthesis to I/O placement (``1_synth``
``ad08d28``, ``3_2_place_iop`` ``5294f9d``), and a continuous-integration
run on eight threads gave the same as the one on 14. The slice therefore
goes back to S9's flow, and the whole slice stage runs on eight threads,
so that the clean run rebuilds S9's routed layout. The split stays in the
top's flow; in the slice it waits for relief at the rx corner.

One such relief was tried to global route only, in a scratch build with
the split: the kit's hold delay cells (HB1xp67 to HB4xp67, barred with the
other ``*xp*`` cells) freed in the slice's don't-use list. The rx corner
then held 2,775 cells (326 named ``hold*``, 791 HB3 and HB4 cells) against
3,745 in S9, but the flow also took HB3 cells as its input and output port
buffers (431 and 265), and the tree's hold repair left checks unrepaired
within its margin (RSZ-0064). The cells would have to be freed for hold
repair alone; that was not tried.

3.4 Shift-mode constraints of both levels
-----------------------------------------

OpenSTA passes no rising edge through an ICG cell whose SE is held at 1.
In the slice, ``scan_en`` drives the SE pins of the 7,218 scan flops and
of the 43 clock gates and nothing else. With ``set_case_analysis 1`` on
the port, a plain OpenSTA session on S9h gave 3,017 of its 7,230 registers
a clock arrival (counted with the arrival procedures that the constraints
source); with the constant on the scan flops' SE pins only, all 7,230. The
gates' rising clock arc has no condition, so the gated registers see the
same clock as through an open gate. This is why the slice's shift-mode
hand-off SDC read back other figures than sign-off (hold +44.0 against
+36.3 ps at SS): the budgets' reference register moved with the mean
arrival of the registers that kept a clock.

The same held in flat timing of both levels in shift mode: the top's
shift constraints hold its ``scan_en`` port at 1, which reaches each
slice's clock gates. T13g's flat timing in shift mode, run again with the
constant on the scan flops' SE pins, reads hold -2.7 ps at FF on the same
five rx ports into slice registers as the functional mode (TNS -5.5 ps),
where the earlier run with the port held read +0.9 ps: the earlier shift
figures left the gated registers of all eight slices untimed.

Both shift constraint files now hold the scan flops' SE pins at 1 (the
top's holds the port where its netlist has no scan flop yet: the early
sign-off run reads the synthesized netlist, and there a case analysis on
no pin failed its ``exceptions`` item in a continuous-integration run), and
give ``scan_en`` the scan ports' budget as data towards the gates (slice
0 to 450 ps, top 0 to 4,000 ps, with matching ``[[timing.port]]`` entries
for the shift mode in the sign-off configurations). A first try without
the budget failed sign-off's ``constrained`` item on S9h (``scan_en``
without input delay, the 43 gates' SE pins unconstrained), and one
without the configuration entry its ``sdc`` item; with both, S9h passes
``constrained``, ``sdc``, ``slack``, ``clocks`` and ``exceptions``. Its
shift setup at SS is now +8,752.0 ps (the path from ``scan_en`` to a
gate) and its shift hold unchanged at +36.3 ps. The slice's shift
hand-off SDC of S9h then equals its source constraints at every corner
(9,759 constraints) and reads back sign-off's figures:

======  ===========================  ===========================
Corner  Setup, sign-off / read-back  Hold, sign-off / read-back
======  ===========================  ===========================
SS      +8,752.015 / +8,752.015 ps   +36.331 / +36.331 ps
TT      +8,958.786 / +8,958.786 ps   +18.533 / +18.534 ps
FF      +9,052.189 / +9,052.189 ps   +10.418 / +10.418 ps
======  ===========================  ===========================

4 The second clean run, slice half
==================================

The second run started at 11:39 UTC from a clean clone of ``7b1f722``
with ``build/`` linked to an empty folder; its checkout was moved to
``16c4375`` at 11:54 UTC, during the slice's global route (those commits
change the top's shift constraints, ``scripts/stage_table.py`` and
documents, none of which a stage before the sign-off runs reads). The
stages it had finished when this record was written, from
``scripts/stage_table.py`` on its ``stages.csv``:

=================  ========  ========  =======  ======
Stage              Start     End       Minutes  Status
=================  ========  ========  =======  ======
slice-route        11:39:44  13:28:36    108.9       0
slice-views-base   13:28:36  13:30:34      2.0       0
top-grt            13:30:34  13:54:41     24.1       0
slice-eco          13:30:34  14:15:05     44.5       0
slice-views        14:15:05  14:16:37      1.5       0
same-slice-lef     14:16:37  14:16:37      0.0       0
slice-signoff      14:16:37  14:51:08     34.5       0
check-slice-final  14:51:08  14:52:58      1.8       0
memory-map         14:52:58  14:52:59      0.0       0
=================  ========  ========  =======  ======

The slice's databases carried S9's checksums at every stage from
synthesis to detailed routing and fill (``5_2_route`` ``3d9552e``; the
global route's file differs, its log does not), and its detailed route
passed through S9's marker counts to 0 after 32 iterations. The repair,
with the current ``eco.tcl`` (43 new or resized cells, 2,014 nets routed
again, repair view +11.44 ps setup and +12.13 ps hold), gave a final
netlist identical to S9h's (same MD5), and ``memory-map`` left
``doc/memory_map_layout.rst`` unchanged. The slice's whole sign-off run,
with the shift constraints of ``72bcdb8``, gave SIGNOFF PASS with 27
items passed: setup +8.764 ps, hold +10.418 ps, 88.91 mW, 31,595 timed
endpoints (31,552 with the port held, the difference being the paths
from ``scan_en`` to the clock gates). ``runs/signoff.csv`` takes its
slice figures from this run. The slice's own checks passed: SLVT 0.33%,
utilization 52.29%, floorplan, and the clock tree at both corners
(registers 161.5 to 218.9 ps at FF).

The top's global route on the views of S9 before repair read -22.7 ps
against its 30 ps setup margin after repair with 565 hold buffers (T13's:
-23.4 ps, 828), a placement other than T13's, which had been made from
T12's placement with older scripts. The top's detailed route was running
when this record was written. The run ended with that session, during the
top's detailed route, and its top half was not recorded.

5 The third clean run
=====================

The third run started at 15:25:49 UTC from a clean clone of ``11fa08e``
with ``build/`` linked to an empty folder under ``/var/cache``, alone on the
machine but for runs of three to six threads in scratch builds (sections
of ``runs/slice_boundary.rst``) and one continuous-integration run at the
lowest priority. Its checkout was moved to ``48f3e7c`` at 19:56:55 UTC,
half a minute into the top's second repair pass. The later commits change
the slice's flow, views and tie cells (whose stages had run), flat
timing's check, the top's views and documents, so its phases 5 and 6 ran
with the slew check of flat timing and the rewritten clock tree paths of
the top's views.

The slice half repeated the second run's: S9 bit for bit and S9h's
netlist, and SIGNOFF PASS with the same figures. The top was new (T14: its
flow to GDS; T14e: the first repair pass; T14f: the second). The top's
detailed route took 46 minutes and 19.6 GB and ended with no marker. The
first repair pass inserted 1,380 hold buffers and sized 115 drivers for
slew (repair view before it: setup -74.4 ps, hold -24.0 ps; after it:
setup +10.1 ps), and its detailed route stopped on a pin without access
point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_xbar/g_shard\[2\].u_arbiter/lk_data\[58\]$_DFF_P_/SI does not have access point
   eco: detailed route stopped on a pin without access point (DRT-1231)
   eco_run: restart 1 of the detailed route, with the wires of: u_xbar/g_shard\[2\].u_arbiter/lk_data\[58\]$_DFF_P_
   eco: 17 nets to route again
   [INFO DRT-0198] Complete detail routing.

This was the restart's first real case (section 3.1), and the pass went on
to its end without a marker.


The stages finished when this record was written, from
``scripts/stage_table.py`` on the run's ``stages.csv``:

=================  ========  ========  =======  ======
Stage              Start     End       Minutes  Status
=================  ========  ========  =======  ======
slice-route        15:25:49  17:05:39     99.8       0
slice-views-base   17:05:39  17:07:17      1.6       0
top-grt            17:07:17  17:31:18     24.0       0
slice-eco          17:07:17  17:49:52     42.6       0
slice-views        17:49:52  17:51:28      1.6       0
same-slice-lef     17:51:28  17:51:28      0.0       0
slice-signoff      17:51:28  18:30:00     38.5       0
check-slice-final  18:30:00  18:31:33      1.6       0
memory-map         18:31:33  18:31:35      0.0       0
top-final          17:51:28  18:48:52     57.4       0
top-eco            18:48:52  19:56:26     67.6       0
top-eco2           19:56:26  20:31:58     35.5       0
top-rc             20:31:58  20:33:40      1.7       0
top-views          20:33:40  20:35:43      2.0       0
check-top-final    20:35:43  20:37:05      1.4       0
scan-flush         20:37:05  20:44:35      7.5       0
xcheck             20:44:35  20:44:43      0.1       0
=================  ========  ========  =======  ======

Flat timing (started 20:44:43, with the slew check) and the top's whole
sign-off run (started 20:31:58) were still running when the session
ended and stopped them, so phase 6 never began. By then the sign-off run
had also passed ``constrained`` (after 1,243 s), ``sdc`` (1,249 s) and
``routing`` (1,743 s), and flat timing had finished three of its four
runs (shift at FF was in its setup section). By these times the run takes
about seven hours, one more than the target; its slice route on 14
threads is meant to save about 25 minutes of it.

The second repair pass T14f read -36.5 ps of setup and +0.8 ps of hold on
T14e's extraction before it, and +10.3 ps and +2.1 ps after it (its repair
view). Sign-off on its own extraction then read:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 396 s
           fail setup/func/SS: -0.009155 ns (at least 0), u_xbar/g_source[0].u_fifo/read_select[1]$_SDFF_PP0_/QN to u_xbar/g_shard[2].u_arbiter/lk_data[43]$_DFF_P_/D; 1 of 13802 endpoints miss, by 0.009155 ns in all
   FAIL  clocks       14 of 16 items passed, 1242 s
           fail slew/func/TT: 81.081 ps (at most 60), u_xbar/g_shard[7].u_arbiter/grant_q[2]$_SDFF_PP0_/CLK; 4 of 5118 pins over

Every other item that had ended passed: electrical, parasitics, corners,
gatesim, grid, power, macros, lvs, ir, mutants, exceptions, constrained,
sdc, routing and the function items. The setup miss is a spine path from
a source FIFO's read select through three ``BUFx2`` and ``BUFx3`` wire
buffers across the band to an arbiter, which the repair had timed with
estimates on the wires of cells it added. Both misses were traced after
the run (``runs/top_t14f.rst``): the clock slew comes from two leaves of
the register tree whose far sinks the leaf split missed, and the setup
path is closed by a third repair pass that only sizes cells. T13g, which
passes both items, stays the top's layout of record.

The own checks on T14f passed: SLVT 11.14% of 43,283 cells, channels,
floorplan, clock tree (spine registers 625.5 to 663.3 ps at SS, skew
37.9 ps, and 426.9 to 462.0 ps at FF, skew 35.1 ps; the slices' registers
-34.4 to -17.6 ps from the spine mean at SS and +17.2 to +33.2 ps at FF),
the scan flush (16 slice chains after 1,160 shift cycles, 136 top chains
after 1,632) and the four-state run. Flat timing had finished three of its
four runs:

=============  =========  ========  ==================================
Mode, corner   Setup      Hold      Slew and capacitance
=============  =========  ========  ==================================
func, SS       -9.2 ps    +18.7 ps  78 pins over their slew limit
func, FF       +208.6 ps  +2.8 ps   46 pins over their slew limit
shift, SS      +686.4 ps  +18.7 ps  78 pins over their slew limit
=============  =========  ========  ==================================

The hold miss of T13g at the rx ports is gone, since the repair now keeps
the slice margins; the slew misses are those of section 1 of
``runs/slice_boundary.rst``, whose fix came after this run's slice, and
the setup miss is sign-off's.

The following picture shows T14f's merged GDS, M1 to M7
(``make top-gds-image``).

.. image:: images/top_route_t14f.png
   :width: 100%

6 The fourth clean run
======================

The fourth run started at 21:44:57 UTC from a clean clone of ``2269dde``
with ``build/`` linked to an empty folder under ``/var/cache``, alone on
the machine but for short OpenSTA and OpenROAD reads of T14f's database
in the first minutes. Its checkout was not moved. It is the first run
with the slice flow of ``runs/slice_boundary.rst`` (port buffers on their
pins, a 150 ps limit on the views' inputs, one tie cell a load), the
clock leaf split and third repair pass of ``runs/top_t14f.rst``, and the
slice route on 14 threads. The new layouts are S14 (the slice from its
flow), S14e (after its repair), T16 (the top from its flow) and T16e,
T16f and T16g (after the first, second and third repair passes).

6.1 Slice
---------

S14 repeated S13 up to global route (3,871 hold buffers at the clock
tree, 729 at global route). Its detailed route took 38 minutes on 14
threads and 26.8 GB, from 24,724 violations after the first pass to none
after the 13th. The repair (S14e) met the restart's second real case:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress/g_entry\[1\].data_q\[107\]$_DFF_P_/SE does not have access point
   eco: detailed route stopped on a pin without access point (DRT-1231)
   [INFO DRT-0199]   Number of violations = 0.

The slice's whole sign-off run on S14e gave SIGNOFF PASS with 27 items
passed:

.. code-block:: text

   figures: ... power_mw=88.934 period_ns=1 setup_slack_ns=0.011373 hold_slack_ns=0.011602 timed_endpoints=31595 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ddp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its own checks passed: SLVT 0.32% of 57,633 cells, utilization 52.34%,
floorplan, and the clock tree (7,218 registers at 280.9 to 348.4 ps,
skew 67.6 ps, and 16 SRAM clock pins).

6.2 Top
-------

The clock leaf split cut eight leaves and moved three leaf buffers. The
global route's repair ended at -19.6 ps against its 30 ps margin (worst
at ``u_slice_7/tx_ready``) with 380 hold buffers and no overflow, and the
detailed route went from 16,415 violations to none. The following table
gives each repair pass's view of sign-off's extraction of the layout
before it, and its own view after repair (with the flow's margins at the
slice clock pins).

======  ==============  =============  ==============  =============  =========  =========
Pass    Setup before    Hold before    Setup after     Hold after     Cells      Nets
                                                                      changed    rerouted
======  ==============  =============  ==============  =============  =========  =========
T16e    -106.3 ps       -41.3 ps       +10.0 ps        -12.7 ps       3,306      12,582
T16f    -62.6 ps        -12.0 ps       +10.0 ps        -12.0 ps       331        3,841
T16g    -14.3 ps        -13.1 ps       +10.1 ps        -13.1 ps       15         327
======  ==============  =============  ==============  =============  =========  =========

The first pass inserted 177 buffers for slew and 2,977 hold buffers, the
second 23 and 247, and the third only resized 62 cells (16 up, 46 to a
lower threshold voltage). The second pass's estimate error shows again
(+10.0 ps in its view, -14.3 ps on its extraction), and the sizing pass
closes it on extracted wires. The hold figure after repair stays at
-12.0 to -13.1 ps at ``u_slice_6/tx_ready``, a port whose setup slack is
also near its margin, so hold buffers there were refused. The repair's
view takes 40 ps of hold uncertainty at the slice clk pins
(``flow/ddp_top/slice_margins.tcl``), where sign-off takes 10 ps.

6.3 Top sign-off and checks
---------------------------

The top's whole sign-off run of T16g started at 02:46:33 and was still
running (in ``drc``, ``lvs`` and ``ir``) when this record was written. Of
its items, ``clocks`` now passes (no clock pin over 60 ps at TT, after the
new leaf split), as do size, structure, design, placement, equiv,
crossings, parasitics, corners, bench, coverage, grid, power, macros,
gatesim, rtl, exceptions, constrained, sdc, mutants and routing (after
1,882 s). Two fail:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 200 s
           fail slew/func/SS: 3 pins over; worst u_slice_7/cfg_wdata[1] 0.1636 ns (at most 0.15), u_slice_7/vr_data[38] 0.1563 ns (at most 0.15)
   FAIL  slack        29 of 30 items passed, 202 s
           fail setup/func/SS: -0.00109 ns (at least 0), u_resets/core_reset$_DFF_P_/QN to u_verdicts/g_shard[5].g_origin[3].valid_q$_SDFF_PP0_/D; 2 of 13802 endpoints miss, by 0.001516 ns in all

The three slice pins over the views' new 150 ps input limit were listed as
violators by every repair pass (the same 163.6, 156.3 and 151.9 ps in
T16f's and T16g's views), but the driver sizing dropped them without a
word: it looked each pin up with its brackets escaped, which finds a
flop's name but not a slice's bus pin. With the lookup fixed (and an
error where neither form is found), the pass on T16g's extraction finds
their drivers, two ``BUFx24`` already at the largest size and one
``BUFx16f`` (156 to 153 ps), so these long wires into the slices need a
buffer near the pin, which no pass places yet. The setup miss is on the
reset fan-out into a verdict lane; the third pass had ended at +10.1 ps,
and its 16 upsized cells moved and rerouted 327 nets around them. Not
traced further.

The own checks gave:

===========================  ======================================================
Check                        Result
===========================  ======================================================
SLVT share                   13.82% of cells (pass)
Channels, floorplan          pass (215 tie cells, one load each)
Clock tree, SS               spine registers 629.5 to 666.2 ps (skew 36.7 ps), pass
Clock tree, FF               spine 429.4 to 462.2 ps (32.8 ps); slices 2 and 6 at
                             +62.5 and +62.0 ps from the spine mean (limit 50), miss
Scan flush                   pass
Four-state run               pass
Flat timing, func SS         setup -1.1 ps (the same path), hold +21.8 ps, no pin
                             over its slew limit
Flat timing, func FF         setup +218.3 ps, hold -3.8 ps (``tx6_ready`` and
                             ``tx2_ready`` into the egress), no pin over its limit
===========================  ======================================================

The boundary slews are gone in flat timing (T14f: 78 pins at SS, 46 at FF).
The clock miss and the flat hold miss have one cause: the slice clock
column that feeds slices 2 and 6 reached its slices at +5.3 ps from the
registers' mean at SS in T16's first repair view, where the other columns
were at -58.4 to -36.0 ps, and the post-route trim can only delay a
column. Their registers are therefore late at FF, and the ``tx_ready``
ports into them, whose setup is also near its margin, could not take
hold buffers in any pass (-12.0 to -13.1 ps in the repair views with the
40 ps hold uncertainty). Why column 2 is late was not traced.

Two fixes followed, tried on this run's databases before their detailed
route (``ff32f4e``):

* The last pass swaps threshold voltages only (``repair_timing -sequence
  vt_swap``), so no cell moves and no net is routed again. On T16f with
  its extraction it ended at +5.3 ps with 64 swaps and no net to reroute
  (the sizing pass: +10.1 ps in its view, -1.1 ps at sign-off).
* The slew report's pins are looked up with and without escaped
  brackets, and a pin found in neither form stops the pass. The passes
  that add cells also buffer a scan flop output whose net has a pin over
  its own limit (none in T16g).

Not run: flat timing in shift mode had ended at SS only (setup and hold
met, no pin over its limit) when the session ended, and phase 6 (the
second extraction's comparison, hand-off and read-back) had not begun. The
wall time to the top's sign-off was 5.0 hours. The sign-off run was ended
in its ``drc`` item, after ``routing`` had passed. Its ``ir`` step had
written its tool logs, which read 1.44% worst drop on VDD (10.1 mV) and
1.20% on VSS (8.4 mV) against the top's 2.25% share, with 755 mW in all;
the item's verdict was not written. The late column was traced
afterwards to coupling on the slice H-tree (``runs/top_t17.rst``).

The following picture shows T16g's merged GDS, M1 to M7
(``flow/ddp_top/gds_image.py``, as ``make top-gds-image`` runs it).

.. image:: images/top_route_t16g.png
   :width: 100%

7 The fifth clean run
=====================

The fifth run started at 09:56:04 UTC from a clean clone of ``6c07ef2``
with ``build/`` linked to an empty folder under ``/var/cache``, alone on
the machine but for single-thread OpenSTA reads of its own databases
(section 7.3). It is the first clean run with the spaced slice H-tree,
the buffers beside block pins over their slew limit, the size-only third
pass with its slew steps, and the removal of doubled-back placement
buffer chains (``runs/top_t17.rst``). The new layouts are T19 (the top
from its flow), T19e, T19f and T19g (after the three repair passes).
The slice scripts are those of the fourth run.

7.1 Slice
---------

The slice was rebuilt as S14 and S14e again: 24,724 violations after the
first routing pass as before, the repair's restart on the same scan flop
pin (DRT-1231), and the same sign-off figures.

.. code-block:: text

   figures: ... power_mw=88.934 period_ns=1 setup_slack_ns=0.011373 hold_slack_ns=0.011602 timed_endpoints=31595 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ddp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its own checks passed as in the fourth run (SLVT 0.32%, utilization
52.34%, floorplan, clock tree at 280.9 to 348.4 ps at SS).

7.2 Top to the route
--------------------

The detour removal took out 347 buffers of the placement's chains
(``FLW-0892``, 1,382 chains read), the leaf split cut six leaves, and the
global route's repair started at -18.5 ps on 114 endpoints and ended at
-14.6 ps (``u_slice_7/tx_ready``) with 283 hold buffers and no overflow,
as T18 had. The detailed route went from 16,419 violations to 2 after
the 17th iteration and kept those two until the 32nd, which cleared
them. This took about 25 minutes of the top's final stage (80 minutes
in all, beside the slice's sign-off).

7.3 Repair passes
-----------------

The following table gives each pass's view of sign-off's extraction of
the layout before it, and its own view after repair.

======  ==============  =============  ==============  =============  =========  =========
Pass    Setup before    Hold before    Setup after     Hold after     Cells      Nets
                                                                      changed    rerouted
======  ==============  =============  ==============  =============  =========  =========
T19e    -121.8 ps       -3.5 ps        +10.0 ps        +5.0 ps        1,037      9,131
T19f    -116.1 ps       -1.4 ps        +10.3 ps        +5.0 ps        404        4,253
T19g    -42.6 ps        +5.1 ps        +0.7 ps         +5.1 ps        41         32
======  ==============  =============  ==============  =============  =========  =========

In T19 the worst paths were the replication hop again (bit 486 at
-121.8 ps, bits 241 and 506 at -110.5 and -109.4 ps), where the global
route's repair had ended at -14.6 ps in its own view. The first pass
closed them (none among T19e's five worst paths). Read on T19, bit 486
is launched at 696.1 ps at the west register's clock pin and captured at
567.0 ps at the east one (604.8 ps with the common path's pessimism
taken back), so 91 ps of clock skew act against the hop, and the
inverter after the launching flop drives 39.8 fF through 99.4 ps of wire
(325.7 ps of slew) to a group of three ``BUFx6f`` stacked side by side.
The first pass's clock trim delayed 54 early leaves and its repair
resized cells on the hop; which of the two closed it was not read. It
left the second
pass a worse start than T17's (-116.1 ps against -75.5 ps) on the
crossbar. That endpoint, ``u_xbar/g_shard[6].u_arbiter/lk_data[43]``, was
read with OpenSTA on T19 and T19e with sign-off's extraction of each
(``report_checks`` at SS, with the flow's margins). The following table
gives its arrival times.

==============================================  ==========  ==========
Point on the path                               T19         T19e
==============================================  ==========  ==========
FIFO select flop output (QN)                    762.5 ps    798.2 ps
FIFO read mux inverter output                   986.0 ps    1006.2 ps
Last crossbar buffer output (``BUFx3``)         1400.7 ps   1434.5 ps
Arbiter ``AO222`` input                         1485.2 ps   1565.2 ps
Endpoint                                        1601.1 ps   1681.1 ps
Slack                                           -37.2 ps    -116.1 ps
==============================================  ==========  ==========

The pass cloned the select flop's fan-out buffer (a ``BUFx10`` with 63
loads) into a ``BUFx4`` and moved loads onto the flop's output (7.8 fF
against 2.6 fF, 38 ps more clock-to-output), and it put a ``BUFx2`` slew
buffer after the last crossbar buffer, in series with the same 84 ps of
wire into the arbiter (39 ps more). Both new nets carry placement
estimates in the pass's own view, which read the path at +10 ps. The
same estimate error made T17f and T16f start 60 to 75 ps below the pass
before them. Not fixed in this run.

The third pass, the size-only one, read -42.6 ps on T19f's extraction
and ended at +0.7 ps in its view with 39 threshold voltage swaps and two
drivers sized up for slew. T19f's extraction has 25 pins over the
320 ps slew limit, 23 of them inputs of the shard 2 arbiter at up to
386.5 ps. Their driver, ``wire42469`` (a ``BUFx16f`` added by one of the
first two passes), went to a ``BUFx24`` for 2 ps (384 to 382 ps in the
pass's estimate). The pass splits only two-pin nets, and this net has
more pins, so these slews stay. They were not in T19e's slew report, so
the second pass made them; how was not traced.

7.4 Top sign-off and checks
---------------------------

The top's whole sign-off run of T19g started at 15:18:24, 5.4 hours
into the run. When this record was written its first items had ended:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 199 s
   FAIL  electrical   7 of 13 items passed, 200 s
           fail slew/func/SS: 17 pins over; worst u_xbar/g_shard[2].u_arbiter/_0753_/B1 0.355 ns (at most 0.32), u_xbar/g_shard[2].u_arbiter/place25440/A 0.3548 ns (at most 0.32)
           fail slew/func/FF: 24 pins over; worst u_xbar/g_shard[2].u_arbiter/_0753_/B1 0.3918 ns (at most 0.32), u_xbar/g_shard[2].u_arbiter/place25440/A 0.3915 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 201 s

Setup and hold pass in both modes at every corner, for the first time
in a clean run; the replication hop, which failed in T17g, passes. Size, structure, placement,
design, equiv, bench, crossings, coverage, corners, gatesim, grid, rtl,
power and macros passed as well, and by 15:44 mutants, lvs, ir (tool
logs: 1.44% on VDD, 1.09% on VSS against the 2.25% share), exceptions,
clocks, constrained and sdc; routing and drc had not ended. Electrical fails on the arbiter net
of section 7.3 in both modes.

The project's own checks on T19g had given, by then:

===========================  ======================================================
Check                        Result
===========================  ======================================================
SLVT share                   13.82% of 43,314 cells (pass)
Channels, floorplan          pass
Clock tree, SS               spine registers 635.0 to 697.4 ps (skew 62.4 ps
                             against 50), miss; slices -31.3 to -17.5 ps from the
                             spine mean (pass)
===========================  ======================================================

The clock trim of the repair passes only delays early leaves (to about
635 ps), so the late end of the spine stays where the tree put it. The
latest register is ``u_xbar/g_shard[3].u_arbiter/lk_data[11]`` at
697.4 ps, close to the 696.1 ps of the replication launch register in
T19. The check stops at its first corner, so FF was not read. The scan
flush and the four-state run passed (``make scan-flush``,
``scripts/xcheck.sh``); flat timing, the second extraction's comparison
and the hand-off had not ended.

7.5 What the run left
---------------------

The run was stopped at 15:45, 5.8 hours in, with routing and drc still
running in the top's sign-off and flat timing in its second mode. The
check of the two extractions had passed (49,079 nets, TT and FF the same)
and the hand-off had not started, so the run has no verdict. Sign-off's
timing reports of T19g, read from its folder, give setup +0.8 ps (func,
SS, a source 5 FIFO's read select into a shard 6 arbiter) and hold
+4.8 ps (FF) in both modes.

Flat timing of T19g was run again on the kept build (``make flat-sta
TOP_OUT=build/signoff/top_eco3_rc``, scripts of ``6c07ef2``):

==========  ===========  =====================================  ==================
Mode        Setup (SS)   Hold (FF)                              Slew or cap. pins
==========  ===========  =====================================  ==================
func        +0.8 ps      -3.1 ps, 10 endpoints, TNS -12.3 ps    17 (SS), 24 (FF)
shift       +735.0 ps    -3.1 ps, 10 endpoints                  17 (SS), 24 (FF)
==========  ===========  =====================================  ==================

The hold misses run from slice 2's ``lq_data`` registers into the spine
FIFO of source 2 (``u_slice_2/lq_data[48]`` to
``u_xbar/g_source[2].u_fifo/payload[0][48]``, -3.1 ps), which the repair
passes had left at their 5 ps hold margin on the slice's views. The slew
pins are those of the arbiter net in sign-off's electrical item.
8 The sixth clean run
=====================

The sixth run started at 21:34:22 UTC from a clean clone of ``1eb6cf2``
with ``build/`` linked to an empty folder under ``/var/cache``, alone on
the machine but for the slice's release run (section 8.2). It is the
first clean run with the leaf rule of the top's clock tree, the repair
passes without weak buffers or gate clones, the multi-pin slew split, the
10% hold margin on the slices' arcs, the unrouted-net check, the adaptive
second pass and the base route's iteration limit (``runs/top_t20.rst``).
The new layouts are S14f (the slice's repair of S14 with the current
``eco.tcl``), T21 (the top from its flow) and T21e, T21f and T21g (after
the three repair passes).

8.1 Slice
---------

The slice's flow rebuilt S14's routed database exactly (``5_2_route.odb``
has the same MD5 as the fifth run's) in 60 minutes on 14 threads, against
109 minutes on eight in the second run. The repair, now without weak
buffers and with the multi-pin slew split, made 83 new or resized cells
and 20 threshold voltage swaps (49 hold buffers, eight scan flop outputs
and three long nets buffered) and routed 3,336 nets again. Its whole
sign-off run gave SIGNOFF PASS:

.. code-block:: text

   figures: bench_port_mbeat_s=992.3 bench_rate_end_ns=5709 bench_verdict_cycles=14 synth_cells=50000 die_area_um2=28814 core_area_um2=28082 cell_area_um2=8021.1 wire_length_um=4.4368e+05 power_mw=88.937 period_ns=1 setup_slack_ns=0.010404 hold_slack_ns=0.011214 timed_endpoints=31595 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ddp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its own checks passed: SLVT 0.31%, utilization 52.34%, floorplan, and
the clock tree at both corners (registers 280.8 to 348.5 ps at SS, skew
67.6 ps; 162.1 to 218.9 ps at FF). The memory map of S14f equals that of
S9h (``doc/memory_map_layout.rst`` unchanged).

8.2 Slice release run
---------------------

``signoff run signoff/ddp_slice.toml --release -j 3`` ran on S14f in the
clean clone beside the top's flow (at a lower scheduling priority), from
00:25 to 01:16 UTC, and gave SIGNOFF PASS with 28 items passed, the
record item against the figures that the run had just recorded among
them. The lock item was not applicable there, because the clone has no
lock folder beside it; ``signoff lock`` passes in the project.

.. code-block:: text

   SIGNOFF PASS ddp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

8.3 Top to the route
--------------------

The top was placed on the views of S14 before repair while the slice's
repair ran. The detour removal took out 347 buffers of doubled-back
chains (1,382 read), the leaf rule moved 14 leaf buffers to a nearer
parent (``FLW-0875``), and the register tree got 11 delay stages for a
registers' mean of 642.2 ps against slice pins at 300.5 ps. The tree's
hold repair inserted 4,812 buffers (T19: 3,797), since the slices' arcs
are now timed 10% early for hold. The global route's repair ended at
-4.7 ps (TNS -7.7 ps) in its own view with its 30 ps setup margin, with
no overflow. The detailed route reached 0 violations in its 14th
iteration (16,208 after the first), in 60 minutes beside the slice's
sign-off.

8.4 Repair passes
-----------------

The following table gives each pass's view of sign-off's extraction of
the layout before it, and its own view after repair.

======  ==============  =============  ==============  =============  =========  =========  ========
Pass    Setup before    Hold before    Setup after     Hold after     Cells      Nets       Minutes
                                                                      changed    rerouted
======  ==============  =============  ==============  =============  =========  =========  ========
T21e    -101.6 ps       -8.0 ps        +10.0 ps        +5.0 ps        1,021      9,466      88
T21f    -47.4 ps        -10.4 ps       +5.5 ps         +5.0 ps        2,093      8,528      44
T21g    -36.5 ps        -0.1 ps        +6.6 ps         -0.1 ps        40 swaps   92         43
======  ==============  =============  ==============  =============  =========  =========  ========

The first pass trimmed the clock as before (four slice columns, each
59.0 to 69.4 ps before the registers' mean at SS, got two delay stages,
and 50 early leaves one stage each), split one 53-pin arbiter net at its
far loads and sized its driver, and made 280 threshold voltage swaps.
Since T21e's extraction missed setup by more than 40 ps and hold by
10.4 ps, the second pass ran every repair rather than sizing only.
Each of the first two passes' detailed routes stopped once or twice on
a pin without access point (``DRT-1231``, on
``u_xbar/g_source[6].u_fifo/payload[0][56]`` in both passes and on
``u_xbar/g_source[7].u_fifo/payload[0][150]`` in the first), and
``flow/common/eco_run.sh`` restarted them with that cell's wires
rerouted. Each restart sweeps the whole die again, about 20 minutes,
so the first pass took 88 minutes and the second 44.

The third pass, which only sizes cells, made 40 threshold voltage swaps
and no other change. Its own view keeps the hold figure of T21f's
extraction (-0.1 ps with the repair's margins, which are 10% early on the
slices' arcs and the flow's hold uncertainty), since sizing repairs no
hold. The swaps left 92 signal nets without wires, which its detailed
route joined again (``runs/top_t20.rst``, section 6). The top's repair
passes ended 5.85 hours into the run, at 03:25 UTC.

8.5 Top sign-off and checks
---------------------------

The top's whole sign-off run of T21g started at 03:25:11. Its first
items gave two misses:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 216 s
           fail slew/func/SS: 1 pins over; worst u_xbar/place25911/A 0.3361 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_xbar/place25911/A 0.3361 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 217 s
           fail setup/func/SS: -0.01145 ns (at least 0), u_xbar/g_source[5].u_fifo/read_select[1]$_SDFF_PP0_/QN to u_xbar/g_shard[2].u_arbiter/lk_data[50]$_DFF_P_/D; 3 of 13802 endpoints miss, by 0.01391 ns in all

Hold passes in both modes (+5.3 ps at FF). The setup miss is the
crossbar path of T19f and T20 again: a source FIFO's read select drives
the read multiplexer of source 5, and its output crosses the band
through three ``BUFx16f`` repeaters to the shard 2 arbiter
(1.558 ns of arrival, 0.81 ns of it after the select register's
output). The launching
register hangs on a leaf that the first pass delayed by one stage
(``clkbuf_leaf_40_clk_trim43485``, 654.1 ps at the register's clock
pin), so the trim that balances the spine costs this path about 28 ps.
The third pass, sizing only, ended at +6.6 ps of setup in its own view
on T21f's extraction, and sign-off reads T21g at -11.5 ps. Which part of
the difference comes from the pass's estimates and which from the new
routing of its 92 nets was not read.

The project's own checks on T21g:

===========================  ======================================================
Check                        Result
===========================  ======================================================
SLVT share                   12.48% of cells (pass)
Channels, floorplan          pass (channels 8.8 to 11.0 µm)
Clock tree, SS               spine registers 627.9 to 659.8 ps (skew 31.9 ps),
                             slices -6.5 to +6.3 ps from the spine mean (pass)
Clock tree, FF               spine registers 426.5 to 456.9 ps (skew 30.4 ps),
                             slices +40.3 to +53.8 ps from the spine mean;
                             ``u_slice_1`` (+53.1 ps) and ``u_slice_5`` (+53.8 ps)
                             miss the 50 ps window
===========================  ======================================================

The spine's own skew passes at both corners, which the leaf rule set out
to do (T19g: 62.4 ps at SS). The slices now lie too late. The first
pass's trim gave each of the four slice columns two delay stages, from
-59.0 to -69.4 ps before the registers' mean at SS, which should have
left them near the 27 ps target. They came out at -7.4 to -20.1 ps on
T21e's extraction, so each stage gave about 24 ps rather than the 20 ps
that the trim assumes, and the check reads them later again on T21g
(-6.5 to +6.3 ps). The H-tree's wire delay falls less from SS to FF
than the register tree's buffers, so slices that sit on the spine mean
at SS lie about 47 ps after it at FF. The trim rounds to whole stages
and never takes one out again, so a column that ends too late after the
first pass stays late. Not fixed.

8.6 What the run left
---------------------

The run was still in the top's sign-off (routing, drc, LVS, IR and the
timing modes' clock items), in flat timing and in the hand-off when
this record was written, 6.0 hours after it started. Their verdicts are
not recorded here. The run cannot give SIGNOFF PASS at the top, because
slack and electrical fail, and the project's clock check misses at FF.

The following table gives the stage times up to then, from
``scripts/stage_table.py`` on its ``stages.csv``.

=================  ========  ========  =======  ======
Stage              Start     End       Minutes  Status
=================  ========  ========  =======  ======
slice-route        21:34:22  22:34:20     60.0       0
slice-views-base   22:34:20  22:35:59      1.6       0
top-grt            22:35:59  22:59:34     23.6       0
slice-eco          22:35:59  23:24:41     48.7       0
slice-views        23:24:41  23:26:45      2.1       0
same-slice-lef     23:26:45  23:26:45      0.0       0
slice-signoff      23:26:45  00:23:10     56.4       0
check-slice-final  00:23:10  00:25:06      1.9       0
memory-map         00:25:06  00:25:08      0.0       0
top-final          23:26:45  00:29:22     62.6       0
top-eco            00:29:22  01:57:26     88.1       0
top-eco2           01:57:26  02:41:54     44.5       0
top-eco3           02:41:54  03:25:11     43.3       0
top-rc             03:25:11  03:27:35      2.4       0
top-views          03:27:35  03:30:22      2.8       0
check-top-final    03:30:22  03:32:11      1.8       2
=================  ========  ========  =======  ======

The slice took 60 minutes to GDS on 14 threads. The top's first repair pass took 88 minutes because its
detailed route stopped twice on ``DRT-1231`` and swept the whole die each
time it started again, and the second pass ran in full, so the repair
passes took 2.9 hours and the top's sign-off started 5.85 hours into the
run. The top's sign-off run follows, whose drc item alone took 47
minutes on T20f, so the run needs more than 6.6 hours to the top's
verdict, longer than it can run before its results are recorded.

T21g's merged GDS, drawn with ``flow/ddp_top/gds_image.py`` (as ``make
top-gds-image TOP_LAYOUT=eco3`` does) in the run's build folder:

.. image:: images/top_route_t21g.png
   :width: 100%
