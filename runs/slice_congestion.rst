==================================================
Runs S3 and S4c: congestion at the frame buffer
==================================================

Run S3 took the slice through the clock tree to global routing. The router
could not remove its overflow:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3021268        883786           29.25%            11 / 12 / 983
   [INFO GRT-0018] Total wirelength: 628973 um

The congestion map put the overflow around the channels between the four
frame-buffer macros on the south edge, directly under the rx pins. The 256
rx data pins and the macros' own pins fed the same few tracks.

The rx and tx pin regions were moved off the middle third of the south edge,
so that ingress wires reach the hash west of the buffer and egress wires the
egress logic east of it, and the frame-buffer channel was widened from 12 to
14 um. The next route, S4c on the run S4 placement, had no overflow
(usage 24%, M2 36%, M5 12%) and a setup WNS of -4.8 ps after the clock tree
and the post-tree repair.

==========  ==========  ==========
Run         Overflow    WNS (ps)
==========  ==========  ==========
S3          983         not read
S4c         0           -4.8
==========  ==========  ==========

Not run: detailed routing. The clock tree is the stock one (latency 181 to
550 ps, 4,584 hold buffers), which a later layout replaces.
