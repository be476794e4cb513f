=======================================
Run S4: the sweep path at placement
=======================================

Run S4 placed the slice at 49.8% utilization with ``HDR_BYTES`` at 48. Only
the shard's sweep missed the 1.0 ns clock:

.. code-block:: text

   Startpoint: u_shard/g_way[7].u_sram/u_macro
   Endpoint: u_shard/u_sweep/address[60]$_SDFFE_PP0P_
     239.80  u_shard/g_way[7].u_sram/u_macro/rd_out[0] (fakeram_256x64)
     ...     nine MAJx2 stages of the age compare
     817.56  u_shard/entry_live[7] (net)
    1009.29  u_shard/u_sweep/_1568_/Y (AOI21x1_ASAP7_75t_SL)
    -169.19  slack (VIOLATED)    (before the RTL change of the shard's compare)
    -130.70  worst slack          (run S4, 73 failing endpoints)

The sweep took the liveness of the word just read from the macro and used it
in the same cycle to choose its next address. The lookup's own compare met.
The sweep only works in write slots, so its decision can wait a cycle: the
read result is registered before the sweep uses it. The lookup latency is
unchanged.

After the clock tree and the post-tree repair the same placement reached
-0.10 ps, but a repair that hides an RTL path is not taken as the fix.

Not checked: hold, which is read after the clock tree only.
