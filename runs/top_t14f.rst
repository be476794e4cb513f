==========================================
T14f: Clock Slew and the Last Setup Path
==========================================

T14f is the top of the third clean ``make signoff`` run after its second
repair pass (``runs/signoff_run.rst``, section 5). Its sign-off failed two
items:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 396 s
           fail setup/func/SS: -0.009155 ns (at least 0), u_xbar/g_source[0].u_fifo/read_select[1]$_SDFF_PP0_/QN to u_xbar/g_shard[2].u_arbiter/lk_data[43]$_DFF_P_/D; 1 of 13802 endpoints miss, by 0.009155 ns in all
   FAIL  clocks       14 of 16 items passed, 1242 s
           fail slew/func/TT: 81.081 ps (at most 60), u_xbar/g_shard[7].u_arbiter/grant_q[2]$_SDFF_PP0_/CLK; 4 of 5118 pins over

Both were traced on T14f's database with sign-off's extraction, read into
OpenSTA with the TT libraries for the clock and the SS libraries for the
path.

1 Clock slew
============

The four register clock pins over 60 ps at TT hang on two leaves of the
register tree. Every leaf was measured for the distance from its buffer
to its farthest sink and for its worst sink slew at TT. The following
table gives the leaves with the worst slew.

===================  =========  ====  ==================  =================
Leaf                 Slew (ps)  Pins  Farthest sink (um)  Cause
===================  =========  ====  ==================  =================
clknet_leaf_200_clk  81.1       9     95.1                gap hidden
clknet_leaf_231_clk  60.3       4     84.2                buffer left behind
clknet_leaf_43_clk   43.5       16    55.1
clknet_leaf_31_clk   43.0       15    53.6
clknet_leaf_204_clk  38.3       13    53.8
===================  =========  ====  ==================  =================

``clock_leaf_split.tcl`` cuts a leaf whose sinks leave a gap of more than
50 um along the band. Leaf 200 has six sinks at x = 499 um and two at 563
and 603 um, a gap of 63 um, but the tree builder's dummy load
``clkload234`` sits on the leaf buffer at 521 um and was counted as a sink,
so the widest gap read 42 um and the leaf was not cut. Leaf 231 was cut at
the clock tree (three sinks at 620 to 624 um went to a new buffer), but
its own buffer stayed at 706 um, the centroid of all seven, 80 um from the
three sinks at 786 to 790 um that it kept.

The split now takes register sinks only, cuts again until no gap is over
the limit, and then moves any leaf buffer that stands more than half the
limit (25 um) from the centroid of its sinks to that centroid, its dummy
loads with it. Run on T14's clock tree database, which already held the
first split, it gave:

.. code-block:: text

   [INFO FLW-0873] clkbuf_leaf_22_clk moved 34.7 um to the centroid of its 7 sinks
   [INFO FLW-0873] clkbuf_leaf_173_clk moved 26.1 um to the centroid of its 9 sinks
   [INFO FLW-0871] clknet_leaf_200_clk: 2 of 8 sinks across a 63.0 um gap moved to clkbuf_leaf_200_clk_split
   [INFO FLW-0873] clkbuf_leaf_231_clk moved 82.0 um to the centroid of its 3 sinks
   [INFO FLW-0873] clkbuf_leaf_234_clk moved 43.1 um to the centroid of its 3 sinks
   [INFO FLW-0872] 1 clock leaves split, 4 leaf buffers moved

The four moved buffers are those of the leaves that the first split had
cut. The routed effect is seen only in the next layout.

2 Setup path
============

The failing path leaves a source FIFO's read select through a fanout-63
buffer and a mux, and crosses the band to the arbiter of shard 2 through a
chain of five wire buffers. The following table gives the chain as
sign-off timed it.

============  ===============  =========  ===========  ===============
Cell          Master           Load (fF)  Delay (ps)   Inserted by
============  ===============  =========  ===========  ===============
place25691    BUFx3_ASAP7_75t_L   11.0    100.0        global route
wire40333     BUFx2_ASAP7_75t_L   19.6    74.8         first repair
place25690    BUFx3_ASAP7_75t_L   5.5     93.8         global route
wire41848     BUFx2_ASAP7_75t_SL  23.8    54.4         second repair
place25689    BUFx12f_ASAP7_75t_SL 26.1   85.1         global route
============  ===============  =========  ===========  ===============

The second pass inserted ``wire41848`` in ``repair_design`` for slew and
then timed it, and every endpoint, on placement estimates of its two
nets. It ended at +10.3 ps (its view's worst endpoint was another
arbiter's); sign-off read this path at -9.2 ps. Each pass that adds cells
leaves such wires to the next.

A third pass (``eco3``, T14g on T14f) now follows the second. It runs ``eco.tcl`` with
``ECO_SIZE_ONLY=1``: setup repair by threshold-voltage swaps and upsizing
only (no buffers, cloning, removal or pin swaps), the driver sizing for
slew, no hold repair, on the second pass's extraction, so every net it
times keeps extracted wires. Run on T14f to global route (the detailed
route was left out, since it cannot run beside the clean run's), it gave:

.. code-block:: text

   worst slack max -9.15
   worst slack min 2.34
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
       final |       0 |      24 |        0 |      0 |     0 |    +0.0% |   10.551 |        0.0 |        0.0 |      0 | u_rep_west/data_out\[526\]$_DFF_P_/D
   eco: 14 drivers sized up for slew
   eco: 1 new or resized cells, 24 threshold voltage swaps
   eco: 50 nets to route again

Its view before repair read the same -9.155 ps as sign-off. The following
table compares the two passes.

======================  ==========  =========  ============  ============
Pass                    Setup (ps)  Hold (ps)  Cells added   Nets rerouted
======================  ==========  =========  ============  ============
T14f, second (eco2)     +10.3       +2.1       114           2,091
T14g, third, to GRT     +10.55      +2.34      0             50
======================  ==========  =========  ============  ============

The slew sizing could not improve 13 of its 14 drivers: twelve of the
spine's ``INVx13`` drivers in ``u_verdicts`` and one ``BUFx24``
(``place25927``, whose loads were not traced), each already the largest
of its kind, with nets at 336 to 553 ps against the 320 ps block pin
target. The inverters are the boundary slews of
``runs/slice_boundary.rst``, which the slice views' 150 ps input limit
lets the earlier passes buffer in the next layout.

Not checked here: the third pass's detailed route and sign-off, and the
routed clock slews after the new split. Both come from the fourth clean run
(``runs/signoff_run.rst``, section 6).
