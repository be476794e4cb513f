=========================
Laitila-DDP Design Review
=========================

The architecture plan of Laitila-DDP was reviewed before design work, against the requirements, by
working concrete cases through it. Each finding that could be shown with a failing case was fixed in
the plan, and the fixes are part of the Laitila-DDP Specification.

1 Findings
==========

The findings are listed in the following table with the fix and the test or run that covers each.
Rows 1 to 10 come from the first review of the plan and rows 11 to 13 from a second review. Row 14
comes from the shard pipeline model (Laitila-DDP Specification, section 8.4). Row 15 comes from the
first placement of the top, and its fix changes the crossbar, so it was worked through the same
cases as the plan. Row 16 comes from the top's first sign-off IR check. Rows 17 to 22 come from a
review of the moved clock pin and the new slice clock tree, given only the requirements and the
changed plan. The last column names
what covers a case, not a result.

===  ========================================  ========  ==================================  ==================================
No.  Failing case                              Severity  Fix                                 Covered by
===  ========================================  ========  ==================================  ==================================
1    A 65-byte frame with a 64-byte window     High      Window bytes at or beyond length -  ``test=masked``, reference
     hashes FCS bytes 61 to 63, so tap copies            4 count as zero. The digest is      model
     that differ only in a masked field get              final on the beat that holds byte
     different digests and both are kept.                ``HDR_BYTES`` + 3, or on the eop
     Every frame shorter than the window plus            beat.
     four bytes is hit, the 65-byte workload
     included.
2    A sweep that takes one read slot in 32    High      The sweep takes no read slot. It    ``test=one_shard``,
     leaves a shard 31 lookups in 64 cycles,             reads and clears single entries in  ``test=latency``,
     so a port sending a 64-byte frame every             write slots, on macros that the     ``make model``
     two cycles into one shard drops                     lookup pipeline does not write in   (``model/shard_pipeline.m``),
     ``rx_ready``. A lookup that meets the               that slot.                          shard unit bench
     sweep slot reaches edge 15.                                                             (``tb/unit/shard_tb.sv``)
3    A ring read during a core reset alone     High      The core-side agent runs on         ``test=core_reset``,
     raises a request that no acknowledge                ``clk`` and is reset only by the    ``test=resets``, sign-off
     answers, and ``ring_in_ready`` stays low            ring reset. While the core is in    clock-domain crossing check
     for the whole reset. A core reset that              reset it answers with status 1.
     clears the acknowledge between                      Response fields are held while the
     synchronizer stages hands the ring side             acknowledge is high.
     data that changed asynchronously.
4    A core reset restarts the time base       Medium    After a core reset the shard        ``test=core_reset``,
     while the tables keep their entries, so             writes zeros into all 256 sets of   ``scripts/xcheck.sh``
     an expired entry becomes live again and             every way before it accepts a
     a recent one looks old. At power-up the             lookup, with ``rx_ready`` and
     tables are unknown, and ``st_dup`` and              ``lq_valid`` low until then.
     ``tx_valid`` become unknown in a
     four-state simulation.
5    A configuration bank or counter behind a  Medium    Every clock gate's enable is ORed   ``test=core_reset`` (register
     clock gate gets no edge during reset and            with its domain's reset.            reads after the reset),
     keeps its old or unknown value.                                                         ``scripts/xcheck.sh``
6    A residue checker built like the          Medium    The reflected register is compared  ``test=slicing``
     generator, with the reflected register,             with 0xDEBB20E3, the same value
     and compared with 0xC704DD7B fails every            bit-reversed, and the convention
     good frame, so every survivor leaves                is stated beside the constant.
     with an inverted FCS.
7    Frame A waits at a busy shard while the   Low       The verdict table drives ``st_``    ``test=order``, verdict unit
     later frame B goes to an idle one, so               in frame order, at most one report  bench
     B's verdict returns first. ``st_``                  per cycle, as soon as the oldest    (``tb/unit/verdict_tb.sv``)
     carries no frame number, so a report is             unreported frame has its verdict,
     lost or cannot be matched.                          with the latency unchanged. The
                                                         egress releases a frame only after
                                                         its report.
8    At 150 × 130 µm the twelve macros leave   High      The outline is derived from the     First ASAP7 synthesis of
     3,586 µm² for cells at 52%, while the               synthesized area at 52%, about      ``ddp_slice``
     XOR trees, scan flops and hold buffers              191 × 136 µm. ``HDR_BYTES`` is 48,  (``runs/hdr_bytes.rst``), slice
     alone need about 4,460 µm² (about 31,000            and the planned slice size is       placements S1 and S2
     cells). No window from 48 to 96 bytes               corrected to the synthesized        (``runs/slice_outline.rst``),
                                                                                             ``scripts/check_utilization.tcl``
     reaches 27,000 cells.                               52,315 cells, without padding or
                                                         cutting.
9    About 287 wires per slice give about      High      The band is 80 µm, the crossbar     Top global routes T6 to T10
     1,766 at a cut beside the crossbar. A 60            shares M4 and M6, the timestamp     with no overflow
     µm band offers about 1,640 derated M4               broadcast becomes a one-bit tick,   (``runs/top_layout.rst``), routed
                                                                                             top T10b (``runs/top_route.rst``)
     and M6 tracks (108% demand), and 15 µm              and the side strips are 12 µm. The
     side strips exceed the 12 µm channel                top outline follows from the slice
     limit.                                              outline and the band.
10   The 96 macros draw 176 mW and the block   Medium    The 3% is split as 0.75% in the     Sign-off IR check: slice S9h
     about 1.2 to 1.4 W/mm², which gives an              slice and 2.25% at the top, and     0.42% (``runs/signoff.csv``),
     estimated 2.1 to 2.3% drop at the top               each bump is given as source        top T13g 1.44%
     with point-fed bumps, against a top                 points across its pad.              (``runs/top_t13g.rst``); T10b's
     share of 2.0%.                                                                          4.37% miss is row 16
11   With a timing register added between the  High      The scoreboard forwards every       ``make model``
     macro read and the compare, an update               update that a later read cannot     (``model/shard_pipeline.m``),
     lands one slot later, so two later                  yet see, newest first, and holds    ``test=one_shard``
     lookups read the set before it. A                   two.
     scoreboard that forwards only the
     previous update lets the second copy
     through.
12   Misses to sets whose way 0 is not live    High      The sweep keeps one set pointer     ``make model``
     write way 0 in every write slot, so the             for each way. A miss avoids the     (``model/shard_pipeline.m``),
     sweep can be held off way 0 until an                skip way, the lowest way with       shard unit bench
     expired entry there wraps and becomes               sweep work left, whenever another   (``tb/unit/shard_tb.sv``,
     live again.                                         candidate exists, which is another  pass limit 8,866 cycles),
                                                         way that is not live, or another    ``test=ageing``
                                                         equally old way when every way is
                                                         live. A pass takes at most 8,866
                                                         cycles.
13   The rest of a frame cut by a core reset   Medium    After a core reset the slice        ``test=core_reset``,
     has no defined treatment. Its rx beats              discards rx beats until a ``sop``.  ``test=resets``
     arrive without a ``sop``, and the tx                The tx receiver drops an
     frame in flight has no eop beat.                    unfinished frame at reset or at
                                                         the next ``sop``.
14   A and B are written into one set in the   Medium    Ties are left free in the           shard unit bench
     same tick while the sweep waits on way              specification and in the reference  (``tb/unit/shard_tb.sv``,
     0, so the skip rule puts A in way 1 and             model, which takes the tie choice   eviction case), ``make model``
     B in way 0. When a new tag C finds every            as an input.                        (``model/shard_pipeline.m``),
     way live, the design replaces B and a                                                   ``make check-model``
     reference that breaks ties to the lowest
     way replaces A, so a later copy of A is
     a duplicate in the design and kept in
     the reference.
15   The allocation of a lookup (eight FIFO    High      A grant register follows the        ``test=latency``,
     heads across the spine band, round                  arbiter and drives ``lk_``, adding  ``test=one_shard``,
     robin, credit check and an eight-way                one cycle (latency 14 of 15). The   ``test=workload``, ``make model``
     multiplexer) missed 1.0 ns by 1,396 ps              source FIFO pops one edge after     (``model/lookup_messages.m``),
     at the first top placement. With a                  its grant, so it grows to three     top placement (run record
     grant register and a two-entry FIFO                 entries, ``lq_ready`` means at      ``top_crossbar``)
     popped one edge later, a slice that                 most one request held, and a head
     launches every other cycle would see                granted at the last edge is not
     ``lq_ready`` low behind a waiting head              granted again.
     and lose half its lookup rate.
16   The top's sign-off IR check on the        High      M8 straps of 2.0 µm at a 6.0 µm     ``scripts/ir_probe.tcl`` on the
     routed layout T10b read 4.37% (VDD) and             pitch, M9 straps of 4.0 µm, M7      placed grid (``runs/top_ir.rst``),
     3.70% (VSS) at the slices' supply                   pairs of 0.544 µm over each slice   sign-off IR check of the routed
     terminals against the top's 2.25%, with             at a 10.8 µm pitch joined to M8,    top
     82 mW a slice and 698 mW in all (2.1                and M7 straps of 0.288 µm in the
     W/mm², not the planned 1.2 to 1.4). The             spine band.
     check feeds each slice's current into
     its M6 supply straps at the slice's
     centre line, where it ran along the
     0.288 µm M6 straps and through the 1.6
     µm M8 straps to the bumps.
17   Clock change review: the column row of    High      Each run ends in an inverter at     Sign-off clock slew check of the
     the tree's table showed no stage, which             its far end, so an inverter stands  routed top
     reads as one inverter at each branch                at every column and drives only
     point driving 98 µm and both 40 µm stubs            its two stubs. The plan now says
     to two 14.6 fF pins, about 220 ps of                so.
     slew at TT against 60 ps.
18   Clock change review: the planned 170 ps   High      The plan takes the flow's figures:  Top clock tree run T11
     at the slice pins assumed 25 ps a stage,            300 ps at SS and 247 ps at FF on    (``runs/top_clock.rst``), ``script
     but a 100 µm stage carries four times               placement estimates, spine          s/check_clock_tree_top.tcl``
     the wire delay of a 50 µm one, so the               registers at 600 ps at SS.
     pins arrive at about 300 to 390 ps.
19   Clock change review: the plan credited    Medium    The plan gives 5% of the saved      Sign-off timing of the routed top
     39 ps to every port path, but a port                insertion to port paths (about 11
     path is derated only on its register's              ps) and both clocks' share to
     clock.                                              paths between spine and slice
                                                         registers.
20   Clock change review: splitting at the     Medium    Not adopted. The split stays at     Flat timing (``make flat-sta``)
     pin leaves the 201 µm trunk unshared, so            the pin, because port paths get no
     paths between spine and slice registers             credit from a shared trunk and
     lose about 2 × 5% of it, some 10 to 14              they hold the misses. Stated in
     ps.                                                 the plan.
21   Clock change review: the tree's delay is  Medium    The tree is balanced at SS, and     Top clock check
     mostly wire and falls less from SS to FF            the own check holds the slices      (``check_clock_tree_top.tcl``)
     than the buffer delay stages, so the                within 50 ps of the spine           at slow and fast
     slices' registers arrive late at FF (34             registers' mean at both SS and FF.
     ps on placement estimates).                         The FF offset is stated in the
                                                         plan.
22   Clock change review: the integration      Medium    The integration notes give the      ``scripts/check_floorplan_top.sh``
     notes did not say that ``clk`` now                  pin, the lane south of the block
     enters on the south edge between the                and the clock delay of the routed
     port pins of ports 1 and 2, away from               top. The floorplan check accepts
     ``ring_clk``, the ring and the                      ``clk`` only there.
     replication bus, nor that the block's
     clock delay changes.
===  ========================================  ========  ==================================  ==================================
