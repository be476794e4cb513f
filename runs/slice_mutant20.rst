========================================
Slice mutant 20: the sweep's pending bit
========================================

The slice's sign-off mutant check leaves three survivors of 30. Two change
no output (a reset constant of an unused eop flag, an SRAM enable held on).
The third, mutant 20, holds the sweep's pending bit of way 0 at zero:

.. code-block:: text

   20,all,survived,,"rtl/ddp_sweep.sv:118: the value after 'pending[w] <= 1'b1;' stuck at 0, in the logic of u_shard.u_sweep.pending"

In the netlist that the check mutates, the stuck value reaches only bit 0
of ``pending``, so only way 0 is affected. Without its pending bit the
sweep, on meeting an insert into way 0 in the slot where it judges a stale
entry, reads that entry again on a later pass instead of clearing it later.
The mutant changes an output only if the stale entry stays uncleared from
its expiry until its age wraps and it becomes live again, which is at least
65,536 - W ticks, 32,769 or more, and so at least 32,769 cycles at a tick
of one cycle (Laitila-DDP Specification, section 3.6).

1 Why no run reaches it
=======================

While way 0 has sweep work, it is the skip way, so a lookup writes way 0
only when every other way of its set is live and way 0 is not live or the
only oldest (section 3.5). Holding the sweep off the stale entry takes such
a forced insert at every judgement, one every 4 cycles, and each further
forced insert into a set first needs seven new inserts into the other ways
of that set. At one lookup every two cycles the supply of ready sets runs
out long before the wrap.

A white-box experiment bench, not kept in the repository because it reads
the shard's internals to time each forced insert into the judging slot,
measured the longest hold that any lookup stream can give, on the RTL and
on a copy with the mutation applied by hand. The following table gives its
figures.

==========  ============  ==============  ======================  ==============
Window W    RTL: hold     Mutant: hold    Mutant: forced inserts  Hold needed
==========  ============  ==============  ======================  ==============
32,767      2 cycles      1,056 cycles    264                     32,769 cycles
8,000       2 cycles      1,032 cycles    258                     57,536 cycles
==========  ============  ==============  ======================  ==============

On the mutant the hold ends when the ready sets run out, about 31 times
short of the wrap at the largest window, and the entry is then cleared. A
window raised while expired entries remain would show the mutant, but the
outcome of that case is free in the Laitila-DDP Interface (section 11,
case 7), so no bench can check it. Mutant 20 therefore stays a survivor,
with the other two, and the slice's bar of 26 of 30 holds (27 of 30 and 20
of 20 in the sign-off run ``build/signoff/mut20``).

2 Not checked
=============

The check's own proof of the mutant stopped at 8 time frames, undecided.
The shard's unit bench tests the delayed clear only on way 1, so way 0's
pending clear is not exercised at unit level either.
