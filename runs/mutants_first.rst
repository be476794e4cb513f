=================================
First mutant run of the top bench
=================================

The first ``signoff run signoff/ddp_top.toml --only mutants`` stopped before
drawing any mutant, because the bench failed on the RTL as Yosys reads it:

.. code-block:: text

   error run: with no mutant on, run test=workload of ddp_top_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL cycle 296 (296000 ps) workload: port 0:
   frame accepted at cycle 271 left with 64 bytes, expected 65

The first diverging register was the frame buffer's per-beat byte count. The
write ``byte_counts[6*write_address +: 6] <= write_bytes`` came out of Yosys as
a select with a negative base (``bytes_q[$signed(-6*addr) +: 384]``), which
Verilator 5.046 evaluates wrongly, so every beat but the one at address 0
read a byte count of 0. The egress profile table had the same form. Both
writes are now decoded per entry into packed two-dimensional arrays, and the
bench passes on both readings.

The rerun gave the following figures.

=================  ========  =====
Draw               Caught    Bar
=================  ========  =====
All modules        25 of 30  26
Control logic      14 of 20  14
=================  ========  =====

Eleven survivors remain and get better tests. One mutant was proved
equivalent and one was set aside as an SRAM enable while idle.
