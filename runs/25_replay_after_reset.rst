A host reset after a long status wait, and the record-pairs rate once settled
=============================================================================

This record covers two function items on main's RTL after ``deceaee``. The
first is a fault that ``deceaee`` left open: after a host reset the head reads
descriptors again whose chunk numbers lie far behind ``received``, and a
passing record's chunks were freed. The second is the record-pairs rate case
measured once its backlog has settled.

The fault
---------

The bench's new ``status_wait_reset`` case runs a query under which records
with key ``a`` pass and records with key ``c`` fail. After the configuration
a host reset of 20 ns clears the host's credits, and the host returns none.
A status request comes first, and its beat waits in the egress FIFO. Then
come 150 failing records of 800 bytes in chunks 0 to 3,749, 24 spaces, a
passing record of 2,913 bytes from lane 24 of chunk 3,750 to chunk 3,841,
and 50 more failing records. The engine rightly stops at 4,774 chunks, the
record's first chunk and the buffer's 1,024. After 10,000 core cycles a second
host reset of 20 ns comes, and then a credit every ``host_clk`` cycle. The
fabric must see the status beat again, then the record whole, then the rest.

On ``0b70bcd`` (RTL of ``deceaee``) the record buffer's assertion that an
unmarked candidate lies within 1,280 chunks of ``received`` failed soon after
the reset::

   [9970000] %Error: jpf_recbuf.sv:945: Assertion failed in jpf_tb.dut.u_recbuf: 'assert' failed.

With assertions off, as in gate-level simulation, the record's first byte
came out wrong::

   fabric: record byte 0 is 66, expected 7b (beat byte 0)

While the status beat waited, the resume point stood still at queue entry 0
(chunk 0). The rewind took the head back there, and the head read again the
descriptors of the 150 failing records, which it had consumed before. No
passing record was held while they were read, so the bound of ``oldest`` was
``reached``, which took their chunk numbers. At that time ``received`` read
678 (chunk 4,774), ``oldest`` 1,702 (chunk 3,750) and ``used`` 1,024. Chunk 0
lies 4,774 chunks behind ``received``, but the 11-bit distance read 678,
below ``used``, so ``oldest`` jumped from 1,702 to 0 (chunk 4,096) and freed
chunks 3,750 to 4,095 with the whole passing record. Candidates taken while
these descriptors were read got such chunk numbers too, and that is what the
assertion saw. ``deceaee`` marks the chunk numbers kept for a rewind as passed,
but not those of descriptors that are read again after it.

The second new case, ``status_wait_reset_random``, plays 20 episodes drawn by
the bench's seed from 16 generated cases. Each episode has a status request,
up to 4,000 chunks of failing records of 16 to 32 chunks, a passing record of
up to 3,200 bytes at a random lane and up to 2,500 more chunks of failing
records, with no host credit. The host then gives 0 to 3 credits and waits,
in about half the episodes resets and again gives a few credits and waits,
and at last gives a credit every cycle. On ``0b70bcd`` it failed under every
seed from 1 to 16 on the same assertion, and with assertions off under 8 of
them, with a wrong record byte 0 or a record beat after a host reset that
continues from no record start.

The mend
--------

The record buffer now registers the head at a rewind as ``replay_end`` and
raises ``replaying`` while the head lies between the resume point and that
end. While it is raised, ``oldest`` holds and no resume candidate is taken,
so no chunk number of a descriptor read again bounds ``oldest`` or reaches a
candidate. A second rewind among those entries keeps the first end. Holding
``oldest`` frees fewer chunks, never more, and the entries read again are
consumed at the packer's rate, so the input waits only as long as the head
takes to pass them.

A first form (``e4b6c32``) made ``reached`` read ``oldest`` while replaying,
which put an 11-bit multiplexer in front of the bound and the candidates. It
passed the same runs, but the scan netlist filled 51.02% of the outline,
which the floorplan check fails. The form that stands (``a11a848``) gates the
update of ``oldest`` and the candidate capture instead.

.. list-table::
   :header-rows: 1

   * - Run
     - ``0b70bcd``
     - ``e4b6c32``
     - ``a11a848``
   * - ``status_wait_reset``
     - assertion at 9.97 us; byte 0 ``f`` with assertions off
     - pass
     - pass, 4,774 chunks taken while the host gave no credit
   * - ``status_wait_reset_random``, seeds 1 to 16
     - 16 fail on the assertion; 8 fail with assertions off
     - 16 pass
     - 16 pass
   * - Synthesis, base
     - 157,590 cells
     - 158,112 cells, 41,653.7 um2
     - 157,788 cells, 41,629.5 um2
   * - Scan netlist at the floorplan, base
     - 23,869 um2, 50.9%
     - 23,910 um2, 51.02%, floorplan check fails
     - 23,883 um2, 50.96%

The ``0b70bcd`` synthesis and floorplan figures are the fourteenth pass's
(``24_fourteenth_pass.rst``). Both cases run inside ``+test=host_recovery``,
which now takes 186 us of simulated time and 12 s. The final revision's patch
does not touch the record buffer, so it carries the same mend, and both cases
fail on its unmended RTL at the same times as on the base.
``signoff run --only lock,design,bench`` on ``debfa01`` passed 14 of 16 bench
items on the base and on the final revision, with only the two listed rate
runs failing. The final's runs took 48 s in all, over the bench's 40 s,
while the base's stayed within it.

Record pairs once settled
-------------------------

The record-pairs case runs rounds of a 3,200-byte passing record and then 200
chunks that each hold ``{}`` and ``[]``, two passing records of four events,
with a credit every ``host_clk`` cycle. The bench measures rounds 16 to 23.
To see the rate once the backlog has settled, we generated a scratch copy of
the case with the project's generator and 101 rounds, with the status
requests placed so that rounds 40 to 99 (18,000 chunks) are measured, and ran
it on ``a11a848`` at the bench's default phase and at nine others.

.. list-table::
   :header-rows: 1

   * - First edges, ``core_clk`` and ``host_clk`` (ps)
     - rounds 40 to 99
     - rounds 16 to 23
   * - 100 and 201 (bench default)
     - 21,106, 852.84
     - 2,814, 852.88
   * - 1,181 and 1,045
     - 21,106, 852.84
     - 2,813, 853.18
   * - 735 and 1,474
     - 21,107, 852.80
     - 2,815, 852.58
   * - 1,055 and 1,156
     - 21,106, 852.84
     - 2,814, 852.88
   * - 730 and 1,232
     - 21,108, 852.76
     - 2,816, 852.27
   * - 677 and 1,194
     - 21,102, 853.00
     - 2,816, 852.27
   * - 529 and 1,171
     - 21,101, 853.04
     - 2,816, 852.27
   * - 1,016 and 709
     - 21,101, 853.04
     - 2,816, 852.27
   * - 368 and 404
     - 21,101, 853.04
     - 2,816, 852.27
   * - 302 and 919
     - 21,102, 853.00
     - 2,814, 852.88

Each cell gives cycles, then chunks per 1,000 cycles. The final revision read
the same cycle counts at all ten phases. Split in two, rounds 40 to 69 and 70
to 99 read 852.7 to 853.1 each at three phases, so the rate no longer drifts.
The case settles at 852.8 to 853.0, below the 999 of the rate requirement,
for the causes in ``17_record_pairs.rst``. It stays listed, with no change in
this RTL.

What was not run
----------------

The settled figures come from a scratch copy of the case and of the bench's
record-pairs task, which are not in the tree. Coverage and mutants cannot run
while the two listed rate runs fail. The gate-level runs of the new cases
come with the next layout's sign-off.
