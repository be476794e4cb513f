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

=============================  ================  ===============================================
Fault                          Bench run         Failure before the fix
=============================  ================  ===============================================
SLICE_LEN written while a      ``slicing``       ``port 1: tx sop inside a frame, after 1248 of
frame leaves: the egress cut                     its bytes`` (L 0 to 40);
each beat at the value of its                    ``port 3: ... stopped after 32 tx bytes``
own cycle                                        (L 59 to 1,633, the port hangs);
                                                 ``port 2: ... stopped after 64 tx bytes``
                                                 (L 79 to 0); ``traffic did not drain``
``rx<k>_ready`` 1 at the edge  ``core_reset``,   ``core reset: rx_ready 11111111 at clk edge 7
at which the slice's logic is  ``resets``        after rst_n fell, expected 0 from edge 7``
reset (edge 7)
``ring_in_ready`` 1 at the     ``ring_reset``,   ``ring reset: ring_in_ready 1 at ring_clk edge 3
edge at which the ring side    ``resets``        after ring_rst_n fell, expected 0``
is reset (ring edge 3)
=============================  ================  ===============================================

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

5 What was not run
==================

No sign-off run of S15 or T22 was made, so neither the mended slice nor
the mended top has a sign-off figure, and the flat timing, clock, scan
and hand-off checks were not run on them. The trim change of ``0f95b81``
has run on no layout. The
channel figures of section 2 come from the top's floorplan with the
slice's budget views, made by the continuous-integration run, and from
T22's floorplan.
