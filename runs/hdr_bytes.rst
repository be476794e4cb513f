=======================================
Synthesis of the slice at three windows
=======================================

The slice was synthesized with ORFS (ASAP7, WC corner, hierarchical) at three
hashed-window sizes, with the RTL of the same commit and only ``HDR_BYTES``
changed in a copy of the package. The following table gives the counts from
``synth_stat.txt``.

============  ============  =====================
HDR_BYTES     Cells         Area incl. macros
============  ============  =====================
48            52,315        about 13,500 um2
64            53,182        13,620 um2
96            58,293        about 14,400 um2
============  ============  =====================

The slice stays near twice the planned 27,000 cells at every window, because
the two CRCs, the frame buffer's sideband, the egress pipeline and the scan
flops dominate. ``HDR_BYTES`` is set to 48, the window nearest the plan, and
the planned size is corrected in the specification. No function was cut.
