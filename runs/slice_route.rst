===============================================
Runs S6 to S9: slice clock tree, grid and route
===============================================

Runs S6 to S9 took the slice from the S5 placement to GDS, and S9e repaired
the routed S9 layout. Each run started from the same placement (+59.0 ps at
the slow corner, 49.8% utilization).

1 Clock tree
============

The tree is built from ``clk`` with one buffer, ``BUFx12f_ASAP7_75t_L``, and
sized against M5 wires (``set_wire_rc -clock -layer M5``). The 16 SRAM clock
pins are taken off ``clk`` before the tree is built and each is given its own
buffer after it, fed from the net of the register leaf nearest the pin
(flow/ddp_slice/pre_cts.tcl and post_cts.tcl). The port budgets are then read
again against the built tree, and setup and hold are repaired at both corners
with a hold margin of 15 ps.

The routed tree of run S9 was measured by scripts/check_clock_tree.tcl at the
propagated arrival of every sink:

.. code-block:: text

   clock clk at the slow corner, propagated, from .../base/6_final.odb
   registers  sinks   7218  insertion min   278.6  max   348.2  mean   301.5  skew   69.6 ps
   srams      sinks     16  insertion min   311.8  max   419.9  mean   346.2  skew  108.1 ps
   srams against the register mean: +10.3 to +118.4 ps
   clock clk at the fast corner, propagated, from .../base/6_final.odb
   registers  sinks   7218  insertion min   161.1  max   218.3  mean   176.8  skew   57.2 ps
   srams      sinks     16  insertion min   185.7  max   280.7  mean   214.7  skew   95.0 ps

The four east table ways (2, 3, 6 and 7) stand 40 to 56 um from the
nearest register leaf, and their clock arrives up to 118 ps after the
register mean. Their inputs took hold buffers, and the worst setup endpoint
at global routing was ``u_shard/s2_hit[7]`` (-78 ps before repair). The
resizer reports 4,171 hold buffers after the tree and 376 at global
routing, against 4,584 for the stock tree of run S4c. In the routed
database 2,439 hold buffers drive a scan input (``SI``), 428 drive a data
pin, mostly of registers behind ports with a minimum input delay of 0
(``rx_data``, ``lk_data``, ``cfg_wdata``), and 1,712 drive another hold
buffer.

2 Power grid
============

With M5 straps every 5.4 um, an estimate on the S5 placement (input
activity 0.2, 202 mW) dropped 41 mV (5.8%) under the FCS generator, and
most of that lay along the 18 nm rails between straps. M5 now runs every
1.35 um, which gave 10.9 mV in the same estimate. M6 every 2.7 um (run S7)
took the horizontal tracks over the frame-buffer lanes, where the SRAMs
block M1 to M4, and global routing overflowed there (118). M6 is back at
5.4 um (run S8). A few gcells above the table ways, where the spine-edge
pins enter, then stayed one over (4 overflows in S8, 6 in the first global
route of S9), so global routing derates M3 by 0.15 and M5 by 0.10 instead
of 0.25 (flow/ddp_slice/pre_grt.tcl).

Sign-off's workload drew 78.6 mW on S9 and 82.0 mW on S9e, 66.6 mW of it
in the SRAMs, and the drop was 0.42% on VDD (2.94 mV at lane 3) and 0.40%
on VSS in both, against the 0.75% share.

3 Routing
=========

Run S9 routed globally without overflow (usage 25.8%, M3 37.3%, M5 13.7%).
Detailed routing took 75 minutes on eight threads, from 24,792 violations
after the first pass to none after 32 iterations. The last ones were M3
spacing between signal wires and the via pads of the M5 straps. The SLVT
cells from timing repair needed SLVT fill, which the flow now lists.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24792.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed

4 Sign-off
==========

The whole sign-off run on the S9 layout (build/signoff/slice_full) failed
on slack, electrical, mutants and record:

.. code-block:: text

   fail setup/func/SS: -0.0425 ns, u_rx_if/beat_data[208]$_DFF_P_/QN to u_fcs_check/term_q[7]$_DFFE_PP_/D; 11 of 15383 endpoints miss
   fail hold/func/FF: -0.01042 ns, rx_data[12] to u_rx_if/beat_data[12]$_DFF_P_/D; 1 of 15383 endpoints miss
   fail slew/func/SS: 17 pins over; worst u_frame_buf/g_lane[3].u_sram/hold9716/A 0.3638 ns (at most 0.32)
   fail all: 56.667 % (at least 85), 17 of 30 caught

The setup and slew misses are nets that lengthened in detailed routing
(``u_rx_if/_768_``, an ``INVx2`` with 29.8 fF and 257 ps of slew, starts
the worst path). The hold miss is on a port with a minimum input delay of
0, which the flow had repaired against its own estimate with 15 ps of
margin.

A post-route repair (flow/ddp_slice/eco.tcl, flow variant ``eco``, run S9e)
reads sign-off's extraction of both corners and reproduces its figures
(-42.50 ps setup, -8.51 ps hold, the same 17 slew pins). It added 15
buffers for slew, swapped 13 cells to a faster threshold voltage for setup
and added 3 hold buffers. The router twice stopped on
``request_entry[307]/SE``, a pin that had lost its access point although
its net was not touched (DRT-1231). The repair therefore routes again the
nets of every changed cell, of its neighbours within 1 um and of the cells
that ``ECO_REROUTE`` names (here that flop), 1,587 nets in all, which the
router cleaned in 8 iterations.

The whole sign-off run on S9e (build/signoff/slice_eco) met every slack
(+11.9 ps setup at SS, +2.8 ps hold at FF) and failed only on 3 slew misses
and on the missing record row:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   fail slew/func/SS: 3 pins over; worst u_egress/u_fcs_gen/g_stage[0].previous_data[24]$_DFF_P_/SI 0.3491 ns (at most 0.32), u_rx_if/hold13682/A 0.3389 ns (at most 0.32)
   error run: runs/signoff.csv has no row for ddp_slice: run once with --record, and commit it
   SIGNOFF FAIL ddp_slice (not signed off): 26 passed; failed: electrical, record

The three pins are on one net, which section 5 describes. The mutant
check passed in this run (90% and 100%) on the bench as it then stood,
which had changed since the S9 run. A second whole run on the same layout
with ``--record`` (build/signoff/slice_record) gave the same verdict with
electrical as the only failure, and wrote the slice's row of
runs/signoff.csv.

5 Slew repair round (S9f)
=========================

The three pins over the limit in S9e are on the net ``u_rx_if/_197_``. Its
driver is the QN pin of the scan flop ``u_rx_if/beat_data[244]$_DFF_P_``
(``SDFHx1_ASAP7_75t_R``), which feeds the hold buffer ``hold13682`` and, as
the next link of the scan chain, the SI pin of
``u_egress/u_fcs_gen/g_stage[0].previous_data[24]$_DFF_P_`` 30 um away.
Routed, the net carries 20.1 fF of wire against 1 fF of pins. The following
lines are from sign-off's extraction of S9e at SS.

.. code-block:: text

   Net u_rx_if/_197_
    Pin capacitance: 0.8223-1.0768
    Wire capacitance: 20.1211
   Driver pins
    u_rx_if/beat_data[244]$_DFF_P_/QN output (SDFHx1_ASAP7_75t_R) (48, 8)

The repair of S9e counted this net among its 19 slew nets but left it as it
was. The flop cannot be sized, since every ``SDF*`` cell is dont_use, and the
resizer judges its buffers by its own estimate of the wire (EST-0027), not
by the extracted one. Eight more nets over the 288 ps target (the 0.32 ns
limit less the 10% margin) were left the same way: four other scan flop
outputs, the port buffers of ``scan_out[1]``, ``scan_out[5]`` and
``scan_out[7]``, and the inverter driving ``beat_data[222]``. These eight
read under the limit in S9e's sign-off.

For S9f, eco.tcl was changed to list the nets over the slew target on the
extracted wires before ``repair_design``. The change is not kept in the
repository, because the run did not finish, so ``make slice-eco`` still
rebuilds S9e. Every listed net that the resizer leaves with the
same pins gets a ``BUFx4_ASAP7_75t_R`` at its driver, which then drives the
routed wire. After routing, the changed script extracts the new layout with the
platform's rules and reports slack and slew on those wires, since its
earlier figures still take the old routes.

Run S9f (``make slice-eco THREADS=6 NUM_CORES=6`` with ``ECO_REROUTE`` set to
``request_entry\[307\]$_DFFE_PP_``, the database's form of the name) listed
19 nets and buffered 9. Setup read -57.8 ps after the buffers, because the
buffered nets keep the old extraction on their driver side, and 13 swaps to
a faster threshold voltage brought it to +11.4 ps. The hold repair added 3
buffers (-8.5 ps to +5.4 ps), and 1,854 nets were routed again.

.. code-block:: text

   eco: 19 nets over the slew target
   eco: buffer net u_rx_if/_197_ after u_rx_if/beat_data[244]$_DFF_P_/QN
   eco: 9 slew buffers at drivers
   eco: 39 new or resized cells
   eco: 1854 nets to route again

Detailed routing started from 8,331 violations after the first pass (7,369
in S9e) and was at 4,576 with 60% of the second pass done when the run was
stopped, 26 minutes after the run began, to keep to the time set for this
round. The S9e results, logs and views were then put back unchanged, so the
layout in build/ddp_slice is still S9e. S9f therefore has no routed layout,
no extraction, no views and no sign-off run, and whether the nine buffers
clear the slew misses has not been checked. The next step is that change
again, with the run taken to its end, then the views and a whole sign-off
run with ``--record``.

The figures of both rounds are compared in the following table. Slew is
sign-off's count of pins over 0.32 ns at SS, and driver buffers are the
buffers placed at the drivers of nets that the resizer left over the target.
Setup and hold are the resizer's final figures against the extraction of S9.

=====  ==========  ============  ==========  =========  =============  =================
Run    Slew pins   Drv. buffers  Setup (ps)  Hold (ps)  Nets rerouted  DRC
=====  ==========  ============  ==========  =========  =============  =================
S9e    3           0             +11.4       +5.4       1,587          0
S9f    not run     9             +11.4       +5.4       1,854          stopped in pass 2
=====  ==========  ============  ==========  =========  =============  =================

Two starts of S9f failed before routing and are not counted above. The
first passed both corners' ``BUFx4_ASAP7_75t_R`` to ``insert_buffer``,
which takes one cell, and the second named the flop in ``ECO_REROUTE``
without the backslashes that the database keeps in its name.

6 Scan flop drivers buffered (S9g)
==================================

S9g is the post-route repair again (``make slice-eco``, flow/common/eco.tcl,
commit ``e75b524``) with the S9f change written afresh. Before
``repair_design``, every scan flop output whose extracted wire is over the
288 ps target at its loads gets a ``BUFx4_ASAP7_75t_R`` at the driver, since
the resizer cannot size an ``SDF*`` cell. A threshold-voltage swap keeps its
cell's footprint, so such cells now stay locked and keep their wires, which
cut the nets routed again from 1,587 to 1,045.

.. code-block:: text

   eco: buffer on u_egress/_01521_ after u_egress/p2_data[103]$_DFF_P_/QN, 355 ps
   eco: buffer on u_egress/_01438_ after u_egress/p2_data[185]$_DFF_P_/QN, 291 ps
   eco: buffer on u_egress/u_fcs_gen/_00906_ after u_egress/u_fcs_gen/g_stage[0].data_q[36]$_DFF_P_/QN, 352 ps
   eco: buffer on u_egress/u_fcs_gen/_00985_ after u_egress/u_fcs_gen/g_stage[0].previous_data[13]$_DFF_P_/QN, 303 ps
   eco: buffer on u_rx_if/_197_ after u_rx_if/beat_data[244]$_DFF_P_/QN, 360 ps
   eco: 5 scan flop outputs buffered
   eco: 20 new or resized cells, 12 threshold voltage swaps
   eco: 1045 nets to route again

Two earlier starts of S9g were ended by the kernel for memory while the top
was routing or being checked beside them; the detailed route of the repair
needs 25.4 GB on eight threads. The run that finished routed to 0 markers in
31 minutes. Its views were written one corner per session. Its whole
sign-off run passed every check but one, the pending row for the slew
misses, which no longer failed. With that row removed, the run was made
again with ``--record``.

7 Results
=========

The runs are compared in the following table. Setup is at the slow corner
and hold at the fast corner. S6 gives its figures at global routing, with
hold before the repair there, and S8 its hold after the tree. S9, S9e and
S9g and S9h figures are sign-off's. Hold buffers are those the resizer reports; the
routed S9 database holds 5,255 cells named ``hold*``.

=====  ====================  ========  ========  =========  ========  ===  ============
Run    Grid (M5, M6 pitch)   WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Hold buffers
=====  ====================  ========  ========  =========  ========  ===  ============
S6     5.4, 5.4 um           +1.7      0         -14.0      0         n/a  5,313
S7     1.35, 2.7 um          not run   not run   not run    118       n/a  not read
S8     1.35, 5.4 um          not run   not run   +14.7      4         n/a  4,223
S9     1.35, 5.4 um          -42.5     -0.139    -10.4      0         0    4,547
S9e    1.35, 5.4 um          +11.9     0         +2.8       0         0    4,550
S9f    1.35, 5.4 um          not run   not run   not run    not read  n/a  4,550
S9g    1.35, 5.4 um          +10.1     0         +3.1       0         0    4,553
S9h    1.35, 5.4 um          +8.8      0         +10.4      0         0    4,573
=====  ====================  ========  ========  =========  ========  ===  ============

S6 was stopped during the hold repair at global routing, once the grid
estimate was known. The scan shift simulation flushed all 16 chains of
S9g, and flat timing with the top (runs/top_route.rst) took S9e. The SRAM clock feed of the east ways is left as
it is, and should come from a leaf net near them.

8 Hold kept for flat timing (S9h)
=================================

Flat timing of the top T12e with eight S9g slices read hold -1.4 ps at FF
on seven paths inside the slices (``rx_if`` beat data into the frame
buffer's SRAM), which the slice alone met by 3.1 ps. S9h is the post-route
repair run again from S9's routed database and extraction with two
changes: its hold margin is 12 ps instead of 5 ps (``ECO_HOLD_MARGIN``),
and the nets of every cell that the repair adds get placement estimates
before the next repair step (runs/top_t13.rst, section 1.1). The repair
added 12 slew buffers and 26 hold buffers and swapped 11 cells' threshold
voltage, and the router took 43.7 minutes (26.0 GB peak) to reach 0
markers on 2,014 rerouted nets.

.. code-block:: text

   eco: 43 new or resized cells, 11 threshold voltage swaps
   eco: 2014 nets to route again
   worst slack max 11.44
   worst slack min 12.13

Sign-off's whole run of S9h (``make slice-signoff SIGNOFF_FLAGS=--record``)
reads setup +8.8 ps at SS and hold +10.4 ps at FF. The abstract LEF written
from S9h equals S9g's, so the top's database needs no new slice master.

