======================
Laitila-DDP Memory Map
======================

Each slice holds twelve macros. Eight ``fakeram_256x64`` hold the slice's shard of the digest table,
one table way each, and four ``fakeregfile_64x64`` hold the frame buffer, one 64-bit lane each. The
block holds 96 macros in its eight slices and none in the spine.

1 Macro instances
=================

The macros of one slice are listed in the following table, by the unit that instantiates them and
the instance path inside that unit. Each path ends in the wrapper's macro instance ``u_macro``.

=================  ============================  =====================  ==================================
Unit               Instance path                 Macro                  Holds
=================  ============================  =====================  ==================================
``ddp_shard``      ``g_way[0].u_sram.u_macro``   ``fakeram_256x64``     table way 0
``ddp_shard``      ``g_way[1].u_sram.u_macro``   ``fakeram_256x64``     table way 1
``ddp_shard``      ``g_way[2].u_sram.u_macro``   ``fakeram_256x64``     table way 2
``ddp_shard``      ``g_way[3].u_sram.u_macro``   ``fakeram_256x64``     table way 3
``ddp_shard``      ``g_way[4].u_sram.u_macro``   ``fakeram_256x64``     table way 4
``ddp_shard``      ``g_way[5].u_sram.u_macro``   ``fakeram_256x64``     table way 5
``ddp_shard``      ``g_way[6].u_sram.u_macro``   ``fakeram_256x64``     table way 6
``ddp_shard``      ``g_way[7].u_sram.u_macro``   ``fakeram_256x64``     table way 7
``ddp_frame_buf``  ``g_lane[0].u_sram.u_macro``  ``fakeregfile_64x64``  buffer lane 0, beat bytes 0 to 7
``ddp_frame_buf``  ``g_lane[1].u_sram.u_macro``  ``fakeregfile_64x64``  buffer lane 1, beat bytes 8 to 15
``ddp_frame_buf``  ``g_lane[2].u_sram.u_macro``  ``fakeregfile_64x64``  buffer lane 2, beat bytes 16 to 23
``ddp_frame_buf``  ``g_lane[3].u_sram.u_macro``  ``fakeregfile_64x64``  buffer lane 3, beat bytes 24 to 31
=================  ============================  =====================  ==================================

The table macros are wrapped by ``ddp_sram_sp256x64`` and the buffer macros by ``ddp_sram_tp64x64``.
In the slice the units are ``u_shard`` and ``u_frame_buf``, and slice k of ``ddp_top`` is
``u_slice_k``, which holds shard k of the table. Way 3 of slice 5, for example, is
``u_slice_5.u_shard.g_way[3].u_sram.u_macro``.

2 Digest table
==============

2.1 Addressing
--------------

The digest's fields select the slice, the macro address and the tag as in the following table. One
set occupies the same address in all eight table macros, so a lookup reads the whole set in one read
slot.

===========  ============================================================
Digest bits  Selects
===========  ============================================================
[57:55]      shard, and so the slice ``u_slice_k`` that holds the entry
[54:47]      set, the address ``addr_in[7:0]`` of all eight table macros
[46:0]       tag, stored in the entry
===========  ============================================================

2.2 Entry format
----------------

Each 64-bit macro word is one entry, with the fields in the following table.

=======  ==========  ============================  ==================================
Bits     Field       Written by an insert          Written by the clear and the sweep
=======  ==========  ============================  ==================================
[63]     valid       1                             0
[62:16]  tag         digest [46:0]                 0
[15:0]   timestamp   ``now`` of the shard's slice  0
=======  ==========  ============================  ==================================

All writes are whole words. The shard holds 2,048 entries (16 KiB), and the block 16,384.

2.3 Access pattern
------------------

The table macros are used as in the following table. The slot counter is described in the
Laitila-DDP Specification, section 3.5.

======================  ======================================================================
Time                    Access
======================  ======================================================================
Read slot (even cycle)  all eight macros read at the lookup's set
Write slot (odd cycle)  at most one macro written by the lookup pipeline. The sweep may read
                        one entry and clear one entry, each on a macro that the lookup
                        pipeline does not write in that slot, at the set pointer that the
                        sweep keeps for that way.
Table clear             after a core reset, all eight macros written with zeros at addresses 0
                        to 255, one address per cycle (256 cycles)
======================  ======================================================================

3 Frame buffer
==============

The frame buffer is a ring of 64 beat slots. Both macro ports of all four lanes take the same 6-bit
slot address, the write pointer on the write port and the read pointer on the read port. The write
pointer advances by one for each stored beat and wraps from 63 to 0, and the egress read pointer
follows it. The beat bytes are spread over the lanes as in the following table.

====  ==========  ===========  ================================
Lane  Beat bits   Beat bytes   Position in the lane word
====  ==========  ===========  ================================
0     [63:0]      0 to 7       byte 8l + j at bits [8j+7:8j]
1     [127:64]    8 to 15      same
2     [191:128]   16 to 23     same
3     [255:192]   24 to 31     same
====  ==========  ===========  ================================

The four lanes hold exactly the 256 data bits of a beat. The byte count and the end-of-frame flag of
each slot are kept in flops of ``ddp_frame_buf`` beside the macros. The write mask is tied to all
ones. A slot is read only after the cycle in which it was written, to avoid depending on the macro's
result for a read of an address written on the same edge.

4 Withdrawn 256x128 macro
=========================

The table was first planned on the kit's 256x128 single-port macro (16.72 × 84.0 µm), which the
current SRAM release withdraws. The kit setup drops its views, so any reference to it fails at link,
and no design file refers to it. At 128 bits per word, the 512 bits of a set would have needed four
such macros with two ways per word. The rebanked table keeps the 256 sets, the eight ways and the
entry format on eight ``fakeram_256x64`` of the same total area, and the verdict latency is
unchanged. The testbench and the reference model see no difference.

The rebanking doubles the number of table macros and their control and clock pins. Each read slot
reads eight macros, and the read path from the macro outputs to the tag compare and the way choice
is longer, because the macros of a row span about 93 µm (Laitila-DDP Specification, section 5.2).

5 Simulation models
===================

The kit's model of ``fakeram_256x64`` ORs the write data into the stored word. The design writes
whole words and the clear writes zeros, so the project's simulations use the models in ``macros/``,
which write whole words. The kit ships ``fakeregfile_64x64`` with a single-port model, and the
project's model follows the macro's two-port pins, with a bit-masked write on ``wclk`` and a
registered read on ``rclk``.

6 Macro placement
=================

The final slice layout places the twelve macros as in the following table, which names each macro
as the layout database does and gives its lower-left corner in the slice's own coordinates.

.. include:: memory_map_layout.rst
