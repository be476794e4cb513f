=========================================
T17: Slice Clock Coupling and Pin Slews
=========================================

T16g, the top of the fourth clean ``make signoff`` run
(``runs/signoff_run.rst``, section 6), missed the project's own clock
check at FF (slices 2 and 6 at +62.5 and +62.0 ps from the spine
registers' mean, limit 50 ps) and flat hold at FF (-3.8 ps at
``tx6_ready`` and ``tx2_ready``), and sign-off found three slice input
pins over the views' 150 ps slew limit. This record traces both and gives
T17, a layout of the top with the fixes on the fourth run's slice.

1 Late slice clock column
=========================

The slice H-tree (``flow/ddp_top/slice_clock_tree.tcl``) feeds the eight
slice ``clk`` pins in four columns. T16g's database was read into OpenROAD
with sign-off's FF extraction and the FF libraries. The clock paths to the
slice pins of columns 0, 2 and 3 are shown below (column 0 with the two
trim buffers that the repair passes added).

.. code-block:: text

   Cap   Slew  Delay   Time   Description
   57.9   24.4   21.7   82.9 v slice_clock_trunk_3/Y (INVx13_ASAP7_75t_SL)
   29.8   46.0   57.0  139.9 ^ slice_clock_west_1/Y (INVx13_ASAP7_75t_SL)
   51.9   45.1   41.1  181.0 v slice_clock_west_2/Y (INVx13_ASAP7_75t_SL)
    1.6   34.4   44.9  225.9 ^ slice_clock_column_0_1/Y (INVx13_ASAP7_75t_SL)
         71.6   22.7  282.2 ^ u_slice_0/clk (ddp_slice)

   31.9   48.8   61.4  144.3 ^ slice_clock_east_1/Y (INVx13_ASAP7_75t_SL)
   63.2   56.0   57.0  201.3 v slice_clock_east_2/Y (INVx13_ASAP7_75t_SL)
   46.2   68.5   81.6  282.9 ^ slice_clock_column_2_1/Y (INVx13_ASAP7_75t_SL)
        106.3   27.5  310.4 ^ u_slice_2/clk (ddp_slice)

   39.7   54.7   53.3  254.6 ^ slice_clock_column_3_1/Y (INVx13_ASAP7_75t_SL)
         71.9   16.4  271.0 ^ u_slice_3/clk (ddp_slice)

The four column nets have the same routed length (80.9 to 81.1 um, all on
M3 but column 3's on M5), yet column 2's carries nearly twice the
capacitance. The extraction's coupling capacitors, summed for each net of
the tree, show why.

===========================  ===========  ==============
Net                          Total (fF)   Coupling (fF)
===========================  ===========  ==============
slice_clock_trunk_3_net      39.84        26.92
slice_clock_west_1_net       20.75        11.87
slice_clock_west_2_net       33.82        22.13
slice_clock_east_1_net       22.83        18.09
slice_clock_east_2_net       45.12        34.37
slice_clock_column_0_1_net   7.78         0.24
slice_clock_column_1_1_net   9.51         1.52
slice_clock_column_2_1_net   14.45        8.84
slice_clock_column_3_1_net   7.92         0.68
===========================  ===========  ==============

Column 2's run crosses the band east of the crossbar, where it lies beside
the ring agent's and the configuration bus's wires (2.3 fF to
``u_ring/u_agent/net37113``, 1.8 fF to ``cfg_rdata[75]``). The branches
along the band's middle couple to the crossbar and replication wires,
more on the east side. The tree's wires had the default rule, so signal
wires could run on the next track. The repair passes' trim
(``slice_clock_trim.tcl``) can only delay a column, so it delayed columns
0 and 1 towards column 3 and left column 2 late.

Fix: the tree's nets now carry a non-default rule at double spacing. A
first try at double width as well was stopped at global route: the
balancing at the clock tree estimates default wires, and with half the
resistance the global route read the slice pins so early that 3,500
endpoints missed hold and ``u_slice_2/tx_ready`` missed setup by 59.3 ps
against the 30 ps margin. With double spacing only, the global route's
repair ended as follows.

================  ==================  ====================  ==============
Layout            Setup after repair  Endpoints (setup /    Hold buffers
                  (margin 30 ps)      hold) before repair
================  ==================  ====================  ==============
T16 (no rule)     -19.6 ps            156 / 566             380
T17 (spacing)     -11.0 ps            135 / 317             236
================  ==================  ====================  ==============

2 Slice pin slews
=================

The three slice pins over 150 ps (``u_slice_7/cfg_wdata[1]`` 163.6 ps,
``vr_data[38]`` 156.3 ps, ``cfg_wdata[17]`` 151.9 ps) are ends of long
wires whose drivers are already the largest buffers (BUFx24 and BUFx16f),
so the repair's sizing could not reach them. Every repair pass now puts a
BUFx4 beside a block input pin that is over its own limit, so the long
wire ends on a cell input with the Liberty limit. The size-only pass does
this too, and routes only the nets it touches. Run on T16g with its
sign-off extraction up to the global route:

.. code-block:: text

   eco: buffer before u_slice_7/cfg_wdata[1], 163.6 ps
   eco: buffer before u_slice_7/vr_data[38], 156.3 ps
   eco: buffer before u_slice_7/cfg_wdata[17], 151.9 ps
   eco: 3 block pins buffered
   worst slack max 10.08
   eco: 3 new or resized cells, 4 threshold voltage swaps
   eco: 32 nets to route again

A size-only pass that changed no cell's footprint now skips the detailed
route, which took about 20 minutes at the top for no net, and the repair
passes' final reports leave out the flow's IR analysis.

3 T17
=====

T17 is the top rebuilt from its clock tree with both fixes (commits
``e6d5a28`` and ``15c3bad``), in the fourth clean run's build folder on
that run's slice S14e and its views. Each step ran alone on 14 threads
(``make top-grt``, ``top-final``, ``top-eco``, ``top-eco2`` and
``top-eco3``), so its layout is not the one that ``make signoff`` would
make (which routes on 12 threads beside the slice's sign-off). Synthesis,
floorplan and placement are T16's. The detailed route went from 16,857
violations to none in 55 minutes.

The project's clock check on the routed top before repair, with sign-off's
extraction, puts the eight slice clk pins within 15.1 ps of each other at
both corners (T16g after three passes: 40 ps at FF).

======  ======================  ======================  =====================
Corner  Slice clk pins          Slices from the spine   Spine registers
                                mean (with the view's   (skew)
                                insertion)
======  ======================  ======================  =====================
SS      275.7 to 290.8 ps       -70.4 to -55.2 ps       608.1 to 675.7 ps
                                                        (67.7 ps)
FF      230.3 to 245.2 ps       -11.5 to +3.3 ps        413.0 to 470.3 ps
                                                        (57.3 ps)
======  ======================  ======================  =====================

Column 2 still arrives last, by 9 to 15 ps. The repair passes trim the
columns towards the spine registers on their extraction.

The three repair passes then gave the following figures, each pass's
first pair on sign-off's extraction of the layout before it and the
second its own view after repair (with the flow's margins), as in T16.

======  ==============  =============  ==============  ============  =========  =========
Pass    Setup before    Hold before    Setup after     Hold after    Cells      Nets
                                                                     changed    rerouted
======  ==============  =============  ==============  ============  =========  =========
T17e    -132.1 ps       -11.2 ps       +10.1 ps        +5.0 ps       849        9,515
T17f    -75.5 ps        -4.1 ps        -9.7 ps         +5.1 ps       507        4,528
T17g    -46.9 ps        +2.2 ps        -16.9 ps        +2.2 ps       1          30
======  ==============  =============  ==============  ============  =========  =========

The trim delayed each column by two stages in the first pass (columns at
-74.6 to -59.9 ps from the registers' mean at SS) and none in the second
(-31.2 to -24.8 ps, against the target of -27 ps). The first pass added
174 slew buffers and 472 hold buffers, the second 38 and 410; no block
pin was over its limit in either. The third pass swapped 16 cells to a
lower threshold voltage. Hold now closes in the passes (T16: -12.0 to
-13.1 ps at ``u_slice_6/tx_ready`` after every pass), but setup does not:
the second pass stopped at -9.7 ps on the replication bus
(``u_rep_west/data_out[427]`` to ``u_rep_east/data_out[427]``), which the
size-only pass could bring only to -16.9 ps on the second pass's
extraction.

4 T17g sign-off and own checks
==============================

The own checks on T17g with a second extraction
(``build/signoff/top_eco3_rc``) gave:

===========================  ======================================================
Check                        Result
===========================  ======================================================
SLVT share                   14.74% of cells (pass)
Channels, floorplan          pass (215 tie cells, one load each)
Clock tree, SS               spine 628.8 to 672.7 ps (skew 43.9 ps); slices -22.9
                             to -14.2 ps from the spine mean; pass
Clock tree, FF               spine 427.1 to 467.4 ps (skew 40.3 ps); slices +26.4
                             to +34.9 ps from the spine mean; pass
===========================  ======================================================

The clock check, which T16g missed at FF by 12.5 ps, now passes with the
slices within 8.7 ps of each other at both corners.

The whole sign-off run of T17g (``make top-signoff``, ten jobs, 71
minutes) passed 26 items, drc (58 minutes), LVS and IR among them (VDD
1.44%, VSS 1.21% against the top's 2.25%, 754.1 mW at TT), and failed
three. ``record`` compares with the recorded layout T13g (cell area and
setup), as expected of another layout. The two others are:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 428 s
           fail slew/func/SS: 6 pins over; worst place29243/A 0.3677 ns (at most 0.32), place31393/A 0.3287 ns (at most 0.32)
           fail slew/func/FF: 6 pins over; worst clone43090/A 0.3298 ns (at most 0.32), clone43091/A 0.3293 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 428 s
           fail setup/func/SS: -0.01774 ns (at least 0), u_rep_west/data_out[427]$_DFF_P_/QN to u_rep_east/data_out[427]$_DFF_P_/D; 2 of 13802 endpoints miss, by 0.02018 ns in all

No slice pin is over its limit any more. The slews are at cell inputs that
the second pass's repair left over the Liberty limit on its estimates,
and the size-only pass skipped its driver sizing. It now sizes those
drivers too.

Flat timing of T17g (both netlists with their extractions) agrees:
setup -17.7 ps at SS on the same path (TNS -20.2 ps, two endpoints), hold
+19.2 ps at SS and +2.2 ps at FF in both modes (T16g: -3.8 ps at FF),
setup +211.4 ps at FF, and the same six pins over their slew limit.

5 The replication hop
=====================

The failing path leaves the west stage at 647.2 ps and is captured at the
east stage at 567.0 ps (SS, both with their derates), so the 912 ps of
data path decides. The path was followed from cell to cell in each of
the placement's databases:

.. code-block:: text

   u_rep_west/_0676_  INVx4   (36.2, 207.2)
   place31251         BUFx6f  (4.9, 209.3)
   place31250         BUFx6f  (4.7, 209.1)
   place31249         BUFx5   (204.1, 209.4)
   wire35562 .. wire35559     (237.9 .. 616.6, 210)
   place31248         BUFx3   (751.1, 210.3)
   place31247         BUFx3   (599.7, 211.4)
   place31246         BUFx2   (598.0, 212.5)
   wire33657, wire33656       (632.1, 699.7)
   u_rep_east/data_out[427]   (775.2, 200.6)

The ``place*`` buffers come from the global placement's timing-driven
repair, which keeps them and then spreads them: the chain runs 31 um west
first and doubles back 151 um near its end, 1,120 um of wire for a
direct 753 um, and the repair after placement (the ``wire*`` buffers)
only buffered the long pieces between them. The routed net then ran on
M4, with 130 um on M2 (``net35558``). T16 had the same chain and the
same placement, and met this path by a few picoseconds. Of the
placement's 883 chains of two buffers or more, 62 doubled back by more
than 25% and 50 um, mostly on the replication bus and the verdict lanes
into the slices.

``flow/ddp_top/chain_detours.tcl``, run before the repair after placement,
now removes the buffers of every chain (one buffer or more) whose pin to
pin length is over 1.25 times its driver-to-sink distance and longer by
more than 50 um, so that the repair buffers each such net along its own
route. It checks that ``remove_buffers`` took exactly those cells: a
first version passed the list as one argument, which the command did not
match, and it stripped 13,950 buffers of the whole design. Run once more
in that form on T17's global placement (without the scan stitching that
precedes it in the flow, hence 353 buffers), the check stops the step:

.. code-block:: text

   [ERROR FLW-0894] remove_buffers took 13934 cells, not the 353 of the chains

On T17's placement it removed 347 buffers, and the repair after
placement then inserted 4,716 buffers (T17: 4,649) and ended at 54,811
instances (T17: 55,091). Bit 427 then runs
from the west stage through five ``BUFx16f`` at 73, 214, 351, 491 and
627 um to the east stage, and one chain of 963 still doubles back. Taken
to global route alone (``FLOW_VARIANT=untangle``, four threads):

================  ============  ============  ==============  ====================  =============
Layout            Clock tree:   Clock tree:   Global route:   Global route:         Global route:
                  setup after   TNS after     endpoints       setup after repair    hold buffers
                  repair        repair        (setup / hold)  (margin 30 ps)
================  ============  ============  ==============  ====================  =============
T17               -8.8 ps       -20.6 ps      135 / 317       -11.0 ps              236
untangled         -5.4 ps       -11.2 ps      114 / 320       -14.6 ps              283
================  ============  ============  ==============  ====================  =============

The global route's worst endpoint in both is a ``tx_ready`` input into a
slice, whose setup closes after routing in T16 and T17. The untangled
layout was not routed.

The clock tree of the untangled placement stopped in
``clock_leaf_split.tcl``: a leaf that needed a second cut got the first
cut's buffer and net names again, and the database refused them. A second
cut now takes a numbered name, and leaves not driven by a buffer are left
alone.

6 Slews after the second pass
=============================

The six pins over 320 ps in T17g are the inputs of two placement buffers
and of cells on their nets, left by the second pass's repair on its
estimates. The size-only pass skipped its driver sizing; it now sizes
those drivers too, and a two-pin net that stays over the target at its
driver's largest size gets a ``BUFx12f`` halfway along. Run on T17f's
extraction up to the global route:

.. code-block:: text

   eco: u_rep_west/_1011_ INVx4_ASAP7_75t_R to INVx13_ASAP7_75t_R, net slew 368 to 333 ps
   eco: place31394 BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, net slew 329 to 295 ps
   eco: 2 drivers sized up for slew
   eco: buffer halfway along rep_middle[92], 333 ps
   eco: buffer halfway along net31393, 295 ps
   eco: 2 long nets split
   eco: 5 new or resized cells, 16 threshold voltage swaps
   eco: 158 nets to route again

No pin was then over its limit in the pass's view, and its setup stayed
at -16.9 ps (the replication hop). The whole pass was then run on T17f
(``make top-eco3``, ten threads, T17h): the detailed route of its 158
nets took 35 minutes and ended without a violation. Sign-off's
parasitics, slack and electrical items on T17h:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 112 s
           fail slew/func/SS: 4 pins over; worst clone43090/A 0.3221 ns (at most 0.32), clone43091/A 0.3217 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst clone43090/A 0.3289 ns (at most 0.32), clone43091/A 0.3284 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 112 s
           fail setup/func/SS: -0.017536 ns (at least 0), u_rep_west/data_out[427]$_DFF_P_/QN to u_rep_east/data_out[427]$_DFF_P_/D; 2 of 13802 endpoints miss, by 0.02004 ns in all

The worst slew fell from 367.7 to 322.1 ps at SS. The pins left are the
inputs of two cloned gates, which the pass's slew report on T17f's
extraction did not list; why was not traced.

7 Not run
=========

T17g's scan flush passed (136 chains). No hand-off was made of T17g or
T17h, and the untangled placement has not been routed.
