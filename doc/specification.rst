Felgueiras-JPF specification
============================

Felgueiras-JPF (top module ``jpf``) is one of the sixteen path-filter engines
of the document-database offload chip. It takes a JSON byte stream from the
storage interface in 32-byte chunks, finds each record, runs eight path
automata and ``NUM_PREDICATES`` value predicates over it, and forwards the
records that match to the host fabric with an 8-bit match vector. It is built
flat in ASAP7 as one level, in two revisions from one floorplan: ``base``, and
``final``, which adds array-index steps. The ports, beat formats and reset
behaviour are in the interface document.

Records
-------

A record is one top-level JSON object or array. Records are separated by
whitespace (space, tab, carriage return and newline). Anything else at depth 0
is malformed. The engine checks only what it needs to filter: string and
escape state, bracket matching, the depth limit, the newline rule and depth 0.
It does not check the rest of the JSON grammar, and a record that breaks it in
another way is filtered by the rules below like any other.

In the newline-delimited mode (CONTROL bit 0, set by reset) every newline byte
ends the open record. Because a raw newline is illegal in a JSON string, a
record that is still open at a newline is malformed, whether the newline lies
inside a string or not, and the newline also ends any string. With the mode
off a newline is ordinary whitespace.

A malformed record is dropped and counted, and parsing recovers as follows. In
the newline-delimited mode the engine skips every byte up to the next newline
and starts again at depth 0 after it. With the mode off it starts again at
depth 0 with the byte after the one that made the record malformed. A
``flush`` command ends a stream in stream order. It closes an open record as
malformed and clears all carried parse state (depth, both stacks, string and
escape bits, the key-hash and value carries, and the skip state).

Classification
^^^^^^^^^^^^^^

Each byte is whitespace, structural (``{ } [ ] : ,``), a quote, a backslash or
other. A quote is escaped when an odd run of backslashes comes right before
it, counting across chunk boundaries. The in-string bit of a byte is the parity
of unescaped quotes before it since the start of the stream, the last flush or,
in newline-delimited mode, the last newline. The escape carry and the in-string
bit pass from chunk to chunk.

Events
^^^^^^

An event is a structural byte outside a string or, in newline-delimited mode,
any newline byte. The gap of an event is the bytes between the previous event
and this one. Its span runs from its first non-whitespace byte to its last. A
span that begins with a quote loses that quote, and then loses a final quote
too if one remains. A gap whose span is empty is empty. Gaps may cross chunk
boundaries without limit.

Record framing
^^^^^^^^^^^^^^

Events are taken in stream order with a depth (0 to 32), a stack of container
types and a skip flag.

- While skipping, every event is ignored until a newline, which clears the
  flag.
- At depth 0 an opening bracket starts a record at its byte and pushes its
  type. A newline with an empty gap does nothing. Any other event, and any
  event with a non-empty gap, is a stray event and counts once as malformed.
  A stray opening bracket still starts a record.
- Inside a record an opening bracket pushes its type. At depth 32 it makes the
  record malformed instead.
- A closing bracket that matches the top type pops it. At depth 0 the record
  ends there, well formed. A closing bracket of the other type makes the
  record malformed.
- A newline inside a record makes it malformed.
- A malformed record ends at the event that made it so. The engine then skips
  (newline-delimited mode) or carries on at depth 0.

A record that touches more than 1,024 chunks cannot be held in the record
buffer. It is dropped at the end of its 1,024th chunk, when it is still open
there, and counted as dropped when it ends, whatever its ending. It is parsed
to its end as usual, so that the following records are found.

Keys
^^^^

A colon inside a record is a key event, and its gap's span is the key. The
key's bytes are hashed as they stand, with escapes not decoded. With the
configured seed ``S`` and the key bytes ``k0`` to ``k(n-1)``:

.. code-block:: text

   v(b)     = chi(rep4(b) xor S xor 0x6A09E667)
   chi(x)_j = x_j xor (not x_(j+1) and x_(j+2))        bit indices modulo 32
   mix(h)   = rotl(h, 7) xor (h and not rotl(h, 19)) xor 0x9E3779B9
   H = 0
   for i = 0 to n-1:
       if i > 0 and i mod 32 = 0: H = mix(H)
       H = H xor rotl(v(k_i), i mod 32)

``rep4(b)`` is the byte repeated four times and ``rotl`` rotates a 32-bit word
left. The fixed word 0x6A09E667 keeps the four bytes of a term apart. Without it
seed 0 would give terms of four equal bytes, every short key would hash to four
equal bytes, and the tag would only repeat the set index. For the same reason
the host avoids a seed for which ``S xor 0x6A09E667`` has two equal 16-bit
halves. The nonlinear ``chi`` step after the seed lets the host move names
between dictionary sets by changing the seed, and the mix at every 32 bytes
stops equal 32-byte blocks of a long key from cancelling. A byte's
contribution depends on its offset in the key, not on its lane, so in hardware
each lane's term is rotated by its lane, the lanes are combined by a prefix
XOR, and the result is rotated back by the key's start lane. A key that spans
chunks carries its partial hash and its start lane (37 bits).

Dictionaries
^^^^^^^^^^^^

Bits [7:0] of the hash index the dictionary and bits [31:8] are the tag. Each
entry has two ways of a valid bit, a 24-bit tag and a 6-bit class. The key's
class is that of the first valid way whose tag matches, or 0 when none does,
so class 0 means that the name is not configured. The host picks a seed under
which no set holds more than two of its names. There are four copies, one for
each event slot.

Path automata
^^^^^^^^^^^^^

There are eight automata of eight states each, one for each query. Their
states form a 24-bit vector, automaton ``q`` in bits ``3q+2`` to ``3q``. The
engine keeps the vector of the innermost open container (``top``), the vector
that the next value in it will have (``next``), and the vectors of the outer
containers on a stack of 32 levels. Events act on them in order:

- An opening bracket at depth 0 sets ``top`` to all zeros.
- Any other opening bracket pushes ``top`` and sets ``top`` to ``next``.
- A key event sets each automaton's ``next`` to its entry in the transition
  row of the key's class, selected by its state in ``top``.
- A matched closing bracket pops ``top``.
- After every event, if the innermost open container is an array, ``next`` is
  set to ``top``, so an array element has the state of its array.

An automaton accepts a record when the state that it is in for the record
(all zeros) or any state that a key event gives it in that record is in its
accept set. A record's own state is checked against the ACCEPT in force at its
opening bracket, and a key's state against the one in force at its key event.
In the base revision arrays are transparent: ``$.v`` and the elements of an
array at ``$.v`` have the same state.

Values and predicates
^^^^^^^^^^^^^^^^^^^^^

A value is the non-empty span of the gap before a comma or a closing bracket
inside a record. Its state vector is ``next`` as it stands before that event,
which is the state after its key, or the state of its array. Containers are
not values. The engine keeps the first 12 bytes of a value and its length, and
marks a value longer than 12 bytes as overflowed.

Each predicate names an automaton ``a``, a state ``s``, an operator, a
constant of 0 to 12 bytes and a mask of the queries that it gates. It holds
for a record when some value of the record with state ``s`` in automaton
``a`` satisfies the operator. Values and constants are ordered by length
first and then byte by byte as unsigned numbers, which orders non-negative
integers without sign or leading zeros numerically and strings of equal
length as ``memcmp`` does.

.. list-table::
   :header-rows: 1

   * - Code
     - Operator
     - Holds for a value that is not overflowed when
   * - 0
     - EQ
     - it equals the constant
   * - 1
     - NE
     - it differs from the constant (an overflowed value too)
   * - 2
     - LT
     - it is below the constant
   * - 3
     - GE
     - it is not below the constant
   * - 4
     - GT
     - it is above the constant
   * - 5
     - LE
     - it is not above the constant
   * - 6
     - PRESENT
     - always (an overflowed value too)
   * - 7
     - none
     - never

An overflowed value satisfies only NE and PRESENT. Query ``q`` matches a
well-formed record when automaton ``q`` accepted it and every predicate whose
mask has bit ``q`` set held for it. The match vector has bit ``q`` set for each
query that matched, and the record passes when the vector is not zero.
Malformed and dropped records never pass.

Special cases
^^^^^^^^^^^^^

The rules above settle the following cases, which the reference model
follows.

- An empty string ``""`` has an empty span, so it is neither a value nor a
  key with bytes. A key event with an empty gap hashes to 0.
- A record start sets ``next`` to zero along with ``top``.
- A stray event counts once and starts no skip. A newline that makes a record
  malformed starts no skip either, since the newline itself ends the line.
- A skip that is running when newline-delimited mode is switched off lasts
  until a flush, or until the first newline after the mode is switched on
  again.
- A flush discards stray bytes that have no event after them without
  counting them.
- A key inside an array is checked against the accept set with the state it
  gives, before the array rule sets ``next`` back.
- Each value is compared with the predicate registers in force when the value
  ends, and the query masks are those in force when its record ends.
- Constant bytes past the constant's length are not compared. A constant
  length of 13 to 15 places the constant above every value that is not
  overflowed.
- The transition row's holding register is zero after reset.
- A record that is still open at the end of its 1,024th chunk is dropped,
  even when a flush closes it right after.
- With newline-delimited mode off, the closing brackets that remain after a
  malformed record each count as a stray event. A record 33 levels deep thus
  adds 34: one for the record and one for each of its 33 closing brackets.

Record buffer and output
^^^^^^^^^^^^^^^^^^^^^^^^

Every data chunk is written to the 32 KB record buffer, 1,024 chunks, and held
until the records that touch it have their verdicts and the passing ones have
been sent. The passing records are then packed densely into host beats, with
up to 16 record ends in a beat. When the buffer has no room, input credits are
withheld. A record can always complete once earlier records have been sent,
because a record that would touch more than 1,024 chunks is dropped first.

Rate and latency
----------------

The engine accepts one chunk per ``core_clk`` cycle (34 GB/s) as long as no
chunk holds more than four events and, over every stretch of 2,048 chunks, at
most three quarters of the bytes belong to passing records, with the host
returning a credit every ``host_clk`` cycle. A chunk with ``n`` events, ``n``
above four, takes ``ceil(n/4)`` cycles in the event stage and holds up the
chunks behind it.

The latency of a verdict counts ``core_clk`` cycles from the edge at which the
port register captures a record's last chunk to the edge at which the verdict
is registered, with no backpressure. It is at most 16 cycles when the last
chunk holds at most four events. A chunk with ``n`` events above four stalls
in the event stage for ``ceil(n/4)`` cycles, which is backpressure from the
engine itself, so the requirement is read as applying after that stall and the
bound for such a last chunk is ``12 + ceil(n/4)``.

Units and pipeline
------------------

The engine is one ``core_clk`` domain up to the write side of the egress FIFO.
The front end turns each storage beat into groups of at most four events and
leaves one registered group a cycle. From the group register on, the lookups,
the automata and the predicates form a pipeline of fixed length that never
stalls and gives up to two verdicts a cycle in record order. Beside it, the
record buffer holds every chunk until the records in it have their verdicts,
and the packer reads the passing records and fills host beats.

The edges below count from the edge at which the port register captures a
beat (edge 0), for a chunk of at most four events with no backpressure. Each
edge is the one at which the stage's result is registered.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Module
     - Work
   * - port
     - 0
     - ``jpf_ingress``
     - port registers capture the beat, credit return
   * - C1
     - 1
     - ``jpf_classify``
     - beat from the port register, or from the head of the ingress FIFO of
       eight entries when it holds beats, with its backslash, quote and
       newline lanes
   * - C2
     - 2
     - ``jpf_classify``
     - escape carry and in-string bit, string mask over the 32 lanes
   * - class
     - 3
     - ``jpf_events``
     - byte classes of the chunk
   * - C3
     - 4
     - ``jpf_events``
     - events outside strings, their ranks, gap spans
   * - E1
     - 5 and 6
     - ``jpf_events``, ``jpf_keyhash``
     - 32-to-4 compaction, then event kinds and empty spans, key-hash gap sums
   * - E2
     - 7
     - ``jpf_events``, ``jpf_keyhash``, ``jpf_values``
     - container stack, depth, record framing and the drop rule, key hashes,
       value capture, group register
   * - D
     - 8
     - ``jpf_dict``, ``jpf_predicates``
     - dictionary read at hash bits [7:0], one copy per event slot; the
       predicates compare each value with their constants in three parts
   * - T
     - 9
     - ``jpf_trans``, ``jpf_automata``, ``jpf_predicates``
     - tag compare and class, transition row read, one copy per slot; stack
       level selects decoded; compare parts combined under each operator
   * - A1
     - 10
     - ``jpf_automata``
     - rows registered, the group's steps worked out on the top of the state
       and stack, and consecutive rows composed where needed
   * - A2
     - 11
     - ``jpf_automata``
     - up to four automaton steps and the state stack, as one row lookup per
       automaton
   * - P1
     - 12
     - ``jpf_predicates``
     - compare results meet their slot's state
   * - P2
     - 13
     - ``jpf_predicates``, ``jpf_status``
     - per-record results, verdicts and match vectors, status counts

The back end works beside the pipeline. ``jpf_recbuf`` takes the groups and
the verdicts, ``jpf_pack`` reads passing records and fills beats,
``jpf_egress_fifo`` crosses to ``host_clk``, and ``jpf_egress`` drives the
``out_`` port and counts host credits. ``jpf_config`` turns configuration
groups into writes at the stage that reads each table.

Latency
^^^^^^^

The front end registers the group of a chunk of at most four events at edge
7, and the stages after it register the verdict six edges later, at edge 13.
The latency script (``scripts/check_latency.sh``) measures this in simulation
of the RTL. The requirement is 16, and we keep the other three cycles for
fixes that timing closure asks for, such as a register on a long wire to the
south row of macros, around the keep-out or to the record buffer. A fix that
spends one of them changes this table and is checked by the latency script.

Event stage stall
^^^^^^^^^^^^^^^^^

A chunk with ``n`` events stays in E1 for ``ceil(n/4)`` cycles (one cycle when
it has none) and leaves one group in each of them. The stages from I to C3
hold meanwhile, and the beats that arrive on credits already given wait in the
ingress FIFO. A credit is returned only when a beat leaves the FIFO, so the
storage interface slows down by itself. A chunk of 32 events therefore costs
seven cycles of input and delays the verdicts of the chunks behind it by as
much, which is where the bound ``12 + ceil(n/4)`` of Rate and latency comes
from.

No backpressure after the group
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Nothing after the group register can stall. Configuration and command beats
travel as groups of their own in stream order, so a table write reaches its
stage between the chunks before it and the chunks after it. The record buffer
takes every group and verdict in the cycle that it arrives, so all flow control
acts on the input credits. The ingress returns a credit only while the record
buffer has room for every chunk that may still arrive: the credits
outstanding, the entries of the ingress FIFO and the chunks between the FIFO
and the group register. The count is exact, with the cycles by which the
buffer's free count lags counted in, because any fixed margin would withhold
the last credits of a record that needs the whole buffer and stop the input
for good.

Record buffer schedule
^^^^^^^^^^^^^^^^^^^^^^

The record buffer is eight 256x128 macros side by side. A chunk takes two
macros, so a row of 1,024 bits holds four chunks, and chunk ``i`` lies in row
``i div 4``, column ``i mod 4``. Columns 0 and 1 form pair A and columns 2 and
3 pair B. Every macro makes one access a cycle.

A chunk is captured once, when the last group of the chunk leaves E2, into
the write stage of its two macros, registers that stand beside them. It is
written from there in the next cycle, so writes come at most one a cycle and
in column order, and the path into each macro starts at flops next to it. The
packer reads both chunks of one pair of one row in a cycle, and never the same
pair in two cycles running. A staged write to the pair that is being read
waits one more cycle in its stage. In the next cycle the reader is on the
other pair or idle, so the write goes in then. The next chunk of the same
column arrives four chunks later, so one stage per column is enough. The
packer counts a chunk as written only once it is in the macro. At most the two
newest chunks are staged, and those are the two that it still treats as
unwritten, so a read never uses a row whose write is still waiting. Assertions
in the record buffer check each of these steps. A reader that follows a record
in order alternates the pairs by itself, so it takes two chunks a cycle while
the writes go on at one.

Record descriptors
^^^^^^^^^^^^^^^^^^

Every record that ends in the stream gets a descriptor in ``jpf_recbuf``: the
byte addresses of its first and last bytes and, once its verdict arrives, its
match vector. The descriptors wait in a queue of 256 entries, in stream order.
The two at the head are read into registers a cycle ahead, once both have
their verdicts, so ``jpf_pack`` can take two a cycle. The packer drops failing
records as it fetches them and keeps up to four passing ones in a window,
with each record's length, its bytes in the first chunk pair and its last
chunk worked out at fetch. It fetches as many as the window has room for
before the cycle's records leave it, up to two, so a window of three takes
one. A rule of room for two alone lets a packer that ends two records every
cycle settle into four records in three cycles, with the window falling from
three to one and refilling. A chunk is freed once the fabric has taken a
byte of every passing record that touches it, or the record has been dropped,
so that a host reset can send those records again.

After a host reset the packer resumes at the first passing record of which
the fabric has taken no byte. The egress FIFO's read end keeps the pointer of
the beats that the fabric has taken, one ``host_clk`` cycle behind the read
pointer and held from the first edge of a host reset, and it crosses to the
write end like the read pointer. Each FIFO entry carries how many records
start in it and whether it is a status beat, so the write end can count the
records and status beats that the fabric has taken. ``jpf_recbuf`` keeps the
queue position, count and oldest chunk of the resume point, and at the FIFO's
clear it moves the queue's head back there. Records that the fabric already
has a byte of come back marked as failing, so the packer skips them. A status
beat leaves its snapshot register only when the fabric takes it, and one
status beat at a time is in flight. While records wait to be taken, their
chunks stay held, so the packer sends its partly filled beat from an empty
window when fewer than 32 chunks are free or ``descriptors_low`` is set.
Without that, a partly filled beat could wait for a record that cannot arrive.

The resume point lies at or before the first passing record of which the
fabric has taken no byte. It moves up through three candidates, which
``jpf_recbuf`` takes from the queue head at least 12 entries apart. The
oldest candidate becomes the resume point once the fabric has taken a byte of
every passing record before it. Neither happens while records are skipped
or a status beat is on its way, so that a rewind never passes the status
beat. The resume point thus trails the fabric by one round trip through the
packer, the egress FIFO and the host, plus up to the spacing, and the entries
and chunks from there on stay in use. A status beat can wait through any
number of chunks, so the oldest chunk that the resume point or a candidate
keeps can fall far behind the buffer's oldest chunk still needed. Once that
lies two or more blocks of 128 chunks beyond it, the kept chunk is marked as
passed and counts as the buffer's oldest. Unmarked, a chunk number more than
2,048 behind the newest would read as a later one and free the chunks of a
held record. After a rewind the head reads again the entries up to where it
stood, whose chunk numbers can lie further behind. Until it has passed them,
the oldest chunk holds and no candidate is taken, and a second rewind among
them keeps the first end.

The queue must never overflow, although a chunk can end up to 16 records and
the host may withhold its credits for as long as it likes. A group holds at
most two record ends, because a record opens only at depth 0, where nothing
can end, so ends and starts alternate over the four slots. A flush group ends
one record. Entries count as in use from the resume point. When more than
244 entries are in use, ``jpf_recbuf`` registers
``descriptors_low``, and ``jpf_events`` registers it once more and then stops
E1 from leaving groups, exactly as in the event stage stall. Counted from the
edge at which the flag is registered, at most six groups still reach the
queue: those in E1, E2 and the group register, the one that the flag's
occupancy count left out, and the ones taken while the flag rises and is
registered again. Six groups of two ends fill the last 12 entries, so 244 is
the threshold, and an assertion checks that the queue never holds more than
256. A change to how the hold is registered changes this count.

Two chunk reads a cycle
^^^^^^^^^^^^^^^^^^^^^^^

The host takes 32 bytes per ``host_clk`` cycle, which is 32 x 0.8 / 1.06 =
24.15 bytes per ``core_clk`` cycle. While a long passing record is sent at that
rate, the input goes on at a chunk a cycle, and the packer falls behind. It
must then read faster than the input arrives to catch up.

Take a 100-chunk matching record followed by 100 chunks that each hold one
16-byte matching record and 16 bytes of whitespace, repeated. Of 6,400 bytes a
round 4,800 pass, which is three quarters, so the full input rate must hold.
The long record leaves in 3,200 / 24.15 = 132.5 cycles while its 100 chunks
arrive in 100. Each later chunk gives 16 bytes, less than the host can take,
so the packer is limited by its reads. At one read a cycle it only keeps pace
with the input, and the backlog never drains. A round then takes 132.5 + 100 =
232.5 cycles for 200 chunks, and the input falls to about 860 chunks per 1,000
cycles. At two reads a cycle the half-filled chunks are limited by the host
instead, at 1,600 / 24.15 = 66.3 cycles, and a round takes 198.8 cycles, within
its 200. ``jpf_pack`` handles two record ends a cycle on average for the same
reason, since two chunks read in one cycle can end two records. The bench's
rate run plays 10 rounds of this case and then measures 10 more, and reads
1,000 chunks per 1,000 cycles. The backlog stops growing within the first few
rounds, so the first 10 are enough to show a limit.

Sixteen record ends a beat
^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat closes up to 16 records, which is all that 32 bytes can hold, because a
record has at least two bytes. Any lower limit lets the count of record ends,
rather than the bytes, limit the output after a backlog, because records then
leave the buffer faster than they arrived.

Take a 212-chunk matching record followed by 100 chunks that each hold one
matching ``{"a":1}``, repeated. A round passes 6,784 + 700 = 7,484 of 9,984
bytes (75%) and arrives in 312 x 0.943 = 294.2 ns, which is 235 ``host_clk``
cycles. The long record fills 212 beats by itself, and only the last of them
holds a record end. At three ends a beat its end and the 100 short ones need
at least 34 beats, so a round needs at least 211 + 34 = 245 beats in 235 host
cycles, and the backlog grows every round. With 16 ends a beat only the bytes
count, 7,484 / 32 = 234 beats, which fits. The bytes themselves leave little
margin (25.6 GB/s against 0.75 x 33.9 = 25.4 GB/s), so ``jpf_pack`` sends a
short beat while a later record byte can follow it only when the record buffer
is nearly full (Record descriptors).

The bytes are not the only limit in this case, and the packer falls short of
the other one. A round has 235.4 host cycles for its 233.9 beats, so the host
may wait for at most 1.5 host cycles (2.0 core cycles) a round. While the
packer sends the short records it reads one pair of chunks a cycle, so it ends
at most two of them a cycle and takes 14 bytes a cycle, against the 24.15 that
the host could take. The 100 short records take 50 cycles to pack and 700 /
24.15 = 29.0 cycles to send. A full egress FIFO of eight beats covers 256 /
24.15 = 10.6 cycles of them, so the host waits at least 50 - 29.0 - 10.6 = 10.4
cycles a round. Every round therefore leaves a backlog, the descriptor queue
fills (each short record takes an entry, so it fills before the buffer does),
the event stage holds, and the input settles at the packer's pace, which is at
most 312 / (312 + 10.4 - 2.0) = 974 chunks per 1,000 cycles. The bench's backlog
run measures 945 at commits ``ce3b7a9`` and ``a7dfe7f``, 330 cycles a round,
because the FIFO is not full when the short records begin: the packer reserves
room for each beat that it starts, sees the host's reads only through the read
pointer's synchronizer, and a beat reaches the FIFO five cycles after the
scheduler starts it.

The backlog run plays 24 rounds of this case, in which the queue fills, and then
measures 8 rounds. A run of 12 rounds ends before the queue fills and reads
1,000 chunks per 1,000 cycles, which hid the limit. The round's passing share
is 75.0%, but its worst stretch of 2,048 chunks holds 77.4% passing bytes, a
little over the rate condition. We keep the case as it is, because a stream
that repeats the round without end holds the output to the round's share.

Keeping the full rate here needs at least 100 / (29.0 + 10.6) = 2.5 short
records a cycle even with a full FIFO, and the FIFO is far from full. A probe
that we bound into the bench's rate run at commit ``a7dfe7f``, outside the
repository, found two or three beats in the FIFO when the packer began the
short records, and the host waiting 15 or 16 host cycles a round once the
queue had filled. With 2.5 beats ready, which is 3.3 cycles of host data, the
packer must end 100 / (29.0 + 3.3 + 2.0) = 2.9 of these records a cycle. Each
of them has its own descriptor and lies in its own chunk, so the packer must
take three descriptors, read three chunks and place three pieces in nearly
every cycle of the short records. The eight macros make eight accesses a
cycle, of which a chunk write takes two, so three reads fit only if reads are
scheduled by column rather than by aligned pair.

The other way is to buffer the beats of the long record further ahead of the
host, about 50 - 29.0 = 21 cycles of host data, 16 beats, twice the egress
FIFO. That bound is low, because the packer sees the FIFO's room late. At 945
chunks per 1,000 cycles the host waits about 15.1 host cycles a round against
the 1.5 allowed, and in trials outside the repository each added entry saved
about one of them: 16 entries read 975 over 64 rounds of the case, and 32
entries (the next power of two above the 22 needed, for the Gray pointers)
read 1,000. Those 24 more entries of 424 bits are about 10,200 flops, which a
quick synthesis put at 17% more cells (216,109 against 184,274) and which
would lift utilization from 50% to about 58% in the fixed outline, with the
final revision near 62% against its 54%. We do not build it.

A third record a cycle
^^^^^^^^^^^^^^^^^^^^^^

We weighed three changes that are smaller than three full chunk reads, and
none of them reaches 1,000 on this case.

.. list-table::
   :header-rows: 1

   * - Change
     - Why it falls short here
   * - A third record end when the record is short and lies in the pair
       already read
     - Every pair of this case holds two records, one in each chunk, so the
       condition never arises.
   * - Earlier sight of the egress FIFO's room
     - At best it fills the FIFO, and with a full FIFO two records a cycle
       still give at most 974 chunks per 1,000 cycles.
   * - Short records merged into fewer pieces
     - A packer that reads two chunks a cycle sees two of these records a
       cycle, however it merges them.

The three-read packer of branch ``packer3`` (commits ``39eaec7`` and
``680c32a``) reads three chunks and ends three records a cycle. Its bench read
1,000 on this case, and about 993 in a trial outside the repository that
repeated the round 448 times. Its scan netlist came to 25,167 um2, 53.7% of
the outline (sixth pass record). The floorplan check on the floorplan database
of ``a7dfe7f`` (``make floorplan check-floorplan``) puts the base at 23,755 um2
of scan netlist cells, 50.7% of the 46,862 um2 of free core. So that packer
adds 1,412 um2, and the base has about 145 um2 left below the check's limit of
51.0%.

We also measured how small a three-read packer could get, with a synthesis of
``jpf_pack`` and ``jpf_recbuf`` on their own into ASAP7 cells outside the
repository (ABC's speed script at 943 ps, with the cells that the flow bars,
before the scan swap). This method puts the three-read packer at 1,243 um2,
88% of the 1,412 um2 that the flow and the scan swap give it.

.. list-table::
   :header-rows: 1

   * - Part
     - Added cell area (um2)
   * - The three-read packer, both modules
     - 1,243
   * - Its record buffer alone, with three descriptor reads a cycle and reads
       by column
     - 78
   * - The smallest third piece that we found, over the present two: a
       register for half of one chunk, loaded from any of the eight macros, a
       16-byte rotation and a third byte select
     - 400

The smallest third piece by itself needs more than the room left, before the
third descriptor read, the window of six records and the column schedule that
come with it. We therefore keep the packer that ends two records a cycle, and
the case stays a known miss.

Two short records in every chunk after a long record show the same limit
within the rate condition. A 100-chunk passing record followed by 200 chunks
that each hold ``{}`` and ``[]`` reads 902 chunks per 1,000 cycles, because the
400 short records take 200 packer cycles, exactly their arrival time, and
about 278 of their descriptors pile up behind the long record against the
queue's 256. A packer that ends four records a cycle reaches 1,000 only with
at least 312 queue entries, about 2,500 um2 more than the outline has room for
(record pairs record). This case is a known miss too. Since the host-reset
resend holds queue entries until the fabric has taken a byte of each record,
it reads 852. The records on their way to the fabric hold about 30 entries
while the packer sends the short records.

The drop rule
^^^^^^^^^^^^^

The drop rule of Record framing counts the chunks that a record touches,
rather than its bytes, because the buffer holds whole chunks. Consider an empty
buffer, a newline in byte 0 and a record of exactly 32,768 bytes from byte 1.
The record covers bytes 1 to 32,768 and so touches chunks 0 to 1,024, which is
1,025 chunks. Kept because its length fits, it would fill the buffer with
chunk 1,023 while it is still open, the credits would stop, and the closing
bracket in chunk 1,024 could never arrive. Only a reset would end the wait.
Under the chunk rule the record is dropped at the end of chunk 1,023, its
chunks are freed as they are written, and the input goes on. A record that
touches at most 1,024 chunks can always complete, because once the records
before it have been sent or freed the whole buffer is its own.

Clocks, resets and modes
------------------------

``core_clk`` clocks everything up to the write side of the egress FIFO.
``host_clk`` is asynchronous to it and clocks the read side of that FIFO,
``jpf_egress`` and the ``out_`` port. The requirements give the uncertainty for
``core_clk``, and we apply the same figures to ``host_clk`` and to both clocks
in shift mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``host_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 28 ps, 8 ps

In ``func`` both clocks run at speed with ``scan_en`` and ``test_mode`` low.
In ``shift`` both run at 100 MHz with ``scan_en`` and ``test_mode`` high and
the twelve scan chains shift. Setup and hold are closed in both modes at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF. ``jpf`` is built and timed as
one flat level, so sign-off's timing covers every path and we keep no
flat-timing script of our own.

Clock trees
^^^^^^^^^^^

``core_clk`` enters at the west edge and ``host_clk`` at the east edge. Both
trees are built with BUFx12f buffers in LVT on M5 wire estimates. The
builder makes two trees under the ``core_clk`` root, one for the 9,155
ungated registers and one for the 583 clock gates and the 16 SRAMs, and a
small tree under each gate. A gate's own tree adds 70 to 185 ps, so the gated
registers come out spread over more than 120 ps. After the build the flow
puts delay buffers in front of each gate and in front of the register tree
until every register lands in one window below the latest.

Before that balancing, two changes are made to the built tree. First, each
row of the descriptor queue's arrays (see Descriptor queue arrays) gets one
BUFx12f under its clock gate in place of the builder's subtree of four leaves,
so that one clock wire rather than five runs along the row. Second, leaves
whose sinks lie far apart are split. The predicates' constant registers and
the SRAM clocks have leaf nets 50 to 120 um across, and their far pins read
over 60 ps of slew at SS, which is sign-off's bar at TT. Each such leaf is
divided at the median of its sinks along its longer side. Its buffer moves to
the centre of one half, and a copy of the buffer on the same input drives the
other half from its centre, so that no level is added and the split leaves
stay level with the rest of the register tree. This runs for up to three
rounds. A leaf driven by a clock gate or a fixed cell gets a new buffer in
front of each half instead, since a copied gate would add a latch.

The window follows from hold. Scan chains join neighbouring flops through
their scan inputs with no logic between, so at FF every picosecond by which
a capturing flop is clocked after its launching neighbour has to be paid in
hold buffers. We take 60 ps as the target for ``core_clk``, which is 6% of
the period, and 40 ps for ``host_clk``, whose 462 registers sit in one area
in the east. The SRAMs are left on the gates' tree ahead of the registers,
because each SRAM input needs 50 ps of hold in its Liberty view. Their read
paths gain that time, and the paths into them, which start at a register and
end at the macro's edge, lose it.

The chains are reordered after the trees, because a scan link between two
flops whose clocks part near the root carries the OCV of nearly the whole
insertion delay, about 60 ps at SS. Within stretches of 64 flops of the
placement order, the flops are grouped by leaf, and the leaves follow in the
order of their clock paths from the root. A link that has to cross leaves then
joins two leaves of one gate or one branch where the stretch allows it.

The non-default rule (double spacing) stays on the trunks of the three main
trees only. The gates' small trees and the leaves are routed without it,
since the rule on every tree's root made global routing overflow beside the
record buffer in an earlier pass. The port budgets follow the built trees
(see the constraints), so the insertion delay itself is not a budget. The
figures of each pass are in its run record.

The router keeps the nets between tree buffers on M4 to M7, as the platform
sets them, and routes the nets that reach a register, gate or SRAM clock pin
on every signal layer. Where it can take short paths, the clock wires come
within 1 ps a net of the M5 estimate on average. The passes that remove the
last overflow, however, take some clock nets round the congested band west
of and below bank 0, and on the seventh pass's global route the registers
spread over 126 ps instead of 54 ps. Hold is repaired again after global
routing for that reason. Routing every clock net on every layer made the
spread wider still, so the platform's range stays.

Crossing
^^^^^^^^

The egress FIFO is the only data crossing. It has eight entries of one full
beat each (kind, data, count, end mask and match vectors), and its Gray-coded
pointers cross through ``jpf_sync``. Eight entries cover the pointers' round
trip of about three cycles each way at one beat a host cycle.

The table lists every signal that crosses between the clocks or comes from an
asynchronous reset input, with the scheme under which sign-off's crossing
check takes it. The registers are named as in the netlist.

.. list-table::
   :header-rows: 1

   * - Signal
     - Launched by
     - Captured by
     - Scheme
   * - ``core_rst_n``, ``host_rst_n``
     - the reset ports
     - both flops of their ``jpf_reset_sync`` (``u_core_reset.stages``,
       ``u_host_reset.stages``) and, for ``core_rst_n``, the twelve unit
       copies (``u_*_reset.released``) at the asynchronous clear
     - reset synchronizer, in ``func``
   * - core reset, carried
     - ``u_egress_fifo_reset.released`` (``core_clk``)
     - ``u_egress_fifo.u_to_host`` (``host_clk``)
     - two-flop synchronizer
   * - host reset, carried
     - ``u_host_reset.stages[1]`` (``host_clk``)
     - ``u_egress_fifo.u_to_core`` (``core_clk``)
     - two-flop synchronizer
   * - write pointer, Gray code
     - ``write_gray[2:0]`` and ``write_pointer[3]``
     - ``u_to_host``
     - two-flop synchronizer
   * - read pointer, Gray code
     - ``read_gray``
     - ``u_to_core``
     - two-flop synchronizer
   * - stop and cleared flags
     - ``write_stopped``, and ``read_stopped`` and ``read_cleared_flag``
     - ``u_to_host``, ``u_to_core``
     - two-flop synchronizer
   * - cut flag
     - ``read_cut`` (``host_clk``)
     - ``u_to_core``
     - two-flop synchronizer
   * - taken pointer, Gray code
     - ``taken_gray`` (``host_clk``)
     - ``u_to_core``
     - two-flop synchronizer
   * - FIFO entries
     - ``u_egress_fifo.entry[0..7].beat`` (``core_clk``, gated)
     - the output registers of ``jpf_egress`` and its ``inside_record``
       (``host_clk``)
     - qualified by the synchronized write pointer

The top bit of a Gray pointer equals that of the binary pointer, so synthesis
keeps one register for both and the write pointer's top bit crosses from
``write_pointer[3]``. Each flag is a level that holds until the other end has
answered it, and a carried reset lasts at least the minimum reset length, so a
two-flop synchronizer sees every change. An entry is written at the same
``core_clk`` edge that advances the write pointer. The pointer needs two
``host_clk`` edges to cross, and ``jpf_egress`` captures the entry that the read
pointer selects only in a cycle in which it sends, which it does only while the
synchronized write pointer differs from the read pointer. An entry is
therefore captured at least two ``host_clk`` periods after it was written,
while its path is bounded by one ``core_clk`` period.

Every path from ``core_clk`` to ``host_clk`` (write pointer, flags, entries and
the carried core reset) is bounded by a maximum delay of one ``core_clk`` period
without clock latency, and every path back by one ``host_clk`` period. Neither
direction has a hold check. The bound keeps the bits of a Gray pointer within
one code of each other when they reach the first stages.

In ``shift`` every flop takes its scan input and ``test_mode`` bypasses the
reset synchronizers, so no functional data crosses. The scan chains stay
inside one clock: chains 0 to 10 hold the ``core_clk`` flops and chain 11 the
``host_clk`` flops. A synchronizer's first stage is followed by its second
stage in its chain, and no chain ends on a first stage.

Resets
^^^^^^

``core_rst_n`` and ``host_rst_n`` each pass through a ``jpf_reset_sync`` in
their own clock, which asserts its output asynchronously and releases it after
two edges. Its outputs are the active-high synchronous resets ``core_reset`` and
``host_reset``. Only the synchronizer flops and the units' reset copies below
have an asynchronous reset, because the ASAP7 scan flops have no asynchronous
reset pin. Every control register
(valid bits, pointers, counters, state and credit counts) is reset
synchronously, and pure data registers are not reset. In ``test_mode`` the
synchronizers are bypassed so that scan controls both resets. The minimum
length of each reset and what the ports do around it are given in the interface
document, Resets.

``core_reset`` would reach about 20,000 flops across the whole core from one
flop, which leaves too little of the cycle for its buffer tree. Each of the
twelve units that have a reset therefore takes it from a copy of its own
(``jpf_reset_copy``), one register that the placer puts among the unit's flops,
so that the unit's tree has a whole cycle. Every copy takes ``core_reset``, so
all units leave reset at the same edge, one edge after the synchronizer. The
copies are cleared asynchronously by ``core_rst_n`` like the synchronizer's own
flops, so the reset still takes hold at once, and no unit runs a cycle on the
random state of power-up. They are kept through synthesis, which would
otherwise merge them into one register. In ``test_mode`` each copy is bypassed
like the synchronizer, so ``core_rst_n`` sets every unit's reset directly in
both the shift and the capture cycles, and the copies, which have no scan
twin, stay out of the chains.

Each reset is also carried into the other domain, so that a reset of either
side clears both ends of the egress FIFO. Carrying it naively fails in two
ways. If the carried reset is asserted asynchronously, the FIFO's empty flag
can change close to a ``host_clk`` edge, so that ``out_valid`` sends a beat
while the credit counter misses its decrement. If it passes through two flops
but each end clears its pointer on its own, the cleared write pointer can
reach the host side a cycle before the reset does, and old beats are sent
again.

We therefore synchronize both edges of each carried reset with ``jpf_sync`` and
order the clearing. An end that is in its own reset or sees the other's stops
at once (the write side reads full and the read side reads empty) and tells
the other end. A pointer is cleared only when both ends have stopped, and an
end resumes only after the other has resumed. The sequence takes a few
crossings of up to three cycles of the receiving clock each, which we budget
at 12 ns, inside the minimum reset length of 20 ns.

At the first ``host_clk`` edge of a host reset the read end records in
``read_cut`` whether the fabric holds part of a record, that is, whether it
has taken a beat of a record whose end it has not taken. A beat still in the
output register does not count as taken. The flag crosses with the other
flags, and the write end adds one to ``host_cut`` when it clears, once a
reset. A record that a core reset has already closed with an aborted beat is
not counted.

Clock gates
^^^^^^^^^^^

Clock gates are ``jpf_clock_gate`` instances of the kit's ICG cell. They serve
the predicate constants, the configuration registers, the levels of both
stacks and the entries of both FIFOs. Their test enable is ``scan_en``, so every
gated flop shifts in ``shift`` mode.

Floorplan
---------

The floorplan is a first estimate. The first synthesis corrects it, and RTL
freeze fixes the outline, which the final revision keeps.

.. list-table::
   :header-rows: 1

   * - Instances
     - Kit macro
     - Size (um)
     - Area (um2)
     - Power for IR
   * - ``u_recbuf.bank[0..7]``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8 x 1,404.5 = 11,235.8
     - 6 mW
   * - ``u_trans.copy[0..3]``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4 x 1,556.1 = 6,224.4
     - 4 mW
   * - ``u_dict.copy[0..3]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 x 702.2 = 2,809.0
     - 3 mW

The macros take 20,270 um2. Every signal pin of a macro, clock included, is on
M4 at its west edge in the kit's orientation, and its obstructions cover M1 to
M4, so M5 to M7 can route over it.

Utilization
^^^^^^^^^^^

The outline is a rectangle of about 3:2, fixed at RTL freeze so that the base
lands at 50% utilization. Utilization here is the standard-cell area of the
base netlist after scan insertion and before placement repair, over the core
area less the area covered by the macros with their 2 um halos and by the
keep-out with its halo (each point counted once). Only a figure without the
macros turns 8% more logic into 50% and 54%. No tool reports this figure, so
the project's floorplan check computes it, and the flow sets the core size
directly rather than through ``CORE_UTILIZATION``. Sign-off's
``utilisation_pct`` divides cells, taps and macros by the whole core, which
gives about (8,000 + 20,270) / 41,250 = 69% here. The check prints it beside
ours as a different quantity.

At 50,000 cells of about 0.16 um2 the cells take 8,000 um2, so at 50% they
need 16,000 um2 of placeable area. With 20,270 um2 of macros, about 4,000 um2
of halos and channels and 841 um2 of keep-out (29 x 29 um), the core comes to
about 41,000 um2, near 250 x 165 um. The estimate is coarse. In the
arrangement below the halos inside the core alone come to about 4,600 um2,
which puts a 3:2 core at about 250 x 167 um for the same cells. The outline is
set from the synthesized area in any case.

Outline as built
^^^^^^^^^^^^^^^^

The first synthesis came out near three times the planned size, so the
outline follows the synthesized area rather than the estimate above. The
retimed base netlist (commit ``b6d8fe8``) has 23,421 um2 of standard cells
after the scan swap. At 50% they need 46,842 um2 of free core, and the macros
with their halos and the keep-out with its halo cover 24,529 um2 of it, so the
core is 327.24 x 218.16 um (6,060 sites by 808 rows, 3:2) inside a 2.16 um
margin, and the die is 331.56 x 222.48 um. The floorplan script places the
macros and the keep-out from the core's size, so the description below holds
with the larger numbers.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit ``80c1d2c``, and the outline above is fixed with
it. Its base netlist has 155,339 cells after synthesis and 23,492 um2 of
standard cells after the scan swap, which is 50.1% of the 46,862 um2 of free
core by the definition above (sign-off's ``utilisation_pct`` reads 61.8%).
The die is 331.56 x 222.48 um, 73,766 um2. Setup timing still misses its
target at this freeze, so the RTL changes that follow it are expected. Each
needs a reason from a timing or sign-off report, a review finding or a
failing test, and keeps the base's outline, pins and macro positions.

The sign-off limits keep the requirements' plan of about 50,000 cells as a
ceiling of 100,000, so sign-off's size check passes at most 150,000 cells,
which it counts without buffers and ties. Both revisions are near three times
the estimate, because the size lies in the wide datapaths around the chunk
rather than in the predicates (first synthesis record), and 12 predicates are
already the fewest that the requirements accept. The README gives the
latest counts. The outline is a goal of the sign-off run, a die area of 73,765 to 73,766 um2, so that a later change to
the floorplan that moves the die's edges shows as a failed goal.

Macro placement
^^^^^^^^^^^^^^^

The macros are placed from the data flow, which runs west to east.

1. The eight record-buffer macros stand along the north edge in two groups of
   four, on either side of the keep-out's column. Each group is two mirrored
   pairs whose pin edges face a shared channel, so the channels between pairs
   need no room for pins. West of the keep-out there are 0.4 x 250 - 14.5 =
   85.5 um for 66.9 um of macros, so the west group stands against the west
   edge with pin channels of about 7 um from macro to macro. The east group
   has 135.5 um and leaves a strip along the east edge for ``jpf_pack``, the
   egress FIFO and the ``out_`` registers.
2. The dictionaries and transition tables stand along the south edge, under
   the automaton logic. Each dictionary stands beside its table with their pin
   edges facing, so the tag compare sits between the two reads that it joins.
   The row holds 199.9 um of macros in 250 um, which leaves about 8.5 um for
   each pin channel and 4 um between neighbouring pairs.
3. The pipeline runs west to east in the band between the rows, from about
   49 um (the south row's 46.8 um and its halo) to about 79 um (the north row's
   84 um and its halo, from 165 um). The keep-out spans 76 to 105 um, so the
   band passes under it and the keep-out's column holds logic above it.

The keep-out serves the chip's process monitor, which sits over this engine.
It is 25 x 25 um with a 2 um halo (29 x 29 um), centred at 40% of the core's
width and 55% of its height, which is (100, 91) um in a 250 x 165 um core.
The floorplan script finds it from the core's size. It is a hard placement
blockage and a routing blockage on M1 to M4, so the M1 and M2 rails stop at
its edge. M5 to M9 may cross it.

Descriptor queue arrays
^^^^^^^^^^^^^^^^^^^^^^^

The record buffer's descriptor queue is held in flops, two banks of 128 slots
of 40 bits (a 32-bit span and an 8-bit match), and every slot has two clock
gates of its own. The placer left alone gathers these flops by bit, so that
each slot's gated clock and read select cross its whole bank, and the fourth
pass overflowed there in global routing. The flow therefore places each bank
as an array before global placement: one slot a row, one bit a column, and a
free row under each slot row for the read AND-OR gates. A slot row holds 16
span bits, the span clock gate, the other 16 span bits, the match clock gate
and the 8 match bits, so that each gate sits with its own flops. An array is
55.9 x 69.1 um. Bank 0 stands between the two record-buffer groups and bank 1
east of the east group, in the north-east corner, both centred on the groups'
height. Bank 1 first stood under the east group, where it filled most of the
band between the macro rows, and the band's traffic overflowed in global
routing around it. The cells are fixed for global placement, which fills the
free rows to the placement density, and released after it, so that repair can
size the flops up and detailed placement legalizes them with the rest.

Pins
^^^^

The ``in_`` pins spread along the free part of the west edge and the ``out_``
pins along the east edge, on M4 and M6. A committed pin-order file places
them, and both revisions read it. The west edge is free between the two rows,
about 30 um, for 276 pins (``in_``, ``core_clk``, ``core_rst_n``,
``test_mode``, ``scan_en`` and ``scan_in``), which leaves about 1,100 tracks
of M4 and M6, four for each pin. The east edge has about 116 um above the
south row for 440 pins (``out_``, ``host_clk``, ``host_rst_n`` and
``scan_out``).

Signals are routed on M1 to M7. M8 and M9 carry power alone.

Power grid and IR
-----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Power
     - Signals
   * - M1, M2
     - rails along the rows
     - yes
   * - M3, M4
     - none (macro supply pins on M4)
     - yes
   * - M5, M6
     - straps at the kit's pitch, and a grid over each macro joined to its
       M4 supply pins
     - yes
   * - M7
     - straps
     - yes
   * - M8, M9
     - straps, the M9 straps being the block's supply pins
     - no

The static drop on each rail (``VDD`` and ``VSS``) is at most 3% of the supply,
fed over the M9 pins, with every macro taken as active at its power for IR.
The macros then draw 8 x 6 + 4 x 3 + 4 x 4 = 48 + 12 + 16 = 76 mW, and the
cells draw what the workload run gives on the final netlist. In the chip the
drop of the levels above, down to our M9 pins, adds to the drop inside the
block, so the chip's own grid must hold its drop to our pins within the rest
of the chip's budget.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Input ports
     - 380 ps outside, so every ``in_`` input is registered at the port. About
       943 - 380 - 28 - 35 (setup) = 500 ps are left for the wire to the flop.
   * - ``in_credit``
     - 380 ps outside, from a flop, with 943 - 380 - 28 = 535 ps for its clock
       to output and wire
   * - Output ports
     - 625 ps of ``host_clk`` outside, so every ``out_`` output comes straight
       from a flop, with 1,250 - 625 - 28 = 597 ps for its clock to output and
       wire. ``out_credit`` is registered at the port.
   * - Scan ports
     - 25% of the 10 ns shift period outside
   * - SRAM stages
     - 0.218 ns clock to output at the typical corner, 0.24 ns after the 10%
       derate, then at most one compare and one wire to the next SRAM or flop.
       943 - 240 - 28 - 55 (derated setup) = 620 ps are left for them. These
       figures are estimates.
   * - Logic stages
     - about 25 ASAP7 gate levels
   * - Loops
     - string state, container stack, automaton step and stack, each in one
       cycle and at most 80% of the period (754 ps) at placement
   * - Latency
     - 13 of 16 cycles
   * - Cells
     - about 50,000, set by ``NUM_PREDICATES`` at the first synthesis
   * - Threshold voltage
     - LVT for flops and the clock tree, SLVT only where repair needs it, at
       most 35% of cells
   * - IR drop
     - 3% of the supply on each rail
   * - Utilization
     - 50% for the base, about 54% for the final, in the same outline

Each predicate has four compare lanes of 12 bytes, roughly 1,300 cells, so the
16 planned predicates are about 21,000 of the 50,000 cells and
``NUM_PREDICATES`` is the main lever on size. The first synthesis sets it
between 12 and 20. The final revision adds about 8% of logic.

Final revision
--------------

The final revision adds array-index steps to path expressions. Each depth
level gets an element counter, array positions become key classes (an element
start in an array looks up the class of its index), and the automaton step
and the state stack change to use them. This adds about 8% of logic, which
lands near 54% in the base outline.

The base keeps room for it. The event slots already mark element starts,
index classes are looked up in the same dictionaries and tables as key
classes, four points of utilization are left free, and no port is added,
because configuration is in-band. The status beat's ``revision`` field tells
the host which revision it has. Outline, pins, pin order, keep-out and macro
placement stay as in the base, so that pin and macro positions compare equal
between the revisions.

The final RTL is a patch in ``eco/`` that make applies to a copy of the base
RTL, so the base builds unchanged. The final is built with the base's
floorplan, pin-order and power scripts. Its sign-off configuration has the
same limits and freezes pins, pin order and outline against the base, and a
script of our own shows that the macro positions match.

The requirements say only that array positions become key classes, that each
depth level gets a counter, and that the automaton step and the depth stack
change. The choices below fill in the rest. Where we had to choose, we took
what keeps the base's behaviour unless the host asks for the new one, and
what needs no new table or port.

Index mode
^^^^^^^^^^

CONTROL bit 1 (INDEX_STEPS) turns index steps on. It is cleared by reset, and
with it clear the final filters exactly as the base does, with transparent
arrays, so a host written for the base works on the final unchanged. The base
ignores the bit. Like every configuration write, setting or clearing it takes
effect for the chunks after the write, so an array that spans the write takes
index steps only for the elements that start after it.

Paths with index steps
^^^^^^^^^^^^^^^^^^^^^^

In index mode a path step is a field name, an element index or a wildcard,
as in ``$.a[2].b`` or ``$[0].id``. Arrays are no longer transparent: an
element of an array takes a step of its own, so ``$.items.price`` no longer
matches ``{"items":[{"price":5}]}`` and the host writes
``$.items[*].price`` instead. A wildcard (``*`` or ``[*]``, which are the same
step) matches any field name and any element index. The automata stay
regular over steps, so the host may also build, for example, ``$..[3]`` (any
element 3 at any depth) as long as each automaton needs at most eight states.

Element counters
^^^^^^^^^^^^^^^^

An element starts at the opening bracket of an array and after each comma in
it. Each open container has an 8-bit element counter. An opening bracket
starts its container's counter at 0, a comma adds one to the counter of the
innermost container, and a closing bracket returns to the counter of the
container outside. The index of an element is its counter when the element
starts, so the elements of ``[7,[8,9],5]`` have the indices 0, 1 and 2 and
``8`` and ``9`` the indices 0 and 1 in the inner array.

The counter stops at 255 and stays there, so every element from index 255 on
has index 255. A path step ``[255]`` therefore means "any element from 255
on", and the model accepts no index step above 255. We chose eight bits
because paths name the first few elements of an array far more often than
later ones, and 32 levels of eight bits stay small beside the container stack.

Index words and classes
^^^^^^^^^^^^^^^^^^^^^^^

An element start looks up its index in the same dictionaries as a key, with
the index word in place of the key hash. The index word of index ``i`` has
``i`` in bits [7:0] and ones in bits [31:8], so index ``i`` lives in
dictionary set ``i`` with the tag 0xFFFFFF, and its class selects a
transition row as a key's does. No seed enters the index word. The
host counts the configured indices among the names of their sets when it
picks a seed, so that still no set holds more than two entries, and a name
whose tag is all ones shares no set with a configured index. An index with no
entry, like a name with none, takes class 0, which is why a wildcard matches
both.

.. list-table::
   :header-rows: 1

   * - Entry
     - Written by
     - Holds
   * - CONTROL bit 1
     - a CONTROL write
     - index mode, 0 after reset
   * - DICT[``i``], ``i`` = 0 to 255
     - a DICT write, as for names
     - a way with the tag 0xFFFFFF and the class of index ``i``
   * - TRANS[``c``] of an index class
     - the two TRANS writes, as for names
     - the next state of every automaton when an element with class ``c``
       starts

Automaton step
^^^^^^^^^^^^^^

In index mode the rules of Path automata gain one step. After the array rule
has set ``next`` to ``top`` at an element start, ``next`` is set instead to
each automaton's entry in the transition row of the index's class, selected
by its state in ``top``. At an opening bracket ``top`` is already the new
array's vector, so element 0 steps from the array's own state. A record that
is an array steps element 0 from the zero vector. A closing bracket takes no
index step, so a value that follows a closed inner array without a comma
keeps the outer array's state.

A key's state is checked against the accept set at its key event, as in the
base. An index step is not checked at its element start, because an empty
array has a start and no element, and ``$.a[0]`` must not accept
``{"a":[]}``. Instead, in index mode every value and every container other
than the record itself is checked with its own state: a value at its comma or
closing bracket, a container at its opening bracket. Keys and values of the
base's paths are found as before, because every state that they can have was
checked already when it was reached. The one difference is a value whose
state was checked under an older ACCEPT write: in index mode it is checked
again under the current one.

Pipeline
^^^^^^^^

The stage table of Units and pipeline holds for the final, and the verdict
still comes at edge 13.

- ``jpf_events`` keeps the element counters in E2, beside the container types,
  as a counter of the innermost container and a stack of the outer ones. It
  runs them over the four slots of a group on the raw brackets and commas.
  Inside a record that is the same as running them on the framing, because an
  event that the framing refuses ends the record, and the next record starts
  its own counter. Each slot of the group register carries an index flag and
  the element's index.
- ``jpf_dict`` reads a slot with the index flag at its index and compares its
  tag with all ones. ``jpf_trans`` is unchanged.
- ``jpf_automata`` applies an index step like a key's lookup, to the vector
  that ``top`` holds after the slot's event. A key's lookup reads ``top``
  before its event, but no key changes ``top``, so every lookup now reads it
  after. A slot's vector can then be the lookup of any earlier slot of its
  group, through a push or, after a pop, through the stack, where the base
  only chained a key two slots back. A1 therefore composes up to four rows in
  a chain (``"a":[[[`` is one), and the loop in A2 still applies one row to a
  vector from the start of the cycle. Composed as a plain chain, the four rows
  put three lookups between the transition tables' outputs and the A1
  registers, where the base has one. The final's placement from a clone of
  ``76b6e56`` missed by 139.9 ps after repair on that chain, with the last
  row of slots 0 to 3 at +512.5, +194.7, +33.4 and -139.9 ps, about 170 ps a
  lookup. The last slot therefore composes its row with its source's row
  beside the other slots, and applies that pair to the row of its source's
  source (slot 0 or 1), which is ready after one lookup. T registers that
  second select for each automaton beside the first. No chain then takes
  more than two lookups, and the latency stays at 13 cycles. After
  synthesis, with ideal clocks and no wires at SS, the worst path into the
  A1 registers has 124.5 ps of slack, against 77.6 ps with the plain chain
  (OpenSTA on the flow's synthesized netlists, ``report_checks`` to the
  ``u_automata.row`` registers). Fewer than two lookups would need a stage
  of its own, which adds one cycle to every verdict, so that the review's
  20-event chunk of Rate and latency would take 18 cycles.
- ``jpf_automata`` hands every value and container of index mode to the
  accept check of ``jpf_predicates`` as it hands a key, with the state of its
  slot, which for them is ``next`` before the event.

Decisions
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Question left open
     - Choice
     - Reason
   * - Does the final filter as the base by default?
     - yes, index steps are off until CONTROL bit 1 is set
     - base hosts and the base's cases run on the final unchanged
   * - Counter width
     - 8 bits a level, stopping at 255
     - paths name early elements; the counters stay small
   * - How an index becomes a class
     - a dictionary lookup of a fixed word per index, set ``i``, tag all ones
     - no new table, address or seed logic; one extra address per slot
   * - An index that is not configured
     - class 0, like a name that is not configured
     - a wildcard then matches names and indices, as in JSONPath
   * - When an index step accepts
     - at its element's value or container
     - an empty array has no element 0
   * - Latency
     - unchanged, 13 cycles, for now
     - A1 composes the last slot's pair beside the other rows, so that it
       takes at most two lookups and the loop one (see Pipeline)

Building and checking the final
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make final-rtl`` copies ``rtl/`` and ``tb/`` to ``build/final/``, applies
``eco/final-rtl.patch`` and ``eco/final-tb.patch`` to the copy and writes
``build/final/design.json``, whose paths point into the copy. With
``VARIANT=final`` the flow synthesizes the copy, and the rest of the flow,
floorplan and pin order included, is the base's. ``signoff/jpf_final.toml``
(``jpf-final``) has the base's limits and sign-off settings and a frozen table
that holds pins, pin order and outline to the base's routed database.
``make final-function`` runs its function checks, and ``make signoff
VARIANT=final`` its whole sign-off and our own checks on the final's RTL and
database.

The final's testbench is the base's with two changes. It expects revision 1
in every status beat, since the base's cases come from the model of the base.
It adds the cases below to the functional run and a rate case to the rate
run, so the twelve runs stay twelve. Every base case runs on the final with
index mode off and must give the base's result.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``final_index_depth``
     - index steps at every depth from 1 to 32, a record 33 levels deep,
       element 0 of empty arrays, random nesting with several pushes, pops and
       commas in a group
   * - ``final_index_chunks``
     - arrays whose elements fall at every lane and spread over many chunks,
       whitespace chunks inside an array, indices 31, 32, 100 and 254, every
       element from 255 on taken as index 255, an outer counter kept while an
       inner array counts past 255
   * - ``final_index_paths``
     - arrays of objects and of arrays, array steps mixed with field steps,
       records that are arrays, empty arrays, and a path of names alone that
       index mode no longer lets through an array
   * - ``final_index_config``
     - CONTROL, an index's dictionary entry, an index class's transition row,
       ACCEPT and a predicate each written between two chunks of one array
   * - ``final_index_chains``
     - short records under four sets of random transition rows, with one
       accepting state per automaton, so that chains of lookups in a group
       meet many states and each verdict hangs on a few steps
   * - ``final_index_compose``
     - rows that rotate the states, a key that sets every automaton to each
       of the eight states, then a key and one to three array levels at each
       slot of a group, with ACCEPT holding only the state that the chain
       should give, so that every entry of the composed rows is seen
   * - ``final_index_rate``
     - array values under index paths at four events a chunk, for the rate

The function checks of ``jpf-final`` at commit ``562caec`` (``signoff run
signoff/jpf_final.toml --only design,bench,coverage,mutants``) gave the
results below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items
   * - bench
     - 16 of 16 items, the twelve runs together 66 s
   * - coverage
     - 100% of 2,019 lines and of 671 branches
   * - mutants
     - 30 of 30 caught (one more proved equivalent), 19 of 20 in control
       logic

The control survivor is the base's own: the key hash's carry register taking
configuration and command beats, which no later group reads. The first run
(commit ``780b612``) also left one survivor in the new code, a bit of one
entry of a composed row (slot 1 chained on slot 0, automaton 4, state 2),
which random rows reached once in a whole functional run and never made
visible. ``final_index_compose`` was written for it and catches it.

The runs are over the 40 s that the bench is held to, as the base's are. On
the same machine and load, the final's functional runs took 14.5 s and
13.6 s against the base's 12.5 s and 10.0 s, and its rate run 3.3 s against
3.2 s.

Logic growth
^^^^^^^^^^^^

We measured the growth by synthesizing the patched copy with the flow's own
synthesis (``make VARIANT=final synth``, Yosys with ``read_slang`` and the
project's settings, ``NUM_PREDICATES`` = 12), with ``eco/final-rtl.patch``
as it stands since commit ``780b612``, against ``make synth`` of the base in
the same checkout. The macros are the
same 16 in both, so the standard-cell area is the chip area less their
19,829.1 um2.

.. list-table::
   :header-rows: 1

   * - Figure (after synthesis, before scan)
     - Base
     - Final
     - Growth
   * - Cells
     - 155,339
     - 164,700
     - 9,361 (6.0%)
   * - Flip-flops (``DFFHQNx1``)
     - 29,913
     - 30,276
     - 363
   * - Standard-cell area (um2)
     - 21,453.1
     - 22,469.2
     - 1,016.1 (4.7%)

A quicker generic synthesis of both (``make final-size``: ``synth -flatten``
into Yosys's own gates, macros and clock gates as black boxes) gives 183,860
and 194,056 cells, 5.5% more. Both are below the 8% that the requirements
expect, so the final should land below 54%, near 52.5% if the scan swap grows
both alike.

We then ran the final's flow through global placement in the base's outline
(``make VARIANT=final gpl`` at commit ``8a20cdc``). The floorplan check
(``make VARIANT=final check-floorplan``) computes 52.4% by the definition of
Utilization (24,534 um2 of scan netlist cells over 46,862 um2), where the base
has 50.1%, and 63.2% as sign-off counts it. It reports that figure as a fault,
because its target is the base's 50%, and it passes every other floorplan and
scan rule, with 30,276 scan flops in twelve chains. The position check
(``make VARIANT=final check-positions``) finds the outline, all 718 pins and
all 16 macros of the placed final where the committed reference of the base
has them.

Rate and latency of the final
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rate run of the final's bench reads 1,000 chunks per 1,000 cycles on
``final_index_rate``, array values under index paths at four events a chunk
and 46% of the bytes passing, as on the base's rate cases. The latency script,
run on the patched copy, measures 13 cycles for a last chunk of four events
and 17 for the review's chunk of 20 events, as on the base. Its cases leave
index mode off, but index mode adds no stage, so the verdict edge is the same
with it on.

We saw the bench fail on a faulty copy once. With each slot's lookup reading
``top`` before its event, as in the base, the functional run reported wrong
match vectors and record bytes. Only index steps read ``top`` after a push,
so the errors came from the final's cases.

Verification
------------

The reference model, ``model/jpf_model.py``, computes from a list of beats the
record bytes, record ends, match vectors and status beats that this document
and the interface document define, without timing, and writes the test
vectors into ``tests/cases/``. Its self-test, ``model/test_model.py``, checks
hashes, framing of malformed input and predicate ordering against hand-worked
values.

The self-checking testbench is written from this document and the interface
document, independently of the RTL. Its twelve runs are a sustained workload that
prints the throughput figure and gives the activity for power, a rate run of
short records, array values and a backlog of half-filled chunks, the backlog
case with one short record a chunk alone, two short records a chunk after a
long record, a functional run over hashing, values, dense chunks, errors and
configuration during traffic, the transition row's holding register across a
core reset, and resets of each domain alone, of both, and of the host end
through a stream of records, in mid-traffic.

Our own scripts cover what sign-off does not measure: the verdict latency
(``scripts/check_latency.sh``), utilization by both figures with the other
floorplan and scan rules (``scripts/check_floorplan.tcl``), the scan shift through
every chain, a four-state reset simulation in Icarus, the threshold-voltage
mix, and the pin and macro comparison between the revisions. Sign-off covers
the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in both modes, and the layout, power grid, IR
drop, DRC and LVS checks.
