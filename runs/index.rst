==================
Laitila-DDP Runs
==================

Every run below was made from this repository with ``flow/run.sh`` or ``make``
on the ASAP7 platform copy, eight threads for the slice and four to ten for the top.
Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
10% on the typical-only SRAM views. Placement figures use ideal clocks and
parasitics estimated from placement.

1 Run table
===========

The runs that decided something are listed in the following table. Area is
the standard-cell and macro area over the core as the flow reports it.

=====  =========  ============  ========  ========  =========  ========  ====  ====================  =======================
Run    Level      Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC   Area                  Record
=====  =========  ============  ========  ========  =========  ========  ====  ====================  =======================
S1     ddp_slice  place         not read  not read  not run    not run   n/a   13,305 um2 (61%)      `slice_outline.rst`_
S2     ddp_slice  place         not read  not read  not run    not run   n/a   14,537 um2 (53%)      `slice_outline.rst`_
S3     ddp_slice  global route  not read  not read  not read   983       n/a   14,526 um2 (52%)      `slice_congestion.rst`_
S4     ddp_slice  place         -130.7    -4.67     not run    not run   n/a   14,008 um2 (49.8%)    `slice_sweep_path.rst`_
S4c    ddp_slice  global route  -4.8      not read  +12.9      0         n/a   53.6% util.           `slice_congestion.rst`_
S5     ddp_slice  place         +59.0     0         not run    not run   n/a   13,983 um2 (49.8%)    `slice_sweep_fixed.rst`_
T1     ddp_top    place         -1,396    not read  +3         not run   n/a   die 790.6 x 404.6 um  `top_crossbar.rst`_
T2     ddp_top    place         -31.1     -40.0     not read   128,303   n/a   34,049 cells          `top_layout.rst`_
T6     ddp_top    clock tree    -46.9     -145.0    -61.1      0         n/a   die 800.3 x 408.9 um  `top_layout.rst`_
T9     ddp_top    global route  -76.6     -149.6    -58.6      0         n/a   die 800.3 x 408.9 um  `top_layout.rst`_
T10    ddp_top    global route  -79.5     -7.63     +7.4       0         n/a   43,464 cells          `top_layout.rst`_
T10    ddp_top    detail route  not run   not run   not run    0         8     stopped, no database  `top_layout.rst`_
S6     ddp_slice  global route  +1.7      0         -14.0      0         n/a   not read              `slice_route.rst`_
S7     ddp_slice  global route  not run   not run   not run    118       n/a   not read              `slice_route.rst`_
S8     ddp_slice  global route  not run   not run   +14.7      4         n/a   not read              `slice_route.rst`_
S9     ddp_slice  GDS           -42.5     -0.139    -10.4      0         0     14,681 um2 (52%)      `slice_route.rst`_
S9e    ddp_slice  GDS           +11.9     0         +2.8       0         0     52.29% util.          `slice_route.rst`_
S9f    ddp_slice  detail route  not run   not run   not run    not read  n/a   not read              `slice_route.rst`_
S9g    ddp_slice  GDS           +10.1     0         +3.1       0         0     52.29% util.          `slice_route.rst`_
S9h    ddp_slice  GDS           +8.8      0         +10.4      0         0     52.29% util.          `slice_route.rst`_
T10b   ddp_top    GDS           -69.3     -9.04     -12.1      0         1     43,464 cells          `top_route.rst`_
T10e   ddp_top    detail route  -3.2      -0.054    +5.0       not read  n/a   stopped, no database  `top_route.rst`_
T11    ddp_top    global route  +7.8      0         +10.0      0         n/a   38,272 cells          `top_clock.rst`_
T12    ddp_top    GDS           -143.3    -18.02    +4.3       0         0     45,090 cells          `top_clock.rst`_
T12e   ddp_top    GDS           -99.0     -2.38     +4.3       0         0     after repair          `top_clock.rst`_
T13    ddp_top    GDS           -93.7     -7.24     +1.7       0         0     T12's placement       `top_t13.rst`_
T13e   ddp_top    GDS           -65.0     -1.16     met        0         0     after repair          `top_t13.rst`_
T13f   ddp_top    GDS           -69.4     -0.70     not read   0         0     after repair          `top_t13g.rst`_
T13g   ddp_top    GDS           +2.6      0         +4.0       0         0     second repair         `top_t13g.rst`_
T13h   ddp_top    GDS           +5.1      0         +5.5       0         0     third pass, margins   `top_t13g.rst`_
T14    ddp_top    GDS           -74.4     not read  -24.0      0         0     43,283 cells (T14f)   `signoff_run.rst`_
T14e   ddp_top    GDS           -36.5     not read  +0.8       0         0     first repair pass     `signoff_run.rst`_
T14f   ddp_top    GDS           -9.2      -0.009    not read   0         0     second repair pass    `signoff_run.rst`_
S10    ddp_slice  global route  +1.5      0         +15.0      0         n/a   ports on pins         `slice_boundary.rst`_
S13    ddp_slice  global route  +3.4      0         +15.0      0         n/a   one tie a load        `slice_boundary.rst`_
T15    ddp_top    global route  -24.7     -0.154    +10.0      0         n/a   slew-limited views    `slice_boundary.rst`_
T14g   ddp_top    global route  +10.6     0         +2.3       not read  n/a   T14f, sizing only     `top_t14f.rst`_
S14    ddp_slice  GDS           not read  not read  not read   0         0     HEAD's slice flow     `signoff_run.rst`_
S14e   ddp_slice  GDS           +11.4     0         +11.6      0         0     52.34% util.          `signoff_run.rst`_
T16    ddp_top    GDS           -106.3    not read  -41.3      0         0     fourth clean run      `signoff_run.rst`_
T16e   ddp_top    GDS           -62.6     not read  -12.0      0         0     first repair pass     `signoff_run.rst`_
T16f   ddp_top    GDS           -14.3     not read  -13.1      0         0     second repair pass    `signoff_run.rst`_
T16g   ddp_top    GDS           -1.1      -0.002    not read   0         0     third pass, sizing    `signoff_run.rst`_
T17    ddp_top    GDS           -132.1    not read  -11.2      0         0     spaced H-tree, S14e   `top_t17.rst`_
T17e   ddp_top    GDS           -75.5     not read  -4.1       0         0     first repair pass     `top_t17.rst`_
T17f   ddp_top    GDS           -46.9     not read  +2.2       0         0     second repair pass    `top_t17.rst`_
T17g   ddp_top    GDS           -17.7     -0.020    +2.2       0         0     third pass, Vt only   `top_t17.rst`_
T17h   ddp_top    GDS           -17.5     -0.020    not read   0         0     T17f, new size-only   `top_t17.rst`_
T18    ddp_top    global route  -14.6     -0.069    +10.0      0         n/a   detours removed       `top_t17.rst`_
T19    ddp_top    GDS           -121.8    not read  -3.5       0         0     fifth clean run       `signoff_run.rst`_
T19e   ddp_top    GDS           -116.1    not read  -1.4       0         0     first repair pass     `signoff_run.rst`_
T19f   ddp_top    GDS           -42.6     not read  +5.1       0         0     second repair pass    `signoff_run.rst`_
T19g   ddp_top    GDS           +0.8      0         +4.8       0         0     third pass, Vt only   `signoff_run.rst`_
T20    ddp_top    GDS           -95.7     not read  -7.9       0         0     leaves re-parented    `top_t20.rst`_
T20e   ddp_top    GDS           -48.9     -0.685    +3.3       0         0     first repair pass     `top_t20.rst`_
T20f   ddp_top    GDS           +0.7      0         +5.4       0         0     second repair pass    `top_t20.rst`_
T20g   ddp_top    GDS           invalid   invalid   invalid    0         n/a   39 nets open          `top_t20.rst`_
T20h   ddp_top    GDS           +7.9      0         +5.4       0         0     T20g with the route   `top_t20.rst`_
S14f   ddp_slice  GDS           +10.4     0         +11.2      0         0     52.34% util.          `signoff_run.rst`_
T21    ddp_top    GDS           -101.6    not read  -8.0       0         0     sixth clean run       `signoff_run.rst`_
T21e   ddp_top    GDS           -47.4     not read  -10.4      0         0     first repair pass     `signoff_run.rst`_
T21f   ddp_top    GDS           -36.5     not read  -0.1       0         0     second repair pass    `signoff_run.rst`_
T21g   ddp_top    GDS           -11.5     -0.014    +5.3       0         n/a   third pass, Vt only   `signoff_run.rst`_
S15    ddp_slice  detail route  +0.1      0         +15.0      0         34    stopped, no database  `fixes_s15_t22.rst`_
S15    ddp_slice  GDS           +0.1      0         +15.0      0         83    route of 20 iter.     `fixes_s15_t22.rst`_
T22    ddp_top    place         not run   not run   not run    not run   n/a   GPL-0305, diverged    `fixes_s15_t22.rst`_
T23a   ddp_top    global route  -141.1    -1.35     -11.6      0         n/a   GP buffers kept       `fixes_s15_t22.rst`_
T23b   ddp_top    global route  +49.2     0         -42.0      0         n/a   GP buffers virtual    `fixes_s15_t22.rst`_
T23b   ddp_top    detail route  +49.2     0         -42.0      0         25    stopped, iteration 8  `fixes_s15_t22.rst`_
S15e   ddp_slice  detail route  +10.2     0         +12.1      0         6015  stopped, iteration 4  `fixes_s15_t22.rst`_
S15e   ddp_slice  detail route  +10.2     0         +12.1      0         679   changed cells' nets   `fixes_s15_t22.rst`_
S16    ddp_slice  GDS           +0.04     0         +15.0      0         0     HB delay cells        `fixes_s15_t22.rst`_
S16e   ddp_slice  GDS           -17.8     -0.023    not read   0         0     sign-off FAIL         `fixes_s15_t22.rst`_
S16e2  ddp_slice  GDS           +9.5      0         +11.0      0         0     SIGNOFF PASS          `fixes_s15_t22.rst`_
T24    ddp_top    global route  +21.8     0         -21.6      0         n/a   from synthesis, S16   `fixes_s15_t22.rst`_
T24    ddp_top    GDS           -48.9     -1.06     -12.3      0         0     before repair passes  `fixes_s15_t22.rst`_
T24e   ddp_top    GDS           +6.8      0         +3.2       0         0     first repair pass     `fixes_s15_t22.rst`_
T24f   ddp_top    GDS           +11.6     0         +2.5       0         0     second repair pass    `fixes_s15_t22.rst`_
T24g   ddp_top    GDS           +11.9     0         +2.5       0         0     flat hold -4.4 ps     `fixes_s15_t22.rst`_
T24h   ddp_top    GDS           +11.9     0         +2.5       0         0     SIGNOFF PASS          `fixes_s15_t22.rst`_
=====  =========  ============  ========  ========  =========  ========  ====  ====================  =======================

"not read" marks a figure that the run produced but that was not copied out
before the next run replaced it. The S9, S9e, S9g, S9h, T10b, T12, T12e, T13, T13e, T13g and T13h timing figures
are sign-off's, after extraction, with the hold figure at the fast corner; T13f's are
OpenSTA's on sign-off's extraction, with sign-off's libraries and constraints.
T14 and T14e give the repair's figures on sign-off's extraction of each, T14f sign-off's;
so do T16 to T16f (with the repair's margins) and T16g, T17 to T17f, T17g and T17h, and T19 to T19f;
T19g's are from sign-off's timing reports, read after its run was stopped. T20 to T20f's and T20h's are
sign-off's slack items on their own extraction; T20g has 39 nets without wires, so its figures are invalid.
S15's are the resizer's after its repair at global route, with the router's markers (the first
run stopped after 40 iterations, the second limited to 20). S14e's, S14f's and T21g's are sign-off's (T21g's drc not read); T21 to T21f give the repair's figures on sign-off's extraction of
each, with the repair's margins. T18 gives the resizer's figures after its repair at global route.
T10e gives the resizer's figures before its detailed route, and S10, S13 and T15 the
resizer's after its repair at global route, with its margins (15 ps of hold in the slice,
30 ps of setup and 10 ps of hold at the top). S6 shows its hold slack
before the repair at global routing, where it was stopped, and S8 its hold
after the clock tree. T14g gives the third repair pass's figures on
sign-off's extraction of T14f, before its detailed route. S16, T23a, T23b
and T24 give the resizer's figures after its repair at global route, with
its margins (40 ps of hold uncertainty at the top's slice clock pins), and
the router's markers for S16 and T23b's stopped route; S15e gives its
repair's own figures with the markers of its stopped routes. S16e's and
S16e2's are sign-off's (S16e's hold not read), and so are T24's at GDS, from its
parasitics, slack and electrical items, T24e's and T24f's from the same items, and
T24g's and T24h's from their whole sign-off runs (T24g misses hold in flat timing). The DRC column
counts the router's markers.

2 Sign-off runs
===============

``runs/signoff.csv`` holds the main figures of the last whole sign-off run
of each level, written by ``signoff run ... --record``. It holds the slice's
run on S16e2, the slice of the mended design (SIGNOFF PASS, 28 items;
`fixes_s15_t22.rst`_, section 10), and the top's on
layout T13g (SIGNOFF PASS, 29 items, with the earlier shift constraints,
which held ``scan_en`` at the port; `top_t13g.rst`_). The third clean run's
top sign-off of T14f fails setup by 9.2 ps on one path and clock slew on
four pins (`signoff_run.rst`_, section 5), so its figures were not copied
into ``runs/signoff.csv``.

3 Other runs
============

Two runs outside the layout flow decided the RTL:

* `hdr_bytes.rst`_ records the synthesis of the slice at three window sizes,
  which set ``HDR_BYTES`` to 48.
* `mutants_first.rst`_ records the first mutant run, which found a construct
  that Verilator evaluates wrongly once Yosys has read it.
* `slice_mutant20.rst`_ records why the slice's mutant 20 (the sweep's
  pending bit of way 0) reaches no output under any lookup stream.
* `top_rc.rst`_ records the fit of the top's wire estimates to sign-off's
  extraction of T10b.
* `signoff_run.rst`_ records how ``make signoff`` is laid out to run from a
  clean checkout, the pieces tried for it on their own, and the shift
  constraints of both levels, which now hold the scan flops' SE pins.
* `slice_boundary.rst`_ records the slews at the slice boundary that flat
  timing found on T13g, the slice port buffers and view limits that fix
  them (S10, T15), and the slice's own tie cell for each load (S13).
* `top_t14f.rst`_ records the two misses of T14f's sign-off, clock slew at
  two leaves and one setup path timed on estimates, and the third repair
  pass that only sizes cells (T14g).
* `handoff.rst`_ records the hand-off views of S9h and T13g and their
  read-back into OpenROAD and OpenSTA.

.. _slice_outline.rst: slice_outline.rst
.. _slice_congestion.rst: slice_congestion.rst
.. _slice_sweep_path.rst: slice_sweep_path.rst
.. _top_crossbar.rst: top_crossbar.rst
.. _slice_sweep_fixed.rst: slice_sweep_fixed.rst
.. _top_layout.rst: top_layout.rst
.. _top_t13.rst: top_t13.rst
.. _top_t13g.rst: top_t13g.rst
.. _handoff.rst: handoff.rst
.. _slice_route.rst: slice_route.rst
.. _top_route.rst: top_route.rst
.. _hdr_bytes.rst: hdr_bytes.rst
.. _mutants_first.rst: mutants_first.rst
.. _top_clock.rst: top_clock.rst
.. _top_rc.rst: top_rc.rst
.. _slice_mutant20.rst: slice_mutant20.rst
.. _signoff_run.rst: signoff_run.rst
.. _slice_boundary.rst: slice_boundary.rst
.. _top_t14f.rst: top_t14f.rst
.. _top_t17.rst: top_t17.rst
.. _top_t20.rst: top_t20.rst
.. _fixes_s15_t22.rst: fixes_s15_t22.rst
