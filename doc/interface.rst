Felgueiras-JPF interface
========================

This document gives everything that can be seen at the ports of ``jpf``: the
signals, the two credit-based streams, the beats that configure the engine and
report its status, and what the ports do around each reset. The function that
the engine computes is defined in the specification. Byte ``j`` of a 256-bit
bus is bits ``8j+7`` to ``8j``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     -
     - west
     - engine clock, 1.06 GHz
   * - ``core_rst_n``
     - in
     -
     - west
     - engine reset, active low, asserted asynchronously
   * - ``host_clk``
     - in
     -
     - east
     - host clock, 800 MHz, asynchronous to ``core_clk``
   * - ``host_rst_n``
     - in
     -
     - east
     - host reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - core_clk
     - west
     - a beat is offered this cycle
   * - ``in_kind[1:0]``
     - in
     - core_clk
     - west
     - 0 data chunk, 1 configuration write, 2 command, 3 reserved
   * - ``in_data[255:0]``
     - in
     - core_clk
     - west
     - the beat's payload
   * - ``in_credit``
     - out
     - core_clk
     - west
     - one credit returned to the storage interface
   * - ``out_valid``
     - out
     - host_clk
     - east
     - a beat is sent this cycle
   * - ``out_kind[1:0]``
     - out
     - host_clk
     - east
     - 0 record bytes, 1 status, 2 aborted record
   * - ``out_data[255:0]``
     - out
     - host_clk
     - east
     - record bytes from byte 0, or the status fields
   * - ``out_count[5:0]``
     - out
     - host_clk
     - east
     - valid bytes of a record beat, 1 to 32
   * - ``out_end[31:0]``
     - out
     - host_clk
     - east
     - bit ``j`` set when byte ``j`` is the last byte of a record
   * - ``out_match[127:0]``
     - out
     - host_clk
     - east
     - match vector of the ``r``-th record end of the beat in bits ``8r+7`` to ``8r``
   * - ``out_credit``
     - in
     - host_clk
     - east
     - one credit returned by the host fabric
   * - ``test_mode``
     - in
     -
     - west
     - test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     -
     - west
     - scan shift enable
   * - ``scan_in[11:0]``
     - in
     -
     - west
     - scan chain inputs
   * - ``scan_out[11:0]``
     - out
     -
     - east
     - scan chain outputs

Every input is sampled by a register at the port and every output comes
straight from a register. In functional mode ``test_mode`` and ``scan_en`` are
low.

Credit protocol
---------------

Both streams work the same way. The sender holds a count of credits. It may
send one beat, with ``valid`` high for one cycle, for each credit that it
holds, and the receiver returns one credit for each cycle in which it drives
the credit signal high. A beat sent without a credit is lost, and what follows
is undefined.

On the storage side ``jpf`` is the receiver. After ``core_rst_n`` is released
it returns eight credits, one a cycle, which is the depth of its ingress FIFO.
It then returns one credit for each beat that leaves the ingress FIFO, as long
as the record buffer has room for every chunk that the outstanding credits may
bring. When the record buffer is full the credits are withheld, and the
storage interface simply waits. Any credit may carry any kind of beat.

On the host side ``jpf`` is the sender. Its credit count is cleared by
``host_rst_n`` and counts every cycle of ``out_credit`` high from the first
``host_clk`` rising edge after ``host_rst_n`` rises. The fabric must hold
``out_credit`` low while ``host_rst_n`` is low. The count saturates at 255, so
the fabric may not have more than 255 credits outstanding. ``jpf`` never sends
without a credit, and with credits and beats ready it sends one beat a cycle.

Storage beats
-------------

Data chunk (``in_kind`` 0)
   32 bytes of the JSON stream, byte 0 first. Whitespace may pad a chunk
   anywhere between records.

Configuration write (``in_kind`` 1)
   ``in_data[15:0]`` is the address and ``in_data[255:128]`` the data. The
   other bits are ignored. A write takes effect for every chunk after it in the
   stream and for none before it. A key, value or record that spans the write
   sees the old setting for its bytes before the write and the new one after
   it.

Command (``in_kind`` 2)
   ``in_data[7:0]`` is the opcode: 1 requests a status beat and 2 flushes the
   stream. The other bits are ignored. Any other opcode, and any beat of kind
   3, is counted as a protocol error and otherwise ignored.

Configuration registers and tables
----------------------------------

Registers are cleared by the core reset. The dictionaries and transition
tables are SRAM and are not cleared, so the host writes every dictionary entry
and every transition row that a query can reach before the first data chunk.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Data bits
     - Reset
     - Meaning
   * - 0x0000
     - CONTROL
     - [0]
     - 1
     - newline-delimited mode
   * - 0x0000
     - CONTROL
     - [1]
     - 0
     - index steps (final revision only, ignored by the base)
   * - 0x0001
     - SEED
     - [31:0]
     - 0
     - key hash seed
   * - 0x0002
     - ACCEPT
     - [63:0]
     - 0
     - bit ``8q+s`` set when state ``s`` of automaton ``q`` accepts
   * - 0x1000 + ``i``
     - DICT[``i``]
     - [63:0]
     - none
     - dictionary entry ``i`` (0 to 255), written to all four copies
   * - 0x2000 + 2 ``c``
     - TRANS[``c``] low
     - [127:0]
     - none
     - bits 127 to 0 of transition row ``c`` (0 to 63), held until the high half
   * - 0x2000 + 2 ``c`` + 1
     - TRANS[``c``] high
     - [127:0]
     - none
     - bits 255 to 128 of row ``c``; writes the whole row to all four copies
   * - 0x3000 + 2 ``p``
     - CONSTANT[``p``]
     - [99:0]
     - 0
     - bytes [95:0] (first byte in [7:0]) and length [99:96] of predicate ``p``
   * - 0x3000 + 2 ``p`` + 1
     - PREDICATE[``p``]
     - [16:0]
     - 0
     - automaton [2:0], state [5:3], operator [8:6], query mask [16:9]

Writes to other addresses, and to predicates at or above ``NUM_PREDICATES``,
are ignored. A row's high half always writes the low half that was written
last, to whatever row, so the host writes the low half of a row and then its
high half with no other transition write between them.

A dictionary entry holds two ways. Way 0 is bits [30:0] and way 1 bits [61:31]
and bits [63:62] are zero. In each way the top bit is the valid bit, the next
24 bits the tag and the low six bits the class. In the final revision an
element index ``i`` (0 to 255) is looked up in entry ``i`` with the tag
0xFFFFFF, so the host writes a configured index as a way of entry ``i`` with
that tag and the index's class, beside the names of that set. In a transition row the next
state of automaton ``q`` from state ``s`` is bits ``24q+3s+2`` to ``24q+3s``.
Bits [255:192] are unused and should be written as zero. The formats are
explained in the specification.

Host beats
----------

Record bytes (``out_kind`` 0)
   The bytes of passing records, each from its opening bracket to its closing
   bracket, packed densely in stream order. A record starts in the byte after
   the previous one ends, and whitespace between records is not sent.
   ``out_count`` gives the valid bytes, from byte 0, and the rest of
   ``out_data`` is zero. ``out_end`` marks the last byte of each record that
   ends in the beat, which can be up to 16, and ``out_match`` gives their match
   vectors in byte order, with zeros past the last. A beat leaves with fewer
   than 32 bytes only when no later record byte can follow it yet: the engine
   is idle with no record open and no verdict pending, or a status beat or a
   flush follows, or the record buffer is nearly full (fewer than 32 chunks
   free, or more than 188 of its 256 descriptor entries in use). Beat
   boundaries otherwise depend on timing, so a testbench compares the byte
   stream, the end positions and the match vectors rather than the beats.

Status (``out_kind`` 1)
   Sent for each status request, after every record that ended before the
   request in the stream and before every record that ended after it.
   ``out_count`` is 32 and ``out_end`` and ``out_match`` are zero. The counters
   include every beat before the request and none after it, except
   ``host_cut`` (see the resets below). Counters are 32 bits wide, wrap, and
   are cleared by the core reset alone.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
        - Counts
      * - [31:0]
        - ``passed``
        - well-formed records with at least one query matched
      * - [63:32]
        - ``failed``
        - well-formed records with no query matched
      * - [95:64]
        - ``malformed``
        - records closed as malformed, and stray events at depth 0
      * - [127:96]
        - ``dropped``
        - records that touched more than 1,024 chunks
      * - [159:128]
        - ``protocol_errors``
        - unknown opcodes, beats of kind 3, status requests beyond two outstanding
      * - [191:160]
        - ``chunks``
        - data chunks accepted
      * - [199:192]
        - ``predicates``
        - ``NUM_PREDICATES``
      * - [207:200]
        - ``revision``
        - 0 for the base revision, 1 for the final
      * - [239:208]
        - ``host_cut``
        - records whose start the fabric received and whose end a host reset
          cut off, at most one a reset
      * - [255:240]
        - zero
        -

   The final revision adds no status field. Its element counters are parse
   state, so a flush clears them with the rest.

   At most two status requests may be outstanding, that is requested and with
   their status beat not yet taken by the fabric. A further request is
   counted as a protocol error and gets no beat. A host that keeps at most two
   requests without their status beats is never refused.

Aborted record (``out_kind`` 2)
   One beat with ``out_count``, ``out_end``, ``out_match`` and ``out_data``
   zero, sent by the host end after a core reset alone when the fabric has
   received part of a record but not its end. It comes before any other beat.

Ordering where requests meet
----------------------------

Configuration and lookups
   Configuration beats travel in stream order and write each table at the
   pipeline stage that reads it, so a write and a read of the same dictionary
   entry, transition row, predicate register or control register never meet in
   one cycle. Every chunk sees exactly the writes before it. The four copies of
   a table are written together. In the final revision an element's index
   lookup reads the same entries as a key and is ordered with the writes in
   the same way, and the index mode bit of CONTROL applies from the chunk
   after its write.

Record buffer
   A chunk is written once, after the event stage has found the records in it,
   and read only after its records have their verdicts. Writes and reads share
   each macro by a fixed schedule inside the engine, and their order is not
   visible at the ports.

Status and records
   As given under Status. A flush command closes an open record as malformed,
   sends any partly filled beat, and clears all parse state, so the next chunk
   starts at depth 0 outside any string.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. The core reset then passes through one more
register in each unit, so the engine leaves it one ``core_clk`` edge after the
synchronizer. In test mode the synchronizers and these registers are bypassed.
Each reset must be held low for at least 20 ns with both clocks running. That
is 16 ``host_clk`` cycles and 21 ``core_clk`` cycles, and it covers the
synchronizers and the handshake that stops and clears both ends of the egress
FIFO. The two resets may be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Storage port
     - Host port
   * - ``core_rst_n`` alone
     - ``in_credit`` low from the first ``core_clk`` edge of the reset. Beats
       in flight are lost, configuration returns to its reset values (tables
       keep their contents) and counters clear. Eight credits follow the
       release, one a cycle. The first is driven after the sixth ``core_clk``
       rising edge after ``core_rst_n`` rises, so the storage interface
       samples it at the seventh.
     - Beats of the egress FIFO may still be sent up to the fourth
       ``host_clk`` edge after ``core_rst_n`` falls, and the rest are lost.
       The credit count is kept. If the fabric holds part of a record, one
       aborted-record beat is sent first.
   * - ``host_rst_n`` alone
     - Unchanged. The engine keeps filtering. The record whose start the
       fabric has received and whose end it has not is dropped and counted
       in ``host_cut``. Sending resumes at the first passing record of which
       the fabric has taken no beat, and every record and status beat after
       it, those in the egress FIFO included, is sent whole and in stream
       order.
     - ``out_valid`` low from the first ``host_clk`` edge of the reset. A beat
       on the port when the reset begins is not taken. The egress FIFO is
       emptied, its beats are sent again as the storage column says, and the
       credit count clears. Credits count from the first ``host_clk`` edge
       after the release.
   * - both
     - as ``core_rst_n`` alone
     - as ``host_rst_n`` alone, with no aborted-record beat

While either end of the egress FIFO is in reset, its write side reads full and
its read side reads empty, and neither end clears its pointer before the other
end has stopped. The host never sees the tail of a record without its start.
