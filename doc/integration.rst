=============================
Laitila-DDP Integration Notes
=============================

Laitila-DDP is delivered as the hardened block ``ddp_top``, an 800.28 × 408.88 µm macro in ASAP7
that runs at 1.0 GHz. It contains eight placed copies of the hardened partition ``ddp_slice`` and
the spine logic between them, and the chip places it as one macro. Its ports and registers are
given in the Laitila-DDP Interface, and its function, floorplan and budgets in the Laitila-DDP
Specification. Every figure below names the run that gave it. The top's figures come from layout
T24h, the top's layout of record after three post-route repair passes on T24, and the slice's from
layout S16e2, the slice's layout of record after two repair passes. The runs are listed in the
Laitila-DDP Runs.

1 Hand-off files
================

``make handoff`` collects the files of each level in ``build/handoff/ddp_slice/`` and
``build/handoff/ddp_top/``, as listed in the following table. The slice's files are made from
layout S16e2 and the top's from layout T24h.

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
``SS.spef``, ``TT.spef``, ``FF.spef``  both   SS, TT, FF      sign-off's own extraction (S16e2, T24h)
``<level>_<mode>_<corner>.sdc``        both   func, shift     ``scripts/write_handoff_sdc.tcl`` from the
                                              at SS, TT, FF   source constraints (section 4)
Laitila-DDP Memory Map                 block                  placement table by ``scripts/memory_map.tcl``
                                                              from the final slice layout
Laitila-DDP Integration Notes          block                  this document
=====================================  =====  ==============  ==============================================

The two documents are placed in ``build/handoff/`` itself. Each Liberty view is written from the
final database in an OpenROAD session that loads only the libraries of its corner, and at the top
also the slice's view of that corner, because with several corners loaded the fast view would take
the slow delays. The views SDC of each level (``constraints/ddp_slice_views.sdc``,
``constraints/ddp_top_views.sdc``) sets functional mode and propagated clocks and gives no input a
driving cell, the clock pins included, since ``write_timing_model`` counts part of a driving cell's
delay into the pin's arcs and so shortens the hold constraints. Clock uncertainty, general derates,
port budgets and exceptions are left to the parent. ``write_timing_model`` leaves SDC derates out of
the arcs it writes, so neither level's views carry the 5% on-chip variation of the paths inside
them. The parent derates a view's delay arcs as it derates its own cells, but not its check arcs,
so a view's hold constraint is short by the derates of the paths inside the block. The top's flow
keeps 15 ps of setup and 30 ps of hold in hand at the slice ``clk`` pins for this reason
(``flow/ddp_top/slice_margins.tcl``), and the chip must allow for the missing variation on the
block's arcs in the same way. On T24g, the layout before T24h, the top's timing on the slice views
read +13.7 ps of hold at ``u_slice_7/tx_ready`` where flat timing read -4.4 ps. T24h puts a delay
buffer ahead of ``tx_ready`` of slices 0, 3 and 7 and passes flat timing (section 9).

``write_timing_model`` gives the pins no transition limit and times each input with a scalar setup
and hold value, whatever the slew at the pin. The slice's views therefore get a ``max_transition``
of 150 ps on every input pin except ``clk``. Both levels write their slow views with a 150 ps
transition at every input but the clocks, so that the setup values hold up to that slew, and their
typical and fast views with a 5 ps transition, so that the hold values hold for a sharp edge. Each
slice port's buffer stands on its pin, so the views leave out no wire behind a pin. Sign-off of
T24h finds no slice input over that limit, the nearest being ``u_slice_5/lk_data[40]`` with 122.7 ps
at SS, and flat timing of T24h finds no pin over its slew or capacitance limit.

Sign-off extracts every corner with one set of RC rules, so the three SPEF files of a level carry
identical parasitics and the corners differ in their cell libraries only. The top's SPEF covers its
own nets, and each slice is timed through its Liberty view.

The hand-off SDC is a stand-alone file for each mode and corner. The source constraints count the
port delays from the register nearest the mean clock arrival (section 4), which differs by corner,
so each hand-off file names the register that sign-off chose at its corner and belongs to that
corner's extraction. Its times are in ps and its loads in fF.

``make handoff-check`` reads the files of each level back in a plain OpenSTA session and compares
the slacks with those of sign-off. On S16e2 and T24h every hand-off SDC equals its source
constraints, and every file of both levels, in both modes at every corner, gives sign-off's figures
within 1 ps (``make handoff-check``). The shift
files hold the scan flops' SE pins at 1, not the ``scan_en`` port: OpenSTA passes no rising edge
through an ICGx clock gate whose SE is held at 1, and with the port held a plain session left 4,213
of each slice's registers without a clock (section 6).

The GDS of both levels refers to ``fakeram_256x64`` and ``fakeregfile_64x64`` by name and holds no
layout for them, because the kit has none (section 8). The chip's GDS merge must supply cells of
those names. The top's GDS holds the S16e2 slice layout under each of its eight ``ddp_slice``
references.

2 Floorplan and pins
====================

The block's outline is 800.28 × 408.88 µm (327,218 µm²). Slices 0 to 3 stand in the south row in
orientation R0 and slices 4 to 7 in the north row in MX, each opposite the pins of its own port, as
placed in the Laitila-DDP Specification, section 5.3. The spine band between the rows (y = 164.44 to
244.44 µm) carries the ring, the replication bus and the clocks from west to east, and the 10 µm
strips along the north and south edges hold the port buffers. Signals route on M1 to M7, and no net
of T24h lies above M7. M8 and M9 carry the block's power mesh. The LEF abstract obstructs M1 to M9
over the whole outline, so the chip routes nothing over the block and reaches each pin from its
edge.

The pins of T24h, read from its final database, lie on the edges and layers given in the
following table.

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
following table for layout S16e2. Its supply pins are 29 M6 straps of each net. They are seen by the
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

The clock arrivals measured on T24h with sign-off's extraction (``scripts/check_clock_tree_top.tcl``)
are given in the following table. A slice's registers see its ``clk`` pin arrival plus the slice's
own insertion delay, which is the midpoint of the clock-tree-path range in the S16e2 slice view
(209.1 to 279.5 ps at SS, 132.3 to 185.9 ps at FF).

=============================================  ==============================  ==============================
Clock arrival (T24h)                           SS                              FF
=============================================  ==============================  ==============================
``clk`` at the 4,816 spine registers           608.3 to 650.2 ps, mean 624.2   418.8 to 458.1 ps, mean 435.0
``clk`` at the eight slice ``clk`` pins        346.2 to 363.2 ps               286.6 to 298.5 ps
Slice insertion delay (S16e2 view)             244.3 ps                        159.1 ps
``clk`` at the slices' registers               590.5 to 607.5 ps               445.7 to 457.7 ps
``ring_clk`` at the 302 ring-side registers    237.2 to 248.0 ps, mean 241.6   167.2 to 176.5 ps, mean 171.1
=============================================  ==============================  ==============================

On T24h the spine registers spread 41.9 ps at SS and 39.4 ps at FF, within the 50 ps of the
project's own clock check. The registers of the slices lie 16.7 to 33.7 ps before the spine
registers' mean at SS and 10.7 to 22.7 ps after it at FF, inside the same 50 ps.

These arrivals are the block's insertion delay. ``write_timing_model`` takes each slice's ``clk``
pin for a register, so the clock-tree-path values it writes for ``clk`` end at the slice pins, far
short of the registers. ``flow/ddp_top/write_views.tcl`` therefore writes them again, from the
spine registers' arrivals and each slice pin's arrival plus the slice view's own clock-tree paths,
for an ideal edge at the ``clk`` pin, since the views give the clock no driving cell. The views
written so from T24h (``make top-views``), which are the ones in ``build/handoff/ddp_top/``, read
as given in the following table.

=========================  ==========  ==========  ==========  ==========
View                       Min rise    Min fall    Max rise    Max fall
=========================  ==========  ==========  ==========  ==========
``ddp_top_slow.lib``       504 ps      512 ps      619 ps      677 ps
``ddp_top_typical.lib``    419 ps      420 ps      517 ps      536 ps
``ddp_top_fast.lib``       376 ps      374 ps      467 ps      473 ps
=========================  ==========  ==========  ==========  ==========

The minimum comes from the slices' earliest registers, since the spread of the slice's own tree
(209.1 to 279.5 ps at SS in the S16e2 view) is wider than the spine's.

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
the block's port registers, not from the clock pin. On T24h sign-off put this mean at 587.4 ps (SS),
472.3 ps (TT) and 409.7 ps (FF) for the 1,116 ``clk`` port registers, and at 226.6 ps, 183.0 ps and
160.7 ps for the 266 ``ring_clk`` port registers. A chip path into or out of the block is therefore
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
T24h with eight S16e2 slices are given in the following table.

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
flush of T24h with eight S16e2 slices passed all 136 chains after 1,632 shift cycles, and that of
the S16e2 slice alone all 16 chains after 1,160.

7 Supply and power
==================

7.1 Grid and bumps
------------------

The block has one supply pair, VDD and VSS, and no power domains. The top grid of T24h is made of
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
``ddp_top``    2.25%   VDD 1.42% (9.97 mV, at ``u_slice_5``), VSS 0.99%      T24h
                       (6.94 mV, at the east edge in the band)
``ddp_slice``  0.75%   VDD 0.42% (2.94 mV), VSS 0.40% (2.81 mV), both at a   S16e2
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
Block                                                     748.6 mW  T24h
Eight slices, each counted at the 87.88 mW of S16e2       703.0 mW  T24h
Spine cells (internal 24.0, switching 21.5, leakage 0.1)  45.5 mW   T24h
One slice                                                 87.88 mW  S16e2
SRAM macros of one slice                                  66.67 mW  S16e2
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
- The macro power, 66.67 mW of each slice's 87.88 mW (S16e2) and so about 533 mW of the block's
  748.6 mW (T24h).
- The IR drop of both levels, which follows from that power.

9 Status
========

The whole sign-off runs of both layouts of record give SIGNOFF PASS. The slice's run on S16e2 passes
28 checks, with setup +9.5 ps at SS and hold +11.0 ps at FF. The top's run on T24h checks every
item, including drc, LVS, bench, coverage and mutants, and passes 29 checks. Its main figures are
given in the following table.

============================  ==================================================================
Item (T24h sign-off)          Result
============================  ==================================================================
Setup, SS                     +11.9 ps (func), crossbar source FIFO to an arbiter
Hold, FF                      +2.5 ps in both modes, a scan hop in the east replication stage
Slew and capacitance          no pin over its limit, worst slew 0.3126 ns at FF (limit 0.32 ns)
IR drop and power             as in section 7
Routing, drc, LVS             no router violation, no drc violation, no short and no open
Bench                         12 runs pass, 992.3 Mbeat/s per port, verdict in 14 cycles
Coverage                      100% of lines, 99.7% of branches (384 of 385)
Mutants                       29 of 30 caught, 18 of 20 control mutants caught
============================  ==================================================================

The drc deck ran on 665 of the die's 3,321 windows, and its 651,385 markers in the 17 rules that
stock blocks also break were not judged.

The project's own checks of T24h with eight S16e2 slices are given in the following table.

=====================  ==============================================================  ====================================
Check                  Result                                                          Made by
=====================  ==============================================================  ====================================
Flat timing            passes in both modes at SS and FF, setup +11.9 ps at SS, hold   ``make flat-sta``
                       +1.6 ps at FF (``scan_in[55]`` into slice 3), no pin over its
                       slew or capacitance limit
Top clock              passes at SS and FF, as in section 3                            ``scripts/check_clock_tree_top.tcl``
Channels               slice columns 11.904 µm from the west edge and 11.982 µm from   ``scripts/check_channels.sh``
                       the east edge, 10.038 µm between slices, rows 10 µm from the
                       north and south edges
Floorplan              5,831 signal pins on their designed edges, none above M7, 215   ``scripts/check_floorplan_top.sh``
                       tie cells with one load each, chains 128 to 135 with 5,108
                       scan flops
Scan flush             136 chains pass after 1,632 shift cycles                        ``scripts/scan_flush.sh``
Hand-off read-back     both levels, both modes, every corner within 1 ps (section 1)   ``make handoff-check``
=====================  ==============================================================  ====================================

The block is not signed off, because no ``make signoff`` from a clean checkout has been run with the
scripts that built S16e2 and T24h. Both layouts were built stage by stage while those scripts
changed. This is the one item pending in the sign-off configuration (``signoff/pending``). None of
the six earlier clean runs gave SIGNOFF PASS at both levels with every own check
(``runs/signoff_run.rst``).
