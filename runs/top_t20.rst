===========================================
T20: spine leaves on their nearest parent
===========================================

T20 is the top rebuilt from the clock tree on the fifth clean run's
placement and slices (build of ``6c07ef2``, S14e), with the clock leaf
changes, repair settings and margins below. It is not a clean run. Its
purpose is to show, before the next clean run, that the two misses of
T19g (spine skew and slew on one arbiter net) and its flat hold miss are
fixed at their causes.

1 Late spine leaves of T19g
===========================

The spine registers of T19g reach 635.0 to 697.4 ps at SS, and the late
end is a handful of leaves (probe on sign-off's extraction, every spine
register grouped by its leaf buffer):

==================================  ====================  ======================  ===============  =================
Leaf buffer                         Parent, distance      Parent out / leaf in    Leaf out         Registers
==================================  ====================  ======================  ===============  =================
``clkbuf_leaf_203_clk_split``       ``clkbuf_5_19_0``,    595.6 / 656.8 ps        697.3 ps         2 at 697.4 ps
                                    153 um                (slew 187 ps)
``clkbuf_leaf_10_clk``              ``clkbuf_5_1_0``,     601.4 / 638.7 ps        678.9 ps         20 at 685.6 to
                                    118 um                (slew 121 ps)                            688.6 ps
``clkbuf_leaf_9_clk``               ``clkbuf_5_1_0``,     601.4 / 638.7 ps        679.4 ps         19 at 684.3 to
                                    119 um                                                         686.9 ps
``clkbuf_leaf_8_clk``               ``clkbuf_5_3_0``,     596.2 / 609.0 ps        641.5 ps         18, beside
                                    27 um                                                          leaf 10
==================================  ====================  ======================  ===============  =================

Leaves 8 to 11 stand side by side in the west replication fence. The
tree builder hung two of them on a parent 118 um east and two on a
parent 27 um away, at the same level under the same root. The long
parent wire costs leaves 9 and 10 about 40 ps. The leaf split of
``clock_leaf_split.tcl`` hangs its copy of a leaf buffer on the leaf's
own parent, which put leaf 203's copy 153 um from that parent. The
other split copies (leaves 264, 273, 32 and 111) were late by the same
mechanism, 661 to 684 ps.

``clock_leaf_split.tcl`` now moves each leaf buffer that stands more than
``DDP_LEAF_GAP`` (50 um) from its parent onto the nearest parent of the
same depth under the same clock gate or port, if that halves the
distance. On T19's placement this moved 14 leaf buffers: the six split
copies and eight leaves, 9 and 10 onto ``clkbuf_5_3_0`` among them. The
project's clock check on the global-route database, with placement
estimates, reads the spine registers at 625.2 to 683.7 ps (skew 58.5 ps)
before and at 625.2 to 661.3 ps (36.0 ps) after.

2 Repair passes read new nets without wires
===========================================

``eco.tcl`` called ``est::estimate_parasitic_net`` on the nets of the
cells that each repair step added. The log shows
``EST-0027 no estimated parasitics`` after every such call, and a probe
on T19e confirmed it: with the extraction read and no estimate source
set, the call leaves all 1,226 nets that it was given as they were. So the
passes timed their new nets as bare pins. Setting the source to
placement estimates makes the call crash (in
``computeAverageCutResistance``) unless the whole design is estimated
first. Estimating first and reading the extraction over it works, but
repair then stops beside the incremental global route
(``EST-0104 inconsistent parasitics state``).

With working placement estimates, the probe put T19e's worst path at an
arrival of 1,464.8 ps where the extraction read 1,681.1 ps:

=====================================  ==============  ==============
Stage of T19e's worst path (SS)        Placement est.  Extraction
=====================================  ==============  ==============
FIFO ``read_select[2]`` QN (load)      101.6 ps        137.8 ps
                                       (2.8 fF)        (7.8 fF)
``clone42627`` (BUFx4 clone)           66.2 ps         105.5 ps
``load_slew42481`` (BUFx2) to AO222    38.5 ps         148.3 ps
arrival at D (slack)                   1,464.8 ps      1,681.1 ps
                                       (+99.1 ps)      (-116.1 ps)
=====================================  ==============  ==============

The new nets were routed around the crowded band, far longer than
their Steiner trees. The estimate calls were taken out, and the passes
no longer use the two transforms on that path during setup repair: no
gate clones, and no BUFx2 or BUFx3 buffers until the hold repair, which
places its buffers beside their loads.

3 Slew on a multi-pin net
=========================

T19g's slew miss is one net of 51 loads (``net42468``), driven by
``wire42469``, which the second pass had made and the third pass could
only size to BUFx24. The size-only pass split only nets with one load.
It now puts a BUFx12f halfway between the driver and the centroid of the
loads over the slew target, and that buffer drives them. On T19g's
extraction it took 29 of the 51 loads.

4 Flat hold from slice outputs
==============================

Flat timing of T19g reads hold at -3.1 ps at FF from slice 2's
``lq_data`` into the spine FIFO, where sign-off on the slice views passes
every hold path. A probe on T19g's extraction reads that path at
+13.9 ps on the views, 17 ps more than flat timing. ``slice_margins.tcl``,
which the flow and the repair passes read, now times the slices' arcs
10% earlier than the SDC's derate for hold, about 25 ps of the 250 ps
clock-to-output arc of ``lq_data`` at FF (5% read the path at +1.5 ps,
which repair to 5 ps would have left at about +0.4 ps flat). A 12 ps
hold margin on the whole top was tried on T19f in a probe instead: it
found 892 endpoints to repair. The first repair pass of T20 ran with the
5% value, and its second pass with 10%.

5 Time of the clean run
=======================

The fifth clean run reached the top's sign-off after 5.4 hours, and that
sign-off takes about 70 minutes more, most of it in ``drc`` (4,045 s in a
whole sign-off run of T13g). A session ends its runs when it lands,
within six hours of its start, so the run was stopped before its verdict.
Its critical path,
from ``build/signoff_run/stages.csv``:

===========================  ========  ============================================
Stage                        Minutes   On the critical path
===========================  ========  ============================================
slice-route                  62.9      yes
slice-views-base             1.6       yes
slice-eco                    50.4      yes (top-grt, 23.8, beside it)
slice-views                  2.0       yes
top-final                    80.8      yes (slice sign-off, 53.4, beside it)
top-eco, top-eco2, top-eco3  124.6     yes
top sign-off                 about 70  yes
===========================  ========  ============================================

Two detailed routes (20 to 26 GB each) cannot run side by side in
48 GB, so the slice's repair and the top's route stay in series. Three
changes shorten the path:

* the top's base route stops after 16 iterations (T19's held two
  markers from iteration 17 to 32, 25 minutes), and the first repair
  pass routes the nets of any marker left again, as it already did;
* the base layout's final report leaves out the flow's IR analysis
  (the report took 10.7 minutes with it in T19 and about 1.1 minutes
  without it in the repair passes), which sign-off judges on the final
  layout;
* the second pass sizes cells only when the first pass's extraction is
  within 40 ps of setup and has no hold miss, and then routes only the
  nets that it touched (about 30 minutes) instead of making a full pass
  (42 minutes).

With all three the path to the end of the top's sign-off is about 5.7
hours when the second pass only sizes cells and 5.9 hours when it makes
a full pass, against 6.6 hours for the fifth run.

6 Runs
======

T20 was built in a copy of the fifth run's build with
``flow/run.sh ddp_top grt`` (six threads, as in the clean run) and
``finish`` (14 threads). The flow rebuilt synthesis and placement, and
the placed database has the same checksum in the flow's log as T19's,
so T20 differs from T19 from the clock tree on. Its route ran before
the iteration limit of section 5 was set. The repair passes ran with
the commands of ``top-eco``, ``top-eco2`` and ``top-eco3`` under new variant names. Each
layout's extraction and its slack and electrical items come from
``signoff run signoff/ddp_top.toml -D layout=... --only
parasitics,slack,electrical``.

The base route took 39 minutes and ended without a marker, against 68
minutes for T19. On sign-off's
extraction:

========  ==============  ==============  ===========  =========================
Layout    Setup (SS)      Hold (FF)       Slew pins    Spine clock (SS / FF)
========  ==============  ==============  ===========  =========================
T19       -121.8 ps       -3.5 ps         not read     not read
T20       -95.7 ps        -7.9 ps         144 (SS)     603.3 to 662.1 ps, 58.8;
                                                       411.3 to 459.0 ps, 47.8
T19e      -116.1 ps       -1.4 ps         not read     not read
T20e      -48.9 ps        +3.3 ps         3 (SS)       625.0 to 662.6 ps, 37.6;
                                                       423.1 to 459.9 ps, 36.8
T19f      -42.6 ps        +5.1 ps         25           not read
T20f      +0.7 ps         +5.4 ps         0            627.2 to 661.2 ps, 34.0;
                                                       426.2 to 458.7 ps, 32.5
T19g      +0.8 ps         +4.8 ps         17 (SS),     635.0 to 697.4 ps, 62.4;
                                          24 (FF)      FF not read
T20g      not valid       not valid       0            not read (39 nets
                                                       without wires)
T20h      +7.9 ps         +5.4 ps         0            not read
========  ==============  ==============  ===========  =========================

T20's worst path is the replication hop (``u_rep_west/data_out[312]``),
whose launch register is clocked 76 ps after its capture register at
SS with the derates, and whose 740 um of wire takes about 900 ps. The
spine registers' late end is now a group of crossbar leaves at 658 to
662 ps with no outlier, and the first pass's trim lifts the early
leaves, so that T20e passes the project's clock check at both corners
with every slice within 38 ps of the spine mean. T20e's first pass
ended at +10.0 ps in its own view and reads -48.9 ps on its extraction,
on a FIFO read select into a shard 6 arbiter whose new wire buffer
(``wire42358``, BUFx4f) drives 28 fF to an AO32 at 126 ps. Its second
pass therefore ran every repair (hold -6.5 ps in its view with the 10%
margin): 121 resized cells, 1,296 hold endpoints and 7,145 nets routed
again.

T20f, the second pass, passes sign-off's slack and electrical items
(setup +0.7 ps at SS, hold +5.4 ps at FF, no pin over a slew or
capacitance limit) and the project's clock check at both corners, with
every slice between -37.5 and -14.4 ps (SS) and +16.9 and +33.2 ps (FF)
from the spine mean. Flat timing of T20f (``make flat-sta``) passes in
both modes at both corners: setup +0.7 ps at SS, hold +5.4 ps at FF, no
slew or capacitance miss, and the slice outputs into spine registers at
+7.6 ps of hold at FF where T19g read -3.1 ps. Its SLVT share is 12.92%
of 44,285 cells, the channel and floorplan checks pass, and its 136
chains flush (``make scan-flush TOP_LAYOUT=clke2``, the variant's name in
the copied build).

A whole sign-off run of T20f (``signoff run signoff/ddp_top.toml -D
layout=clke2 -j 12``, 54 minutes) passes 28 items, drc and LVS
included, with IR drop 1.44% on VDD and 1.08% on VSS at 753.4 mW, and
fails only the record item, which holds the run's figures to T13g's
recorded ones:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 184 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  drc          3 of 3 items passed, 2814 s
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 6398.2, recorded as 5989.5 (within 120)
           fail wire_length_um: 1.3862e+06, recorded as 1.3088e+06 (within 2.62e+04)
   SIGNOFF FAIL ddp_top (not signed off): 28 passed; failed: record

The record item compares the run's figures with those in
``runs/signoff.csv``, which come from T13g's run, and T20f has 7% more
cell area and 6% more wire.

T20g, the third pass, swapped 18 cells to a faster threshold voltage on
T20f's extraction and found no net to route again, so it skipped the
detailed route. Sign-off then read 39 nets with no or partial
parasitics (``u_xbar/head_lookup[217]`` among them), and the database
holds no wire on them. The incremental global route had taken the
wires of every net on a swapped cell, since a change of master marks a
cell's nets as changed. ``eco.tcl`` now counts the signal nets without
wires after the global route and routes whenever there is one. Moving
the swaps ahead of the incremental route was tried in a probe and
crashes in the global router's callback (``GlobalRouter::addDirtyNet``).
Every pass that swaps a cell therefore costs a detailed route of about
30 minutes, and the third bullet of section 5 saves less than planned.

T20h is that third pass run again on T20f with the fixed ``eco.tcl``
(scripts of ``cf05b52``, seven threads). It made the same 18 swaps,
counted 39 signal nets without wires, and routed them in 45 minutes to
no marker. On its extraction it passes the parasitics, slack and
electrical items: setup +7.9 ps at SS, hold +5.4 ps at FF, no slew or
capacitance miss. Its whole sign-off run, flat timing and clock check
were not run.

T20f's merged GDS, drawn by ``make top-gds-image TOP_LAYOUT=clke2``:

.. image:: images/top_route_t20f.png
   :width: 100%
