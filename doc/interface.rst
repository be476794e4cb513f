=====================
Laitila-DDP Interface
=====================

``ddp_top`` connects eight 200GbE ports, each served by one ``ddp_slice``, a 64-bit register ring
and the chip's replication bus. This document gives the ports and registers of both levels and the
outcome wherever two requests can meet. The function behind the ports (digest, table, egress,
latency) is given in the Laitila-DDP Specification.

1 Conventions
=============

All ports are synchronous to ``clk`` unless its table names ``ring_clk``. A transfer on a
valid/ready pair takes place at a rising edge at which both are 1. A source raises valid without
waiting for ready. Once ``tx<k>_valid`` or ``ring_out_valid`` is 1, it stays 1 and its beat or flit
stays unchanged until the transfer. Names ending in ``_n`` are active low. Concatenations are
written most significant field first, as in ``{shard, set}``. Port k of ``ddp_top`` is served by
slice k (instance ``u_slice_k``), and in the tables below ``<k>`` stands for 0 to 7.

2 Beat format
=============

The rx and tx streams carry 32-byte beats with the fields in the following table.

===========  ======  ======================================================================
Field        Width   Meaning
===========  ======  ======================================================================
data         256     Byte i of the beat is ``data[8i+7:8i]``. Byte 0 is the first on the
                     wire.
bytes        6       Number of valid bytes, 1 to 32 (32 is 6'd32). Every beat but the eop
                     beat carries 32. The valid bytes are 0 to bytes - 1.
sop          1       First beat of a frame.
eop          1       Last beat of a frame. A one-beat frame has both ``sop`` and ``eop``.
``rx_err``   1       Set on the eop beat when the MAC saw an error, ignored on other beats.
``rx_prof``  3       Profile of the frame, sampled on the sop beat.
``tx_err``   1       Set on the eop beat when the appended FCS is inverted, 0 on other
                     beats.
===========  ======  ======================================================================

Invalid bytes are ignored on rx and driven to zero on tx. An rx frame is 5 to 16,383 bytes long, the
last four being its FCS, and other lengths are outside this interface. ``rx_ready`` may change
without a transfer. ``rx_valid`` may fall between the beats of a frame, and the slice may drop
``tx_valid`` between beats. The slice ignores ``rx_sop`` and ``rx_eop`` while ``rx_valid`` is 0,
``rx_prof`` after the sop beat and ``rx_err`` before the eop beat.

3 Ports of ddp_top
==================

The ports of ``ddp_top`` are listed in the following table. The rx, tx and st ports connect straight
to the ports of slice k without a top register, and the slice's registers next to its pins time
them. The ``rep_`` and ``ring_`` ports are registered at the top, except ``ring_out_ready``.
``ring_out_ready`` enables the ring node's output register and the pop of its input buffer without
a flop of its own, because a registered copy would arrive a cycle late, and the node would then need
a further buffer entry to move one flit per cycle. It takes the ring ports' 4.5 ns input delay.

==================  ====  ======  =============  ====================================================
Port                Dir   Width   Clock          Description
==================  ====  ======  =============  ====================================================
``clk``             in    1                      core clock, 1.000 ns
``ring_clk``        in    1                      ring clock, 10.0 ns or longer, asynchronous to
                                                 ``clk``
``rst_n``           in    1       async          core reset (section 9)
``ring_rst_n``      in    1       async          ring reset (section 9)
``rx<k>_valid``     in    1       ``clk``        rx beat valid
``rx<k>_ready``     out   1       ``clk``        slice takes the rx beat
``rx<k>_data``      in    256     ``clk``        beat data
``rx<k>_bytes``     in    6       ``clk``        valid bytes
``rx<k>_sop``       in    1       ``clk``        first beat
``rx<k>_eop``       in    1       ``clk``        last beat
``rx<k>_err``       in    1       ``clk``        MAC error, on the eop beat
``rx<k>_prof``      in    3       ``clk``        profile, on the sop beat
``tx<k>_valid``     out   1       ``clk``        tx beat valid
``tx<k>_ready``     in    1       ``clk``        tx beat taken when valid
``tx<k>_data``      out   256     ``clk``        beat data
``tx<k>_bytes``     out   6       ``clk``        valid bytes
``tx<k>_sop``       out   1       ``clk``        first beat
``tx<k>_eop``       out   1       ``clk``        last beat
``tx<k>_err``       out   1       ``clk``        FCS inverted, on the eop beat
``st<k>_valid``     out   1       ``clk``        one verdict report (section 5.3)
``st<k>_dup``       out   1       ``clk``        the reported frame is a duplicate
``rep_in``          in    552     ``clk``        replication bus in
``rep_out``         out   552     ``clk``        ``rep_out`` at an edge equals ``rep_in`` two edges
                                                 earlier, in every cycle and through either reset
                                                 (the pipe has no reset)
``ring_in_valid``   in    1       ``ring_clk``   flit from the west
``ring_in_ready``   out   1       ``ring_clk``   flit accepted when valid
``ring_in_data``    in    64      ``ring_clk``   flit (section 8)
``ring_out_valid``  out   1       ``ring_clk``   flit to the east
``ring_out_ready``  in    1       ``ring_clk``   flit taken when valid
``ring_out_data``   out   64      ``ring_clk``   flit
``ring_id``         in    6       static         this block's ring address, a strap that does not
                                                 change while either clock runs
``scan_en``         in    1                      scan shift enable and clock-gate test enable, 0 in
                                                 func mode
``scan_in``         in    136                    chain inputs, ``[16k+15:16k]`` slice k, 128 to 135
                                                 the top's chains
``scan_out``        out   136                    chain outputs, numbered as ``scan_in``
==================  ====  ======  =============  ====================================================

4 Ports of ddp_slice
====================

The ports of ``ddp_slice`` are listed in the following table. Each port is registered inside the
slice next to its pin, inputs into a flop and outputs from a flop, ``srst_n`` included. The
exceptions are ``clk``, ``scan_en``, ``scan_in``, ``scan_out`` and ``tx_ready``, and ``rx_ready``
passes an AND gate after its flop (section 5.1). Ports on the port side face the die edge and ports
on the spine side face the spine band.

=============  ====  ======  ======  ============================================================
Port           Dir   Width   Side    Description
=============  ====  ======  ======  ============================================================
``clk``        in    1       spine   core clock
``srst_n``     in    1       spine   synchronous core reset, active low
``rx_valid``   in    1       port    as ``rx<k>_valid``, likewise for the other ``rx_`` fields
``rx_ready``   out   1       port
``rx_data``    in    256     port
``rx_bytes``   in    6       port
``rx_sop``     in    1       port
``rx_eop``     in    1       port
``rx_err``     in    1       port
``rx_prof``    in    3       port
``tx_valid``   out   1       port    as ``tx<k>_valid``, likewise for the other ``tx_`` fields
``tx_ready``   in    1       port
``tx_data``    out   256     port
``tx_bytes``   out   6       port
``tx_sop``     out   1       port
``tx_eop``     out   1       port
``tx_err``     out   1       port
``st_valid``   out   1       port    verdict report
``st_dup``     out   1       port    duplicate flag of the report
``lq_valid``   out   1       spine   request to the spine, one cycle (section 6.1)
``lq_ready``   in    1       spine   the spine's source FIFO holds at most one request
``lq_data``    out   63      spine   ``{shard[2:0], set[7:0], tag[46:0], frame[4:0]}``
``lk_valid``   in    1       spine   lookup for this slice's shard, one cycle (section 6.2)
``lk_data``    in    63      spine   ``{source[2:0], set[7:0], tag[46:0], frame[4:0]}``
``lk_credit``  out   1       spine   one pulse for each lookup that leaves the shard queue
``vd_valid``   out   1       spine   verdict of this slice's shard, one cycle (section 6.3)
``vd_data``    out   9       spine   ``{source[2:0], frame[4:0], dup}``
``vr_valid``   in    8       spine   returned verdicts, lane i from shard i
``vr_data``    in    48      spine   lane i at ``[6i+5:6i]`` = ``{frame[4:0], dup}``
``cfg_valid``  in    1       spine   one-cycle access strobe, this slice selected (section 7)
``cfg_write``  in    1       spine   1 for a write
``cfg_addr``   in    6       spine   register word address
``cfg_wdata``  in    32      spine   write data
``cfg_rdata``  out   32      spine   read data, valid with ``cfg_ack``
``cfg_ack``    out   1       spine   one-cycle acknowledge
``ts_tick``    in    1       spine   time base tick, one-cycle pulse
``scan_en``    in    1       spine   clock-gate test enable, and scan select after insertion
``scan_in``    in    16      port    chains 0 to 15, stitched by the flow and unused in the RTL
``scan_out``   out   16      port    tied to 0 in the RTL, connected by the flow
=============  ====  ======  ======  ============================================================

The spine-side ports get 350 ps of the cycle inside the slice and 650 ps at the top. The port-side
ports take the top's 400 ps input and output delay. ``tx_ready`` is used without a register first.
It drives the clock gate of the tx port register and the read of the tx queue, because a stream at
one beat per cycle cannot wait a cycle to learn whether its beat was taken. Its path from the pin to
those two loads is timed with the other port-side inputs.

5 Streams and reports
=====================

5.1 rx
------

A beat is accepted at an edge where ``rx_valid`` and ``rx_ready`` are both 1. ``rx_ready`` comes
from a register ANDed with the inverse of the slice's reset register, and is 1 only while every
condition in the following table holds. It can fall in the middle of a frame.

=====================================================  =========================
Condition                                              Limit
=====================================================  =========================
Core reset and table clear                             both over
Beats held in the frame buffer                         at most 60 of 64
Frame numbers held                                     at most 29 of 32
Requests held in the slice's 8-entry request queue     at most 5
=====================================================  =========================

A frame's number is freed when its last beat leaves the egress pipeline, into the 4-entry tx queue
or, for a duplicate, discarded, so frames leave the count while ``tx_ready`` is 0. An empty slice
whose ``tx_ready`` is 0 and that is offered different frames of 64 bytes (two beats) at one beat
per cycle accepts at least 30 of them before ``rx_ready`` falls. ``rx_ready`` then stays 0 until
``tx_ready`` rises.

The slice sustains one beat per cycle while ``tx_ready`` is 1, and one frame every two cycles, which
is the lookup rate of a shard.

5.2 tx
------

A beat is sent at an edge where ``tx_valid`` and ``tx_ready`` are both 1. Survivors leave in the
order of their ``sop`` on rx, and duplicates send nothing. The first tx beat of a frame follows its
``st_`` report. ``tx_valid`` is 0 in reset and during the table clear. The contents of each frame
are given in the Laitila-DDP Specification, section 3.9.

5.3 st
------

``st_valid`` is high for one cycle for each frame whose ``sop`` was accepted, and ``st_dup`` is
valid with it (1 for a duplicate). Reports come in frame order, at most one per cycle, so the n-th
report after a reset belongs to the n-th frame whose ``sop`` was accepted after that reset. A frame
discarded after a reset (Laitila-DDP Specification, section 2.5) is not reported.

6 Spine links
=============

The slice-side links are given here as the slice sees them. Inside ``ddp_top`` the spine drives and
receives them. The request and lookup words are packed as in the following table.

=======  ========================  ============================
Bits     ``lq_data``               ``lk_data``
=======  ========================  ============================
[62:60]  shard, digest [57:55]     source slice
[59:52]  set, digest [54:47]       set
[51:5]   tag, digest [46:0]        tag
[4:0]    frame number              frame number at the source
=======  ========================  ============================

The verdict words are packed as in the following table.

==================  ============  ==============================
Word                Bits          Field
==================  ============  ==============================
``vd_data``         [8:6]         source slice
``vd_data``         [5:1]         frame number at the source
``vd_data``         [0]           1 for a duplicate
``vr_data`` lane i  [6i+5:6i+1]   frame number
``vr_data`` lane i  [6i]          1 for a duplicate
==================  ============  ==============================

6.1 Requests (lq)
-----------------

The spine keeps a three-entry FIFO for each source and drives ``lq_ready`` from a flop that is 1
when that FIFO holds at most one request after the current edge. The slice decides to launch a
request in a cycle in which its registered copy of ``lq_ready`` is 1 and no launch was decided in
the cycle before. ``lq_valid`` then rises from the output register in the next cycle, for one
cycle, with ``lq_data`` stable in that cycle. The spine captures every cycle in which ``lq_valid``
is 1, without a handshake, and the launch rule keeps the FIFO from overflowing. With one request
held, ``lq_ready`` stays 1, so a slice can launch in every other cycle while its head waits for one
grant.

6.2 Lookups (lk)
----------------

The spine raises ``lk_valid`` for one cycle for each lookup, with ``lk_data``. There is no ready.
The spine holds four credits for each shard after reset, spends one per lookup and regains one for
each ``lk_credit`` pulse after its own register of it. The shard's four-entry queue therefore never
overflows. ``lk_credit`` pulses for one cycle for each lookup that leaves the queue. For each shard
a round-robin arbiter grants one source FIFO head in each cycle, if the shard has a credit, and a
source is granted by at most one shard per cycle. The arbiter looks first at the sources after the
one it granted last, in increasing order of index, and after reset source 0 comes first. The grant
is registered together with the lookup, which the spine drives onto ``lk_data`` from that register.
The source FIFO pops its head at the edge after the grant, and a head granted at the last edge is
not granted again.

6.3 Verdicts (vd and vr)
------------------------

The shard raises ``vd_valid`` for one cycle for each verdict. The spine registers it and sends it,
without arbitration, on lane ``shard`` of ``vr_`` of slice ``source``. ``vr_valid`` can have any
number of its eight bits set in one cycle, and the slice accepts all of them.

6.4 Tick
--------

``ts_tick`` is a one-cycle pulse every ``TICK_DIV`` + 1 cycles. It reaches each slice through the
same number of registers. The slice registers it at its pin, and its ``now`` steps at the second
edge after the tick reaches the pin. ``TIME_NOW`` steps on the same edge.

7 Configuration bus
===================

The ring node's core-side agent drives the configuration bus of the slice that an access selects.
``cfg_valid`` is a one-cycle strobe, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in the
same cycle. ``cfg_ack`` is a one-cycle pulse exactly two cycles after ``cfg_valid``, both seen at the
slice pins, with ``cfg_rdata`` valid in the same cycle. ``cfg_rdata`` is 0 for a write, and the
write takes effect at the edge that raises ``cfg_ack``. The agent sends no new strobe before the
acknowledge. ``cfg_ack`` stays 0 while the slice is in reset. During the table clear the registers
are out of reset, and accesses are acknowledged as usual while ``TABLE_READY`` reads 0.

The agent answers an access with status 1 and data 0, without waiting further, when it sees the
core reset at the start of the access or while it waits for ``cfg_ack``, and when no ``cfg_ack``
has arrived 8 ``clk`` cycles after its strobe. When ``cfg_ack`` and the reset arrive in the same cycle, the
acknowledge wins and the access completes with status 0.

8 Ring
======

8.1 Flit format
---------------

The ring carries 64-bit flits from ``ring_in_`` on the west edge to ``ring_out_`` on the east edge,
on ``ring_clk``. A flit has the fields in the following table.

=======  ===============  ============================================================
Bits     Field            Values
=======  ===============  ============================================================
[63:58]  destination id   ring address of the target node
[57:56]  type             0 read request, 1 write request, 2 response, 3 other
[55:50]  source id        ring address of the sender
[49:48]  status           in responses, 0 ok, 1 core in reset, 2 no such unit, ignored
                          in requests
[47:32]  address          unit in [11:8], register in [5:0], bits [15:12] and [7:6]
                          ignored
[31:0]   data             write data, or the response data
=======  ===============  ============================================================

8.2 Node
--------

A flit of type 0 or 1 whose destination equals ``ring_id`` is consumed, and exactly one response
flit is later sent on ``ring_out_``. Every other flit, including a type 2 or 3 flit for this node,
passes to ``ring_out_`` unchanged and in order. The node takes one flit per cycle into a two-entry
input buffer, with ``ring_in_ready`` from a flop ANDed with the inverse of the ring side's reset.
It serves one request at a time. From the moment a request leaves the input buffer until its
response is loaded into the output register, every later flit waits, so the response leaves before
any flit that arrived after its request and flits behind it may wait on ``ring_in_ready``. The
response carries the fields in the following table.

==============  ============================================================
Field           Value
==============  ============================================================
destination id  source id of the request
type            2
source id       ``ring_id``
status          0, 1 or 2, as decoded below
address         the request's address
data            read data for a read, the request's data for a write, 0 for
                status 1 or 2
==============  ============================================================

The unit field of the address selects the target as in the following table.

===========  ==============================  ====================================
Unit [11:8]  Target                          Status
===========  ==============================  ====================================
0 to 7       registers of slice k = unit     0, or 1 (section 7 and section 11)
8            registers of the spine          0, or 1 (section 7 and section 11)
9 to 15      none, no access is made         2, also while the core is in reset
===========  ==============================  ====================================

Requests to units 9 to 15 are answered on the ring side of the node and do not cross into
``clk``.

``ring_in_ready`` and ``ring_out_valid`` are 0 while the ring side is in reset. The ring clock
crossing is a four-phase request and acknowledge handshake with two-flop synchronizers. The request
fields are held while the request is high, and the response fields while the acknowledge is high.

9 Resets at the ports
=====================

The behaviour of the ports in reset is given in the following table. Minimum lengths and the reset
paths are given in the Laitila-DDP Specification, section 2.

======  ====================================  ==========================  ==========================
Level   Ports                                 In reset                    After release
======  ====================================  ==========================  ==========================
slice   ``rx_ready``, ``lq_valid``,           0 during the core reset     normal once the clear has
        ``tx_valid``, ``st_valid``,           and the table clear         ended
        ``lk_credit``, ``vd_valid``
slice   ``cfg_ack``                           0 during the core reset     normal from the first
                                                                          cycle after the reset,
                                                                          also during the table
                                                                          clear
spine   ``lq_ready``                          0 during the core reset     normal from the first
                                                                          cycle after the reset
top     ``ring_in_ready``,                    0 while the ring side is    normal once the ring side
        ``ring_out_valid``                    in reset                    has left reset
top     ``rep_out``, ``scan_out``             unaffected                  unaffected
======  ====================================  ==========================  ==========================

The slice registers ``srst_n`` at its pin. ``rx_ready`` falls with that register at the first edge
after ``srst_n`` falls there, and the other outputs at the second edge, at which the slice's logic
is reset, so no rx beat is transferred from that edge until the reset ends. Likewise
``ring_in_ready`` falls with the ring side's synchronized reset at the second ``ring_clk`` edge
after ``ring_rst_n`` falls, and ``ring_out_valid`` at the third, at which the ring side is reset.
``rst_n`` must be held low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles, with both clocks running. Both resets must be asserted in this way after
power-up. Until ``ring_rst_n`` has been asserted the ring node's access state is undefined, and it
can hold ``ring_in_ready`` at 0.

10 Registers
============

Registers are 32 bits wide and addressed by word, on ``cfg_addr`` at the slice and on address bits
[5:0] over the ring. Bits outside the listed fields read 0 and ignore writes. Unlisted addresses
read 0 and ignore writes, and writes to read-only registers are ignored. The registers of slice k
(ring unit k) are listed in the following table.

=============  ================  ======  ===========  ==================================================
Address        Name              Access  Reset        Bits
=============  ================  ======  ===========  ==================================================
0x00           ``WINDOW``        rw      0x0000_7FFF  [14:0] W in ticks. Sets the window of shard k,
                                                      which serves lookups from all ports.
0x01           ``STATUS``        ro      0            [0] ``TABLE_READY``, 0 during the table clear and
                                                      1 once it has ended
0x02           ``RX_FRAMES``     ro      0            port k frames whose ``sop`` was accepted
0x03           ``DUP_FRAMES``    ro      0            port k frames discarded as duplicates
0x04           ``BAD_FRAMES``    ro      0            port k frames sent with an inverted FCS
0x08 + p       ``SLICE_LEN[p]``  rw      0            [13:0] L for profile p of port k, 0 for no cut
0x10 + 4p + w  ``MASK[p][w]``    rw      0            bit i hides byte 32w + i of the window of port k's
                                                      profile p frames
=============  ================  ======  ===========  ==================================================

The counters are 32 bits wide, wrap, and are cleared only by the core reset. Their counting points
are given in the Laitila-DDP Specification, section 3.10. ``MASK`` words exist for w below
``HDR_BEATS``. Bits for bytes at or beyond ``HDR_BYTES`` read 0 and are not stored, and the words
for w of ``HDR_BEATS`` or more read 0. At ``HDR_BYTES`` = 48, ``MASK[p][0]`` hides bytes 0 to 31 and
bits 15:0 of ``MASK[p][1]`` hide bytes 32 to 47, while bits 31:16 of ``MASK[p][1]`` and the words
``MASK[p][2]`` and ``MASK[p][3]`` read 0. For example, ``MASK[2][1]`` of slice 5 is at ring address
0x0519.

The spine's registers (ring unit 8) are listed in the following table.

=======  ================  ======  ===========  ==================================================
Address  Name              Access  Reset        Bits
=======  ================  ======  ===========  ==================================================
0x00     ``TICK_DIV``      rw      999          [15:0] a tick every ``TICK_DIV`` + 1 cycles
0x01     ``TIME_NOW``      ro      0            [15:0] the spine's copy of ``now``
=======  ================  ======  ===========  ==================================================

11 Concurrent requests
======================

Where two requests can meet on one address or resource, the outcome is given in the following table.
Where it says that the order is free, a testbench must accept each outcome listed.

===  ==============================  ==============================================================
No.  Case                            Outcome
===  ==============================  ==============================================================
1    Copies of a frame on two or     The copy whose lookup reaches the shard first is kept and the
     more ports                      others are duplicates. Which copy that is, is free. Unless the
                                     set evicts the entry in between, exactly one copy of a group
                                     within the window is kept.
2    Copies of a frame on one port   The first is kept and every later copy within the window is a
                                     duplicate, also when they follow each other back to back.
3    Lookups to one set in           The later lookup sees the earlier one's insert through the
     consecutive read slots          scoreboard, so the verdicts equal those of the lookups made
                                     one at a time in arrival order.
4    Lookup and sweep on one entry   The sweep clears only entries that are not live, and an insert
                                     into the entry between the sweep's read and its clear cancels
                                     the clear. No verdict changes.
5    Miss to a set whose ways are    Which of the equally old entries is replaced is free, and the
     all live, with several          shard's choice depends on its sweep. A later copy of the
     equally old entries             replaced entry is kept, and a later copy of another of them is
                                     a duplicate.
6    Copy near the end of the        A copy that reaches the shard within one tick of the first
     window                          copy's entry reaching age W may be kept or dropped (free),
                                     because a testbench cannot see the cycle of the compare.
7    ``WINDOW`` raised while         An entry that expired under the old value may or may not
     expired entries remain          become live again, depending on whether the sweep has cleared
                                     it (free). Lowering ``WINDOW`` has no such effect.
8    ``WINDOW``, ``MASK`` or         Frames in flight may see the old or the new value (free). The
     ``SLICE_LEN`` written while     profile is sampled on the sop beat, each beat is masked as it
     frames are in flight            arrives, ``SLICE_LEN`` is read once for each frame, when its
                                     first beat leaves the buffer, and ``WINDOW`` when the shard
                                     compares. A frame can therefore see a ``MASK`` write in some
                                     of its beats only, but every frame leaves whole under one
                                     ``SLICE_LEN`` value. Every frame whose ``sop`` is accepted
                                     after ``cfg_ack``, or after the ring response, sees the new
                                     value.
9    ``TICK_DIV`` written            The interval in progress ends when its count reaches the new
                                     value, or at once if the count has already passed it. Every
                                     later interval uses the new period. A testbench accepts the
                                     new period from any point within one old period after the
                                     write.
10   Lookup and table clear          Cannot meet in ``ddp_top``. The core reset restarts all slices
                                     and the spine together, all clears end on one edge, and no
                                     slice sends a request before its own clear has ended. A slice
                                     driven alone must see ``lk_valid`` = 0 until its clear has
                                     ended.
11   Verdicts arriving together      All lanes of ``vr_`` are taken in the cycle they arrive. The
                                     reports follow in frame order, one per cycle, and a missing
                                     verdict of the oldest frame holds back the later ones.
12   No free frame number or a full  ``rx_ready`` stays 0 until the limits of section 5.1 are met
     buffer                          again. No beat is lost.
13   Counter read and a counted      The read returns the count before or after the event (free).
     event in one cycle
14   Write to a read-only or unused  Ignored. The response has status 0 and carries the written
     address                         data.
15   Second request to this node     It waits, with flits behind it, until the first response has
     while one is served             left. Flits for other nodes keep their order.
16   Ring access to units 0 to 8     Status 1, data 0, no register access. An access to units 9 to
     while the core is in reset      15 gets status 2 as at any other time.
17   Core reset asserted while the   Status 1 and data 0, or status 0 if ``cfg_ack`` arrived first
     agent waits for ``cfg_ack``     or in the same cycle as the reset (free). A write that reached
                                     the slice is cleared by the reset, so all registers hold their
                                     reset values afterwards.
18   Ring access just after the      The agent answers with status 1 until its own copy of the core
     core reset ends                 reset is released, and serves the registers normally from then
                                     on, also during the table clear, when ``STATUS`` reads
                                     ``TABLE_READY`` = 0. An access handed to the node within 10
                                     ``clk`` cycles after ``rst_n`` rises may get status 1 or 0
                                     (free), and a retry of a status 1 access gets status 0.
19   Ring access during a ring       Flits inside the node are lost and the access in flight gets
     reset                           no response. A configuration write already passed to the
                                     configuration bus completes. The core and the tables are
                                     untouched.
20   Ring access in the first cycle  ``ring_in_ready`` rises once the ring side has left reset, and
     after the ring reset ends       the first flit is served normally. The agent leaves reset no
                                     later than the ring side.
21   Both resets together            Everything restarts, and the table clear follows the core
                                     reset.
22   Core reset during an rx frame   The frame is dropped without a report or a count if any of its
                                     beats is transferred after ``srst_n`` falls at the slice pin.
                                     Beats up to the next ``sop`` are accepted once the clear has
                                     ended and dropped in the same way.
23   Core reset during a tx frame    The frame ends without its eop beat. The receiver drops an
                                     unfinished frame at reset or at the next ``sop``.
===  ==============================  ==============================================================
