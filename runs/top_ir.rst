======================================
Top static IR drop: cause and new grid
======================================

The top's sign-off run on layout T10b read a static drop of 30.6 mV (4.37%)
on VDD and 25.9 mV (3.70%) on VSS at the slices' supply terminals, against
the top's share of 2.25%. The top's own cells read at most 2.15%. This record
finds where the drop arises and gives a new top grid. All figures below
come from ``scripts/ir_probe.tcl``, a design aid that runs OpenROAD's
``analyze_power_grid`` with sign-off's sheet and via resistances and the bump
source points of the top's sign-off configuration. It is not the sign-off
IR check.

1 Probe
=======

The probe gives each slice instance a fixed power and spreads the spine's
41.8 mW over the spine's logic cells in proportion to cell area. It feeds
each rail at the bump source points, four per M9 strap under each 16 um
pad, either read from the configuration or placed again on the M9 straps of
a rebuilt grid by the bump rule. A candidate grid is built on the placed
T10b database (``3_place.odb``) after its VDD and VSS wires and M9 pins are
removed. Each rail takes about 4 minutes and up to 6 GB.

On the routed T10b database at 82 mW a slice, the probe reads within 1% of
sign-off, as the following table shows. The grid file of T10b, rebuilt on
the placed database (C0), gives the same slice figures, and its bump points
equal those of the configuration.

===========================  ==================  ==================
Run                          VDD at the slices   VSS at the slices
===========================  ==================  ==================
T10b sign-off                30.6 mV (4.37%)     25.9 mV (3.70%)
Probe on T10b (routed)       30.91 mV (4.42%)    26.26 mV (3.75%)
Probe on T10b placed, C0     30.91 mV (4.42%)    26.26 mV (3.75%)
===========================  ==================  ==================

The probe reads 0.3 mV above sign-off at the slices and 2.22% against
2.15% on the spine's VDD. It spreads the spine power by cell area and not
by instance, and it feeds each bump point as a 0.1 um square source. How
sign-off maps its points onto the grid was not read. The probe was seen to fail on a missing database
(``ir_probe: FAIL, missing build/h_ir/bad/missing.odb``, exit 1) and on a
resistance scale for a layer the technology does not have.

2 Cause
=======

OpenROAD models each slice as one supply terminal at the slice's centre,
joined to every M6 pin strap of the slice at the centre line (x = 105.381,
301.797, 498.405 and 695.013 um). A slice's whole current of 117 mA enters
the grid there and runs along the 0.288 um M6 straps to the nearest M7
straps, which lie 4.8 and 6.0 um away at ``u_slice_1``. On the sign-off
current map about 2 mA flows each way on each of the slice's M6 straps, and
83 of its 117 mA rises through the two M7 straps beside the centre line.
The largest segment currents of the map (6.5 to 7.0 mA) flow in M8 and M9
beside the bump points. One M6 segment reaches 6.9 mA, on the edge strap of
``u_slice_7`` where an M7 strap passes 0.36 um from the centre line.

The following table gives the probe's VDD figures on the routed T10b
database at 82 mW a slice, with one layer's resistance divided by ten at a
time.

=========  ===================  ==================  ===========
Scaled     VDD at the slices    VDD at the spine    Change (mV)
=========  ===================  ==================  ===========
none       30.91 mV (4.42%)     15.52 mV (2.22%)
M6         9.12 mV (1.30%)      8.55 mV (1.22%)     -21.79
M8         20.74 mV (2.96%)     6.00 mV (0.86%)     -10.17
M9         27.37 mV (3.91%)     11.58 mV (1.65%)    -3.54
M7         28.62 mV (4.09%)     15.12 mV (2.16%)    -2.29
V8         30.21 mV (4.32%)     14.76 mV (2.11%)    -0.70
V7         30.55 mV (4.36%)     15.45 mV (2.21%)    -0.36
V6         30.61 mV (4.37%)     15.72 mV (2.25%)    -0.30
=========  ===================  ==================  ===========

Most of the drop lies in the slices' own M6 straps between the centre line
and the first M7 straps, and most of the rest in lateral M8. The cut
layers add under 1.5 mV together, and the narrow M7 straps about 2 mV.
Widening M8 and M9 alone therefore cannot reach the share. The VDD bumps
stand 20 to 30 um east or west of every centre line, and the VSS bumps
within 5.4 um of it, so VDD carries its slice current further along M8 and
reads higher than VSS.

3 Candidates
============

Every candidate was run at 106.6 mW a slice (82 mW plus 30%) with the spine
at 41.8 mW. The grids are given in the following table.

=====  ====================================================================================================
Grid   Change from the one before
=====  ====================================================================================================
C0     T10b's grid file: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 10.8 um
C1     M8 2.0 um, M9 4.0 um, both with 1.0 um spacing at 10.8 um
C2     M7 over the slices from the slice grid, 0.544 um at 10.8 um, one pair straddling each centre line
C3     M8 pitch 6.0 um
C4     M7 of the die grid (spine) 0.288 um
C5     M7 over the slices 0.288 um, save the pair at the centre line
=====  ====================================================================================================

The drops of each candidate are given in the following table.

=====  ==================  ==================  ==================  ==================
Grid   VDD slices          VDD spine           VSS slices          VSS spine
=====  ==================  ==================  ==================  ==================
C1     33.33 mV (4.76%)    11.66 mV (1.67%)    28.80 mV (4.11%)    11.94 mV (1.71%)
C2     19.89 mV (2.84%)    9.50 mV (1.36%)     12.99 mV (1.86%)    7.24 mV (1.03%)
C3     12.44 mV (1.78%)    6.93 mV (0.99%)     8.34 mV (1.19%)     5.92 mV (0.85%)
C4     12.48 mV (1.78%)    7.42 mV (1.06%)     8.33 mV (1.19%)     5.94 mV (0.85%)
C5     12.59 mV (1.80%)    7.50 mV (1.07%)     8.02 mV (1.15%)     5.93 mV (0.85%)
=====  ==================  ==================  ==================  ==================

C0 was not run at 106.6 mW. C1, the wider M8 and M9 alone, still reads
4.76% on VDD and 4.11% on VSS. C2 moves the slice current onto the centre
pair (110 of 152 mA at ``u_slice_2``) but leaves each M6 crossing up to
5.4 um of M7 from an M8 strap at a 10.8 um M8 pitch. At 6.0 um every
crossing lies within 3.0 um, which takes VDD from 2.84% to 1.78%. Narrow
M7 elsewhere costs 0.15 mV. In C5 the supply straps take 5.3% of M7 over
the spine and 5.9% over a slice, against 10.1% in T10b.

4 Chosen grid
=============

C4 was taken into ``flow/ddp_top/pdn.tcl`` for run T12. It reads the
same as C5 within 0.3 mV and keeps square V6 cuts under every M7 strap over
the slices, where C5 would bring bar cuts onto the slices' pins. Its grid
file holds the following straps.

=========  ===================  =============  ============  ================  ===============================
Layer      Grid                 Width (um)     Pitch (um)    Spacing (um)      Cuts per crossing
=========  ===================  =============  ============  ================  ===============================
M7         die (spine)          0.288          10.8          0.288             V6 1 bar in the stack
M7         slice                0.544          10.8          0.072             V6 4 x 7 = 28
M8         die                  2.0            6.0           1.0               V7 26 x 7 = 182, centre pair
M9         die                  4.0            10.8          1.0               V8 17 x 35 = 595
=========  ===================  =============  ============  ================  ===============================

The widths and pitches follow from the slice current. At 106.6 mW a slice
draws 152 mA on each rail, all of it entering at the centre line on the 29
M6 straps that the centre pair crosses, about 5.2 mA a strap. A 28-cut V6
array at 8.2 ohm a cut is 0.29 ohm, and the 29 in parallel drop 1.5 mV. The 0.544 um M7 strap is the
widest in M7's width table (0.74 ohm per um), so its length to M8 is kept
at 3.0 um or less by the 6.0 um M8 pitch. M8 may not exceed 2.0 um, and
straps of 1.0 um and wider need 1.0 um to the next, so 2.0 um at 6.0 um is
the densest legal M8 (1.2 ohm a square for each rail). M9 has no width limit,
and 4.0 um with 1.0 um gaps at 10.8 um keeps at least one strap of each net
under every bump (1.1 ohm a square). V7 (182 cuts, 0.045 ohm, about 26
crossings on the centre pair) and V8
(595 cuts at the 0.114 um pitch, 0.011 ohm) add well under 1 mV.

5 Not checked
=============

- No DRC run was made on any candidate. Under the spine's 0.288 um M7
  straps pdngen places V6 bar cuts (0.288 x 0.032 um, the LEF's Vx_1p152
  class), which T10b does not have. Should the DRC deck reject them, C3
  keeps every M7 strap at 0.544 um with square cuts only and reads 0.15 mV
  lower on VDD, at the cost of M7 tracks. The widths, spacings and cut
  pitches were taken from the ASAP7 technology LEF (M7 width table, M8
  MAXWIDTH 2.0, the 1.0 um spacing of straps of 1.0 um and more, V6 and V8
  cut spacing) and from the comments of T10b's grid file. The M7
  straps are not on M7's track grid, as they are not in T10b either.
- The candidates were placed on the T10b placement. A floorplan run with the
  new grid, its routing with the narrower M7 and its sign-off are to come.
- The by-layer table is for VDD only. VSS was run only on the baseline and
  the candidates.
- The spine power was spread by cell area, not taken from OpenSTA.
- The drop at the centre line is the model's. The slices' real current is
  spread over their M6 straps, and the drop inside a slice is the slice's
  own share.
