=====================================
Hand-off Views and Their Read-back
=====================================

``make top-views``, ``make handoff`` and ``make handoff-check`` ran on the
layouts of record, S9h and T13g, with the scripts of ``a62cf7a`` and the
sign-off runs ``build/signoff/slice_eco`` (S9h) and
``build/signoff/top_eco2_full`` (T13g, ``TOP_OUT`` set to it). The
hand-off folder holds for each level the final database, GDS (the top's
with the eight slices merged), LEF, Liberty at SS, TT and FF, the final
netlist, sign-off's SPEF a corner and a stand-alone SDC for each mode and
corner.

1 Views
=======

``scripts/check_top_views.tcl`` read the top's LEF into OpenROAD and each
Liberty into OpenSTA in a session of its own:

==========  ==============================================================
View        Read back
==========  ==============================================================
LEF         ``ddp_top``, class BLOCK, 800.280 x 408.880 um, the die; 5,831
            signal pins named and directed as the netlist's ports
Liberty     ``ddp_top`` with the same 5,831 pins at each corner; 2,923
            setup, 2,923 hold and 2,906 clock-to-output arcs, clock tree
            paths on ``clk`` and ``ring_clk``
==========  ==============================================================

The slice's LEF and Liberty were read by ``scripts/handoff_readback.tcl``
at each corner: 186.570 x 154.440 um, 844 signal pins in both views, 393
clock-to-output, 449 setup and 449 hold arcs, ``scan_en`` untimed by the
views' case analysis. Both levels' Liberty views list VDD and VSS as plain
inputs, as ``write_timing_model`` writes them.

2 Constraints and timing
========================

``scripts/check_handoff_sdc.tcl`` compares each hand-off SDC with its
source constraints through ``write_sdc`` on the loaded design, and
``scripts/handoff_readback.tcl`` times netlist, SPEF and hand-off SDC in
OpenSTA and compares the worst slacks with sign-off's report:

======================  =========================  =========================
Level and mode          SDC against source         Slacks against sign-off
======================  =========================  =========================
top func, SS TT FF      equal, 17,503 constraints  equal within 1 ps
top shift, SS TT FF     equal, 17,503 constraints  equal within 1 ps
slice func, SS TT FF    equal, 2,540 constraints   equal within 1 ps
slice shift, SS TT FF   differs                    hold differs (SS +44.0
                                                   against +36.3 ps)
======================  =========================  =========================

The budgets count from the register nearest the mean clock arrival, which
differs by corner, so each corner has its own hand-off SDC. For the
slice's shift mode a plain OpenSTA session with ``scan_en`` at 1 disables
the clock arc of the ``ICGx`` cells, so 4,213 of the slice's 7,218
registers have no clock, the mean arrival moves (278.8 to 287.7 ps at
SS) and the reference register becomes another. Sign-off's shift figures
of the slice equal its functional ones plus the longer period. The cause
was not resolved, so ``make handoff-check`` fails on these six cases and
its row stands in ``signoff/pending``.

``make handoff-sdc-bad`` raises one spine input budget of the slice's
functional SDC by 10 ps and passes only when the check fails on it:

.. code-block:: text

   check_handoff_sdc: FAIL, ddp_slice func SS: ddp_slice_func_SS.sdc differs from ddp_slice_func.sdc

3 Shift constraints held at the scan flops
==========================================

The slice's shift mode failed above because OpenSTA passes no rising edge
through a clock gate whose SE is held at 1. Both levels' shift
constraints now hold the scan flops' SE pins instead of the ``scan_en``
port, and give ``scan_en`` the scan ports' budget towards the gates
(runs/signoff_run.rst, section 3.4). Sign-off ran its ``parasitics``,
``slack``, ``clocks``, ``exceptions``, ``constrained`` and ``sdc`` items on
S9h and T13g with them (``build/signoff/slice_eco_shiftsdc2``,
``build/signoff/top_eco2_shiftsdc``, and for the items that read the
configuration ``slice_eco_shiftsdc3`` and ``top_eco2_shiftsdc2``), and
``make handoff handoff-check`` ran again with ``SLICE_OUT`` and
``TOP_OUT`` set to the first two and ``HANDOFF=build/handoff_shiftsdc``.
All 25 cases passed: the top's views, and for each level, mode and corner
the SDC against its source constraints (slice 2,540 functional and 9,759
shift constraints, top 17,503 and 22,612) and the read-back against
sign-off within 1 ps. The shift figures:

=========  ======  ===========  =========
Level      Corner  Setup (ps)   Hold (ps)
=========  ======  ===========  =========
ddp_slice  SS      +8,752.0     +36.3
ddp_slice  TT      +8,958.8     +18.5
ddp_slice  FF      +9,052.2     +10.4
ddp_top    SS      +686.7       +37.7
ddp_top    TT      +737.2       +17.7
ddp_top    FF      +770.8       +4.0
=========  ======  ===========  =========

4 Not read
==========

The GDS files were not read back beyond sign-off's own drc and LVS items,
and the databases only by the views' sessions. The SRAM macros have no
layout in either GDS, because the kit has none.
