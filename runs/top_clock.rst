=====================================================
Runs T11 and T12: the top's clock from the south edge
=====================================================

T11 rebuilt the top from synthesis to global route with the clock pin
moved, the new slice clock tree, one tie cell a load, the correlated wire
estimates (``runs/top_rc.rst``) and 20% slew and capacitance margins, on
the slice's own views of layout S9g. It kept T10b's power grid. It ran with
``flow/run.sh ddp_top ... FLOW_VARIANT=t11`` on eight threads.

1 Cause
=======

In T10b the slices' clock tree started at the west-edge ``clk`` pin and
put a BUFx12 every 50 um: 16 stages to the slice pins, which the extraction
placed at 593 to 597 ps at SS. With the slices' own 292 ps inside, the
spine's register tree needed 15 delay stages at its root to meet them, and
the spine registers sat at 795 to 854 ps. The 5% derates act on all of
that clock, so the port paths paid for it: rep_in setup -69.3 ps and hold
at the stream inputs into the slices -14.0 ps (``runs/top_route.rst``).

2 Change
========

``clk`` now enters on the south edge in the channel between ``u_slice_1``
and ``u_slice_2``, below the die centre (``flow/ddp_top/place_pins.tcl``).
``flow/ddp_top/slice_clock_tree.tcl`` runs a trunk of three INVx13 SLVT
stages up the channel to the root and an H-tree of two and one stages to
the four columns, each segment at most 100 um, six inversions to every pin
(Laitila-DDP Specification, section 5.5). The delay stages at the register
tree's root still balance the pins plus the slice's insertion midpoint
against the spine registers' mean.

The first T11 tree gave its segments a non-default rule of double width
and spacing, to halve their resistance. The placement estimate ignored the
rule: the same database read the same arrivals with the rule taken off.
The tree would then have been balanced on a resistance twice the routed
one, so the rule was dropped and the tree built again.

3 Results
=========

The tree builder's log gives the balance on placement estimates.

.. code-block:: text

   [INFO FLW-0864] trees built: registers' mean 416.7 ps, slice clk pins 311.8 ps
   [INFO FLW-0863] slice clk pins at 299.9 ps, registers' mean 600.3 ps, slice insertion 292.0 ps, 9 delay stages

``scripts/check_clock_tree_top.tcl`` on ``4_cts.odb`` (placement
estimates) reads the following.

.. code-block:: text

   MISS clk       4816 spine registers  insertion  583.5 to  662.6 ps, mean  600.9, skew  79.1 ps   (SS)
   ok   u_slice_0  clk pin  300.1 ps + slice  292.0 =  592.2 ps,   -8.8 ps from the spine mean   (SS)
   MISS clk       4816 spine registers  insertion  393.2 to  459.7 ps, mean  408.6, skew  66.6 ps   (FF)
   ok   u_slice_0  clk pin  247.2 ps + slice  195.8 =  443.0 ps,  +34.4 ps from the spine mean   (FF)

Of the 4,816 spine registers, 4,794 lie between 583 and 620 ps at SS. The
skew of 79.1 ps comes from 22 registers of ``u_rep_west`` and
``u_rep_east`` at 631 to 637 ps and two crossbar registers at 662 ps. The
tree's delay is mostly wire, so the pins move less from SS to FF than the
buffer delay stages do, and the slices' registers arrive 34 ps after the
spine's mean at FF.

The run's figures against T10's global route on the west-edge tree are
given in the following table. Slack is the flow's, on global-route
estimates after the repair.

=======================================  ==================  ==================
Figure                                   T10 (west pin)      T11 (south pin)
=======================================  ==================  ==================
Slice clk pins, SS                       593 to 597 ps (1)   300 ps (2)
Spine registers' mean, SS                817.5 ps (1)        600.3 ps (2)
Delay stages at the register tree        15                  9
Tie cells with more than one load        24                  0
Placement WNS, ideal clocks              -225.2 ps           -113.6 ps
Global route WNS                         -79.5 ps            +7.8 ps
Global route TNS                         -7.63 ns            0
Hold after repair                        +7.4 ps             +10.0 ps
Overflow                                 0                   0
Global route step                        29 min              7 min
=======================================  ==================  ==================

(1) after extraction of T10b; (2) placement estimates.

The placement WNS of T11 is the replication hop from ``u_rep_west`` to
``u_rep_east`` with ideal clocks (-113.6 ps), which the repair after the
tree closed.

T11 was not routed. Its grid is T10b's, whose IR drop failed, so the
routed run is T12.

4 Routed run T12
================

T12 is T11's flow again from synthesis with the new grid
(``runs/top_ir.rst``) and with 15 ps more setup and 30 ps more hold
uncertainty at the slices' clock pins while the flow repairs
(``flow/ddp_top/slice_margins.tcl``, ``runs/top_route.rst`` section 5).
It ran alone on ten threads from 16:15. The detailed route took 52 min and
24.3 GB and left no marker (T10b: 1 h 28 min, 29.1 GB, one marker).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 52:37.85[h:]min:sec. CPU time: user 23873.00 sys 1860.33 (814%). Peak memory: 24323900KB.

Its sign-off run (``make top-signoff TOP_LAYOUT=base`` with bench,
coverage, mutants and drc left out) passed routing, macros, hold in every
mode and corner, equivalence, LVS, power and the SDC checks, and failed on
the following.

.. code-block:: text

   fail setup/func/SS: -0.14325 ns (at least 0), u_xbar/g_source[5].u_fifo/read_select[1]$_SDFF_PP0_/QN to u_xbar/g_shard[7].u_arbiter/lk_data[15]$_DFF_P_/D; 409 of 13802 endpoints miss, by 18.02 ns in all
   fail slew/func/SS: 155 pins over; worst place29577/A 0.4246 ns (at most 0.32)
   fail slew/func/TT: 92.975 ps (at most 60), u_rep_east/data_out[512]$_DFF_P_/CLK; 2 of 5118 pins over
   error drop/VDD: power.sources: ['M9', 482.84, 19.0] lies on no wire of VDD

The setup misses run from a source FIFO of the crossbar to an arbiter on
the far side of the band. On the worst path the register tree's west half
reaches the launching flop at 578 ps and its east half the capturing flop
at 502 ps, so 76 ps of the miss is skew between the halves that the tree
builder balanced on estimates, and the rest a data path of 1,045 ps with a
select register driving 63 loads. The IR item found its bump points on
T10b's M9 straps, which the new grid moved. ``make top-bumps`` wrote them
again from the new floorplan.

``scripts/check_clock_tree_top.tcl`` on sign-off's extraction reads the
following.

=====================================  =====================  =====================
Figure                                 SS                     FF
=====================================  =====================  =====================
Spine registers' insertion             551.6 to 605.6 ps      377.9 to 425.0 ps
Spine registers' mean                  577.7 ps               398.7 ps
Spine register skew                    54.0 ps (MISS)         47.1 ps
Slice clk pins                         285.9 to 310.5 ps      238.1 to 260.7 ps
Slices against the spine mean          +0.2 to +24.9 ps       +35.2 to +57.8 ps (4 MISS)
=====================================  =====================  =====================

.. image:: images/top_clock_t12.png
   :width: 600

The H-tree's west columns arrive 25 ps after its east columns once routed,
which the placement estimate did not show. T10b read 817.5 ps for the
spine mean and 593 to 597 ps at the slice pins. The SLVT share fell from
16.57% to 9.99% of 45,090 cells.

5 Post-route repair T12e
========================

``make top-eco`` repaired T12 on its sign-off extraction. It replaced
every tie cell (215, since the repair gives each tie load a new one),
inserted 162 buffers on 206 nets for slew, and met setup with 418
threshold voltage swaps, 53 upsizes and 4 clones (WNS +10.0 ps on the
extraction it had read), with one hold buffer. The reroute of the changed
nets took about 35 minutes and left no marker. Its sign-off run (bench,
coverage, mutants and drc left out; power and ir run again once the
slice's recorded run existed) gave the following.

=================================  ======================  ======================
Item                               T12                     T12e
=================================  ======================  ======================
Setup, func SS                     -143.3 ps, 409 ends     -99.0 ps, 96 ends
Setup TNS                          -18.02 ns               -2.38 ns
Hold, all modes and corners        pass                    pass
Slew over 0.32 ns at SS            155 pins                13 pins
Clock slew over 60 ps at TT        2 pins, 93.0 ps         2 pins, 92.9 ps
Router markers                     0                       0
IR drop VDD / VSS (752.2 mW)       not run (old points)    1.44% / 1.05%
Macros, LVS, equivalence           pass                    pass
=================================  ======================  ======================

The repair's +10 ps was measured on the wires before its reroute, and the
new wires of the 446 changed cells took it back to -99.0 ps on the same
crossbar paths. A second round on T12e's own extraction was not run. The
top clock check on T12e's extraction reads spine registers at 551.4 to
600.8 ps (skew 49.4 ps) at SS and 43.7 ps at FF, and the slices +4.0 to
+26.6 ps from the spine mean at SS and +38.4 to +59.1 ps at FF, five of
them over 50 ps. Flat timing (``make flat-sta``) reads the same -99.0 ps
at SS, hold -1.4 ps at FF on seven paths inside the slices and passes
every path between spine and slice registers and both shift runs. The
scan flush (``scripts/scan_flush.sh`` with the S9g slice netlist) passes
all 136 chains of T12e in 1,632 shift cycles.

.. image:: images/top_route_t12e.png
   :width: 600

6 Not checked
=============

Skew and insertion of T11 are placement estimates. The routed tree's
asymmetry between its west and east columns and the 22 late replication
registers were not traced. The drc item was not run on T12 or T12e, nor
the bench, coverage and mutant items, whose RTL and bench are unchanged.
