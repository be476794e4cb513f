=====================================
Run T1: the crossbar at the top
=====================================

Run T1 placed the top with the eight slices on track and their budget views
(flow/ddp_top/slice_budget_lib.py: 350 ps inside the slice on the spine side).
The crossbar failed by far at the slow corner:

.. code-block:: text

   Startpoint: u_xbar/head_target[0][10]$_DFFE_PP_
   Endpoint: u_slice_2 (rising edge-triggered flip-flop clocked by clk)
                               -1396.3   slack (VIOLATED)
   Startpoint: u_ring/held_address[8]$_DFFE_PP_
   Endpoint: u_ring/u_agent/cfg_valid[2]$_SDFF_PP0_
                                -169.0   slack (VIOLATED)

The round-robin grant drove ``lk_valid`` and ``lk_data`` to the shard slice
through an 8-to-1 AND-OR and up to 400 um of wire within one cycle, and the
grant also popped the source FIFO whose next head was needed in the same
cycle. A trial ``repair_timing`` on this placement reached only -751 ps. The
ring agent decoded the held ring address into ``cfg_valid`` through logic, so
the crossing's 1 ns bound failed by 169 ps.

The fix is in the RTL: the lookup leaves the spine from a grant register (one
more cycle, within the 15-cycle bound), the FIFO head is registered, and the
agent's crossing is flop to flop. The shift mode missed by 169 ps on the same
crossing path.

=============  ===========  ==========
Mode, corner   WNS (ps)     Hold (ps)
=============  ===========  ==========
func, slow     -1,396       not run
func, fast     -711         +3
shift, slow    -169         not run
shift, fast    met          +3
=============  ===========  ==========

Not run: global routing of the spine band, clock tree, IR drop.
