Second retiming round at placement
==================================

The retimed RTL of ``b6d8fe8`` reached -278 ps on ``core_clk`` after
detailed placement (``03_rtl_retiming.rst``). Its failing paths fell into two
kinds. Half the units failed only from the core reset: the synchronizer's
last flop drove about 20,000 synchronously reset flops across the die through
490 ps of repeaters. The rest were fanout and wire problems inside units: the
record buffer's write-hold select (about 1,000 loads) in front of the north
macro row, the automaton's chained select (384 loads), the key hash's seed and
the event stage's lane selects.

We changed the RTL unit by unit against placed harnesses, ran every change
through the bench, coverage and mutants, and took commit ``550794f`` through
synthesis, the floorplan, global placement, resize and detailed placement on
the flow of ``5853107`` at four threads.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Unit
     - Change
     - Harness figure
   * - ``550794f``
     - top, new ``jpf_reset_copy``
     - the core reset reaches each unit through a kept copy one edge after the
       synchronizer, cleared asynchronously with it; the first credit after
       a reset moves one edge later
     - not measured in a harness
   * - ``6965b35``
     - ``jpf_recbuf``, ``jpf_sram_256x128``
     - each chunk is captured into a write stage beside its macros and written
       in the next cycle, so the holding register and its 1,000-load select
       are gone; assertions check the read and write order
     - macro inputs -620 to +203 ps
   * - ``6965b35``
     - ``jpf_keyhash``, ``jpf_events``
     - four kept copies of the seed register, registered per-slot lane selects
     - compact_event_byte +16 to better than +107 ps
   * - ``f521423``
     - ``jpf_automata``, ``jpf_dict``
     - a kept one-hot start select per automaton replaces the chained select
       and its result muxes; the dictionary address no longer waits on the
       configuration decode
     - select to row arrival 614 to 327 ps
   * - ``0529837``
     - ``jpf_pack``, ``jpf_egress_fifo``, ``jpf_values``
     - kept copies of the packer's piece flags, early token gating, a
       registered free count in the FIFO, value lanes cleared before the shift
     - piece_status to partial_bytes -66 to +352 ps, value_bytes -28 to
       +10 ps

Flat synthesis merges equal registers, so each copy above is written as an
``always_ff`` block of its own with ``(* keep *)``. A keep on the signal alone
did not stop the merge.

Results
-------

Synthesis of ``550794f`` gave 159,924 cells (41,600 um2 with the macros),
against 160,116 before, and 29,901 flops swapped for scan flops. The stages
ran much faster than before, since the wide selects were gone: global
placement 8.4 minutes, resize 6.7 minutes (2,903 buffers in 834 nets) and
detailed placement 3.8 minutes, against 15, 20 and 5 minutes at eight threads.

Slow corner, ideal clocks, placement parasitics, ``constraints/jpf_func.sdc``
(``build/lead3/paths.tcl``)::

   tns max -50492.64
   wns max -241.44

.. list-table::
   :header-rows: 1

   * - Unit
     - ``b6d8fe8``: endpoints, worst (ps)
     - ``550794f``: endpoints, worst (ps)
     - Worst path at ``550794f``
   * - ``u_recbuf``
     - 1,388, -278
     - 346, -241
     - status_position to fetch_select, the status compare of the head
   * - ``u_automata``
     - 147, -176
     - 30, -164
     - operand to next, the A2 loop
   * - ``u_keyhash``
     - 170, -141
     - 12, -146
     - u_events.gap_start to key_hash
   * - ``u_pack``
     - 461, -214
     - 26, -83
     - u_egress_fifo.host_cleared to partial_match
   * - ``u_values``
     - 45, -60
     - 18, -41
     - u_events.gap_start to value_bytes
   * - ``u_ingress``, ``u_config``, ``u_status``, ``u_predicates``, ``u_classify``, ``u_egress_fifo``, ``u_events``, ``u_dict``
     - 232 together, -169 to -7
     - none failing
     -

The reset copies removed every reset path from the list, and the record
buffer's macro inputs no longer fail. TNS fell from -171.4 to -50.5 ns.

What is still open
------------------

WNS is -241 ps against the -47 ps target. Four paths remain:

- The record buffer's status compare. ``status_position`` was compared with
  the head in the same cycle as the fetch select. Commit ``80c1d2c``
  registers both status flags a cycle ahead (harness: -539 to -377 ps into
  ``fetch_select``); the path then starts at the packer's window count, and
  the change has not been placed on the full chip.
- The automaton loop at A2 reads 890 ps on the die against its 754 ps budget
  (582 ps in the harness), behind a weak scan flop output with a 212 ps slew.
- ``u_events.gap_start`` feeds both the key hash's rotate and the value
  shifters, about 170 loads. A registered copy of the slot starts for each
  would split it.
- The packer's remaining paths from the egress FIFO's reset handshake.

The packer and value changes of ``0529837`` came after this placement and are
not in its figures. No setup repair ran after placement, and the flow's
resize stage only repairs slew and capacitance.

The layout after detailed placement is ``placed.png`` beside this record
(macros purple, flip-flops green, other cells blue, keep-out red, pins
orange). The descriptor queue's flops fill the area between the two groups
of the record buffer in the north.

Own checks on this placement (``make check-threshold`` and ``make
check-scan`` with ``CHECKS_DB`` set to its ``3_5_place_dp.odb``)::

   PASS  slvt_share         15.8% SLVT (25380 of 160287 cells), limit 35%
   scan_bench: all 12 chains shifted over 5418 edges
   check_scan: PASS on .../3_5_place_dp.odb

The chains hold 29,901 flops, 2,676 or 2,677 in each core chain and 460 in
the host chain.
