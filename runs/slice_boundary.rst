=============================================
Slew at the Slice Boundary (T13g, Run S10)
=============================================

Sign-off times the top on the slices' Liberty views. Those views, as
``write_timing_model`` writes them, give the slice's pins no transition
limit, time each input with a scalar setup and hold constraint that does
not depend on the input's slew, and fold the slice's wire behind an output
pin into the pin's capacitance, not into its drive. The top's sign-off
therefore saw no slew at the slice pins. This record gives what flat timing
found there, its causes, and the fix, tried on the slice to global route
(S10) and on the top to global route.

1 Flat timing of T13g
=====================

``scripts/flat_sta.tcl`` now also lists the pins over their slew or
capacitance limit on the whole nets of the flat design, and ends in a
verdict line; ``make flat-sta`` fails unless all four runs pass. On T13g
(S9h inside), with sign-off's extractions of both levels:

.. code-block:: text

   flat_sta  ddp_top, mode func, corner slow, propagated clocks
   Max slew             81 pins over
          -293.0  u_slice_7/hold10808/A (613.0 ps, limit 320.0)
          -240.3  u_slice_3/hold13072/A (560.3 ps, limit 320.0)
          -202.6  u_slice_7/hold13046/A (522.6 ps, limit 320.0)
          -194.3  output3929/A (514.3 ps, limit 320.0)
   Max capacitance       0 pins over
   verdict miss: 81 slew or capacitance

The same run at FF reads 51 pins over and the known hold miss of -2.7 ps
(``verdict miss: hold, 51 slew or capacitance``); shift mode reads the
same. T13g's whole sign-off had passed its ``electrical`` item with a worst
slew of 319.9 ps, all on the top's own cells.

2 Causes
========

Two kinds of net make up the 81 pins.

* Into the slices. The worst pins are the slices' first cells behind
  ``vr_data``, ``vr_valid`` and ``cfg_wdata``. The net behind
  ``u_slice_7/vr_valid[6]`` has 2.9 fF inside the slice and about 50 fF
  of the top's wire from an ``INVx13`` in the verdict return, so the slice
  pin itself sees about 600 ps. At SS, the slew at the first cell behind
  each slice input pin was over 150 ps on 496 of 3,600 pins and over
  250 ps on 226 (mostly ``vr_data``, ``cfg_wdata``, ``vr_valid`` and
  ``lk_data``). The views set no limit there, so neither the top's repair
  nor its sign-off acted on them.
* Out of the slices. ``scan_out[5]`` of each slice is driven by its port
  buffer ``output834`` at x = 175.7 um, 145 um east of the pin at
  x = 31.4 um: global placement had left the buffer beside the chain's last
  flop. The 36.8 fF of that wire appear in the view as the pin's
  capacitance, while the view's transition table starts at 15 ps for the
  smallest load. In the slice, 20 of 843 port nets ran over 50 um from pin
  to their one cell (16 ``scan_out``, 4 ``scan_in``) and 90 over 20 um.

3 Fix
=====

* Slice. ``flow/ddp_slice/pre_cts.tcl`` moves the buffer that is alone
  on each port's net onto its pin before the clock tree is built, and
  legalizes. The long wire then lies between two of the slice's own cells,
  where its sign-off judges it.
* Views. ``flow/ddp_slice/write_views.tcl`` gives every input pin but
  ``clk`` a ``max_transition`` of 150 ps in all three views, and the views
  SDC writes the slow view with that transition at the inputs (the others
  keep the buffer's sharp edge), so that the scalar setup constraints hold
  up to the limit and the hold constraints keep the fastest edge. On S9h
  the slow view's setup constraint at ``vr_valid[6]`` moved from -76.9 to
  -54.3 ps (rise).

4 Slice to global route (S10)
=============================

S10 took S9's placement (``3_place.odb``, same flow) and ran the clock
tree and global route with the port buffers moved, on four threads in a
scratch build. All 843 port nets have one buffer at that point, and all
were moved (largest legalization displacement 18.8 um, HPWL +2%):

============================  ============  ============
Figure                        S9            S10
============================  ============  ============
Hold buffers at clock tree    4,171         2,571
Setup after tree repair       +7.7 ps       +1.8 ps
Hold buffers at global route  376           462
Setup after that repair       +0.6 ps       +1.5 ps
Global route overflow         0             0
Wire length (global route)    531,536 um    530,011 um
Cells in the rx corner        3,745         3,688
(x 20 to 60 um, y 0 to 20)    (1,117 hold)  (1,030 hold)
Port nets over 50 / 20 um     20 / 90       0 / 29
============================  ============  ============

The 29 port nets over 20 um at global route are ``vr_data`` and ``vr_valid``
pins whose hold buffers the global route's repair placed up to 23 um from
the crowded north-east pins. S10 was not routed in detail: that waits for
a session's clean run, since a slice detailed route (about 25 GB) cannot
run beside the run that was going.

5 Top to global route on the limited views (T15)
================================================

T15 built the top from synthesis to global route (six threads, scratch
build) on S9h's views written with the limit, to see what the top's repair
makes of it. Its repair before the tree found 1,898 slew violations and
inserted 4,467 buffers (the top's base run on the plain views: 1,636 and
3,910). At global route, with estimated parasitics:

.. code-block:: text

   slice input pins 3616, over 150 ps: 0, worst 119.680626 at u_slice_4/vr_data[40]

and ``report_check_types -max_slew -max_capacitance -violators`` listed
nothing. Timing stayed where the base run had it:

============================  ==================  ==================
Figure                        Base run (T13's)    T15
============================  ==================  ==================
Hold buffers at clock tree    3,796               4,333
Hold buffers at global route  828                 188
Repair's worst setup at       -23.4 ps            -24.7 ps
global route (30 ps margin)   (``tx_ready``)      (``tx_ready``)
Global route overflow         0                   0
============================  ==================  ==================

T15 was not routed. Its slice views are S9h's, so its figures show the
top's side of the fix only; the clean run that follows rebuilds both
levels with it.

6 Tie cells in the slice (S11, S12)
===================================

S9's global placement removed the buffer behind one ``TIEHIx1`` cell,
which then drove eight loads to the end (S9h). The flow's placement stages
show it:

=========================  =================================================
Database                   Tie cells
=========================  =================================================
``3_1_place_gp_skip_io``   257 TIEHI with one load each, 16 TIELO with one
``3_3_place_gp``           256 TIEHI with one load, one with eight, 16 TIELO
                           with none
=========================  =================================================

The 16 TIELO cells had driven the RTL's ``scan_out`` ties. The chain
stitch disconnected them and was meant to remove a tie left without loads,
but counted its supply pins as a use, so they stayed in every layout as
cells that serve nothing.

Three ways of giving each load its own tie were taken to global route,
each with the port buffers of S10, on three or four threads in scratch
builds:

* S11: the top's split, every buffer removed before global placement and
  ``repair_tie_fanout`` for all ties.
* S12: ``repair_tie_fanout`` for all ties after global placement, with the
  stitch removing the dead TIELO cells before it.
* S13: after global placement, the dead ties removed
  (``flow/common/dead_ties.tcl``) and each further load of a tie net given
  a new tie cell at its pin (``flow/ddp_slice/post_global_place.tcl``), so
  that global placement sees exactly S9's cells.

=============================  ======  ======  ======  ======  ======
Figure                         S9      S10     S11     S12     S13
=============================  ======  ======  ======  ======  ======
Hold buffers at clock tree     4,171   2,571   5,799   4,815   3,871
Hold buffers at global route   376     462     627     897     729
Setup after that repair (ps)   +0.6    +1.5    +1.4    +0.5    +3.4
Global route overflow          0       0       0       0       0
Cells in the rx corner         3,745   3,688   4,054   3,343   3,701
of them named ``hold*``        1,117   1,030   1,386   694     1,060
Tie cells with one load        256     256     264     264     264
=============================  ======  ======  ======  ======  ======

S11 repeats the crowding under which the first clean run's route stalled
(4,113 cells, 1,472 of them hold buffers). S12 moved the whole placement
(the stitch's change reaches global placement) and nearly doubled the hold
buffers. S13 keeps S9's global placement, and its rx corner holds about
what S9's did when it routed, so the slice flow takes S13's steps: every
tie load has a tie cell of its own, and no tie cell is left without a
load. The top removes its dead ties in the same way after its own split.
S13 was not routed in detail.
