=====================================================
Run T13: the top's clock balance and post-route repair
=====================================================

T13 took T12's placement (``3_place.odb``) and ran the clock tree, global
and detailed routing again with the changes below, on the slice views of
layout S9g. Its post-route repair T13e ran on the slice views of layout
S9h, the slice's repair of this round (section 5).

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
