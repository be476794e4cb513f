===========================================
Runs S1 and S2: slice outline and Vt choice
===========================================

Run S1 placed the slice in the plan's first outline of 165.24 by 136.08 um.
The floorplan step reported the cells and macros already above the 52% target
before any repair, and the placed slice ended at 61%:

.. code-block:: text

   [INFO IFP-0103] Total instances area:             12734.556 um^2
   [INFO IFP-0104] Effective utilization:                0.583
   Design area 13305 um^2 61% utilization.

The first synthesis of the slice holds about 50,000 cells against the 27,000
of the plan, so the outline is derived from the synthesized area instead. The
core is now (cell area + 6,554 um2 of macros) / 0.52, which gave a die of
186.57 by 154.44 um. Run S2 read 0.508 at the floorplan and 53% after
repair.

The same early runs mapped all three Vt flavours freely in synthesis and came
out at 35.5% SLVT cells, above the 25% cap. Synthesis now maps RVT and LVT
only and leaves SLVT to timing repair, which brought the share to 0.04% at
placement and 0.95% after global routing (scripts/check_slvt.tcl).

The following table compares the two outlines.

========  ===============  ===================  ==============
Run       Die (um)         Floorplan util.      Placed util.
========  ===============  ===================  ==============
S1        165.24 x 136.08  58.3%                61%
S2        186.57 x 154.44  50.8%                53%
========  ===============  ===================  ==============

Not checked in these runs: timing, which the next runs read.
