===========================================
Run S5: slice placement after the sweep fix
===========================================

Run S5 placed the slice with the sweep judging a registered read result
(runs/slice_sweep_path.rst gives the cause). The placement meets the clock at
the slow corner with ideal clocks:

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_wns
   wns max 0.00
   PASS utilization: 49.79%, target 52.0% +/- 3.0
   PASS slvt: 0.00% of cells are SLVT, limit 25.0%

The worst remaining setup paths are the scoreboard's way choice
(``u_scoreboard/entry_ways[5]``, +59.0 ps), the ``cfg_rdata[1]`` output
(+66.4 ps) and the sweep's registered flag (``u_sweep/expired[3]``,
+84.2 ps).

The following table compares the two placements.

======  ==========  ==========  =========  ==========
Run     WNS (ps)    TNS (ns)    Failing    Cells
======  ==========  ==========  =========  ==========
S4      -130.7      -4.67       73         54,041
S5      +59.0       0           0          54,142
======  ==========  ==========  =========  ==========

Four hold violations before the tree (``u_rx_if``, ``u_frame_buf``) are left to
the clock-tree step. Not run on this placement: the clock tree, routing.
