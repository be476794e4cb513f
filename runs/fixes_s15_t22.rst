=====================================================
S15 and T22: three faults mended in a new layout
=====================================================

S15 (slice) and T22 (top) are the first layouts built from the RTL after
its two changes of ``6a13a25`` and ``6da400e``, with the west slice column
of ``fdcbf55``. They were built stage by stage in the development tree
with ``scripts/signoff_all.sh`` from ``d337edb``, so they are not a clean
run. The layouts of record, S9h and T13g, were built from the RTL of
``0d8706f`` and contain none of the three fixes.

1 Faults
========

The following table gives each fault, the bench check that shows it, and
the lines that check printed on the RTL before the fix (``d47c386``). All
twelve bench runs pass on ``6da400e`` and later.

===================================  ==========================  ================================================
Fault                                Bench runs                  Failure before the fix
===================================  ==========================  ================================================
SLICE_LEN written mid-frame          ``slicing``                 ``port 1: tx sop inside a frame, after 1248 of
                                                                 its bytes`` (L 0 to 40);
                                                                 ``port 3: ... stopped after 32 tx bytes``
                                                                 (L 59 to 1,633, the port hangs);
                                                                 ``port 2: ... stopped after 64 tx bytes``
                                                                 (L 79 to 0); ``traffic did not drain``
``rx<k>_ready`` 1 at edge 7          ``core_reset``, ``resets``  ``core reset: rx_ready 11111111 at clk edge 7
                                                                 after rst_n fell, expected 0 from edge 7``
``ring_in_ready`` 1 at ring edge 3   ``ring_reset``, ``resets``  ``ring reset: ring_in_ready 1 at ring_clk edge 3
                                                                 after ring_rst_n fell, expected 0``
===================================  ==========================  ================================================

The egress now loads the cut length when a frame's first beat is taken
from the buffer and holds it for the frame's other beats (``6a13a25``).
Each ready is its flag ANDed with the inverse of its domain's reset
register (``6da400e``). The commit messages give each failing case in
full.

2 West end strip
================

``geometry.tcl`` rounded each slice origin to the 0.192 µm grid, and
12 / 0.192 = 62.5 rounded up to 12.096 µm for ``u_slice_0`` and
``u_slice_4``. ``check_channels.sh`` measured the end strips from the
core boundary, 1.08 µm inside the die, and so passed it. Measured from
the die edge (``0a3c0d0``), the check fails on the floorplan of
``6da400e``, made with that commit's scripts on the slice's budget views:

.. code-block:: text

   MISS die west edge to u_slice_0           12.096 um
   ok   u_slice_0 to u_slice_1                9.846 um
   ok   u_slice_3 to die east edge           11.982 um
   MISS die west edge to u_slice_4           12.096 um
   check_channels: FAIL, 2 misses

The same floorplan passed the check as it stood before (``core west edge
to u_slice_0 11.016 um``). With the west column rounded down and the east
column up (``fdcbf55``), the continuous-integration run of ``6ac0132``
reads:

.. code-block:: text

   ok   die west edge to u_slice_0           11.904 um
   ok   u_slice_0 to u_slice_1               10.038 um
   ok   u_slice_3 to die east edge           11.982 um
   ok   die west edge to u_slice_4           11.904 um
   check_channels: PASS

T22's floorplan, on the views of S15's routed layout, gives the same
figures.

3 Slice route S15
=================

The slice flow took the RTL of ``6da400e`` from synthesis on 14
threads. Global route ended without overflow, setup +0.06 ps and hold
+15.0 ps in the flow's view after 284 hold buffers. The detailed route
then converged as far as its 33rd iteration and no further.
The following table gives the markers after each fifth iteration, from
the router's reports.

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Iteration   0      5      10     15     20     25     30     35     40
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Markers     26648  1428   417    139    83     62     40     34     34
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The report after the 30th iteration places all 40 of its markers within
x 35 to 46 µm, y 3.5 to 11 µm, at the rx pins, mostly M3 spacing and
shorts beside the power rails. The router's table after its 25th
iteration:

.. code-block:: text

   Viol/Layer          M3     M4     M5
   EOL                  1      0      0
   Metal Spacing       38      0      0
   Recheck              5      2      0
   Short                9      0      1
   eolKeepOut           3      0      3

That 11 × 7.5 µm area holds 362 ``BUFx2_ASAP7_75t_R`` (port buffers on
the rx pins and hold buffers), 82 scan flops and other cells, 85.8 µm² of
cell outline on 82.5 µm². The whole rx corner (x 20 to 60 µm, y 0 to
20 µm) holds 3,741 cells, 1,144 of them named ``hold*``, against 3,745
and 1,117 on S9, which routed, so the corner's count does not tell a
route that converges from one that does not. The 41st iteration, which
widens its search, had run 33 minutes at 50% on about five threads when
the route was stopped, 3 h 20 min after it started.

The slice route now stops after 20 iterations (``42b8d45``) and the
slice repair routes the nets of the markers left (``d337edb``), as the
top's flow does. The rx corner itself is not changed.

Run again from the same global route with that limit, the route gave the
same markers at every fifth iteration and ended after the 20th with 83
markers, all within x 31 to 46 µm, y 1.9 to 13.5 µm (46 metal spacing,
15 end-of-line keep-out, 11 shorts, 7 rechecks, 4 end-of-line spacing).
It took about 90 minutes on 14 threads, and the slice reached GDS at 15:40 UTC.

4 Slice repair and top placement
================================

The slice repair of S15 (S15e) and the top's flow to global route (T22)
started at 15:42 UTC, side by side, on the views of S15's routed layout.

The repair read sign-off's extraction of S15 at -70.1 ps of setup and
+6.5 ps of hold, in its own view with its margins (S14 before its repair
was not read so), and had not ended when this record was written.

T22's global placement stopped after 3,620 iterations:

.. code-block:: text

   3620 |   0.1711 |  1.450969e+06 |   +0.03% |  7.47e+31 |  (spine_middle)
   [INFO GPL-1012] Total routability artificial inflation: 1279.65 (+34.37%)
   [INFO GPL-1013] Total timing-driven delta area: 438.02 (+11.77%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

The overflow of the ``spine_middle`` region stayed at 0.17 while its
density penalty grew without bound, after the placer had inflated the
region's cells by 46% in all. T21, from the same scripts but the RTL of
``0d8706f``, the slice views of S14 and the west column at 12.096 µm,
placed without this error. Which of the three differences moves the
placer was not traced.

5 Top placement T23
===================

T22's placement log shows two faults of the top's global placement, and
T23 removes both (``8fc08b1``). Both runs took T22's floorplan and the
views of S15's routed layout before repair, on four threads.

The routability mode read 35.4 to 35.6% of the die's tiles overflowed in
each of its twelve iterations, while the total overflow it measured fell
from 1,452.8 to 648.0, so the count did not depend on where the spine
cells stood. Its inflation then held the middle region at 0.17 overflow
until the placer diverged.

Cells outside the spine regions can only stand in the channels and end
strips, since the regions cover the band. The buffers that the placer
kept from its timing-driven repair were such cells. In T23a, run with the
routability mode off, 1,404 of its 8,098 buffers stood in the 6 µm end
strips, and T22's failed placement had 1,142 there. The worst path at
T23a's global route ran from source FIFO 5 over column 1 to the shard 6
arbiter over column 2 through two of them:

.. code-block:: text

   u_xbar/place25588     x =   3.2 um   (west end strip)
   u_xbar/place25587     x = 796.7 um   (east end strip)
   -141.1   slack (VIOLATED)   u_xbar/g_shard[6].u_arbiter/lk_data[29]

T23b keeps none of those buffers (``GPL_KEEP_OVERFLOW = 0``), so the
timing-driven repair only weights the nets, and ``repair_design`` buffers
them after placement. The following table compares the two runs.

=============================  ===============  ===============
Figure                         T23a             T23b
=============================  ===============  ===============
Global placement iterations    1,117            397
Setup after the tree's repair  -217.2 ps        +46.1 ps
Setup after global route       -141.1 ps        +49.2 ps
Hold after global route        -11.6 ps         -42.0 ps
Overflow                       0                0
=============================  ===============  ===============

Setup and hold are the resizer's, with the flow's margins (30 ps of setup,
and 40 ps of hold uncertainty at the slice clock pins on top of 10 ps).
T23b's hold repair at global route ran 3,544 iterations with one buffer
each on ``u_slice_5/tx_ready`` and ended there (RSZ-0064): that port's
setup slack is also near its margin, as in earlier runs
(``signoff_run.rst``, section 6.2), whose repair passes closed it.
T23b's databases became the top's base layout, and its detailed route
started on six threads beside the slice runs below.

6 Slice repair S15e
===================

S15e took sign-off's extraction of S15 and repaired it in its own view to
+10.2 ps of setup and +12.1 ps of hold (95 new or resized cells, 57 hold
buffers). Its route then took the wires of every net within 1 µm of a
changed cell, 4,228 nets, and the router found:

=====================  ======  =====  =====  =====  =====
Iteration              0       1      2      3      4
=====================  ======  =====  =====  =====  =====
Markers (S15e)         21,007  7,812  6,868  6,111  6,015
=====================  ======  =====  =====  =====  =====

It was stopped after 55 minutes on ten threads at 25 GB. Run again with
only the changed cells' nets (238, ``ECO_NEIGHBOUR_REACH = 0``), the route
stopped at once on DRT-1231 at
``u_egress/u_fcs_gen/g_stage[0].data_q[254]$_DFF_P_/SE``, and its restart
with that cell's neighbours gave 3,775, 931, 821, 810, 728 and 679
markers after iterations 0 to 5. It was stopped as well, since the rx
corner was the cause (section 7), not the repair.

7 Slice S16 with delay cells for hold
=====================================

In S15's rx corner the hold repair had built each rx data bit's delay
from four ``BUFx2`` cells, two on each side of its input buffer, and the
same on each ``scan_in`` bit:

.. code-block:: text

   D  <- hold8214 <- input583 <- hold12346 <- hold8213 <- hold12345 <- port rx_data[48]
   SI <- hold8157 <- input656 <- hold12198 <- hold8156 <- hold12197 <- port scan_in[1]

The area x 31 to 46 µm, y 2 to 13.5 µm held 587 such cells. The
platform bars every ``*xp*`` cell, the HB delay cells among them.
``hold_cells.tcl`` frees them for the tree's, the global route's and the
post-route repair (``121fb79``), so that synthesis and placement stay as
they were. S16 is S15 rebuilt from its placement with that change, on
eight threads. The following table compares the two at the same stages.

=======================================  ===============  ===============
Figure                                   S15              S16
=======================================  ===============  ===============
Hold cells after the tree's repair       4,828 BUFx2      2,851 HB4xp67
Cell area, x 31-46 / y 2-13.5 µm         81.6%            65.2%
Nets in that area                        1,812            1,238
Hold cells added at global route         284              200
Global route: setup, hold, overflow      +0.06, +15.0, 0  +0.04, +15.0, 0
Markers after iterations 0 to 4          26,648 ... 1428  23,071, 5,383,
                                         (iteration 5)    4,775, 171, 18
Detailed route                           83 markers       0 markers after
                                         after 20 iter.   8 iterations
=======================================  ===============  ===============

The route ended without a marker after 46 minutes (24 GB). S16 replaced S15 as
the slice's base layout. Sign-off's extraction of it read -41.8 ps of
setup and +9.0 ps of hold in the repair's view.

8 Slice repair S16e
===================

S16e took sign-off's extraction of S16 (-41.8 ps of setup, +9.0 ps of
hold in its view) and repaired it to +10.1 ps and +12.0 ps, with 65 new
or resized cells and 29 threshold-voltage swaps, HB delay cells included
(``hold_cells.tcl`` as its pre-repair hook). Its patched route of the 132
nets of those cells stopped on DRT-1231 at pins that it had not touched:

.. code-block:: text

   route              stop               pin
   first              iteration 0        u_egress/u_fcs_gen/g_stage[1].data_q[20]$_DFF_P_/SE
   restart 1          iteration 2 (244)  u_hdr_mask/g_profile[4].g_word[0].word_q[13]$_DFF_P_/SE
   restart 2          iteration 2 (247)  u_hdr_mask/g_profile[0].g_word[1].word_q[5]$_DFF_P_/SI

The third restart was stopped. The repair now destroys the wires of every
signal net after its incremental global route (``ECO_ROUTE_ALL = 1`` in
the slice's settings, ``9883bbc``), and the detailed route runs from the
guides. Run so, the same repair routed without a marker:

==========  ======  =====  =====  ===  ==  =  =  =
Iteration   0       1      2      3    4   5  6  7
==========  ======  =====  =====  ===  ==  =  =  =
Markers     23,121  5,398  4,800  213  12  1  1  0
==========  ======  =====  =====  ===  ==  =  =  =

It took 28 minutes on 14 threads, with a peak of 28 GB. S16e's abstract
equals S16's and S15's, so T23, placed and globally routed on S15's
views, stands on the same slice outline and pins.

9 Second slice pass S16e2 and the top T24
=========================================

S16e's whole sign-off run (``make slice-signoff`` with ``--record``)
passed 26 items and failed two:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_frame_buf/g_lane[3].u_sram/place6300/A 0.3211 ns (at most 0.32)
   fail setup/func/SS: -0.017759 ns (at least 0), u_rx_if/beat_data[57]$_DFF_P_/QN to
        u_fcs_check/term_q[4]$_DFFE_PP_/D; 5 of 15383 endpoints miss, by 0.02262 ns in all

The first pass had ended at +10.1 ps in its own view, before its route
replaced every wire. The slew pin's driver was an ``HB1xp67`` that the
first pass's ``repair_design`` had taken as a load buffer, since
``hold_cells.tcl`` frees the delay cells for the whole pass. The second
pass (``make slice-eco2``, ``6ae67cd``) repairs S16e on that extraction
with threshold-voltage swaps and driver sizing only, and keeps the other
wires (``ECO_ROUTE_ALL=0``). It swapped 21 cells and sized the
``HB1xp67`` to a ``BUFx2``, which read +11.2 ps of setup and +10.8 ps of
hold in its view. The patched route of 45 nets ran to no marker (367,
141, 136, 3, 0) in 23 minutes on six threads. Sign-off of S16e2 is in
section 10.

The top was rebuilt from synthesis on S16's views with the scripts of
``8fc08b1`` (T24), since the flow counts the slice's Liberty view among
the inputs of synthesis and S16's views were newer. Its placement ended at
iteration 397. The tree's repair read +32.0 ps of setup, and global
route +21.8 ps of setup and -21.6 ps of hold at ``u_slice_5/tx_ready``
(in the flow's view, with 2,691 hold buffers), without overflow.

10 Sign-off of S16e2 and what was not run
=========================================

S16e2's whole sign-off run (``make slice-signoff`` with ``--record``,
scripts of ``6ae67cd``) ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ddp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives its main figures beside S16e's, from the two
runs' reports and ``make check-slice-final``.

=================================  ==================  ==================
Figure                             S16e                S16e2
=================================  ==================  ==================
Setup, func, SS                    -17.8 ps            +9.5 ps
Hold, func, FF                     not read            +11.0 ps
Pins over the slew limit (SS)      1 (321.1 ps)        0
Static IR drop                     not read            0.42%
SLVT share                         0.44%               0.48%
Utilization                        51.75%              51.75%
Clock insertion at SS              270.9 to 325.3 ps   271.1 to 325.4 ps
Mutants killed                     26 of 30            26 of 30
Verdict                            FAIL                PASS
=================================  ==================  ==================

The slice half of ``make scan-flush`` on S16e2's netlist reads
``scan flush: 16 of 16 chains pass after 1160 shift cycles``.

Both runs have four surviving mutants. Three survived on the RTL of
``0d8706f`` as well (2, 7 and 20). Mutant 13 inverts bit 3 of the frame
count in ``rx_ready``'s limit (``rtl/ddp_rx_if.sv``, line 160), so that
``rx_ready`` falls at 22 frames held instead of 30 and the count stops
at 23. The interface says when ``rx_ready`` may be 1, not when it must
be, so no bench check was written for it. The layout picture
``images/slice_route_s16e2.png`` was made from S16e2's GDS with
``flow/ddp_top/gds_image.py``.

T24's detailed route, on eight threads beside the slice's sign-off run,
ended without a marker after ten iterations (19,918, 4,824, 3,574, 422,
63, 35, 27, 26, 26, 1, 0) in 59 minutes with a peak of 26 GB, and its
GDS was merged with S16e2's. On the routed top the channel check reads
11.904 µm at the west end and 11.982 µm at the east end (PASS), and the
SLVT check 9.65% of 48,086 cells. ``images/top_small_t24.png`` is its
merged GDS, drawn with ``flow/ddp_top/gds_image.py``.

Sign-off's parasitics, slack and electrical items on T24, before any
repair pass (``signoff run ... -D layout=base --only
parasitics,slack,electrical``), read:

.. code-block:: text

   fail setup/func/SS: -0.04887 ns (at least 0), u_rep_west/data_out[499]$_DFF_P_/QN to
        u_rep_east/data_out[499]$_DFF_P_/D; 58 of 13802 endpoints miss, by 1.055 ns in all
   fail hold/func/FF: -0.012304 ns (at least 0), u_ring/u_agent/rdata_q[287]$_DFF_P_/QN to
        u_ring/u_agent/ack_q[6]$_SDFF_PP0_/SI; 1 of 13799 endpoints miss, by 0.0123 ns in all
   fail slew/func/SS: 19 pins over; worst u_xbar/g_source[0].u_fifo/_1093_/A2 0.342 ns (at most 0.32)

The sixth clean run's base top, T21, read -101.6 ps of setup and -8.0 ps
of hold at the same point. The top's three repair passes, which close
such misses on the earlier runs' layouts, were not run on T24.

The channel figures of section 2 come from the top's floorplan with the
slice's budget views, made by the continuous-integration runs, and from
T22's and T24's floorplans. The top's repair passes and sign-off are in
section 11.

11 Top repair passes T24e to T24h
=================================

The top's three repair passes ran on T24 with the scripts of ``6ae67cd``,
which are the same up to ``b0b504f`` (``make top-eco``, ``top-eco2``,
``top-eco3``, 10 to 14 threads), each against sign-off's extraction of
the layout before it and the slice views of S16e2. The first pass's clock
trim, the change of ``0f95b81``, put two delay stages on each slice
clock column, whose slices read -63.3 to -80.3 ps from the spine
registers' mean at SS before it.

=========================  ================  ================  ================
Pass                       T24e (first)      T24f (second)     T24g (third)
=========================  ================  ================  ================
Own view before repair     -48.9 / -13.7 ps  -9.4 / -10.4 ps   +8.0 / -16.3 ps
Own view after repair      +10.5 / -4.1 ps   +6.8 / -14.4 ps   +10.9 / -16.3 ps
Hold buffers               242               689               0
New or resized cells       331               736               1
Nets routed again          6,436             7,766             2
Router markers by          6,485, 843, 647,  5,187, 521, 370,  58, 58, 58, 0
iteration                  31, 14, 11, 9,    31, 7, 7, 0
                           9, 1, 1, 1, 0
Detailed route             29 min, 17.2 GB   30 min, 24.6 GB   25 min, 25.5 GB
Sign-off setup, SS         +6.8 ps           +11.6 ps          +11.9 ps
Sign-off hold, FF          +3.2 ps           +2.5 ps           +2.5 ps
Pins over the slew limit   0                 0                 0
=========================  ================  ================  ================

The own-view figures are setup and hold with the flow's margins at the
slice clock pins (40 ps of hold uncertainty), which the hold repair of
each pass left unmet at ``u_slice_k/tx_ready`` (RSZ-0064). The second
pass found hold below zero in its view, so it ran every repair rather
than sizing only. The first pass's route stopped once on DRT-1231 at
``u_xbar/g_source[6].u_fifo/payload[0][171]$_DFFE_PN_/SE`` and restarted
with that flop's wires (``eco_run.sh``). The sign-off figures come from
``signoff run ... --only parasitics,slack,electrical`` on T24e and T24f.
Flat timing of T24e (``make flat-sta``) passed in both modes at both
corners, with setup +10.7 ps and hold +1.2 ps at FF on
``tx5_ready`` into slice 5's egress.

A whole sign-off run of T24e failed lvs:

.. code-block:: text

   fail gds/cells: 1 cells differ between the GDS and the database: ddp_slice is not drawn as in its library

``signoff/ddp_top.toml`` still named S16e's GDS as the slice's, while the
top's GDS merges S16e2's. It names S16e2's since ``b0b504f``, and ``make
top-signoff`` passes the slice layout to it.

T24g, the third pass, swapped one cell's threshold voltage, and the
open-net check sent its two nets to the detailed router. T24g's whole
sign-off run (``make top-signoff``, ``-j 10 --record``, 54 minutes, drc
53 of them) ends:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 177 s
   PASS  lvs          7 of 7 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1097 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 3213 s
   SIGNOFF PASS ddp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +11.9 ps at SS, hold +2.5 ps at FF (a replication scan hop,
``u_rep_east/data_out[245]`` to ``[257]``), static drop 1.42% (VDD) and
0.99% (VSS) at 748.6 mW, and 29 of 30 mutants and 18 of 20 control
mutants caught.
Its own checks pass: SLVT 9.76% of 49,139 cells, the channels 11.904 µm
(west) and 11.982 µm (east) from the die edge and 10.038 µm between
slices, the floorplan check, and the clock check with the spine
registers within 41.9 ps at SS and 39.4 ps at FF and every slice 17.1 to
35.7 ps before their mean at SS and 7.3 to 22.2 ps after it at FF. Its
136 scan chains flush in 1,632 shift cycles with eight S16e2 slices.

Flat timing of T24g misses hold at FF in the func mode on one endpoint:

.. code-block:: text

   hold    WNS      -4.4 ps  TNS         -4.4 ps       1 violating endpoints
         -4.4  tx7_ready -> u_slice_7/u_egress/bad_frame$_SDFF_PP0_
          1.9  tx0_ready -> u_slice_0/u_egress/bad_frame$_SDFF_PP0_
          2.3  tx3_ready -> u_slice_3/u_egress/bad_frame$_SDFF_PP0_

Setup passes (+11.9 ps at SS), as do the shift mode and every slew and
capacitance limit. The top's timing on the slice's views reads +13.7 ps
on the same path. In the view, the hold constraint of ``tx_ready`` is
86.5 ps after the slice's clk pin; in flat timing the register's clock
comes 162.6 ps after the pin and the data 60.7 ps after it, which with
the register's 2.7 ps of hold makes 104.6 ps. The view is written without
the slice's derates, whose 5% on those two paths comes to about 11 ps;
the rest was not traced. The views' SDC also set a BUFx4 driving cell on
every input, part of whose delay ``write_timing_model`` counted into the
pins' arcs. Without it (``set_input_transition`` of 5 ps at FF and TT),
S16e2's fast view gives hold constraints 0.9 to 8.6 ps longer (2.0 ps on
average, 0.9 ps at ``tx_ready``), and the top's views are written the
same way.

T24h repeats the third pass on T24f with those views and one BUFx2 on
its own branch ahead of ``u_slice_7/tx_ready``, ``u_slice_0/tx_ready`` and
``u_slice_3/tx_ready`` (``flow/ddp_top/pin_hold.tcl``), which had 28 to
48 ps of setup at SS. The pass also swapped four cells' threshold
voltage, and its own view read +6.0 ps of setup (with the flow's 15 ps
margin at the slice pins) at ``u_slice_0/tx_ready``. Its route of six
nets ended without a marker after four iterations (61, 58, 58, 0) in 34
minutes. T24h's whole sign-off run (``make top-signoff``, ``-j 11
--record``) ends:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 173 s
   PASS  lvs          7 of 7 items passed, 851 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 2855 s
   SIGNOFF PASS ddp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal T24g's to the tenth of a picosecond: setup +11.9 ps at
SS on a crossbar path (``u_xbar/g_source[3].u_fifo/read_select[2]`` to
``u_xbar/g_shard[0].u_arbiter/lk_data[27]``), hold +2.5 ps at FF on the
replication scan hop, 1.42% and 0.99% of static drop, 29 of 30 and 18 of
20 mutants caught.

Flat timing of T24h passes in both modes at both corners:

.. code-block:: text

   func, SS   setup WNS  11.9 ps   hold WNS 36.7 ps   0 pins over slew or capacitance limits
   func, FF   setup WNS 222.9 ps   hold WNS  1.6 ps   scan_in[55] -> u_slice_3/u_egress/p2_tag[1]
   shift, SS  setup WNS 680.9 ps   hold WNS 36.7 ps
   shift, FF  setup WNS 786.4 ps   hold WNS  1.6 ps

The worst of the three buffered pins, ``tx7_ready``, is no longer among
the worst hold paths that the summary lists. The paths between spine and slice registers
keep +80.6 ps of setup at SS and +14.8 ps of hold at FF. The own checks
read as on T24g, with SLVT 9.77% of 49,142 cells and the slices -33.7 to
-16.7 ps (SS) and +10.7 to +22.7 ps (FF) from the spine mean, and the
136 scan chains flush in 1,632 shift cycles. ``images/top_small_t24h.png``
is T24h's merged GDS, drawn with ``flow/ddp_top/gds_image.py``.

``make top-views`` on T24h and ``make handoff handoff-check`` on both
layouts pass: each of the 12 hand-off SDC files equals its source
constraints, and each of the 12 read-backs (two levels, two modes, three
corners) gives sign-off's slacks within 1 ps.

T24h and S16e2 are the layouts of record. They were built stage by stage,
not by a clean ``make signoff``, which was not run with these scripts.
