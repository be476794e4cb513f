===============================================================
Run T10b: wire estimates of the top against sign-off extraction
===============================================================

1. Cause
========

The top's flow repairs slew and timing on estimated parasitics. Before
global routing, ``estimate_parasitics -placement`` applies one resistance and
capacitance per micron (``set_wire_rc -signal``) to Steiner trees. After it,
``estimate_parasitics -global_routing`` applies a value per layer
(``set_layer_rc``) to the global routes. Both came from the platform's
``setRC.tcl``, a correlation made on other designs. The sign-off run of the
routed layout T10b, whose extraction is OpenRCX with the platform's
extraction rules, then found 218 pins over the 0.32 ns slew limit at SS:

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   u_xbar/g_shard[7].u_arbiter/_0608_/C1    0.320000    1.469477   -1.149477 (VIOLATED)
   scan_out_buffer_128/A                   0.320000    1.414931   -1.094931 (VIOLATED)

The correlation below shows that the platform's values were close on
capacitance and pessimistic on resistance, so that at the median the
estimates did not read lighter than the extraction. The 218 pins have two
other causes, given in section 4.

2. Method
=========

Signal nets of T10b were taken from the routed database (its DEF) and from
sign-off's SS extraction. Nets with a non-default rule and clock nets were
left out, which leaves 48,744 nets, 8,948 of them over 50 um of routed wire
(1,023 mm in all). For each net the routed length on every layer and the
via count on every cut layer were summed from the detailed routes, and the
total resistance and the total capacitance (ground and coupling) were read
from the SPEF. Resistance was fitted per layer by least squares, with the
via counts as free terms. Capacitance was fitted per layer on the nets over
50 um without a weight, so that long wires set the values.

The estimates were written with ``estimate_parasitics -spef_file`` from
``5_1_grt.odb`` (``-global_routing``) and ``3_place.odb`` (``-placement``) in
OpenROAD, with the SS Liberty of RVT, LVT and SLVT, the slice's slow view
and the top's ``set_rc.tcl`` read. The wire capacitance that OpenSTA reports
for a net (``report_net``) equals the net's total in that SPEF. Estimated
nets were paired with extracted nets by driver pin, and only pairs with the
same load pins were kept. Every signal net of the global-routed database
paired this way, under an unchanged name. At placement, 38,215 nets paired,
because the clock tree and the repairs after placement changed the rest.
A ratio is estimate over extraction, per net.

3. Per-layer values
===================

The fitted resistance reproduces the RESOVER values of the extraction rules
to within 0.1% (the via terms came out at 17.5 to 17.8 ohm a cut on V1 to V3,
12.2 on V4 and V5 and 8.6 on V6, against sign-off's 17.2, 11.8 and 8.2), so
the rules' values were written. The platform's M2 resistance is 56% above
the extraction's. The capacitance fit leaves a spread of -19% to +28%
(10th to 90th percentile) net by net, because coupling follows the density
of each channel. The table gives the platform's values and the ones now in
``set_rc.tcl`` (ohm/um and fF/um; the file holds kohm/um and fF/um).

=======  ==========  ========  ==========  ========  ===============
Layer    Platform R  Fitted R  Platform C  Fitted C  Long-net share
=======  ==========  ========  ==========  ========  ===============
M1       70.42       31.29     1e-10       1e-10     not routed
M2       46.23       29.71     0.1845      0.1625    31.5%
M3       36.33       31.29     0.1540      0.1468    7.8%
M4       20.31       18.04     0.1894      0.1864    44.9%
M5       19.30       18.99     0.1716      0.1571    1.5%
M6       11.86       11.88     0.1761      0.1714    14.2%
M7       12.53       12.51     0.1470      0.2166    0.1%
Signal   32.32       24.98     0.1733      0.1732    M2 to M7
=======  ==========  ========  ==========  ========  ===============

M1 has no top-level wire, so its capacitance keeps the platform's value and
its resistance is the rules'. The M7 capacitance rests on 0.7 mm of wire and
is uncertain by about 15%. The signal value is the long nets' layer mix of
the fitted values. Vias carry 12% of a long net's resistance and the
placement estimate has none, so their share is included (21.9 ohm/um
without it). The signal capacitance is unchanged in effect. The clock line
(``set_wire_rc -clock -layer M5``) and the M8 and M9 resistances are kept,
and the clock estimate now takes the fitted M5 values.

4. Before and after
===================

The comparison was run again with the new ``set_rc.tcl`` on the same
databases. The table gives the 10th percentile, the median and the 90th
percentile of the ratio for nets over 50 um, and the median for nets over
100 um (5,456 nets at global route, 5,246 at placement).

==============  ===  =====  =====  =====  =====  =====  =====  ========  ========
Estimate        RC   C p10  C med  C p90  R p10  R med  R p90  C >100um  R >100um
==============  ===  =====  =====  =====  =====  =====  =====  ========  ========
Global route    old  0.858  1.059  1.384  0.973  1.160  1.514  1.050     1.148
Global route    new  0.816  0.994  1.293  0.850  0.990  1.026  0.996     0.993
Placement       old  0.790  0.982  1.309  0.953  1.344  1.738  0.971     1.552
Placement       new  0.789  0.981  1.308  0.740  1.042  1.345  0.970     1.203
==============  ===  =====  =====  =====  =====  =====  =====  ========  ========

Both estimates now sit within 5% of the extraction at the median for nets
over 50 um. Over 100 um the placement estimate still reads resistance 20%
high, because those nets run more on M4 and M6 (20.7 ohm/um at the median
against 24.4 over 50 um).

The 218 slew pins sit on 113 nets. The next table gives the capacitance
ratio of those nets at global route.

==================  ====  ====  ================  ================
Nets                Nets  Pins  C ratio, old RC   C ratio, new RC
==================  ====  ====  ================  ================
Tie-cell nets       24    124   1.005             0.945
Driven nets         89    94    0.855             0.822
==================  ====  ====  ================  ================

Each tie-cell net is a tie cell in one source FIFO of the crossbar that
drives an input in each of the eight shard arbiters, over about 417 um of
wire (60% on M2, 37% on M4). Both estimates read these nets within 7% of
the extraction, and they need a tie cell beside the loads, not
other wire values. The driven nets are long buffered wires (133 to 222 um,
91% on M4 at the median) at 0.217 fF/um, where the M4 average is 0.186,
which points to dense neighbours. They lie in the low tail of the spread in section 3,
which no per-layer value can follow without moving the median. A
capacitance or slew margin of about 20% on the repair (``CAP_MARGIN``,
``SLEW_MARGIN``), or the post-route repair on the extracted SPEF, covers
them.

5. Not checked
==============

No flow step has been run with the new values, so the effect on repair,
on the clock tree and on the sign-off slew count is not known. The SS, TT
and FF SPEF files of the sign-off run are identical (one extraction without
corner scaling), so one set of values serves both corners. Coupling was
counted as grounded capacitance, as the sign-off timing reads it. Clock
nets were not fitted. They measured 0.154 fF/um and 41.7 ohm/um with vias,
mostly on M2 and M4 at the leaves, against the 19 ohm/um of M5 that the
clock line gives. Whether the extraction sees the slices' own wiring under
top-level wires was not checked. The 41 nets renamed at the end of the flow
were not looked for. Every paired signal net kept its name from global
route to the final database.
