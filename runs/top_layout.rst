================================================
Runs T2 to T10: the top from placement to route
================================================

Runs T2 to T10 took the top with the registered crossbar (commit
``0d8706f``) from synthesis to detailed routing. Up to T9 the slices were
timed against the budget views of the placed slice
(``make slice-budget-views``). T10 took the slice's own views from
``build/ddp_slice/views`` once they were written. The runs used four
threads up to T7 and six from T8 on. T4, T5, T7 and T8 were stopped before
their stage ended and are described where their cause is.

1 Placement
===========

T2 placed the spine with the crossbar, verdict return, ring node and time
base in one 200 um region at the middle of the band. Repair at placement
(``make ... place_repair_timing``) left only the streams' feed-throughs
failing, but a trial global route of the same placement overflowed on M2 to
M4 around x = 290 um and x = 500 um. The crossbar's cells had gathered next
to the spine pins of slices 1, 2, 5 and 6 and formed two knots, and the nets
that cross a vertical cut through a knot outnumbered the band's tracks, as
the following table shows.

==============================  =========  ========  ========
Cut at x (um)                   250        300       400
==============================  =========  ========  ========
Nets across the cut, T2         1,458      5,424     1,611
Horizontal tracks, derated      3,725      3,725     3,725
==============================  =========  ========  ========

From T5 on, source FIFO k, arbiter k and the verdict registers of origin k
are steered into a region over the column of slice k (k and k + 4 share a
column), and the ring node, time base, registers and resets keep the middle
region. Both kinds of region are released after global placement. The same
global route then had no overflow. Scan flops are rebuilt in the top module
by the scan swap, so the regions now take their cells by hierarchical name
and the replication fences hold the flops as well as the inverters. The
placement density of T6 shows the four column groups:

.. image:: images/top_place_density.png
   :width: 100%

The remaining setup misses at placement come from the budget view. The view
gives every stream output 520 ps, which the 5% late derate makes 546 ps, and
the 400 ps outside leave 24 ps for the port buffer and its wire:

.. code-block:: text

   u_slice_7/tx_data[139] (ddp_slice)      546.0   546.0 ^
   output5651/Y (BUFx2_ASAP7_75t_L)         52.9   599.1 ^
   output external delay                          -400.0
                                           -31.1   slack (VIOLATED)

A BUFx12f_ASAP7_75t_SL in place of that buffer still left -2.9 ps.

2 Clock tree
============

The stock tree put the eight slice clk pins on a macro tree of their own
and clocked them 88 ps before to 72 ps after the registers' mean, with
109 ps of skew among the registers (T3). The hold repair after it inserted
7,363 buffers. From T4 on the slice pins are taken off the clock net before
the register tree is built (``flow/ddp_top/pre_cts.tcl``), and
``flow/ddp_top/slice_clock_tree.tcl`` drives them by an H-tree from the
middle of the band with repeaters every 50 um. Delay stages at the root of
the earlier tree then bring each slice pin, plus the insertion delay that
the slice's view gives (none in the budget view), to the registers' mean.
The register tree is built with BUFx12_ASAP7_75t_SL and balanced levels.
In T4 and T5 both trees still hung on the clk port net, so a delay stage on
one side changed the port's slew for the other, and T5 left the slice pins
64 ps early. Its global-route repair was stopped at -126 ps on the stream
inputs. Both trees now hang on one split buffer at the pin.

====================================  =============  ==============
Figure (slow corner)                  T3, stock      T6, own H-tree
====================================  =============  ==============
Register insertion delay (ps)         672 to 780     530 to 582
Register skew (ps)                    108.6          52.1
Slice clk pins from the mean (ps)     -88 to +72     +9 to +11
Slice clk pins at the fast corner     not read       -10 to -12
Hold buffers after the tree           7,363          6,671
====================================  =============  ==============

3 Global route
==============

The following table gives the runs that decided the placement and the tree.

=====  ==============  ========  ========  =========  ========
Run    Stage           WNS (ps)  TNS (ns)  Hold (ps)  Overflow
=====  ==============  ========  ========  =========  ========
T2     place, repair   -31.1     -40.0     not read   128,303
T3     clock tree      -133.5    -243.0    -148.3     not run
T6     place, repair   -33.9     -43.6     not read   0
T6     clock tree      -46.9     -145.0    -61.1      0
T9     global route    -76.6     -149.6    -58.6      0
=====  ==============  ========  ========  =========  ========

Most failing endpoints are the feed-throughs of the streams. At the fast
corner the budget view asks 10 ps of hold at each slice input, which with
the 10 ps uncertainty and the 5% derates on some 380 ps of clock needs about
58 ps of delay on each of the 2,300 input feed-throughs, while the slow
corner leaves those same paths 50 ps of setup slack. Hold repair at global
route (T8) found nothing it could fix and was stopped after 2,500 iterations
at -58.6 ps. T9 ran global route with ``HOLD_SLACK_MARGIN=-60`` on the
command line, so that it stopped after setup repair. T7 tried
``-critical_nets_percentage 20`` with resistance-aware layer assignment and
overflowed, and was stopped after four congestion iterations.

The worst setup path is the replication bus, from a flop of
``u_rep_west`` to one of ``u_rep_east``, about 750 um apart in one cycle:
963 ps from clock to data on global-route parasitics, with unbuffered runs of
up to 150 um.

4 The slice's own views
=======================

T10 took the T6 placement and built the tree, global route and detailed
route again with the slice's own views (``make ... do-cts do-grt`` and
``do-5_2_route``, so that the unchanged placement was kept). The abstract is
the same as the budget one but for two implant layers in its obstructions.
The view gives the slice's clock tree 216.6 to 365.3 ps at the slow corner,
and the slice pins are balanced on the midpoint, 290.9 ps. Fifteen delay
stages at the root of the register tree make up the difference, so the
spine's registers are now clocked about 840 ps after the pin at the slow
corner. ``scripts/check_clock_tree_top.tcl`` read the following on the tree
with placement parasitics (lines shortened to four):

.. code-block:: text

   MISS clk       4816 spine registers  insertion  823.8 to  875.6 ps, mean  840.7, skew  51.9 ps
   ok   ring_clk   302 spine registers  insertion  292.5 to  301.6 ps, mean  297.3, skew   9.1 ps
   ok   u_slice_0  clk pin  554.5 ps + slice  290.9 =  845.4 ps,   +4.8 ps from the spine mean
   ok   u_slice_7  clk pin  379.1 ps + slice  194.9 =  574.0 ps,   -7.9 ps from the spine mean

The last line is from the fast corner, where the view gives 134.4 to
255.3 ps inside the slice.

The feed-through misses of the budget views are gone with the real views.
The following table compares the last budget run with T10.

=====  ==============  ========  ========  =========  ========  ============
Run    Stage           WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Hold buffers
=====  ==============  ========  ========  =========  ========  ============
T6     clock tree      -46.9     -145.0    -61.1      n/a       6,671
T9     global route    -76.6     -149.6    -58.6      0         6,671
T10    clock tree      -95.6     -6.75     +8.9       n/a       5,403
T10    global route    -79.5     -7.63     +7.4       0         5,625
=====  ==============  ========  ========  =========  ========  ============

T10 has 43,464 standard cells, 16.6% of them SLVT. Its two worst paths
after global route come from the long register tree:

* ``rst_n`` to ``u_resets/u_core_sync`` (-79.5 ps). The input delay counted
  from the registers' mean arrival, 893 ps, which ``-ignore_clock_latency``
  leaves in the arrival. The constraint now gives the reset inputs their
  delay against the clock itself (constraints/ddp_top_interfaces.sdc), so the
  1.0 ns bound covers the way in from the pin. The flow's own reports of T10
  still use the earlier copy.
* ``rep_in`` to ``u_rep_west`` (-54.0 ps). Ten hold buffers (330 ps) that the
  fast corner asks for stand on each bit, because the 5% derates act on some
  580 ps of clock there. A faster slice tree would need fewer delay stages
  and shorten the register tree by up to 300 ps.

5 Power grid
============

The top grid has M7 straps of 0.544 um at 10.8 um, joined to the slices' M6
pins with V6 at a 0.078 um pitch, and M8 and M9 straps of 1.6 um at 10.8 um.
The pitch on M9 puts at least one strap of each net under every 16 um bump.
The V6 stack from the spine's M2 rails had 34 nm between cuts by default, so
it is given the same 0.078 um pitch. ``flow/ddp_top/bump_sources.py`` wrote
the IR source points into the sign-off configuration: 128 VDD and 120 VSS
bumps on a 50 um grid, the VSS grid shifted by 25 um in both directions, and
four points on every strap of the bump's net under each pad (832 and 768
points). No drop has been computed yet.

6 Detailed route and what was not run
=====================================

T10's detailed route ran on six threads for 1 h 46 min. It went from 18,009
violations after the first iteration and 4,110 after the second to 8 in the
stubborn-tile iterations, where it stayed at 8 or 9 from iteration 39 on. In the 46th
it was ended by signal 9, when it held 28.7 GB and a repair of the slice was
routing beside it on the same 48 GB machine. The run left no routed
database.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0195] Start 46th stubborn tiles iteration.
   Command terminated by signal 9
   Elapsed time: 1:45:58[h:]min:sec. ... Peak memory: 28716588KB.

The final report, the GDS merge with the slice's GDS and the whole sign-off
run were therefore not made. The tree's skew among the spine registers (52
ps) is over the 50 ps that ``scripts/check_clock_tree_top.tcl`` allows. The
next route runs alone, and the 8 markers are to be read before it.
