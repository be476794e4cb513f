=============================================================
Run T11: the top's clock from the south edge, to global route
=============================================================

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

4 Not checked
=============

T11 was not routed. Its grid is T10b's, whose IR drop failed, so the
routed run is T12 with the new grid (``runs/top_ir.rst``). Skew and
insertion are placement estimates. The 22 late replication registers were
not traced.
