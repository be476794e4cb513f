=============================
Laitila-DDP Integration Notes
=============================

Laitila-DDP is delivered as the hardened block ``ddp_top``, which contains eight placed copies of
the hardened partition ``ddp_slice`` and the spine logic between them. The chip places ``ddp_top``
as one macro. Its ports and registers are given in the Laitila-DDP Interface, and its function,
floorplan and budgets in the Laitila-DDP Specification.

1 Deliverables
==============

Each level is delivered with the views in the following table, built by ``make`` from the final
routed database of that level. No view has been built yet.

===================  ==============  ==========================  ==========================================
View                 ``ddp_slice``   ``ddp_top``                 Use
===================  ==============  ==========================  ==========================================
GDS                  yes             yes, slices included        tape-out merge, DRC and LVS
LEF abstract         yes             yes                         placement and routing of the parent
Liberty timing view  SS and FF       SS and FF                   timing of the parent
Verilog netlist      yes             yes, slices as instances    LVS, equivalence and gate-level simulation
SPEF                 SS and FF       SS and FF                   timing with parasitics
SDC                  func and shift  func and shift              constraints by mode (section 2)
===================  ==============  ==========================  ==========================================

The RTL, the testbench and the Laitila-DDP Memory Map come with the views. The macros
``fakeram_256x64`` and ``fakeregfile_64x64`` are the kit's, and their views are taken from the kit
and are not delivered. The withdrawn 256x128 table macro is not used.

2 Constraints by mode
=====================

The top-level constraints for each mode are summarized in the following table. Each exception must
carry a written reason in the constraint file.

==================================  ==========================================  ==============================
Item                                func                                        shift
==================================  ==========================================  ==============================
``scan_en``                         held at 0                                   held at 1
``clk``                             1.000 ns                                    10.0 ns
``ring_clk``                        10.0 ns                                     10.0 ns
Clock relation                      asynchronous                                asynchronous
Uncertainty                         30 ps setup, 10 ps hold                     30 ps setup, 10 ps hold
``rx<k>_``, ``tx<k>_``, ``st<k>_``  400 ps input and output delay on ``clk``    not timed
``rep_in``, ``rep_out``             550 ps input, 500 ps output delay on        not timed
                                    ``clk``
``ring_in_``, ``ring_out_``         4.5 ns input and output delay on            not timed
                                    ``ring_clk``
``scan_in``, ``scan_out``           not timed                                   400 ps input and output delay
``ring_id``                         false path, because it is a static strap    false path
``rst_n``, ``ring_rst_n``           ``set_max_delay`` 1.0 ns to the first       same
                                    synchronizer flop
``clk`` to ``ring_clk`` crossings   ``set_max_delay`` 1.0 ns in each direction  same
Every port                          driven by ``BUFx4_ASAP7_75t_R``, 10 fF      same
                                    load
==================================  ==========================================  ==============================

The slice is signed off with its own constraints, which split the cycle at its spine-side ports as
shown in the following table.

=====  ========================================  ================  ==============================
Side   Ports                                     Inside the slice  Constraint
=====  ========================================  ================  ==============================
Spine  ``lq_``, ``lk_``, ``vd_``, ``vr_``,       350 ps            650 ps input and output delay
       ``cfg_``, ``ts_tick``, ``srst_n``
Port   ``rx_``, ``tx_``, ``st_``                 600 ps            400 ps input and output delay
Port   ``scan_in``, ``scan_out``                 shift mode only   400 ps input and output delay
=====  ========================================  ================  ==============================

The top times the paths between the slice pins and its own flops with each slice's Liberty view. The
port buffers in the 10 µm strips along the north and south edges lie on the port-side paths and take
their delay from the slice's 600 ps.

3 Clocks
========

The block's clock pins are described in the following table.

============  ====================  ============================================================
Clock         Pin                   Drives
============  ====================  ============================================================
``clk``       south edge, x =       all slices and the spine. The top-level tree balances each
              400.1 µm, between     slice's ``clk`` pin, with the slice's insertion delay from
              ``u_slice_1`` and     its timing view, against the spine's flops.
              ``u_slice_2``, M5
``ring_clk``  west edge, within     the ring side of the ring node and scan chain 135
              the spine band
============  ====================  ============================================================

``clk`` enters below the die centre, where the block's clock tree has its root, and not on the
west edge with ``ring_clk``, the ring and the replication bus. The chip's clock must reach the
south edge at that point, between the port pins of ports 1 and 2, through a lane kept clear south
of the block. The block's clock delay from the ``clk`` pin to its registers sets the chip's balance
against the neighbouring block on the replication bus, and is given in section 5 with the run that
measured it.

No clock is divided, generated or gated at the block's boundary. ``clk`` and ``ring_clk`` are
asynchronous, and each signal between them passes a two-flop synchronizer. The ring ports are timed
on ``ring_clk`` and all other data ports on ``clk``.

4 Resets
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

Both clocks must run while a reset is asserted, because all flops are reset synchronously. ``rst_n``
must be asserted after power-up, because the table clear that gives the tables known contents runs
only after a core reset. The rx ports accept no beat until the clear has ended, which is at least
262 ``clk`` cycles after ``rst_n`` rises. The replication pipe has no reset and keeps its two-cycle
latency through both resets.

5 Power
=======

The block has one supply pair, VDD and VSS, and no power domains. The top grid is an M8 and M9 mesh
over the whole die, fed from VDD and VSS bumps on M9 at a 50 µm pitch. The static IR drop limit of
3% of the supply per rail is shared as in the following table.

=============  ======  ============================================================
Level          Share   Measured from
=============  ======  ============================================================
``ddp_top``    2.25%   the bumps, with each bump given as source points across its
                       pad
``ddp_slice``  0.75%   the slice's M6 supply pins
=============  ======  ============================================================

The chip's bump plan must give the block at least the bump density assumed here. Macro power for the
IR check is 2.0 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64``, 176 mW for
the 96 macros. The power estimate of the whole block is given in the Laitila-DDP Specification,
section 6.

6 Floorplan, abutment and pins
==============================

The block is a rectangle of about 2:1, whose outline is derived in the Laitila-DDP Specification,
section 5.3. Slices 0 to 3 stand in the south row and slices 4 to 7 in the north row, each opposite
the pins of its own port. The spine band between the rows carries the ring, the replication bus and
the clocks from west to east. Signals route on M1 to M7, and M8 and M9 carry the power mesh, so the
chip routes no signal over the block. The 10 µm strips along the north and south edges hold the port
buffers.

The pins are placed on the edges given in the following table.

=====  ================================================================================  ======
Edge   Pins                                                                              Count
=====  ================================================================================  ======
South  ``rx0_`` to ``rx3_``, ``tx0_`` to ``tx3_``, ``st0_`` to ``st3_``, ``scan_in``     2,285
       and ``scan_out`` [63:0], each group opposite its slice, and ``clk``
North  the same for ports 4 to 7, ``scan_in`` and ``scan_out`` [127:64]                  2,284
West   ``ring_in_``, ``rep_in``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,   636
       ``ring_id``, ``scan_in`` [135:128]
East   ``ring_out_``, ``rep_out``, ``scan_out`` [135:128]                                626
Total                                                                                    5,831
=====  ================================================================================  ======

Each port's group holds 571 pins (270 rx, 267 tx, 2 st and 32 scan). The north and south pins are on
M5 and the west and east pins on M4 and M6. The ring and replication pins on the west edge are
placed at the same heights as their counterparts on the east edge, so that blocks placed side by
side chain with straight wires. The pin order within each group follows the bit order.

Inside the block each slice has 844 pins, as given in the following table. They are seen by the top
only.

==========  ======================================================================  ======
Slice edge  Pins                                                                    Count
==========  ======================================================================  ======
Port edge   ``rx_`` 270, ``tx_`` 267, ``st_`` 2, ``scan_in`` 16, ``scan_out`` 16    571
Spine edge  ``clk``, ``srst_n``, ``scan_en``, ``lq_`` 65, ``lk_`` 65, ``vd_`` 10,   273
            ``vr_`` 56, ``cfg_`` 73, ``ts_tick``
==========  ======================================================================  ======

7 Scan
======

The chains are stitched by the flow after synthesis, and the RTL ties ``scan_out`` to 0. In shift
mode ``scan_en`` selects the scan input of each scan flop and opens each clock gate through its SE
pin, and both clocks run at 10 ns. The chains are listed in the following table.

==========  ====================================  ============  ========================================
Chains      Ports                                 Clock         Flops
==========  ====================================  ============  ========================================
0 to 127    ``scan_in`` and ``scan_out``          ``clk``       slice k's flops, 16 chains in each slice
            [16k+15:16k] for slice k
128 to 134  ``scan_in`` and ``scan_out``          ``clk``       the spine's ``clk`` flops
            [134:128]
135         ``scan_in`` and ``scan_out`` [135]    ``ring_clk``  the ring side of the ring node
==========  ====================================  ============  ========================================

The reset synchronizers and the clock-crossing synchronizers are kept off the chains. A slice holds
about 2,750 scan flops (planning estimate), about 172 for each chain, so one pattern shifts in about
1.7 µs at 10 ns. The chain lengths are taken from the scan insertion report once it exists.

8 Status
========

The first ASAP7 synthesis of ``ddp_slice`` has been made, and its cell count and area are given in
the Laitila-DDP Specification, section 1. No layout or sign-off result is recorded here, and no
hand-off view exists yet. The outline is derived from the synthesis, and power and chain lengths
are planning estimates.
