=========================
Laitila-DDP Specification
=========================

Laitila-DDP removes duplicate frames and cuts the surviving frames to a per-profile length for eight
200GbE ports of a network packet broker. It is implemented in ASAP7 at 1.0 GHz. The hardened
partition ``ddp_slice`` serves one port and holds one shard of the digest table. It is placed eight
times in ``ddp_top``, whose remaining logic, the spine, holds the request crossbar, the verdict
return, the ring node, the time base, the replication pipe and the reset synchronizers. The layouts
of record are S9h for the slice and T13g for the top. Each measured figure names the run that gave
it, and a planning estimate that has since been measured is given beside its measurement.

1 Levels and parameters
=======================

The two levels are sized as shown in the following table. The cells are those of the synthesized
netlists under the layouts of record, without the macros, as counted by the sign-off runs of S9h
and T13g (``runs/signoff.csv``). The spine was planned at 16,000 cells, and the first synthesis of
the slice gave 52,315 cells by the synthesis report (``runs/hdr_bytes.rst``). The cell limits are
twice the sizes first planned (27,000 and 16,000 cells) and are kept.

=================  =========  =========================  ==============================  ==========
Level              Instances  Cells                      Macros in each                  Cell limit
=================  =========  =========================  ==============================  ==========
``ddp_slice``      8          50,000 (S9h sign-off)      8 ``fakeram_256x64``, 4         54,000
                                                         ``fakeregfile_64x64``
``ddp_top`` spine  1          20,223 (T13g sign-off)     none of its own                 32,000
Whole block                   420,223, of which 400,000  96 in all
                              in the slices
=================  =========  =========================  ==============================  ==========

``HDR_BYTES`` was to be set after the first synthesis to the window that brings the slice nearest
the planned 27,000 cells. The first ASAP7 synthesis of ``ddp_slice`` (OpenROAD-flow-scripts,
hierarchical, worst-case corner) gave the counts in the following table, where the area includes the
twelve macros.

=============  ======  ====================
``HDR_BYTES``  Cells   Cell and macro area
=============  ======  ====================
48             52,315  about 13,500 µm²
64             53,182  13,620 µm²
96             58,293  about 14,400 µm²
=============  ======  ====================

No window comes near 27,000 cells. ``HDR_BYTES`` is therefore 48, the nearest, and the planned slice
size is corrected from about 27,000 to about 52,000 cells. The design is neither padded nor cut to
reach a size.

The package ``ddp_pkg`` holds the constants in the following table. The top instantiates
``ddp_slice`` without a parameter override, so ``HDR_BYTES`` is changed only in the package.

=================  ========================  ==================================================
Name               Value                     Meaning
=================  ========================  ==================================================
``HDR_BYTES``      48                        hashed header window in bytes, 48 to 96 in steps
                                             of 8 accepted
``HDR_BEATS``      (``HDR_BYTES`` + 31) /    beat positions with a hash matrix (2 at 48 bytes)
                   32
``NUM_SLICES``     8                         ports, slices and shards
``FRAME_BITS``     5                         frame numbers 0 to 31 in each slice
``BUF_BEATS``      64                        frame buffer depth in beats
``DIGEST_BITS``    58                        shard, set and tag
``SET_BITS``       8                         256 sets in each shard
``TAG_BITS``       47                        tag stored in each entry
``WAYS``           8                         one ``fakeram_256x64`` for each way
``TIME_BITS``      16                        tick count and timestamp
``CRC32_POLY``     32'hEDB88320              802.3 polynomial 0x04C11DB7, reflected
``CRC32_RESIDUE``  32'hDEBB20E3              good-frame value of the reflected register before
                                             the final inversion
``HASH_POLY``      64'hC96C5795D7870F42      CRC-64/ECMA-182 polynomial 0x42F0E1EBA9EA3693,
                                             reflected
=================  ========================  ==================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has the two clocks in the following table.

============  =================  ==================================================
Clock         Period             Domain
============  =================  ==================================================
``clk``       1.000 ns           every slice and most of the spine
``ring_clk``  10.0 ns or longer  ring side of the ring node, asynchronous to
                                 ``clk``
============  =================  ==================================================

2.2 Resets
----------

Both reset inputs of ``ddp_top`` are active low and may be asserted and released asynchronously at
the pin. All functional flops are reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each reset synchronizer is a two-flop synchronizer (``ddp_sync``) of the raw pin
level.

The core reset ``rst_n`` passes one synchronizer into ``clk`` and then three distribution flops to
the ``srst_n`` input of each slice. Each slice registers ``srst_n`` next to its pin, like its other
inputs, and that register drives the slice's internal reset. The spine logic takes a fourth
distribution flop in place of that register, so the spine and all eight slices enter and leave
reset on the same edge. The reset is distributed by one flop chain that fans out to the slices, not
by a branch of flops for each slice, because synthesis merges identical branch flops. The enable of
each clock gate is ORed with the reset of its domain, so gated registers also receive the reset
edge.

The ring reset ``ring_rst_n`` is synchronized into ``ring_clk`` for the ring side of the ring node,
and into ``clk`` for the core-side agent of the crossing. The agent runs on ``clk`` but is reset
only by the ring reset, so a core reset alone never disturbs a ring handshake in flight.

The minimum low time of each reset at its pin is given in the following table.

==============  ================  ============================================================
Reset           Minimum low       Derivation
==============  ================  ============================================================
``rst_n``       4 ``clk`` cycles  The first synchronizer flop sees a low pulse of T cycles at
                (4 ns)            no fewer than T - 1 edges, because at most one edge lies
                                  near a transition of the pin. Four cycles thus give at least
                                  three cycles of internal reset, and the distribution flops
                                  pass that length unchanged. One edge is enough for a
                                  synchronous flop.
``ring_rst_n``  4 ``ring_clk``    At least three ``ring_clk`` edges see the reset in the
                cycles (40 ns)    ring-side synchronizer. On the ``clk`` side the same pulse
                                  lasts about 40 cycles, which clears the agent, both
                                  handshake synchronizers and the four-phase handshake. The
                                  ``clk`` side leaves reset first.
==============  ================  ============================================================

Neither reset has a maximum length. Both clocks must run while their reset is asserted, because all
flops are reset synchronously.

2.3 Reset timing at the pins
----------------------------

The reset paths give the timing at the pins in the following table. Edges are counted from the
first edge of the named clock after the pin changes, and each count can be one edge longer when the
change falls close to an edge.

==================================  ===============================================  =====================
Event                               Timing                                           Source
==================================  ===============================================  =====================
``srst_n`` low at the slice pins    edge 5 after ``rst_n`` falls                     reset path
``rx<k>_ready`` low                 edge 6 after ``rst_n`` falls, with the slice's   reset path
                                    ``srst_n`` register, so it is 0 at edge 7 and
                                    at every later edge of the reset
Other slice and spine outputs low   edge 7 after ``rst_n`` falls, the second edge    reset path
                                    after ``srst_n`` falls
Spine and slice logic out of reset  7 ``clk`` edges after ``rst_n`` rises            measured in the ring
                                                                                     unit bench
First rx beat accepted              edge 264 after ``rst_n`` rises (263 to 264       reset path and table
                                    ``clk`` cycles), at every phase of the slot      clear (section 2.5)
                                    counter
``ring_in_ready`` low               edge 2 of ``ring_clk`` after ``ring_rst_n``      reset path
                                    falls, with the ring-side synchronizer, so it
                                    is 0 at edge 3 and at every later edge of the
                                    reset
``ring_out_valid`` low              edge 3 of ``ring_clk`` after ``ring_rst_n``      reset path
                                    falls
``ring_in_ready`` high              4 ``ring_clk`` edges after ``ring_rst_n`` rises  measured in the ring
                                                                                     unit bench
First ring access answered          80 ns after it is sent, after both resets        measured in the ring
                                                                                     unit bench
==================================  ===============================================  =====================

A testbench must allow for the synchronizers. The top-level testbench expects ``rx<k>_ready`` low
from edge 7 after ``rst_n`` falls and the other core outputs from 10 ``clk`` cycles after it, all
until 256 cycles after it rises. It expects ``ring_in_ready`` low from the third ``ring_clk`` edge
after ``ring_rst_n`` falls and ``ring_out_valid`` from the fourth. The edge checks apply when the
pin changes at least 20% of a period before the next edge.

2.4 Each reset alone
--------------------

The following table gives the effect of each reset alone. No port accepts a transfer while the logic
behind it is in reset. The outcome of each access that meets a reset is given in the Laitila-DDP
Interface, section 11.

==========  ============================================  ============================================
Reset       Restarts                                      Left untouched
==========  ============================================  ============================================
Core alone  Every slice and the spine logic, with the     The ring node and the agent. An access in
            frame numbers, queues, source FIFOs,          flight completes, with status 1 if the core
            credits, verdict tables, counters,            reset prevented it. The replication pipe
            configuration registers and the time base.    keeps running.
            The table clear follows.
Ring alone  The ring side of the ring node and the        The core, the tables and all registers. A
            core-side agent. An access in flight is       configuration write already passed to the
            abandoned without a response.                 configuration bus completes.
Both        Everything. The table clear follows the core  The replication pipe.
            reset.
==========  ============================================  ============================================

2.5 Table clear and first access
--------------------------------

After a core reset each shard writes zeros into all 256 sets of its eight ways, one set per cycle in
all eight macros, before it accepts a lookup. The SRAM contents are unknown at power-up and the time
base restarts at 0, so old entries would otherwise become live again. Until the clear has ended,
``rx_ready`` and ``lq_valid`` stay low and ``TABLE_READY`` is 0. All clears end on the same edge.
The configuration registers are out of reset during the clear and answer accesses as usual.

From the rising edge of ``rst_n`` the release takes the two synchronizer flops, the three
distribution flops and the slice's ``srst_n`` register, which releases the slice's reset at
edge 6. The clear then writes one set at each of edges 7 to 262 and sets ``TABLE_READY`` at the
last of them. The ready register of the rx port follows at edge 263, and the first rx beat is
accepted at the next edge (section 2.3).

Frame numbers restart at 0 after a core reset, and lookups and verdicts in flight are dropped
without a report. A frame of which any beat is transferred after ``srst_n`` has fallen at the slice
pin is dropped as well, because ``rx_ready`` is still 1 at edge 6 after ``rst_n`` falls, one edge
before the slice's logic is reset (section 2.3). After the reset each slice discards rx beats until
the first beat with ``sop``. These beats are accepted (``rx_ready`` is high for them once the clear
has ended) and dropped without a report or a count. A tx frame cut by the reset is abandoned
without its eop beat, and the receiver must drop an unfinished frame at reset or at the next
``sop``.

2.6 Modes
---------

Two timing modes are signed off, as listed in the following table. The clock uncertainty is 30 ps
for setup and 10 ps for hold in both.

=====  ===========  ==========  ============
Mode   ``scan_en``  ``clk``     ``ring_clk``
=====  ===========  ==========  ============
func   0            1.000 ns    10.0 ns
shift  1            10.0 ns     10.0 ns
=====  ===========  ==========  ============

3 Function
==========

Each slice receives one port as a stream of 256-bit beats and sends the survivors on a stream of the
same format. The beat format and the handshakes are given in the Laitila-DDP Interface. An rx frame
is 5 to 16,383 bytes long, of which the last four are its FCS.

3.1 Frame numbers
-----------------

Each accepted ``sop`` takes the next frame number from a pool of 32. Numbers are handed out in
increasing order modulo 32 and return to the pool when the frame's last beat (its rx eop beat) has
left the egress pipeline for the tx queue, or has been discarded. Some of the frame's tx beats may
then still wait to be sent (section 3.9). ``rx_ready`` falls before the pool runs out (Laitila-DDP
Interface, section 5.1). Frame numbers set the order of the reports and of the egress.

3.2 Header window and digest
----------------------------

The hashed window is bytes 0 to ``HDR_BYTES`` - 1 of the frame, counted from byte 0 of the sop beat.
A window byte is taken as 0x00 when any of the following holds:

- its bit in the mask of the frame's profile (``MASK[p]`` of the receiving slice) is 1,
- its position is at or beyond length - 4, so the FCS is never hashed,
- it lies beyond the end of the frame.

The digest is bits 57:0 of a 64-bit CRC register after all ``HDR_BYTES`` window bytes, zeroed bytes
included. The register uses ``HASH_POLY``, starts at 0, has no final XOR and takes bit 0 of each
byte first. Each byte updates it as follows.

::

    crc = crc ^ byte
    repeat 8 times:
        crc = (crc >> 1) ^ (crc[0] ? HASH_POLY : 0)

With an initial value of 0 the digest is linear in the window. It is the XOR, over beat positions b
below ``HDR_BEATS``, of a fixed 58 × 256 matrix M\ :sub:`b` over GF(2) times the masked beat b. This
is the matrix-driven algorithm of "A study of hardware implementations of the CRC computation
algorithms", section 2.2, and the hash holds one XOR matrix for each beat position.

The digest is split into the fields in the following table.

=======  ======  ============================================
Bits     Field   Use
=======  ======  ============================================
[57:55]  shard   slice whose table shard serves the lookup
[54:47]  set     set in that shard, the macro address
[46:0]   tag     stored in the entry and compared
=======  ======  ============================================

The last hashed beat is the beat that holds byte ``HDR_BYTES`` + 3, or the eop beat of a frame
shorter than ``HDR_BYTES`` + 4 bytes. At 48 bytes it is the beat that holds byte 51, which is the
second beat, or the eop beat of a frame shorter than 52 bytes. Whether a window byte belongs to the
FCS is known only on that beat, so the digest is final there. When the eop beat holds fewer than
four bytes, the previous beat's last window bytes are FCS bytes, and their contribution is cancelled
by a small correction product. The hash never stalls the stream.

The digests in the following table were computed from this definition with the reference model, at
``HDR_BYTES`` = 48 and with no mask bit set, and checked against a bitwise form of the register.
They serve as a first check of a reference model. The register value after the nine ASCII bytes
"123456789" alone is 0x2B9C7EE4E2780C8A.

===============================  ===================  =================  =====  ====  ==============
Frame                            Window bytes hashed  Digest             Shard  Set   Tag
===============================  ===================  =================  =====  ====  ==============
68 bytes, byte i = i for i < 64  0 to 47              0x2E9B732C22A14DE  5      0xD3  0x3732C22A14DE
49 bytes, byte i = i for i < 45  0 to 44, then 45 to  0x36540FE29F08E36  6      0xCA  0x40FE29F08E36
                                 47 as zero
===============================  ===================  =================  =====  ====  ==============

3.3 Requests
------------

The slice queues ``{shard, set, tag, frame}`` and sends it to the spine. The spine adds the source
number and delivers the lookup to slice ``shard``. The shard's verdict returns through the spine to
the source slice, on the ``vr_`` lane numbered by the shard. Two frames count as copies when their
digests are equal, so a reference model must compare digests and not frame contents.

Lookups of one port reach each shard in the order of their frames, while lookups of one port to
different shards are not ordered with each other. Copies of a frame from one port go to one shard
and keep their order, so the first is kept and the later ones are duplicates. For copies on
different ports, the one whose lookup reaches the shard first is kept, and which one that is, is not
defined. The masks and ``SLICE_LEN`` of a frame are those of the slice that received it, while
``WINDOW`` is that of the slice that holds the shard (section 3.4).

3.4 Digest table
----------------

Each shard holds 256 sets of eight ways, one ``fakeram_256x64`` for each way, addressed by the set.
The entry format and the macro instances are given in the Laitila-DDP Memory Map. The shard's time
``now`` is the tick count of its own slice (section 3.8). The age of an entry is (``now`` -
timestamp) mod 65536. An entry is live when its valid bit is 1 and its age is below W, the
``WINDOW`` register of the shard's slice. W = 0 makes no entry live. Note that ``WINDOW`` of slice k
governs shard k, which serves lookups from all ports.

A lookup has one of the outcomes in the following table.

=====================================  ==========  ==================================================
Case                                   Verdict     Write
=====================================  ==========  ==================================================
A live entry of the set holds the tag  duplicate   none
No such entry, some way not live       keep        {1, tag, ``now``} into a way that is not live
No such entry, every way live          keep        {1, tag, ``now``} into the way with the largest
                                                   age. Which of several equally old entries is
                                                   replaced is not specified.
=====================================  ==========  ==================================================

A hit writes nothing, so the window counts from the first copy. Which free way is written changes no
verdict. Which of several equally old entries is replaced can change a later verdict, because a copy
of the replaced entry is then kept and a copy of another is a duplicate (section 8.4). A reference
model must therefore allow any of the oldest entries, and a testbench must either avoid such ties or
follow the choice that the shard made. The shard's own choice depends on the sweep (section 3.6).

3.5 Shard pipeline and scoreboard
---------------------------------

A free-running one-bit slot counter, reset to 0, makes even cycles read slots and odd cycles write
slots, so a lookup read and a write never meet on one macro. A lookup reads all eight ways in the
next read slot, and a lookup that finds the queue empty in a read slot goes straight to the macros.
The tag compare works on the macro outputs and registers hit, live and a 15-bit age for each way.
The live test is made as two compares of the stamp, against the registered ``now`` and against the
oldest stamp that is still live, to avoid a subtractor on the macro outputs. The verdict and the way
choice follow one cycle later, and the chosen way is written in the next write slot. A shard
therefore starts at most one lookup every two cycles. The stamp written is the shard's registered
``now`` at the compare, one cycle behind the shard's ``now`` input. Lookups wait in a four-entry
queue, and each lookup that leaves it returns one credit to the spine.

The lookup in the following read slot reads its set before that write lands. The scoreboard holds
every update that a later read cannot yet see, newest first, and substitutes it in the compare
results (hit, live and age of the way) when the sets match. It selects between compare results, not
between 64-bit words, to keep the path from the macro outputs short. It holds two updates. One
would be enough for the pipeline as built, because the older of two updates has already been
written to the macro when a later lookup reads the set, and both the shard model and the shard unit
bench also pass with the newest entry alone. The second entry lets a register be added between the
macro read and the compare during timing closure without letting a copy through.

3.6 Sweep
---------

An entry that is not live stays in the table until it is overwritten. Its age keeps growing and
wraps to 0 after 65,536 ticks, when the entry would become live again. The sweep clears such entries
first. It takes no read slot, and each way has its own set pointer, so lookups that keep writing one
macro hold up only the pointer of that way. The sweep works by the following rules:

- In a write slot the sweep reads the entry at the pointer of one way that the lookup pipeline
  does not write in that slot.
- If the entry is valid and not live, the sweep writes zeros into it in a later write slot, again on
  a macro that the lookup pipeline does not write in that slot. The same write slot can hold the
  read of another way.
- A lookup insert into that entry between the sweep's read and its clear cancels the clear.
- A pass ends when the pointers of all eight ways have wrapped, and the next pass starts one write
  slot later.

The sweep clears only entries that no lookup can hit, so it changes no verdict while ``WINDOW`` is
constant.

The skip way is the lowest way on which the sweep still has work in the current pass. A miss writes
the skip way only when no other candidate exists, a candidate being another way that is not live,
or another equally old way when every way is live. Among the remaining candidates the lowest way is
written. Without this rule, misses to sets whose way 0 is not live (every set after the table clear,
and most sets after a quiet period) would write way 0 in every write slot and hold the sweep off
that macro until an expired entry there wraps.

The largest window is W = 32,767 ticks. An entry that expires at age 32,767 must be cleared before
its age reaches 65,536, which leaves 32,769 ticks. An entry that expires just after the sweep has
read it is cleared in the following pass, so two passes must fit into 32,769 ticks. A tick lasts at
least one cycle, so two passes within 32,769 cycles meet this at any tick period.

The sweep registers one "valid and not live" flag for each way at the end of its read and judges
the entry in the next write slot. A live or invalid entry advances the pointer, an expired entry is
cleared in that slot unless a lookup inserts into it there, and a clear left pending by a lookup
write to another set of the way is cancelled by a later insert into the entry. The next pass starts
in the write slot after the last judgment.

A pass needs at most 2,048 reads and 2,048 judgments. A write slot makes at least one of
them, except when a single way x has work left and a miss is forced to write x. A forced write to a
set of way x requires x to be the only way of the set that is not live, or the only oldest way, so
two forced writes to the same set of x need writes to all seven other ways of that set between
them. Each of those writes lets the sweep work on x, which has at most 512 reads and clears left.
The bound is summed in the following table.

=========================================================  ===========
Write slots in one pass                                    Count
=========================================================  ===========
Reads                                                      2,048
Clears, cancels or live results                            2,048
First forced write to each set of way x                    256
Repeated forced writes, at most 512 / 7                    73
Margin                                                     8
Total                                                      4,433
=========================================================  ===========

A pass thus takes at most 4,433 write slots, or 8,866 cycles, at any lookup load. An entry is
cleared within two passes of expiring, which is at most 17,732 cycles and below 32,769 ticks. A pass
took 4,287 to 4,321 cycles at the full lookup rate, as measured in the shard unit bench, which fails
a pass longer than 8,866 cycles.

The bound assumes that ``WINDOW`` is constant. Lowering ``WINDOW`` while traffic runs is safe.
Raising it is not specified, because an entry that expired under the old value becomes live again
only if the sweep has not yet cleared it (Laitila-DDP Interface, section 11).

3.7 Verdict reports
-------------------

Verdicts return to the source slice on up to eight lanes in one cycle, in any frame order. The
verdict table reports them on ``st_valid`` and ``st_dup`` strictly in frame-number order, at most
one per cycle, as soon as the oldest unreported frame has its verdict. Each frame whose ``sop`` was
accepted is reported once, duplicates and bad frames included, unless a core reset intervenes.

3.8 Time base
-------------

The spine sends a one-cycle tick every ``TICK_DIV`` + 1 cycles to each slice. ``TICK_DIV`` resets
to 999, which gives one tick per microsecond and a default window of 32,767 ticks (32.8 ms). The
divider ends an interval when its count is at least ``TICK_DIV``, so a value written below the
current count ends the interval at once instead of after a wrap of the counter. Each slice counts
the ticks into its own 16-bit ``now``, and the spine keeps a copy that reads as ``TIME_NOW``. All
copies restart at 0 on a core reset and agree.

The tick passes two spine flops, shared by all slices as for the reset (section 2.2), and the
slice's ``ts_tick`` register. The spine's copy passes one more flop in place of that register, so
``TIME_NOW`` and the count of every slice step on the same edge.

3.9 Egress
----------

Frames leave in frame order. The head frame waits for its verdict and is released only after its
report on ``st_``, and a duplicate is discarded without a tx beat. A survivor is sent as its first
min(L, length - 4) bytes followed by a new FCS, where L is ``SLICE_LEN`` of the frame's profile (1
to 16,383, and 0 for no cut). The new FCS is the 802.3 CRC-32 of the sent data bytes
(``CRC32_POLY``, initial value and final XOR all ones), appended least significant byte first. Each
tx beat carries 32 bytes except the eop beat. The egress sustains one beat per cycle. For example, a
100-byte frame with L = 40 is sent as 44 bytes in two beats of 32 and 12 bytes.

A beat other than the eop beat leaves the buffer only once the next beat of its frame is in the
buffer, because only then is it known how many of its bytes are FCS bytes. The egress ends in a
four-entry tx queue, in which a beat that carries bytes of the new FCS waits until the frame has
been checked.

The ingress checks each frame with a second CRC-32 register over all received bytes, FCS included,
with initial value all ones and the reflected register. A good frame leaves ``CRC32_RESIDUE`` =
0xDEBB20E3 in it before the final inversion. "The Design and Implementation of a Programmable Cyclic
Redundancy Check (CRC) Computation Circuit Architecture Using FPGA", section IV.B, gives the residue
as 0xC704DD7B for its MSB-first register, which is the same value bit-reversed. A checker built like
the generator must compare with 0xDEBB20E3.

A frame is bad when the residue check fails or ``rx_err`` was set on its eop beat. A bad survivor is
sent with its new FCS inverted and ``tx_err`` = 1 on its eop beat. Bad frames still take a lookup
and can be duplicates, and a duplicate is dropped whether good or bad. A sliced frame's FCS, and
with it the tx eop beat, is held until the frame's rx eop beat has arrived and been checked.

3.10 Counters
-------------

Each slice counts the frames of its own port at the points given in the following table. The
registers are listed in the Laitila-DDP Interface, section 10.

===============  ================================  ===================================================
Counter          Frames counted                    Counted when
===============  ================================  ===================================================
``RX_FRAMES``    every frame whose ``sop`` was     the sop beat is accepted
                 accepted
``DUP_FRAMES``   duplicates, good or bad           the duplicate's last beat leaves the egress
                                                   pipeline
``BAD_FRAMES``   survivors sent with an inverted   the frame's tx eop beat enters the tx port
                 FCS                               register
===============  ================================  ===================================================

A bad frame that is a duplicate is counted only in ``DUP_FRAMES``.

4 Pipeline and latency
======================

4.1 Verdict latency
-------------------

Verdict latency is counted in rising edges, from the edge that accepts the last hashed beat (edge 0)
to the edge that loads ``st_valid`` into its output register. A testbench that samples at rising
edges sees ``st_valid`` high one edge later. Without contention the latency is at most 14, one
more than planned because of the spine's grant register, and must not exceed 15. Without contention
means that the frame's request finds the source FIFO and the shard queue empty and that no older
frame of the same slice is still waiting for its verdict. The registers are listed in the following
table, where the two alternatives depend on the phase of the slot counter.

========  ==============================================  ==================================
Edge      Register                                        Unit
========  ==============================================  ==================================
0         beat in the rx port register                    ``ddp_rx_if``
1         masked beat                                     ``ddp_hdr_mask``
2         digest                                          ``ddp_hash``
3         request in the slice's ``lq_`` output register  ``ddp_lookup_queue``
4         request in the spine's source FIFO              ``ddp_xbar_fifo``
5         grant and lookup in the spine's grant register  ``ddp_xbar_arbiter``
6         lookup in the shard slice's ``lk_`` input       ``ddp_slice``
          register
7 or 8    macro read, address sampled in the next read    ``ddp_shard``
          slot
8 or 9    hit, live and age results                       ``ddp_shard``, ``ddp_scoreboard``
9 or 10   verdict and way choice                          ``ddp_shard``
10 or 11  verdict in the shard slice's ``vd_`` output     ``ddp_slice``
          register
11 or 12  verdict in the spine's return register          ``ddp_verdict_return``
12 or 13  verdict in the source slice's ``vr_`` input     ``ddp_slice``
          register
13 or 14  ``st_valid`` and ``st_dup`` in the output       ``ddp_verdict_table``
          register
========  ==============================================  ==================================

The grant register at edge 5 was added for timing closure, because the allocation and the
multiplexer of eight source heads did not fit in one cycle with the wires across the spine (run
record ``top_crossbar``). One spare cycle is left for further registers, and each such register is
entered in this table. A register between the macro read and the compare is already covered by the
scoreboard's second entry (section 3.5). The measured latencies are given in the following table.
The benches of the S9h and T13g sign-off runs both give 14 cycles (``runs/signoff.csv``).

==========================================  =====================================  ============
Run                                         Frames                                 Latency
==========================================  =====================================  ============
Slice unit bench, looped-back spine         64-byte frames                         13
Slice unit bench, looped-back spine         65-byte frames back to back            14 to 15
T13g sign-off, ``test=latency``             single frames, every shard and phase,  14
                                            48-byte window
==========================================  =====================================  ============

Back-to-back frames do not meet the condition above, because older frames of the slice are still
waiting for their verdicts.

4.2 Rates
---------

The rate targets follow from the workload, as derived in the following table.

===========================  ========================================================  ================
Figure                       Derivation                                                Value
===========================  ========================================================  ================
65-byte frames on 200GbE     200 Gb/s / ((65 + 20) bytes × 8), with preamble and gap   294.1 Mframe/s
Port rate                    3 beats for each 65-byte frame                            882.4 Mbeat/s
Port load                    882.4 / 1,000 Mbeat/s                                     88%
Shard capacity               one lookup every two cycles                               500 M/s
Shard load, uniform digests  8 × 294.1 M/s over 8 shards                               59% of capacity
Worst single port            one 64-byte frame every two cycles into one shard         100% of capacity
===========================  ========================================================  ================

The required port rate is 882 Mbeat/s in the workload run. The measured rates are given in the
following table. The benches of the S9h and T13g sign-off runs both give 992.3 Mbeat/s
(``runs/signoff.csv``).

=================================  ====================================  ==========================
Run                                Stimulus                              Rate
=================================  ====================================  ==========================
T13g sign-off, ``test=workload``   65-byte frames on all eight ports     992.3 Mbeat/s, lowest port
Slice unit bench                   5-byte frames back to back            0.5 beat per cycle
=================================  ====================================  ==========================

A 5-byte frame is one beat, so at one lookup every two cycles the port takes a beat every other
cycle.

4.3 Buffer and frame pool
-------------------------

A frame's beats wait in the frame buffer until its verdict. At one beat per cycle the buffer holds
the beats up to the last hashed beat (2 at 48 bytes), the 14 to 15 cycles of latency and a few
cycles of egress pipeline, about 20 beats against 64. At one frame every two cycles the same time
spans about 10 frames against the pool of 32. The rest absorbs tx back-pressure. These are planning
estimates. ``rx_ready`` falls a few beats and frames before the buffer or the pool is full
(Laitila-DDP Interface, section 5.1).

5 Floorplan and clocking
========================

5.1 Slice outline
-----------------

The slice outline follows from the area of cells and macros at 52% utilization over the slice core.
The macro sizes come from the kit's abstracts, and the area of cells and macros from the first ASAP7
synthesis. The planning derivation is given in the following table, and the outline in use and its
measured area follow it.

============================================  ============================  ======================
Item                                          Value                         Source
============================================  ============================  ======================
``fakeram_256x64``                            16.72 × 42.0 µm, 702.2 µm²    kit abstract
8 table macros                                5,617.9 µm²
``fakeregfile_64x64``                         8.36 × 28.0 µm, 234.1 µm²     kit abstract
4 frame-buffer macros                         936.3 µm²
Macro area A\ :sub:`m`                        6,554.2 µm²
Cells and macros A\ :sub:`m` + A\ :sub:`c`    about 13,500 µm² (13,620 µm²  first synthesis
                                              at 64 bytes)
Cell area A\ :sub:`c`                         about 6,950 µm²               first synthesis, less
                                                                            A\ :sub:`m`
Core area (A\ :sub:`m` + A\ :sub:`c`) / 0.52  about 26,000 µm²              derived from synthesis
Height H                                      136 µm                        macro stack, below
Width (A\ :sub:`m` + A\ :sub:`c`) / (0.52 H)  about 191 µm                  derived from synthesis
============================================  ============================  ======================

The height is set by the macro stack. Two rows of table macros (2 × 42.0 µm) with 6 µm of halo and
channel make the northern 90 µm. The frame-buffer macros (28.0 µm) with the port-side register rows
make the southern 46 µm. The width is rounded up to the placement grid.

The outline in use is 186.57 × 154.44 µm (28,814 µm²), set in run S2 from the synthesized area at
52% (``runs/slice_outline.rst``), so it is taller and narrower than the derivation. Its core of
28,082 µm² holds 8,007.5 µm² of standard cells in S9h, routed and repaired, against the 6,950 µm²
derived above (sign-off run of S9h, ``runs/signoff.csv``). The project's utilization check reads
52.29% on S9h (``runs/signoff_run.rst``).

5.2 Slice arrangement
---------------------

The slice is drawn with its port edge south and its spine edge north. Each macro has its signal pins
on one long edge on M4 and blocks M1 to M4 over its area, so macros stand in mirrored pairs with
their pin edges facing a shared channel. The macros are placed by
``flow/ddp_slice/macro_place.tcl``, and their places in S9h are listed in the Laitila-DDP Memory
Map, section 6. The cells are not fenced, so their regions are those planned. The regions are given
in the following table, with the macro spans of S9h.

=======================  ================================================================
Region                   Contents
=======================  ================================================================
North 85 µm, east 91 µm  8 table macros in two rows of four (x = 94.6 to 185.5 µm, y =
                         69.1 to 153.3 µm), each row two mirrored pairs around a 12 µm
                         channel that holds the pair's tag compare (4 × 16.72 + 2 × 12
                         µm)
North, west              shard pipeline, scoreboard, sweep and lookup queue, over the
                         remaining width (about 93 µm)
South, middle            4 frame-buffer macros as two facing pairs on the core edge (x =
                         62.5 to 124.0 µm, y = 1.1 to 29.1 µm)
South, west              ingress (rx port register, mask, hash, residue CRC) under the rx
                         pins
South, east              egress and new-FCS CRC under the tx pins
=======================  ================================================================

The ingress holds the larger share of the cells and may spread north under the shard logic. Slices
route on M1 to M6, and every signal pin of the slice is on M5.

5.3 Top outline
---------------

The top outline follows from the slice outline, the spine band and the channels. The slice outline
in use is 186.57 × 154.44 µm (28,814 µm²), from the slice's placement runs
(``runs/slice_outline.rst``) rather than the synthesis estimate of section 5.1, and it gives the top
outline in the following table.

=========  =====================================  =========
Direction  Sum                                    Value
=========  =====================================  =========
Width      12 + 4 × 186.57 + 3 × 10 + 12 µm       800.28 µm
Height     10 + 154.44 + 80 + 154.44 + 10 µm      408.88 µm
=========  =====================================  =========

The aspect ratio is 1.96:1 and the area 327,218 µm², under the outline goals of section 7. Sign-off
reads the same outlines on S9h and T13g (``runs/signoff.csv``). The strips at the west and east
edges and the gaps between slices are the top-level channels, which must be at most 12 µm wide,
measured from the die edge for the end strips. The slices are placed as in the following table,
with the lower-left corner of each placed outline on a 0.192 µm grid, a common multiple of the M5
and M7 pitches, which keeps their M5 pins on the top's vertical tracks. The west column is rounded
down to the grid and the east column up, so neither end strip is wider than 12 µm. The project's
channel check reads 11.904 µm at the west end, 10.038 µm between slices and 11.982 µm at the east
end on the floorplan of these origins (``runs/fixes_s15_t22.rst``). T13g, whose west column stands
at 12.096 µm, misses the limit there by 96 nm. The 10 µm strips along the north and south edges hold
the port buffers.

=============  ===========  =================
Instance       Orientation  Lower-left (µm)
=============  ===========  =================
``u_slice_0``  R0           (11.904, 10)
``u_slice_1``  R0           (208.512, 10)
``u_slice_2``  R0           (405.120, 10)
``u_slice_3``  R0           (601.728, 10)
``u_slice_4``  MX           (11.904, 244.44)
``u_slice_5``  MX           (208.512, 244.44)
``u_slice_6``  MX           (405.120, 244.44)
``u_slice_7``  MX           (601.728, 244.44)
=============  ===========  =================

The mirrored north row keeps the port edge of each slice on the die edge and its spine edge on the
band. Slice k serves port k.

5.4 Spine band
--------------

The band between the rows is 80 µm high (y = 164.44 to 244.44 µm) and is the spine's placement
region. Replication stage one is fenced at its west end and stage two at its east end. Source FIFO
k, arbiter k and the verdict registers of origin k stand over the column of slices k and k + 4,
and the ring node, time base, spine registers and reset synchronizers at the middle. The
crossbar was first placed whole at the middle, where its cells gathered into two knots and a trial
global route overflowed (run T2, ``runs/top_layout.rst``), so these groups are steered by regions
that are released after global placement. The replication bus is planned on M6, the crossbar on
M4 and M6, and wires turn into the slices on M5, where their pins lie.

The band height follows from the wires that cross a cut just beside the crossbar. Each slice's
spine-side ports give the count in the following table.

===========  ============================================================  ======
Group        Ports                                                         Wires
===========  ============================================================  ======
``lq_``      ``lq_data`` 63, ``lq_valid``, ``lq_ready``                    65
``lk_``      ``lk_data`` 63, ``lk_valid``, ``lk_credit``                   65
``vd_``      ``vd_data`` 9, ``vd_valid``                                   10
``vr_``      ``vr_data`` 48, ``vr_valid`` 8                                56
``cfg_``     ``cfg_valid``, ``cfg_write``, ``cfg_addr`` 6, ``cfg_wdata``   73
             32, ``cfg_rdata`` 32, ``cfg_ack``
``ts_tick``  ``ts_tick``                                                   1
One slice                                                                  270
===========  ============================================================  ======

The cut is crossed by the groups in the following table.

====================================================  ======
Group                                                 Wires
====================================================  ======
Four slices on the far side, 4 × 270                  1,080
Replication bus                                       552
Ring, valid, ready and 64 data bits of one direction  66
Total                                                 1,698
====================================================  ======

The reset, ``scan_en`` and clock nets add a few more, which the margin covers. The band routes along
its length on the horizontal layers M4 and M6. Their track pitches in the ASAP7 technology LEF are
0.048 µm and 0.064 µm, which give the capacity in the following table after the global router's 25%
derating.

=====  ==========  ===============  ==============
Layer  Pitch (µm)  Tracks in 80 µm  After derating
=====  ==========  ===============  ==============
M4     0.048       1,666            1,250
M6     0.064       1,250            937
Total              2,916            2,187
=====  ==========  ===============  ==============

The cut uses 1,698 of 2,187 tracks (78%). At full use of the derated tracks the band would need
1,698 / (0.75 × (1 / 0.048 + 1 / 0.064)) = 62.1 µm, so 80 µm leaves 22% of the height as margin. M2
is left to the spine cells, and the count assumes no power strap on M4 or M6 in the band, which
holds for the grid of T13g (sections 6.1 and 6.3). The 78% is a planning figure, since the band's
use of each layer has not been read from a route. From T6 on, every top-level global route whose
overflow was read has routed the band without overflow, among them that of T13, on which T13g was
repaired, and T13g's detailed route ends with no marker (``runs/index.rst``,
``runs/top_t13.rst``). The router does not keep to the planned layers. In T12, whose placement
T13g keeps, it put the 95 µm crossbar runs between repeaters on M2 (``runs/top_t13.rst``, section
1.2).

5.5 Clock
---------

``clk`` enters on the south edge in the middle channel, between ``u_slice_1`` and ``u_slice_2``
(x = 400.1 µm, on M5). That channel lies straight below the die centre, which is the root of the
slices' tree, so the clock reaches the root over 201 µm instead of the 390 µm from the west edge. The
channel is 9.9 µm wide and holds standard-cell rows with the spine's M1 and M2 rails, so the trunk's
cells stand in it. A split buffer beside the pin drives two trees, which share nothing after it:

- the register tree of the spine's flops, built by the flow's tree builder, and
- the slice tree, a trunk up the channel to the die centre and a three-level H-tree to the eight
  ``clk`` pins.

Each slice's ``clk`` pin lies at the middle of its spine edge, so the pins stand in four columns
(x = 105.2, 301.8, 498.4 and 695.0 µm) with one pin 40 µm below the band's centre line and one 40 µm
above it. The H-tree runs from the root along the centre line to a branch point between each pair of
columns (x = 203.5 and 596.7 µm) and on to each column. Each run is cut into equal segments of at
most 100 µm, and an SLVT inverter (``INVx13_ASAP7_75t_SL``) stands at the far end of each segment.
The inverter at the root drives both halves of the H-tree, the one at a branch point both of its
columns, and the one at a column only the two 40 µm stubs to its pins. The runs are given in the
following table.

===========================  ========  ======================================
Run                          Length    Inverters
===========================  ========  ======================================
Split to root (trunk)        201 µm    3, the last at the root
Root to branch point         197 µm    2, the last at the branch point
Branch point to column       98 µm     1, at the column
Column to each of its pins   40 µm     none
Pin to pin                   536 µm    6
===========================  ========  ======================================

Every pin therefore sees six inversions. Routed and trimmed in T13g, the tree reaches the pins at
318.9 to 335.1 ps at SS and 262.3 to 276.5 ps at FF on sign-off's extraction (Laitila-DDP
Integration Notes, section 3). Its delay is mostly wire, so it falls less from SS to FF than a tree
of buffers does. The tree that it replaces, a buffer every 50 µm from the west edge, reached the
pins at 593 to 597 ps at SS after extraction in T10b (``runs/top_clock.rst``).

The slice's registers see its ``clk`` pin arrival plus its own insertion delay, which the timing
view of S9h gives as 216.6 to 365.9 ps at SS (midpoint 291.2 ps) and 134.5 to 255.8 ps at FF
(midpoint 195.1 ps). Delay stages (``BUFx12_ASAP7_75t_SL``) at the root of the register tree bring
the spine registers' mean arrival to 45 ps after that of the slices' registers at SS on placement
estimates, which took 11 stages in T13, the tree that T13g keeps. The lead is there because the
H-tree is mostly wire. It slows less from FF to SS than the register tree's buffers, so the slices
fall about 55 ps later against the spine's mean at FF than at SS, and routing moves its pins later
again. A port path is derated only on its register's clock. In T13g the spine registers' mean lies
at 644.6 ps at SS against 817.5 ps in T10b, so a port path gains 5% of 173 ps, about 9 ps. A path
between spine and slice registers gains on both of its clocks.

Routed, the columns of the H-tree do not stay equal: in T13 the east columns reached their pins
up to 41 ps before the west ones at SS, and a few leaves of the register tree lay outside the
50 ps window. The post-route repair therefore trims the clock on the extraction before it repairs
data paths (``flow/ddp_top/slice_clock_trim.tcl``). Each column gets ``BUFx12_ASAP7_75t_SL``
stages until its slices lie nearest 27 ps before the registers' mean at SS, which puts them about
as far after it at FF. A leaf whose sinks lie more than 12 ps before the registers' mean gets one
delay stage of about 20 ps. Late leaves are left as routed, because a stronger leaf driver loads
its routed parent net and came out later still in T13e (up to 20 ps). The repair runs twice, each
pass on the extraction of the layout before it, because the first pass times the wires of the
cells it adds on placement estimates (``runs/top_t13g.rst``). Routed and repaired twice (T13g),
the spine registers lie within 41.9 ps of each other at SS and 36.1 ps at FF, and the slices'
registers 18 to 35 ps before their mean at SS and 15 to 29 ps after it at FF.

The tree builder can put sinks that lie far apart on one leaf: in T12 one leaf of twelve sinks
spanned 167 µm, and its two far pins in the east replication fence read 93 ps of clock slew at
TT. After the tree is built, a leaf whose sinks leave a gap of more than 50 µm along the band is
cut at that gap, and the smaller side gets a copy of the leaf buffer on the same parent net
(``flow/ddp_top/clock_leaf_split.tcl``).

The split stays at the pin. Moving it to the root would make the 201 µm trunk common to both trees
and return about 2 × 5% of its 100 ps to the paths between spine and slice registers, but nothing to
the port paths, which hold the misses that the change addresses.

``ring_clk`` enters on the west edge in the band and drives only the ring side of the ring node.

Clock gates (``ddp_clock_gate`` around ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) gate the
256-bit stage registers, the configuration registers and the counters.

6 Power
=======

6.1 Grid
--------

The slice grid has M1 and M2 rails with M5 and M6 straps, and the slice's supply pins are the M6
straps (0.288 µm at a 5.4 µm pitch). The top grid is an M8 and M9 mesh over the whole die, joined to
the spine's rails and to the slices' M6 pins through M7. The top is fed from VDD and VSS bumps on M9
at a 50 µm pitch, and each bump is given to the IR check as source points across its 16 µm pad.

The static IR drop limit of 3% of the supply per rail is shared between the levels, because the drop
through the top's mesh and the drop inside a slice add. The shares are given in the following table
with the drops that the sign-off runs of the layouts of record measured (Laitila-DDP Integration
Notes, section 7.2, and ``runs/top_t13g.rst``, section 5).

=============  ======  ==========================================  ================================
Level          Share   Path                                        Measured
=============  ======  ==========================================  ================================
``ddp_slice``  0.75%   slice M6 pins to the cell rails             VDD 0.42%, VSS 0.40%, sign-off
                                                                   run of S9h
``ddp_top``    2.25%   bumps to the slice pins and the spine       VDD 1.440%, VSS 1.099% at
                       cells                                       751.6 mW, sign-off run of T13g
Sum            3.0%
=============  ======  ==========================================  ================================

6.2 Power and current
---------------------

Power is taken at TT over the full-rate window of ``test=workload`` (0 to 5,709 ns). The sign-off
runs measured 88.91 mW for a slice (S9h) and 751.6 mW for the block (T13g), about 2.3 W/mm² over
the 0.327 mm² outline (``runs/signoff.csv``). The block's figure counts each slice at the 88.91 mW
of S9h, 711.3 mW in all, and 40.3 mW in the spine's cells (Laitila-DDP Integration Notes, section
7.3). The grid was sized for 106.6 mW a slice, 30% above the 82.0 mW that the earlier slice layout
S9e drew over the whole workload run (``runs/slice_route.rst``), which is 152 mA on each rail. This
stays 20% above the 88.91 mW of S9h. The IR check takes the macro power in the following table.
In S9h, sign-off gives the twelve macros of a slice 66.67 mW together, an estimate that rests on
the kit's typical-only views (Laitila-DDP Integration Notes, sections 7.3 and 8).

=====================  ===========  ===========  =============
Macro                  Power each   In a slice   In the block
=====================  ===========  ===========  =============
``fakeram_256x64``     2.0 mW       16 mW        128 mW
``fakeregfile_64x64``  1.5 mW       6 mW         48 mW
Sum                                 22 mW        176 mW
=====================  ===========  ===========  =============

6.3 Strap sizes
---------------

The IR check joins a slice's supply terminal to its M6 straps at the slice's centre line, so a whole
slice's current enters the top grid there, about 5.2 mA on each of the 29 M6 straps of a rail. On
T10b's grid (M7 0.544 µm, M8 and M9 1.6 µm, all at a 10.8 µm pitch) that current ran along the M6
straps to M7 straps up to 6 µm away and then along M8, and the drop reached 4.37%
(``runs/top_ir.rst``). The top grid is therefore sized from the centre line outward, as given in
the following table.

=======  ==============  ==========  ===========  ============  ==============================
Layer    Where           Width (µm)  Pitch (µm)   Spacing (µm)  Cuts at a crossing
=======  ==============  ==========  ===========  ============  ==============================
M7       over a slice    0.544       10.8         0.072         V6 4 × 7 = 28 (0.29 Ω)
M7       spine           0.288       10.8         0.288         V6 in the stack from the rails
M8       die             2.0         6.0          1.0           V7 26 × 7 = 182 (0.045 Ω)
M9       die             4.0         10.8         1.0           V8 17 × 35 = 595 (0.011 Ω)
=======  ==============  ==========  ===========  ============  ==============================

Over each slice one M7 pair straddles the centre line, 0.308 µm to either side, and the rest follow
at 10.8 µm. Its 28-cut V6 arrays drop 1.5 mV for the 29 straps together. The 0.544 µm strap is the
widest in M7's width table (0.74 Ω/µm), so each crossing must reach M8 within 3.0 µm, which sets the
M8 pitch at 6.0 µm. M8 is at most 2.0 µm wide, and straps of 1.0 µm and more need 1.0 µm to the
next, so 2.0 µm at 6.0 µm is the densest legal M8 (1.2 Ω per square for each rail). M9 has no width
limit, and 4.0 µm straps with 1.0 µm gaps at 10.8 µm keep one strap of each net under every bump
(1.1 Ω per square). The spine drew 41.8 mW over the band in T10b, on which the grid was sized, and
its cells draw 40.3 mW in T13g, so its M7 straps stay at 0.288 µm and leave tracks to its signals.
On the placed T10b database with 106.6 mW slices this grid read 1.78% on VDD and 1.19% on VSS at
the slices and about 1% at the spine (IR probe, not the sign-off check). Built in T13g, it reads
1.440% on VDD and 1.099% on VSS in the sign-off IR check at 751.6 mW (section 6.1).

The drop at the centre line is the IR check's model. A slice's real current is spread over its M6
straps, and the drop inside a slice is its own share.

7 Budgets
=========

The budgets are listed in the following table with the check that measures each.

============================  ============================================  ======================
Budget                        Value                                         Checked by
============================  ============================================  ======================
Setup corner                  SS, 0.63 V, 100 °C                            sign-off timing
Hold corner                   FF                                            sign-off timing
On-chip variation             5% on cells and nets, 10% on the              sign-off timing
                              typical-only SRAM views
Clock uncertainty             30 ps setup, 10 ps hold                       sign-off timing
``rx``, ``tx``, ``st`` ports  400 ps input and output delay                 sign-off timing
``rep_in``, ``rep_out``       550 ps input, 500 ps output delay             sign-off timing
``ring_in_``, ``ring_out_``   4.5 ns input and output delay                 sign-off timing
Slice spine-side ports        35% of the cycle (350 ps) in the slice, 65%   sign-off timing at
                              (650 ps) at the top                           both levels
Slice input transition        at most 150 ps at every slice input pin but   sign-off slew at the
                              ``clk``, carried in the slice views, which    top, flat timing
                              time setup at that transition
Slice port buffers            the one buffer on each slice port's net       flat timing
                              stands on the pin
Clock crossings               ``set_max_delay`` of at most 1.0 ns on every  sign-off timing
                              ``clk`` and ``ring_clk`` crossing and from
                              each asynchronous reset input
SLVT cells                    at most 25% of each level's cells             project script
Slice utilization             52%                                           project script
Top channels                  at most 12 µm                                 project script
Top clock skew                spine registers within 50 ps of each other,   project script, SS
                              and each slice's clk pin plus its insertion   and FF
                              midpoint within 50 ps of their mean
Outline                       slice at most 28,900 µm², top at most         sign-off goal
                              328,000 µm²
Verdict latency               at most 15 cycles                             ``test=latency``
Port rate                     at least 882 Mbeat/s                          ``test=workload``
Static IR drop                0.75% slice, 2.25% top                        sign-off IR check
============================  ============================================  ======================

Each timing exception must carry a written reason in the constraint files. The only exceptions are
the 1.0 ns bounds with hold not checked on the reset inputs and on the ``clk``/``ring_clk``
crossings. ``ring_id`` is timed as a ring input.

8 Verification plan
===================

8.1 Reference model and top-level testbench
-------------------------------------------

A Python reference model (``model/ddp_ref.py``) is written from this specification and the
Laitila-DDP Interface, before the RTL. It takes the choice among equally old entries (section 3.4)
as an input, which replaces the lowest of them unless a caller passes another choice. The
self-checking top-level testbench is written from the same two documents by an engineer other than
the RTL's author. It compares the ``st_`` reports, the tx frames and the counters with its model.
The slices are tested where they stand, inside ``ddp_top``. Where the Interface leaves an order
free, the testbench accepts each allowed outcome. It treats copies on different ports that arrive
within 200 cycles of each other as unordered, and checks that exactly one of them is kept and that
it is the first from its port. Its stimulus avoids evictions among equally old entries. While
``rx_valid`` is low, every other rx input carries noise in every run. The runs are
listed in the following table.

=====================  ============================================  ============================================
Run                    Stimulus                                      Checks
=====================  ============================================  ============================================
``test=workload``      All eight ports with 65-byte frames at one    Model match. Prints ``FIGURE port_mbeat_s``,
                       beat per cycle, copies spread across ports.   the lowest port's accepted rate, at least
                       After the rate is measured, cuts and bad      882, and ``FIGURE rate_end_ns``, the end of
                       frames under tx back-pressure, a sweep of     the full-rate traffic, which bounds the
                       expired entries, an eviction, forwarded       activity window for power. The slice's own
                       updates at ``WINDOW`` = 512 and a register    coverage comes from this run.
                       map read, for the slice's own sign-off run
                       on ``u_slice_0``
``test=latency``       Single frames without contention, on each     Prints ``FIGURE verdict_cycles``, the
                       shard and both slot phases                    largest latency of section 4.1, at most 14.
``test=one_shard``     One port at one 64-byte frame every two       No drop of ``rx_ready``. Every later copy
                       cycles into one shard for at least 10,000     dropped.
                       cycles, with back-to-back copies into one
                       set
``test=masked``        Copies of 64- to 99-byte frames that differ   Every group deduplicated.
                       only in masked fields, on different ports
``test=slicing``       All profiles, slice lengths 0, 1 and cuts at  Byte-exact tx frames and FCS. Inverted FCS
                       every byte of a beat, known-good frames with  and ``tx_err`` on bad frames. FCS held until
                       published FCS values, one flipped bit,        the rx eop beat.
                       ``rx_err``
``test=ageing``        Short windows and a short tick period at the  Copies kept after the window. No expired
                       full lookup rate, so timestamps wrap, and     entry becomes live again, also in a set that
                       full-rate lookups into one shard              the lookups pass by.
``test=backpressure``  Random and long ``tx_ready`` gaps, a full     No loss, order kept, ``rx_ready`` low before
                       frame pool and a full buffer                  the pool or the buffer runs out.
``test=order``         Contention on one shard, then a frame to an   ``st_`` reports in frame order, one per
                       idle shard, and eight verdicts in one cycle   cycle.
``test=core_reset``    ``rst_n`` in mid-traffic, in the middle of    Old copies kept. Counters and registers at
                       rx and tx frames, then copies of frames seen  reset values. Rest of a cut frame discarded.
                       before the reset                              Ring access during and just after the reset.
``test=ring_reset``    ``ring_rst_n`` alone in mid-traffic and in    Core and tables untouched. No response to
                       each cycle of a ring read and a ring write    the abandoned access. A write already on the
                                                                     configuration bus completes. Access in the
                                                                     first cycle after.
``test=resets``        Both resets at their minimum length, alone    The outcomes of the Laitila-DDP Interface,
                       and together, from a random start state and   section 11.
                       in each cycle of a ring transfer
=====================  ============================================  ============================================

8.2 Unit testbenches
--------------------

Each unit testbench checks one unit against its own reference, as listed in the following table.

================================  ===================================================================
Testbench                         Scope
================================  ===================================================================
``tb/unit/hash_tb.sv``            header mask and digest against a bytewise CRC-64
``tb/unit/crc_tb.sv``             residue check and FCS generator against a bytewise CRC-32
``tb/unit/shard_tb.sv``           shard pipeline, scoreboard and sweep against an atomic table,
                                  which takes the shard's way after checking that it is a free way
                                  or one of the oldest. It fails a sweep pass longer than 8,866
                                  cycles.
``tb/unit/verdict_tb.sv``         verdict table with lanes out of order, reports in frame order
``tb/unit/slice_tb.sv``           whole slice with a looped-back spine
``tb/unit/spine_lookup_tb.sv``    crossbar, credits and verdict return
``tb/unit/spine_pipe_tb.sv``      replication pipe latency and tick distribution
``tb/unit/spine_ring_tb.sv``      ring node, register access and resets
================================  ===================================================================

8.3 Protocol models
-------------------

The lookup protocol and the shard pipeline are model-checked in Murphi, with ``make model`` and
outside CI. In the message model a message that a state does not expect is an error, and it checks
FIFO overflow, credits, the order of lookups from one source and deadlock. The pipeline model runs
the shard cycle by cycle with the scoreboard and the sweep against an atomic table. It checks every
verdict, that no live entry is cleared, that every expired entry is cleared before its age wraps,
and deadlock. The sizes of the two models, their runs and what they leave out are given in the
following table.

======================  =====================================  ================  ================================
Model                   Size                                   Run               Left out
======================  =====================================  ================  ================================
``lookup_messages.m``   2 sources, 2 shards, 4 frame numbers   1,205,153         4 credits and the 4-entry shard
                        for source 0 and 2 for source 1, a     states, about     queue, which need more frame
                        3-entry source FIFO, the grant         120 s on two      numbers and run past the
                        register, 2 credits and a 2-entry      threads, no       five-minute limit. Verdict path
                        shard queue                            error             one register deep. The shard
                                                                                 takes lookups from its queue
                                                                                 only, so the credit returns
                                                                                 one edge later than in the
                                                                                 design.
``shard_pipeline.m``    1 set, 2 ways, 3 tags, 3-bit stamp,    436,335 states,   Set compares of a full table.
                        window 0 to 3, 2-entry queue, ticks    about 13 s, no    ``WINDOW`` writes while
                        at least 3 cycles apart, core reset    error             lookups are in flight. Delay of
                        at any time                                              the credit return, which the
                                                                                 message model covers.
======================  =====================================  ================  ================================

The message model cuts the credits and the queue to 2, because with four credits a source would
need more frame numbers than the run allows to fill its FIFO behind a head that waits for a credit.
Source 0 gets one frame number more than its FIFO holds, which is the case the ``lq_ready`` rule
must survive. A longer credit return only holds a credit longer.

8.4 Model findings
------------------

What the models found, and what their writers had to decide, is given in the following table with
the outcome in the design.

======================  ===================================================  ==========================================
Model                   Finding                                              Outcome
======================  ===================================================  ==========================================
``shard_pipeline.m``    A and B are written into one set in the same tick    Ties are free (section 3.4), and the
                        while the sweep waits on way 0, so the skip rule     reference model takes the tie choice as
                        puts A in way 1 and B in way 0, where a reference    an input. The shard unit bench carries
                        without the skip rule puts A in way 0. When a new    the case as its eviction case, which fills
                        tag C finds every way live, the design replaces B    sets within one tick so that every
                        and a reference that breaks ties to the lowest way   eviction meets equally old entries, and
                        replaces A. A later copy of A is then a duplicate    checks the later copies against the entry
                        in the design and kept in the reference.             that the shard replaced. The model copies
                                                                             the shard's choice into its table once
                                                                             it is checked to be one of the oldest.
``shard_pipeline.m``    The model and the shard unit bench also pass with    The second entry is kept for a register
                        a scoreboard that forwards only the newest update.   added during timing closure (section 3.5).
``shard_pipeline.m``    Which ``now`` an insert stores had to be decided.    The shard's registered ``now`` at the
                                                                             compare (section 3.5).
``lookup_messages.m``   With three registers of ``lq_ready`` before a        The slice launches from one register of
                        launch, a source FIFO overflows.                     ``lq_ready`` (Laitila-DDP Interface,
                                                                             section 6.1).
``lookup_messages.m``   With more credits than shard queue entries, the      The credits equal the queue depth of 4.
                        shard lookup queue overflows.
======================  ===================================================  ==========================================

8.5 Other checks
----------------

The checks outside the testbenches and models are listed in the following table.

===========================================  ============================================================
Check                                        Scope
===========================================  ============================================================
``make check-model``                         Unit tests of the reference model, in CI.
``scripts/xcheck.sh``                        Short four-state simulation in Icarus. No control output is
                                             unknown after reset.
Scan shift simulation                        A pattern flushed through all chains, 16 in each slice and 8
                                             in the top.
``signoff run``                              Testbench on RTL and netlists, coverage, mutants,
                                             equivalence, clock-domain crossings, timing, layout, IR
                                             drop, DRC and LVS at each level.
===========================================  ============================================================

9 Estimated and measured figures
================================

The figures of this specification are listed in the following table with their status and the run
that gives them. An estimate that has since been measured is kept beside its measurement. The
sign-off figures of S9h and T13g are recorded in ``runs/signoff.csv``.

==========================================  ============================================  =============================
Figure                                      Status                                        Replaced or given by
==========================================  ============================================  =============================
Slice cell count, ``HDR_BYTES``             52,315 in the first ASAP7 synthesis, which    first synthesis
                                            set ``HDR_BYTES``. 50,000 in the netlist of   (``runs/hdr_bytes.rst``),
                                            S9h as sign-off counts it.                    S9h sign-off
Spine cell count                            planned at 16,000. 20,223 in the netlist of   T13g sign-off
                                            T13g as sign-off counts it.
Slice cell area and outline                 derived from the first synthesis (about       S2
                                            6,950 µm² of cells). Outline 186.57 ×         (``runs/slice_outline.rst``),
                                            154.44 µm in use, 8,007.5 µm² of cells and    S9h sign-off and own
                                            52.29% utilization measured.                  checks
Top outline                                 derived from the slice outline. 800.28 ×      T13g sign-off
                                            408.88 µm (327,218 µm²) measured.
Band track use (78%)                        planning estimate. The band routes without    T13 global route
                                            overflow, and its use of each layer has not   (``runs/top_t13.rst``)
                                            been read.
IR drop at both levels                      slice VDD 0.42%, VSS 0.40% of its 0.75%       S9h and T13g sign-off
                                            share. Top VDD 1.440%, VSS 1.099% of its
                                            2.25% share at 751.6 mW.
Block power                                 slice 88.91 mW, block 751.6 mW at TT over     S9h and T13g sign-off
                                            the full-rate window of ``test=workload``
Verdict latency (14 cycles)                 measured in the bench run ``test=latency``    S9h and T13g sign-off
Port rate (992.3 Mbeat/s)                   measured in the bench run ``test=workload``   S9h and T13g sign-off
Worst-case sweep pass (8,866 cycles)        derived, 4,287 to 4,321 cycles measured in    shard unit bench
                                            the shard unit bench
Cycles from ``rst_n`` to the first rx beat  derived (section 2.3)                         ``test=core_reset``
Buffer and pool occupancy                   planning estimate                             ``test=workload`` and
                                                                                          ``test=backpressure``
==========================================  ============================================  =============================
