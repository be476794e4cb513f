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

The bench then gained directed stimulus from the specification: FCS spills and
late eop beats under tx back-pressure on every port, a check that a tx eop beat
never leaves before its rx eop beat, a kept frame held against a stopped
tx_ready, a bound on how early a ring access may be answered with status 1
after a core reset, full sets with expiring neighbours in every shard, and
the timestamp wrap on every shard. A fresh run on the same RTL gave the
following figures.

=================  ========  =====
Draw               Caught    Bar
=================  ========  =====
All modules        28 of 30  26
Control logic      19 of 20  14
=================  ========  =====

The three survivors left are a table macro enable stuck on in slots whose data
nothing samples, a scoreboard tag bit that is never used after the compare, and
the sweep's deferred clear being retried with a fresh read, which only
lengthens a pass. The bench's twelve runs take about 16 s together.
