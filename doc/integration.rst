=============================
Laitila-DDP Integration Notes
=============================

Laitila-DDP is delivered as the hardened block ``ddp_top``, an 800.28 × 408.88 µm macro in ASAP7
that runs at 1.0 GHz. It contains eight placed copies of the hardened partition ``ddp_slice`` and
the spine logic between them, and the chip places it as one macro. Its ports and registers are
given in the Laitila-DDP Interface, and its function, floorplan and budgets in the Laitila-DDP
Specification. Every figure below names the run that gave it. The top's figures come from layout
T13g, the top's layout of record after two post-route repair passes on T13, and the slice's from
layout S9h. The runs are listed in the Laitila-DDP Runs.

1 Hand-off files
================

``make handoff`` collects the files of each level in ``build/handoff/ddp_slice/`` and
``build/handoff/ddp_top/``, as listed in the following table. The slice's files are made from
layout S9h and the top's from layout T13g.

=====================================  =====  ==============  ==============================================
File                                   Level  Corner or mode  Made by
=====================================  =====  ==============  ==============================================
``6_final.odb``                        both                   the flow, final database after the post-route
                                                              repair
``6_final.gds``                        both                   the flow's GDS step. The top's holds the
                                                              eight slices merged.
``ddp_slice.lef``                      slice                  ``flow/ddp_slice/write_views.tcl``
``ddp_top.lef``                        top                    ``flow/ddp_top/write_views.tcl``
``ddp_slice_slow.lib``                 slice  SS              ``flow/ddp_slice/write_views.tcl``, in a
                                                              session of its own corner
``ddp_slice_typical.lib``              slice  TT              same
``ddp_slice_fast.lib``                 slice  FF              same
``ddp_top_slow.lib``                   top    SS              ``flow/ddp_top/write_views.tcl``, in a
                                                              session of its own corner
``ddp_top_typical.lib``                top    TT              same
``ddp_top_fast.lib``                   top    FF              same
``6_final.v``                          both                   the flow, final netlist. The top's holds the
                                                              slices as ``ddp_slice`` instances.
``SS.spef``, ``TT.spef``, ``FF.spef``  both   SS, TT, FF      sign-off's own extraction (S9h, T13g)
``<level>_<mode>_<corner>.sdc``        both   func, shift     ``scripts/write_handoff_sdc.tcl`` from the
                                              at SS, TT, FF   source constraints (section 4)
Laitila-DDP Memory Map                 block                  placement table by ``scripts/memory_map.tcl``
                                                              from the final slice layout
Laitila-DDP Integration Notes          block                  this document
=====================================  =====  ==============  ==============================================

The two documents are placed in ``build/handoff/`` itself. Each Liberty view is written from the
final database in an OpenROAD session that loads only the libraries of its corner, and at the top
also the slice's view of that corner, because with several corners loaded the fast view would take
the slow delays. The views SDC of each level sets functional mode and propagated clocks and gives
the clock pins no driving cell, since ``write_timing_model`` would count it into every arc. Clock
uncertainty, derates, port budgets and exceptions are left to the parent. Note that
``write_timing_model`` leaves SDC derates out of the arcs it writes, so neither level's views carry
the 5% on-chip variation of the paths inside them. The top's flow keeps 15 ps of setup and 30 ps of
hold in hand at the slice ``clk`` pins for this reason (``flow/ddp_top/slice_margins.tcl``), and the
chip must allow for the missing variation on the block's arcs. Note that the post-route repair
passes of T13g did not apply these margins, and flat timing of T13g misses hold on paths from the
``rx`` ports into the slices because of it (section 9).

``write_timing_model`` gives the pins no transition limit and times each input with a scalar setup
and hold value, whatever the slew at the pin. The slice's views therefore get a ``max_transition``
of 150 ps on every input pin except ``clk``, and its slow view is written with that transition at
the inputs, so that its setup values hold up to the limit, while the other views keep a buffer's
sharp edge for hold. Each slice port's buffer stands on its pin, so the views leave out no wire
behind a pin. Layouts up to T13g were built before both, and flat timing reads slews of up to
613 ps on the top's nets into their slices (``runs/slice_boundary.rst``).

Sign-off extracts every corner with one set of RC rules, so the three SPEF files of a level carry
identical parasitics and the corners differ in their cell libraries only. The top's SPEF covers its
own nets, and each slice is timed through its Liberty view.

The hand-off SDC is a stand-alone file for each mode and corner. The source constraints count the
port delays from the register nearest the mean clock arrival (section 4), which differs by corner,
so each hand-off file names the register that sign-off chose at its corner and belongs to that
corner's extraction. Its times are in ps and its loads in fF.

``make handoff-check`` reads the files of each level back in a plain OpenSTA session and compares
the slacks with those of sign-off. Every file of both levels, in both modes at every corner, gives
sign-off's figures within 1 ps on S9h and T13g (runs/handoff.rst, section 3). The shift files hold
the scan flops' SE pins at 1, not the ``scan_en`` port: OpenSTA passes no rising edge through an
ICGx clock gate whose SE is held at 1, and with the port held a plain session left 4,213 of each
slice's registers without a clock (section 6).

The GDS of both levels refers to ``fakeram_256x64`` and ``fakeregfile_64x64`` by name and holds no
layout for them, because the kit has none (section 8). The chip's GDS merge must supply cells of
those names. The top's GDS holds the S9h slice layout under each of its eight ``ddp_slice``
references.

2 Floorplan and pins
====================

The block's outline is 800.28 × 408.88 µm (327,218 µm²). Slices 0 to 3 stand in the south row in
orientation R0 and slices 4 to 7 in the north row in MX, each opposite the pins of its own port, as
placed in the Laitila-DDP Specification, section 5.3. The spine band between the rows (y = 164.44 to
244.44 µm) carries the ring, the replication bus and the clocks from west to east, and the 10 µm
strips along the north and south edges hold the port buffers. Signals route on M1 to M7, and no net
of T13g lies above M7. M8 and M9 carry the block's power mesh. The LEF abstract obstructs M1 to M9
over the whole outline, so the chip routes nothing over the block and reaches each pin from its
edge.

The pins of T13g lie on the edges and layers given in the following table.

======  =================================================================================  =====  =====
Edge    Pins                                                                               Layer  Count
======  =================================================================================  =====  =====
South   ``rx0_`` to ``rx3_``, ``tx0_`` to ``tx3_``, ``st0_`` to ``st3_``, ``scan_in`` and  M5     2,285
        ``scan_out`` [63:0], each group opposite its slice, and ``clk``
North   the same for ports 4 to 7, ``scan_in`` and ``scan_out`` [127:64]                   M5     2,284
West    ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``, ``rep_in``, ``ring_clk``,  M4     636
        ``rst_n``, ``ring_rst_n``, ``scan_en``, ``ring_id``, ``scan_in`` [135:128]
East    ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``, ``rep_out``,            M4     626
        ``scan_out`` [135:128]
Supply  ``VDD`` (73 straps) and ``VSS`` (74 straps) over the whole outline                 M9     2
Total   signal pins                                                                               5,831
======  =================================================================================  =====  =====

Each port's group holds 571 pins (270 rx, 267 tx, 2 st and 32 scan). Each of them lies straight
across the strip from its slice pin, at the same x and on the same layer. The west and east pins are
placed by the pin placer inside the spine band, at y = 167.7 to 244.4 µm on the west edge and
181.2 to 241.2 µm on the east edge. A ring or replication pin does not stand at the height of its
counterpart on the other edge (``ring_in_data[0]`` at y = 171.6 µm, ``ring_out_data[0]`` at
236.7 µm), so blocks placed side by side need routing between them in the chip's channel.

Inside the block each slice (186.57 × 154.44 µm) has 844 signal pins, all on M5, as given in the
following table for layout S9h. Its supply pins are 29 M6 straps of each net. They are seen by the
top only.

==========  ======================================================================  ======
Slice edge  Pins                                                                    Count
==========  ======================================================================  ======
Port edge   ``rx_`` 270, ``tx_`` 267, ``st_`` 2, ``scan_in`` 16, ``scan_out`` 16    571
Spine edge  ``clk``, ``srst_n``, ``scan_en``, ``lq_`` 65, ``lk_`` 65, ``vd_`` 10,   273
            ``vr_`` 56, ``cfg_`` 73, ``ts_tick``
==========  ======================================================================  ======

3 Clocks
========

The block's clock pins are described in the following table.

============  ===========================================  ========================================
Clock         Pin                                          Drives
============  ===========================================  ========================================
``clk``       south edge, x = 400.1 µm, M5, in the         all slices and the spine
              channel between ``u_slice_1`` and
              ``u_slice_2``
``ring_clk``  west edge, y = 172.2 µm, M4                  the ring side of the ring node and scan
                                                           chain 135
============  ===========================================  ========================================

A split buffer beside the ``clk`` pin drives two trees that share nothing after it, the register
tree of the spine's flops and an H-tree of ``INVx13_ASAP7_75t_SL`` inverters up the channel to the
die centre and on to the eight slice ``clk`` pins (Laitila-DDP Specification, section 5.5). The
chip's clock must reach the south edge at that point, between the port pins of ports 1 and 2,
through a lane kept clear south of the block.

The clock arrivals measured on T13g with sign-off's extraction (``scripts/check_clock_tree_top.tcl``)
are given in the following table. A slice's registers see its ``clk`` pin arrival plus the slice's
own insertion delay, which is the midpoint of the clock-tree-path range in the S9h slice view
(216.6 to 365.9 ps at SS, 134.5 to 255.8 ps at FF).

=============================================  ==============================  ==============================
Clock arrival (T13g)                           SS                              FF
=============================================  ==============================  ==============================
``clk`` at the 4,816 spine registers           629.8 to 671.7 ps, mean 644.6   429.4 to 465.5 ps, mean 442.6
``clk`` at the eight slice ``clk`` pins        318.9 to 335.1 ps               262.3 to 276.5 ps
Slice insertion delay (S9h view)               291.2 ps                        195.1 ps
``clk`` at the slices' registers               610.1 to 626.3 ps               457.4 to 471.7 ps
``ring_clk`` at the 302 ring-side registers    279.4 to 295.9 ps, mean 288.4   198.6 to 212.7 ps, mean 207.5
=============================================  ==============================  ==============================

On T13g the spine registers spread 41.9 ps at SS and 36.1 ps at FF, within the 50 ps of the
project's own clock check, and the registers of every slice lie within 35 ps of the spine registers'
mean at both corners.

These arrivals are the block's insertion delay. ``write_timing_model`` takes each slice's ``clk``
pin for a register, so the clock-tree-path values it writes for ``clk`` end at the slice pins (271
to 320 ps at SS on T13g, far below the registers). ``flow/ddp_top/write_views.tcl`` therefore
writes them again, from the spine registers' arrivals and each slice pin's arrival plus the slice
view's own clock-tree paths, for an ideal edge at the ``clk`` pin, since the views give the clock
no driving cell. Written so from T13g (not yet the views of a layout in ``build/handoff``), they
read as given in the following table.

=========================  ==========  ==========  ==========  ==========
View                       Min rise    Min fall    Max rise    Max fall
=========================  ==========  ==========  ==========  ==========
``ddp_top_slow.lib``       487 ps      491 ps      678 ps      707 ps
``ddp_top_typical.lib``    405 ps      406 ps      569 ps      590 ps
``ddp_top_fast.lib``       358 ps      360 ps      516 ps      533 ps
=========================  ==========  ==========  ==========  ==========

The minimum comes from the slices' earliest registers and the maximum from their latest, whose
spread inside each slice (216.6 to 365.9 ps at SS) is wider than the spine's.

No clock is divided, generated or gated at the block's boundary. ``clk`` and ``ring_clk`` are
asynchronous, and each signal between them passes a two-flop synchronizer. The ring ports,
``ring_id`` and scan chain 135 are timed on ``ring_clk`` and all other data ports on ``clk``.

4 Constraints by mode
=====================

The top's sign-off constraints are summarized by mode in the following table. Every input and
output delay has a minimum of 0.

==================================  ============================================  ============================
Item                                func                                          shift
==================================  ============================================  ============================
``scan_en``                         held at 0                                     scan flops' SE pins held at 1;
                                                                                  port 0 to 4,000 ps, as data
``clk``                             1.000 ns                                      10.0 ns
``ring_clk``                        10.0 ns                                       10.0 ns
Uncertainty, both clocks            30 ps setup, 10 ps hold                       same
Derates                             0.95 early and 1.05 late on cells and nets    same
``rx<k>_``, ``tx<k>_``, ``st<k>_``  400 ps input and output delay on ``clk``      same
``rep_in``, ``rep_out``             550 ps input, 500 ps output delay on          same
                                    ``clk``
``ring_in_``, ``ring_out_``         4.5 ns input and output delay on              same
                                    ``ring_clk``
``ring_id``                         4.5 ns input delay on ``ring_clk``            same
``scan_in``, ``scan_out`` [134:0]   100 ps input and output delay on ``clk``      4.0 ns on ``clk``
``scan_in``, ``scan_out`` [135]     100 ps on ``ring_clk``                        4.0 ns on ``ring_clk``
``rst_n``, ``ring_rst_n``           ``set_max_delay`` 1.0 ns from the pin,        same
                                    clock latency ignored, hold not checked
``clk`` to ``ring_clk`` crossings   ``set_max_delay`` 1.0 ns in each direction,   same
                                    clock latency ignored, hold not checked
Every port                          driven by ``BUFx4_ASAP7_75t_R``, 10 fF load   same
==================================  ============================================  ============================

The port delays count from the arrival of their clock at the register nearest the mean arrival at
the block's port registers, not from the clock pin. On T13g sign-off put this mean at 606.9 ps (SS),
483.7 ps (TT) and 417.1 ps (FF) for the 1,116 ``clk`` port registers, and at 270.4 ps, 221.2 ps and
194.9 ps for the 264 ``ring_clk`` port registers. A chip path into or out of the block is therefore
budgeted from that internal edge, and the chip's clock at the far register must be balanced against
it.

``ring_id`` is a static strap that must not change while either clock runs (Laitila-DDP Interface,
section 3). It is timed as an ordinary ring input with the ring budget, which it meets by
construction, and carries no exception. The only exceptions are the bounds on the reset pins and on
the clock crossings with their hold cuts, each with a written reason in the constraint file. No
setup check is cut.

The slice is signed off with its own constraints, which split the cycle at its ports as shown in
the following table. Its clock has the same periods, uncertainty and derates as the top's, and the
SRAMs' delays carry a 10% derate (section 8).

=====  ========================================  ===================  ================
Side   Ports                                     Outside the slice    Inside the slice
=====  ========================================  ===================  ================
Spine  ``lq_``, ``lk_``, ``vd_``, ``vr_``,       650 ps               350 ps
       ``cfg_``, ``ts_tick``, ``srst_n``
Port   ``rx_``, ``tx_``, ``st_``                 480 ps               520 ps
Port   ``scan_in``, ``scan_out``                 450 ps, both modes   550 ps
=====  ========================================  ===================  ================

The 80 ps between the top's 400 ps and the slice's 480 ps on the port side is left to the port
buffers in the 10 µm strips and the wire between the die edge and the slice pins. The top times the
paths between the slice pins and its own flops through each slice's Liberty view.

5 Resets
========

Both resets are active low and may be asserted and released asynchronously. Their requirements are
given in the following table.

==============  ================  ==============================  ========================================
Reset           Minimum low       Synchronized                    Alone, it
==============  ================  ==============================  ========================================
``rst_n``       4 ``clk`` cycles  into ``clk``, then three        restarts the core and clears the tables
                (4 ns)            distribution flops to the       (256 cycles). A ring access to a slice
                                  spine and each slice            or the spine during it gets status 1.
``ring_rst_n``  4 ``ring_clk``    into ``ring_clk`` and into      restarts the ring node. An access in
                cycles (40 ns)    ``clk``                         flight gets no response, and the core is
                                                                  untouched.
==============  ================  ==============================  ========================================

Both resets must be asserted after power-up, with both clocks running. Only the table clear after
a core reset gives the tables known contents, and until the ring reset the ring node's access state
is undefined and can hold ``ring_in_ready`` at 0. The clocks must run during every later reset as
well, because all flops are reset synchronously. The two resets need no order and may be asserted
and released together or apart. The rx ports accept no beat until the clear has ended, which is at
least 262 ``clk`` cycles after ``rst_n`` rises, so a chip waits for ``rx_ready`` rather than
counting. A ring access gets status 1 until the core reset has been released (Laitila-DDP
Interface, section 11). The replication pipe has no reset and keeps its two-cycle latency through
both resets.

6 Scan
======

The chains are stitched by the flow after placement, and the RTL ties ``scan_out`` to 0. In shift
mode ``scan_en`` selects the scan input of each scan flop and opens each clock gate through its SE
pin, and both clocks run at 10 ns. The shift constraints hold the scan flops' SE pins at 1 and leave
the gates' SE pins to ``scan_en`` as data (slice budget 0 to 450 ps, top 0 to 4,000 ps): with the
port held, OpenSTA passes no rising edge through the gates, and flat timing and the slice's
hand-off read-back then left the gated registers untimed. The reset synchronizers and the clock-crossing synchronizers (10
flops of the spine) are kept off the chains. Slice k (0 to 7) holds chains 16k to 16k+15 on
``scan_in`` and ``scan_out`` [16k+15:16k]. The chain lengths traced by ``scripts/scan_flush.sh`` on
T13g with eight S9h slices are given in the following table.

=================================  ============  ===================================  ======
Chains                             Clock         Scan flops                           Length
=================================  ============  ===================================  ======
16k to 16k+6, 16k+8 to 16k+14      ``clk``       slice k's flops                      451
16k+7 and 16k+15                   ``clk``       slice k's flops                      452
128 to 133                         ``clk``       the spine's ``clk`` flops            687
134                                ``clk``       the spine's ``clk`` flops            688
135                                ``ring_clk``  the ring side of the ring node       298
=================================  ============  ===================================  ======

The block holds 62,852 scan flops, 7,218 in each slice and 5,108 in the spine. The longest chain is
chain 134 with 688 flops, so one pattern loads in 688 shift cycles, or 6.88 µs at 10 ns. The scan
flush of T13g with eight S9h slices passed all 136 chains after 1,632 shift cycles, and that of the
S9h slice alone all 16 chains after 1,160.

7 Supply and power
==================

7.1 Grid and bumps
------------------

The block has one supply pair, VDD and VSS, and no power domains. The top grid of T13g is made of
the straps in the following table (``flow/ddp_top/pdn.tcl``), and the slices' M6 supply pins are
joined to it through the M7 straps over each slice.

=====  ===============  ==========  ============  ==========
Layer  Where            Width (µm)  Spacing (µm)  Pitch (µm)
=====  ===============  ==========  ============  ==========
M1     spine rows       0.018                     0.54
M2     spine rows       0.018                     0.54
M7     spine            0.288       0.288         10.8
M7     over each slice  0.544       0.072         10.8
M8     whole die        2.0         1.0           6.0
M9     whole die        4.0         1.0           10.8
=====  ===============  ==========  ============  ==========

M8 and M9 belong to the block over its whole outline and carry no signal. The chip connects to the
block only through VDD and VSS bumps on the block's M9 straps, placed as in the following table.

=====  ===============  ======  =============  ======
Net    First bump (µm)  Pitch   Bumps          Pad
=====  ===============  ======  =============  ======
VDD    (25, 25)         50 µm   128 (16 × 8)   16 µm
VSS    (50, 50)         50 µm   120 (15 × 8)   16 µm
=====  ===============  ======  =============  ======

The VSS grid is the VDD grid shifted by half a pitch in both directions. The IR check gives each
bump four source points on every M9 strap of its net under its pad, 928 points on VDD and 864 on
VSS (``flow/ddp_top/bump_sources.py``). The chip's bump plan must give the block bumps at these
positions, or a denser plan, for the figures below to hold.

7.2 IR drop
-----------

The static IR drop limit of 3% of the supply per rail is shared between the levels, because the
drop through the top's mesh and the drop inside a slice add. The shares and the measured drops are
given in the following table.

=============  ======  ====================================================  =====
Level          Share   Measured                                              Run
=============  ======  ====================================================  =====
``ddp_top``    2.25%   VDD 1.440% (10.1 mV, at ``u_slice_5``), VSS 1.099%    T13g
                       (7.7 mV, at the east edge in the band)
``ddp_slice``  0.75%   VDD 0.42% (2.94 mV), VSS 0.40% (2.81 mV), both at a   S9h
                       frame-buffer macro
Sum            3.0%
=============  ======  ====================================================  =====

7.3 Power
---------

Power is taken at TT over the full-rate window of the bench run ``test=workload`` (0 to 5,709 ns)
and is given in the following table. The activity comes from a run without cell delays, so glitch
power is left out.

========================================================  ========  =====
Item                                                      Power     Run
========================================================  ========  =====
Block                                                     751.6 mW  T13g
Eight slices, each counted at the 88.91 mW of S9h         711.3 mW  T13g
Spine cells (internal 20.1, switching 20.1, leakage 0.1)  40.3 mW   T13g
One slice                                                 88.91 mW  S9h
SRAM macros of one slice                                  66.67 mW  S9h
========================================================  ========  =====

8 SRAM macros and estimates
===========================

The block uses the two macros of the kit given in the following table. Their LEF and Liberty views
are taken from the kit and are not part of the hand-off. The withdrawn 256x128 table macro is not
used (Laitila-DDP Memory Map, section 4).

=====================  ===========  ============  ==========================================
Macro                  In a slice   In the block  Use
=====================  ===========  ============  ==========================================
``fakeram_256x64``     8            64            one way of the digest table each
``fakeregfile_64x64``  4            32            one 64-bit lane of the frame buffer each
=====================  ===========  ============  ==========================================

The kit gives the two macros a typical Liberty view only and no layout. The following figures rest
on those views and are estimates:

- The timing of every path through an SRAM at SS and FF, at both levels. The slice's constraints
  derate the SRAMs' typical delays by 10% (0.90 early, 1.10 late) at every corner in place of slow
  and fast views. The slice's views SDC keeps the part above the top's 5% (0.947 and 1.048), but
  the views carry no derate (section 1).
- The macro power, 66.67 mW of each slice's 88.91 mW (S9h) and so about 533 mW of the block's
  751.6 mW (T13g).
- The IR drop of both levels, which follows from that power.

9 Status
========

The block is not signed off. The whole sign-off runs of both layouts of record give SIGNOFF PASS,
but the project's flat timing and top clock check do not pass on them, and no ``make signoff`` from
a clean checkout has passed at both levels with every own check. The whole sign-off run of the
slice on S9h gives SIGNOFF PASS, with setup +8.8 ps at SS and hold +10.4 ps at FF. The whole
sign-off run of the top on T13g checks every item,
including drc, LVS, bench, coverage and mutants, and gives SIGNOFF PASS with 29 checks passed. Its
main figures are given in the following table.

============================  ==================================================================
Item (T13g sign-off)          Result
============================  ==================================================================
Setup, SS                     +2.6 ps (func), crossbar source FIFO to an arbiter
Hold, FF                      +4.0 ps in both modes
Slew and capacitance          no pin over its limit, worst slew 0.3199 ns at SS
IR drop and power             as in section 7
Routing, drc, LVS             no router violation, no drc violation, no short and no open
Bench                         12 runs pass, 992.3 Mbeat/s per port, verdict in 14 cycles
Coverage                      100% of lines, 99.7% of branches (382 of 383)
Mutants                       29 of 30 caught, 18 of 20 control mutants caught
============================  ==================================================================

The drc deck ran on 665 of the die's 3,321 windows, and its 635,803 markers in the 18 rules that
stock blocks also break were not judged.

The block is not released, because the items in the following table are open. Both stand as
pending in the sign-off configuration (``signoff/pending``).

==========================  ==========================================================  ===================
Item                        State                                                       Run
==========================  ==========================================================  ===================
Flat timing, hold, FF       -2.7 ps in func mode on five ``rx`` ports into slice        flat timing of T13g
                            ``rx_if`` registers (``rx6_data[56]`` worst, TNS -5.5 ps).
                            The repair passes did not keep the flow's margins at the
                            slice ``clk`` pins (section 1). Setup is +2.6 ps at SS.
                            Shift mode misses on the same ports (-2.7 ps) once its
                            constraints leave the slices' gated registers timed
                            (+0.9 ps with ``scan_en`` held at the port).
Top clock skew              The clean runs' tops missed the project's clock check,      clean runs
                            T16g at FF (slices 2 and 6 at +62.5 ps from the spine
                            mean) and T19g at SS (spine registers spread 62.4 ps).
                            T13g passes it.
Clean run                   five ``make signoff`` runs from a clean checkout, none      runs/signoff_run.rst
                            with SIGNOFF PASS at both levels and every own check
==========================  ==========================================================  ===================
