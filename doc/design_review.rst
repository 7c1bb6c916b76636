Felgueiras-JPF design review
============================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only the faults that they could show. Rows 1 to 11 are the
findings of that review. The plan as fixed then had a second review of the
same kind, whose four cases are rows 12 to 15. Every fix below is now part of
the specification or the interface document.

The last column names the bench run, script or check that covers each case.
Whether it passes is recorded in the runs table and the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Short passing records end about one record per core cycle (23-byte
       records at a 24-byte pitch, or one ``{"a":1}`` per chunk). With one
       record end per beat the host port closes 0.8 G records/s against
       1.06 G arriving, and the input settles near 755 chunks per 1,000
       cycles.
     - high
     - A beat closes up to 16 records, with the end mask ``out_end[31:0]``
       and 16 match vectors in ``out_match[127:0]`` (row 15). ``jpf_pack``
       never sends a short beat while a later record byte can follow.
     - ``+test=rate`` (one short record per chunk, and 24-byte
       records at a 32-byte pitch, with a host credit every cycle, each
       failing below 999 chunks per 1,000 cycles) and ``+test=workload``.

       Deviation: the review's case of two short passing records per chunk
       cannot run at four events a chunk under the specification's event
       definition. In the newline-delimited mode a record takes at least
       three events (its two brackets and a newline), so two records in a
       chunk take six, and records with a key at a 24-byte pitch bring 5.3
       events a chunk. The runs use one short record per chunk and 24-byte
       records at a 32-byte pitch instead.
   * - 2
     - An array such as ``{"v":[1000000,2000000,3000000,...]}`` under a
       predicated path brings four values a chunk to one predicate. With one
       compare a cycle the input falls to 250 chunks per 1,000 cycles, and
       ``{"v":[1,2,3,4,5]}`` misses the latency.
     - high
     - Each predicate has four compare lanes, one per event slot.
       ``NUM_PREDICATES`` is set from the first synthesis.
     - ``+test=rate`` (numeric and string arrays under predicated
       paths at four events a chunk, against the model) and
       ``scripts/check_latency.sh`` (last chunk of four events).
   * - 3
     - With a fixed hash, 40 configured names put three names in one
       two-way dictionary set with a probability of about 14% (40% at 63
       names), and the third cannot be stored.
     - medium
     - A configured seed enters every key byte before the nonlinear step of
       the hash. The host picks a seed under which no set holds more than
       two of its names.
     - ``+test=functional`` (hash: three names that share a set under seed
       0 and match after reseeding) and ``model/test_model.py`` (seed search
       over random sets of 63 names).
   * - 4
     - A key split across chunks, such as ``price`` with ``pri`` in lanes 29
       to 31, was rotated back by the wrong start lane in its second part,
       so its lookup missed. About one 8-byte key in five is split this way.
     - medium
     - The hash is defined by each byte's offset in the key, and a key that
       spans chunks carries its partial hash and its start lane (37 bits).
     - ``+test=functional`` (hash: every configured name at all 32 start
       lanes, keys over 32 bytes included) and ``model/test_model.py``
       (hash from the key bytes alone).
   * - 5
     - ``{"a":1,"b":2,"c":3,"d":4,"e":5}`` holds 11 events in one chunk. The
       event stage passed at most eight, so the record never closed.
     - low
     - A chunk with ``n`` events stays in the event stage for ``ceil(n/4)``
       cycles, and the stall reaches the input credits.
     - ``+test=functional`` (dense: chunks of 5, 8, 9, 16 and 32 events).
   * - 6
     - A reset of one domain cut a record at the host port. (a) A host reset
       in the middle of a record let its tail reach the fabric alone. (b) A
       core reset after part of a record left it open, and the next record
       was joined to it. (c) Beats written while the host end was still in
       reset were lost.
     - high
     - An end of the egress FIFO in reset reads full on its write side and
       empty on its read side. After a host reset the record that the
       fabric holds part of is dropped and counted, and ``jpf_pack`` resumes
       at the first passing record of which the fabric has taken no byte.
       After a core reset alone the host end closes a record that it has
       begun with one beat of kind aborted.
     - ``+test=core_reset``, ``+test=host_reset``, ``+test=both_resets``,
       ``+test=reset_sweep`` ((c) in both release orders) and
       ``+test=host_recovery``. The fabric model checks that every record
       arrives whole or aborted.
   * - 7
     - A missing brace, as in ``{"a":{"b":1}``, left the depth at 1, so
       every later record nested inside it and parsing never recovered. An
       unbalanced quote or a cut stream did the same.
     - high
     - In the newline-delimited mode every newline ends an open record
       as malformed. A ``flush`` command closes an
       open record as malformed and clears all carried parse state.
     - ``+test=functional`` (errors: a missing brace, an unbalanced quote
       and a cut stream with flush, each followed by 1,000 valid records)
       and ``model/test_model.py`` (framing of malformed input).
   * - 8
     - The fabric returns credits from the first host cycle after
       ``host_rst_n`` rises, while the synchronizer still holds the counter
       in reset for two more edges, so ``jpf`` counted 6 of 8 credits. A
       core reset carried into the host counter lost every credit returned
       meanwhile.
     - medium
     - The interface document gives the first cycle after each reset at
       which each port accepts a transfer or a credit. Each credit counter
       is reset by its own port's reset alone.
     - ``+test=host_reset`` (a credit in the first host cycle after the
       reset, beats counted against credits) and ``+test=both_resets`` (host
       released first).
   * - 9
     - The key ``id`` followed by 64 ``x`` hashed as ``id``, because the two
       32-byte runs cancelled. The value ``abcdefghijklmnop`` equalled the
       constant ``abcdefghijkl`` after its first 12 bytes were taken.
     - medium
     - The running hash passes through a fixed 32-bit mix at every 32 bytes
       of the key. A value longer than 12 bytes is marked overflowed and
       satisfies only NE and PRESENT.
     - ``+test=functional`` (hash: a 66-byte key and a key with its 32-byte
       blocks swapped, values: a 16-byte value against a 12-byte constant)
       and ``model/test_model.py``.
   * - 10
     - ``{"p":[[1,2],[3,4],[5,6],[7,8]]}`` in one chunk has 20 events, so
       the event stage holds it five cycles and the verdict comes at 17. No
       pipeline with two SRAM stages meets 16 for a chunk of 32 events.
     - medium
     - The requirement is read as applying without backpressure, and the
       event stage's own stall is backpressure. The specification states the
       bound ``12 + ceil(n/4)`` for a last chunk of ``n`` events above four.
     - ``scripts/check_latency.sh`` (a last chunk of four events at most 16,
       the 20-event record at most 17) and ``+test=functional`` (dense).
   * - 11
     - No tool reports the plan's utilization figure. Sign-off's
       ``utilisation_pct`` counts macros and taps (about 69%), and
       ``CORE_UTILIZATION = 50`` would build a 291 x 194 um core.
     - low
     - The specification defines the figure once. The floorplan check
       computes it, the flow sets the core size directly, and sign-off's
       figure is shown beside it as a different quantity.
     - ``scripts/check_floorplan.tcl`` (utilization by both figures, on the
       first placed base).
   * - 12
     - With the buffer empty, a newline in byte 0 and a 32,768-byte record
       from byte 1 touch 1,025 chunks. The record fits a 32 KB length rule,
       so it is kept, the buffer fills before its closing bracket arrives,
       the credits stop, and only a reset ends the wait.
     - high
     - The drop rule counts the chunks that a record touches. A record
       still open at the end of its 1,024th chunk is dropped there, its
       chunks are freed as they are written, and it is counted as dropped
       when it ends. The model applies the same rule.
     - ``+test=functional`` (errors: a record that touches 1,024 chunks,
       kept, and the 1,025-chunk record from byte 1, dropped and counted,
       with records after it).
   * - 13
     - A reset carried across the egress FIFO corrupts logic that is still
       running on the other side. Asserted asynchronously, it can change the
       FIFO's empty flag at a host edge, so ``out_valid`` sends a beat while
       the credit counter misses its decrement. Passed through two flops
       with each end clearing on its own, the cleared write pointer can
       arrive a cycle before the reset, so old beats are sent again.
     - high
     - Both edges of each carried reset are synchronized. Each end stops as
       soon as it sees either reset, a pointer is cleared only when both ends
       have stopped, and an end resumes only after the other has. The
       sequence fits inside the minimum reset length of 20 ns.
     - ``+test=core_reset``, ``+test=host_reset``, ``+test=both_resets`` and ``+test=reset_sweep``
       (resets at the minimum length, asserted in each cycle of a beat's
       passage through the egress FIFO, with beats counted against credits).
   * - 14
     - After a long passing record the record buffer reads cannot catch up.
       A 100-chunk matching record followed by 100 chunks that each hold a
       16-byte matching record and 16 bytes of whitespace, repeated, brings
       the input down to about 860 chunks per 1,000 cycles at one read a
       cycle.
     - high
     - The packer reads two chunks a cycle from the record buffer while
       writes go on at one.
     - ``+test=rate`` (this stream, failing below 999 chunks per 1,000
       cycles).
   * - 15
     - Three record ends per beat force short beats after a backlog. A
       212-chunk matching record followed by 100 chunks that each hold one
       matching ``{"a":1}``, repeated, needs at least 245 beats in the 235
       host cycles that its input takes.
     - high
     - A beat closes up to 16 records, with a 32-bit end mask and 16 match
       vectors, and the egress FIFO entries are widened to match.
     - ``+test=rate`` (this stream, failing below 999 chunks per 1,000
       cycles).

       Known limit: the run is finite. Repeated without end, this stream
       settles between about 940 and 970 chunks per 1,000 cycles, because
       the packer ends at most two records a cycle while it reads the short
       ones (the specification, Sixteen record ends a beat).

The reviews also recomputed these budgets and found no fault: the macro area
(20,270 um2) and the 250 x 165 um outline, the channels beside the keep-out,
the pin counts against the free edges, the input port (about 500 ps left) and
the output port (597 ps left), the path from a dictionary read to the
transition table (about 670 ps), and the static IR drop with the grid fed over
its M9 straps.
