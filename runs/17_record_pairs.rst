Two short records a chunk after a long record
=============================================

The bench's ``record_pairs`` run plays a stream inside the rate condition
that the earlier rate cases did not cover. A passing record of 100 chunks
(3,200 bytes) is followed by 200 chunks that each hold ``{}`` and ``[]`` with
whitespace around them, four events a chunk, and the round repeats 25 times
with the host returning a credit every ``host_clk`` cycle. 41.7% of the bytes
pass. The run measures rounds 16 to 23 and needs at least 999 chunks per
1,000 cycles. The base reads 902 (bench of ``aedbd46``)::

   record_pairs: record pairs, rounds 16 to 23: 902 chunks per kcycle, below 999

Cause
-----

The long record leaves at the host's 24.15 bytes per core cycle, which takes
132.5 cycles for its 100 chunks. The 400 short records behind it take 200
packer cycles, because ``jpf_pack`` takes pieces of at most two records from
one chunk pair a cycle, and they arrive in 200 cycles. So the packer has no
margin to work off the backlog that the long record leaves. While the long
record drains, about 278 descriptors of short records pile up behind it, more
than the descriptor queue's 256 entries, so the input credits and the event
stage's hold stop the input for about 25 cycles a round. A probe in the trial
below saw the queue at 251 of 256 while the packer sat idle 13% of the time.

Both limits have to move together. A faster packer alone meets the full
queue, and a larger queue alone leaves the packer at two records a cycle.

Trials
------

We built the trials on branch ``record-pairs`` (commits ``6eadd65``,
``5c4b545`` and ``4b73720``). The packer there takes a third and a fourth
piece when they are whole records of at most two bytes in the pair already
read, keeps a window of six records, and reads four descriptors a cycle from
the record buffer's two banks. The queue sizes between 256 and 512 were
measured by capping how much of a 512-entry queue the engine may use.

.. list-table::
   :header-rows: 1

   * - Design
     - Record pairs (chunks per kcycle)
   * - Base
     - 902
   * - Base packer, 512-entry queue
     - 902
   * - Three-read packer (``680c32a``)
     - 921
   * - Four-end packer, 256-entry queue (``6eadd65``)
     - 921
   * - Four-end packer, queue capped at 288, 304, 312 and 320 entries
     - 969, 994, 1000, 1000
   * - Four-end packer, 512-entry queue (``5c4b545``, ``4b73720``)
     - 1000

The other rate cases (short records, array values, half-filled backlog) read
1,000 in every variant. The backlog case with one short record a chunk stays
at 945 with 256 entries. It reads 1,000 with 512 only because the run is too
short, since its queue still grows every round (95 to 297 entries over the
run).

Cost
----

We synthesized each module on its own into ASAP7 cells at 943 ps, before the
scan swap, as in the specification's A third record a cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - Added cell area (um2)
   * - ``jpf_pack``, window of six and four fetches
     - 283
   * - ``jpf_pack``, the two short pieces
     - 522
   * - ``jpf_recbuf``, four heads, 256 entries
     - 359
   * - ``jpf_recbuf``, four heads, 512 entries
     - 5,216
   * - Smallest that reaches 1,000 (312 entries)
     - about 2,224

With the specification's factor of 88% between this method and the flow, the
smallest change is about 2,530 um2, which takes utilization from 50.7% to 55
or 56% of the fixed outline against the floorplan check's 51.0%. The room left
is about 145 um2. The 512-entry build comes to about 64%. A sized but
unplaced timing view of the four-end packer at SS missed the period by 77 ps
in the append stage and 53 ps on the scheduler loop, whose depth before sizing
grew from 1,797 to 2,526 ps. A 312-entry queue also needs pointers that wrap
at a size that is not a power of two, and the flow places the queue in banks
of 128 slots (``flow/queue_array.tcl``).

Decision
--------

This is the third well-founded attempt at closing the backlog limits inside
the outline, after the three-read packer (sixth pass record) and the deeper
egress FIFO (specification, Sixteen record ends a beat). All three miss. The
record-pairs run stays in the bench as a listed miss in ``signoff/pending``
for both revisions, with 902 chunks per kcycle as its figure, and the base's
packer and queue are unchanged.

The host-reset resend that followed (``1f892ee``) keeps queue entries and
chunks for records until the fabric has taken a byte of them, so that a host
reset can send them again. In this case that takes entries from a queue that
is already the limit, and the run reads 828 on ``8bacd49``. The variant that
resends only what the egress FIFO never took (``880c172``) read 836, so the
cost lies in holding the records rather than in which point the reset
resumes from. The backlog case with one short record a chunk reads 944
there, against 945 before.

Not checked: the four-end packer's pieces take only records of at most two
bytes, so two records of up to about 30 bytes in a chunk would still fall
short with it. Coverage, mutants, gate simulation and layout were not run on
the trial builds, and the final revision's bench was not run on them.
