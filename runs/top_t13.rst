=====================================================
Run T13: the top's clock balance and post-route repair
=====================================================

T13 took T12's placement (``3_place.odb``) and ran the clock tree, global
and detailed routing again with the changes below, on the slice views of
layout S9g (``flow/run.sh ddp_top grt``, then ``route`` and ``finish``; six
threads to global route, ten to detailed route). Its post-route repair T13e
(``make top-eco``) ran on the views of layout S9h, the slice's repair of
this round (``runs/slice_route.rst``, section 8), whose abstract equals
S9g's.

1 Causes
========

1.1 Repair on bare pins
-----------------------

T12e's repair read the extraction of T12 and ended at +10.0 ps, where
sign-off read -99.0 ps on the repaired layout. Its log shows why:

.. code-block:: text

   [INFO RSZ-0038] Inserted 162 buffers in 206 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The nets that the slew repair had cut had no parasitics, so timing repair
saw their loads as bare pins. One of them was the 41-load fanout of a
crossbar FIFO's ``read_select`` register, on the worst path. Changing the
parasitics source of the whole design to placement estimates does not
serve: estimating every net and reading the extraction over it stops the
repair (EST-0104), and setting the source to placement beside the
incremental global route stops it too (GRT-0703). ``flow/common/eco.tcl``
now estimates the nets of each new cell from placement after every repair
step (``est::estimate_parasitic_net``), and reports the slack after each.
That call was later found to have no effect while the extraction is the
only parasitics source (``runs/top_t20.rst``, section 2).

1.2 Long crossbar runs on M2
----------------------------

The worst path of T12 read +39.0 ps on global-route estimates and
-143.3 ps after extraction. Stage by stage the two agree on the cells and
part company on the long nets between repeaters:

=====================================  ==========  ==========
Stage (T12, SS)                        GRT (ps)    Sign-off (ps)
=====================================  ==========  ==========
read_select fanout net into OA222      187.6       231.7
place24488 (BUFx3)                     93.9        116.9
wire32211 (BUFx16f, 95 um on M2)       78.2        108.7
place24487 (BUFx5)                     82.9        109.4
arbiter AO32                           74.7        113.6
launch to D, whole path                866.1       1,044.7
=====================================  ==========  ==========

The global router put the 95 um runs between repeaters on M2 (their
guides lie on M1 to M3). The band's use of each layer was not read.
Extracted, they carry 0.19 to 0.20 fF/um against the estimate's
0.1625 fF/um for M2. A least-squares fit over T12's 9,383 signal nets over
50 um gives 0.150 fF/um on M2 plus 1.27 fF a net, so the per-layer
estimate holds for the design as a whole and misses only in the busy band.
The flow therefore keeps a 30 ps setup margin in its repairs
(``SETUP_SLACK_MARGIN``). Resistance-aware global routing
(``-resistance_aware -critical_nets_percentage 10``) was tried on the same
tree: the worst crossbar path's runs stayed on M2, and the option was
dropped.

1.3 Slice clock pins at FF
--------------------------


T12e's slices reached their registers +4 to +27 ps from the spine
registers' mean at SS and +38 to +59 ps at FF. The H-tree is mostly wire,
so it slows less from FF to SS than the register tree's buffers, and
routing moved its pins about 35 ps (SS) and 25 ps (FF) later than the
placement estimate on which the tree was balanced. The tree is now
balanced with the slices ``DDP_SLICE_CLOCK_LEAD`` = 45 ps ahead of the
registers' mean at SS on placement estimates.

1.4 Clock slew on one leaf
--------------------------

The tree builder gave leaf ``clknet_leaf_168_clk`` twelve sinks over
167 um: ten FIFO flops of column 3 and two flops of the east replication
fence, 127 um away. Those two pins read 92.9 ps of clock slew at TT
against 60 ps. ``flow/ddp_top/clock_leaf_split.tcl`` cuts a leaf at any
gap over 50 um between its sinks along the band and gives the smaller side
a copy of the leaf buffer on the same net. On T12's tree it splits only
this leaf.

1.5 Post-route clock trim
-------------------------

Routed and extracted, T13's tree placed its columns 41 ps apart at SS
(section 2), and the spine registers spread 54.9 ps, 98% of them inside
44 ps with the tails on a few leaves. ``flow/ddp_top/slice_clock_trim.tcl``
runs in the post-route repair ahead of every other change, on the
extraction: a column gets ``BUFx12_ASAP7_75t_SL`` stages until its slices
lie nearest 27 ps before the registers' mean at SS, a leaf whose sinks lie
more than 18 ps before the mean gets one delay stage, and a leaf more than
18 ps after it a ``BUFx24_ASAP7_75t_SL`` driver. On T13 it added two
stages to column 3 and one to column 2, delayed 10 leaves and sped up 15.

2 Run T13
=========

The tree builder split one leaf and placed eleven delay stages:

.. code-block:: text

   [INFO FLW-0871] clknet_leaf_168_clk: 2 of 12 sinks across a 127.1 um gap moved to clkbuf_leaf_168_clk_split
   [INFO FLW-0863] slice clk pins at 299.9 ps, registers' mean 642.0 ps, slice insertion 292.0 ps, lead 45.0 ps, 11 delay stages

The clock tree step took 5.6 minutes and placed 3,796 hold buffers, global
routing 18.4 minutes with no overflow and 828 more, and detailed routing
51.8 minutes (17.3 GB peak) to 0 markers. Global routing read -23.4 ps on
the slices' ``tx_ready`` pins and +30.8 ps or more on the crossbar.

Sign-off's extraction of T13 gives the following against T12 (``signoff
run ... --only slack,electrical,clocks`` on the base layout).

==========================  ==========================  ==========================
Figure (SS unless noted)    T12                         T13
==========================  ==========================  ==========================
Setup WNS                   -143.3 ps                   -93.7 ps
Setup TNS, endpoints        -18.02 ns, 409              -7.24 ns, 283
Slew pins over 0.32 ns      155                         117
Spine register skew         not read                    54.9 ps (FF 45.1 ps)
Slices from spine mean      not read                    -22 to -63 ps (FF -7 to +31 ps)
==========================  ==========================  ==========================

The worst path is again a FIFO's ``read_select`` to an arbiter's
``lk_data`` three columns away. The slices' figures come from
``scripts/check_clock_tree_top.tcl`` on sign-off's extraction: columns 0
and 1 (west) reach their pins 30 to 40 ps after columns 2 and 3 at SS,
although the tree is symmetric about the root.

3 Repair T13e
=============

``make top-eco`` read sign-off's extraction of T13 (``--only parasitics``)
and the S9h views. The clock trim gave:

.. code-block:: text

   [INFO FLW-0885] registers' mean 641.3 ps at SS: 10 leaves delayed, 15 sped up
   [INFO FLW-0882] slice_clock_column_2_1_net: -54.4 ps from the registers' mean at SS, 1 delay stages
   [INFO FLW-0882] slice_clock_column_3_1_net: -63.4 ps from the registers' mean at SS, 2 delay stages

After the trim and the slew repair the resizer read -106.2 ps with every
new net estimated, and its setup repair ended at +10.2 ps (293 new or
resized cells, 310 threshold voltage swaps, about 4,100 nets routed
again). The first two detailed routes stopped on scan enable pins without
an access point (DRT-1231), first on ``u_rep_west/data_out[115]`` in the
first pass and then on ``u_ring/u_agent/rdata_q[54]`` in the third; both
flops are now in the Makefile's reroute list (``TOP_ECO_REROUTE``).
The third start routed to 0 markers in 41 minutes (22.6 GB peak) and the
repair's own figures after it were +10.2 ps setup and +5.2 ps hold.

Sign-off's extraction of T13e (``--only parasitics,slack,electrical``; the
clocks, power, IR, LVS, drc and other items were not run on it) and
``scripts/check_clock_tree_top.tcl`` on that extraction give:

==========================  ==========================  ==========================
Figure (SS unless noted)    T12e                        T13e
==========================  ==========================  ==========================
Setup WNS                   -99.0 ps                    -65.0 ps
Setup TNS, endpoints        -2.38 ns, 96                -1.16 ns, 47
Hold at FF                  +4.3 ps                     met (slack item)
Slew pins over 0.32 ns      13                          19 (1 at TT)
Spine register skew         49.4 ps (FF 43.7 ps)        66.0 ps (FF 59.4 ps)
Slices from spine mean      +4 to +27 ps (FF +38..+59)  -43 to -18 ps (FF +6..+32)
==========================  ==========================  ==========================

Every slice now lies within 50 ps of the spine mean at both corners. The
spine registers spread wider than before the trim (54.9 ps on T13), so the
leaf trim overshot and the own check still fails; its cause was not traced
in this round. The worst setup path is still a FIFO's ``read_select`` to an
arbiter three columns away.

4 Other runs
============

T12e's drc item ran on its own (``signoff run ... --only drc -j 5``) on
665 of the die's 3,321 windows in 1 h 42 min and passed: no marker outside
the 18 rules that stock blocks break too. A drc run of T13 was started and
stopped to give its threads to T13e's repair.

Flat timing of T12e's top netlist with eight S9h slices (``make flat-sta
FLAT_STA_TOP_RUN=...`` on T12e's sign-off run) reads setup -99.0 ps at SS, the figure
sign-off gives T12e, and hold +4.3 ps at FF in functional mode, where the
same run with S9g slices read -1.4 ps inside the slices. The worst hold
paths are now between spine registers and at the slices' ports. The scan
flush of S9h alone and of T12e with eight S9h slices passes every chain
(16 and 136).
