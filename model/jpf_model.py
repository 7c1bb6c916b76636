"""Reference model of jpf: storage beats in, expected host bytes and status beats out."""

import os
from dataclasses import dataclass, field

CHUNK_BYTES = 32
BUFFER_CHUNKS = 1024
MAX_DEPTH = 32
AUTOMATA = 8
STATES = 8
CLASSES = 64
DICTIONARY_SETS = 256
VALUE_BYTES = 12
NUM_PREDICATES = 12
REVISION = 0
FINAL = 1

# Final revision: element counters and index words
INDEX_BITS = 8
INDEX_LIMIT = (1 << INDEX_BITS) - 1
INDEX_TAG = 0xFFFFFF
CONTROL_INDEX_STEPS = 0x2

KIND_DATA = 0
KIND_CONFIG = 1
KIND_COMMAND = 2
KIND_RESERVED = 3

COMMAND_STATUS = 0x01
COMMAND_FLUSH = 0x02

ADDRESS_CONTROL = 0x0000
ADDRESS_SEED = 0x0001
ADDRESS_ACCEPT = 0x0002
ADDRESS_DICT = 0x1000
ADDRESS_TRANS = 0x2000
ADDRESS_PREDICATE = 0x3000

OPERATORS = {"EQ": 0, "NE": 1, "LT": 2, "GE": 3, "GT": 4, "LE": 5, "PRESENT": 6, "NONE": 7}

QUOTE = 0x22
BACKSLASH = 0x5C
NEWLINE = 0x0A
COLON = 0x3A
COMMA = 0x2C
OPEN_OBJECT = 0x7B
CLOSE_OBJECT = 0x7D
OPEN_ARRAY = 0x5B
CLOSE_ARRAY = 0x5D

WHITESPACE = frozenset(b" \t\r\n")
STRUCTURAL = frozenset(b"{}[]:,")
MATCHING = {CLOSE_OBJECT: OPEN_OBJECT, CLOSE_ARRAY: OPEN_ARRAY}

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


class ModelError(Exception):
    pass


# Key hash

def rotate_left(word, amount):
    amount %= 32
    if amount == 0:
        return word
    return ((word << amount) | (word >> (32 - amount))) & MASK32


def chi(word):
    return word ^ (~rotate_left(word, 31) & rotate_left(word, 30) & MASK32)


def mix(word):
    return rotate_left(word, 7) ^ (word & ~rotate_left(word, 19) & MASK32) ^ 0x9E3779B9


_term_tables = {}


# Fixed word XORed into every byte term. Without it, seed 0 gives terms whose four
# bytes are equal, so every short key hashes to four equal bytes and the tag only
# repeats the set index.
TERM_CONSTANT = 0x6A09E667


def byte_terms(seed):
    table = _term_tables.get(seed)
    if table is None:
        table = [chi((byte * 0x01010101) ^ seed ^ TERM_CONSTANT) for byte in range(256)]
        _term_tables[seed] = table
    return table


def key_hash(key, seed=0):
    """Hash of the key bytes; seed is one word or a list with one seed per byte."""
    if isinstance(key, str):
        key = key.encode("latin-1")
    if isinstance(seed, int):
        seeds = [seed] * len(key)
    else:
        seeds = list(seed)
        if len(seeds) != len(key):
            raise ModelError("one seed per key byte is needed")
    word = 0
    for offset, byte in enumerate(key):
        if offset > 0 and offset % 32 == 0:
            word = mix(word)
        word ^= rotate_left(byte_terms(seeds[offset])[byte], offset)
    return word


def dictionary_index(word):
    return word & 0xFF


def dictionary_tag(word):
    return word >> 8


def dictionary_way(tag, klass):
    return (1 << 30) | (tag << 6) | klass


def index_word(index):
    """Dictionary word of an element index: the index in set bits, all ones in the tag."""
    return (INDEX_TAG << 8) | min(index, INDEX_LIMIT)


def dictionary_lookup(entry, word):
    tag = dictionary_tag(word)
    for way in (entry & 0x7FFFFFFF, (entry >> 31) & 0x7FFFFFFF):
        if (way >> 30) & 1 and ((way >> 6) & 0xFFFFFF) == tag:
            return way & 0x3F
    return 0


# Values and predicates

def compare(value, length, constant, constant_length):
    """Length first, then byte by byte as unsigned numbers."""
    # Constant bytes past the constant's length are not compared, and a length field
    # of 13 to 15 puts the constant above every value that is not overflowed.
    if length != constant_length:
        return -1 if length < constant_length else 1
    value = bytes(value[:length])
    constant = bytes(constant[:constant_length])
    return (value > constant) - (value < constant)


def predicate_holds(operator, value, length, overflow, constant, constant_length):
    if operator == OPERATORS["PRESENT"]:
        return True
    if operator == OPERATORS["NONE"]:
        return False
    if overflow:
        return operator == OPERATORS["NE"]
    order = compare(value, length, constant, constant_length)
    if operator == OPERATORS["EQ"]:
        return order == 0
    if operator == OPERATORS["NE"]:
        return order != 0
    if operator == OPERATORS["LT"]:
        return order < 0
    if operator == OPERATORS["GE"]:
        return order >= 0
    if operator == OPERATORS["GT"]:
        return order > 0
    return order <= 0


def constant_register(constant):
    if isinstance(constant, str):
        constant = constant.encode("latin-1")
    if len(constant) > VALUE_BYTES:
        raise ModelError("a constant holds at most 12 bytes")
    return int.from_bytes(constant.ljust(VALUE_BYTES, b"\0"), "little") | (len(constant) << 96)


def predicate_register(automaton, state, operator, queries):
    if isinstance(operator, str):
        operator = OPERATORS[operator]
    mask = 0
    for query in queries:
        mask |= 1 << query
    return automaton | (state << 3) | (operator << 6) | (mask << 9)


# Beats

def data_beat(chunk):
    if len(chunk) != CHUNK_BYTES:
        raise ModelError("a data chunk has 32 bytes")
    return (KIND_DATA, int.from_bytes(chunk, "little"))


def config_beat(address, value):
    return (KIND_CONFIG, address | (value << 128))


def command_beat(opcode):
    return (KIND_COMMAND, opcode)


def data_beats(text):
    if len(text) % CHUNK_BYTES:
        raise ModelError("text is not a whole number of chunks")
    return [data_beat(text[i:i + CHUNK_BYTES]) for i in range(0, len(text), CHUNK_BYTES)]


# Model

@dataclass
class Record:
    start: int
    start_chunk: int
    end: int = -1
    ending: str = ""
    verdict: str = ""
    match: int = 0
    dropped: bool = False
    accepted: int = 0
    held: int = 0


@dataclass
class Result:
    input_beats: int
    record_bytes: list
    status: list
    records: list
    chunk_events: list
    stream: bytes
    counters: dict = field(default_factory=dict)

    def passing_bytes_per_chunk(self):
        chunks = len(self.chunk_events)
        difference = [0] * (chunks + 1)
        for record in self.records:
            if record.verdict != "passed":
                continue
            first = record.start // CHUNK_BYTES
            last = record.end // CHUNK_BYTES
            if first == last:
                difference[first] += record.end - record.start + 1
                difference[first + 1] -= record.end - record.start + 1
                continue
            head = CHUNK_BYTES - record.start % CHUNK_BYTES
            tail = record.end % CHUNK_BYTES + 1
            difference[first] += head
            difference[first + 1] -= head
            difference[first + 1] += CHUNK_BYTES
            difference[last] -= CHUNK_BYTES
            difference[last] += tail
            difference[last + 1] -= tail
        result = []
        running = 0
        for chunk in range(chunks):
            running += difference[chunk]
            result.append(running)
        return result


class Model:
    """The function of jpf as the specification and the interface document define it.

    A status request counts as outstanding from its command beat until its status
    beat is sent. When that happens depends on timing, which the model does not
    have, so the model treats every status request as sent at once and never counts
    a request beyond two outstanding as a protocol error. Cases are written so that
    no more than two requests can be outstanding at any time.
    """

    def __init__(self, num_predicates=NUM_PREDICATES, revision=REVISION):
        self.num_predicates = num_predicates
        self.revision = revision

        # registers, reset values
        self.control = 1
        self.seed = 0
        self.accept = 0
        self.constants = [0] * num_predicates
        self.predicates = [0] * num_predicates

        # SRAM contents are unknown until written
        self.dictionary = [None] * DICTIONARY_SETS
        self.transitions = [None] * CLASSES

        # The transition row's holding register is zero after reset.
        self.transition_low = 0

        self.passed = 0
        self.failed = 0
        self.malformed = 0
        self.dropped = 0
        self.protocol_errors = 0
        self.chunks = 0

        self.input_beats = 0
        self.record_bytes = []
        self.status = []
        self.records = []
        self.chunk_events = []
        self.stream = bytearray()
        self.clear_parse_state()

    def clear_parse_state(self):
        self.escape_odd = False
        self.in_string = False
        self.gap = bytearray()
        self.gap_seeds = [(0, self.seed)]
        self.skipping = False
        self.types = []
        self.counters = []
        self.stack = []
        self.top = 0
        self.next = 0
        self.record = None

    @property
    def index_steps(self):
        return self.revision == FINAL and bool(self.control & CONTROL_INDEX_STEPS)

    def run(self, beats):
        for kind, data in beats:
            self.beat(kind, data)
        return self.result()

    def result(self):
        counters = {
            "passed": self.passed,
            "failed": self.failed,
            "malformed": self.malformed,
            "dropped": self.dropped,
            "protocol_errors": self.protocol_errors,
            "chunks": self.chunks,
        }
        return Result(self.input_beats, self.record_bytes, self.status, self.records,
                      self.chunk_events, bytes(self.stream), counters)

    def beat(self, kind, data):
        self.input_beats += 1
        if kind == KIND_DATA:
            self.data_chunk(data.to_bytes(CHUNK_BYTES, "little"))
        elif kind == KIND_CONFIG:
            self.config_write(data & 0xFFFF, (data >> 128) & MASK128)
        elif kind == KIND_COMMAND:
            opcode = data & 0xFF
            if opcode == COMMAND_STATUS:
                self.status_request()
            elif opcode == COMMAND_FLUSH:
                self.flush()
            else:
                self.protocol_errors += 1
        else:
            self.protocol_errors += 1

    # Configuration

    def config_write(self, address, value):
        if address == ADDRESS_CONTROL:
            self.control = value & (3 if self.revision == FINAL else 1)
        elif address == ADDRESS_SEED:
            self.seed = value & MASK32
        elif address == ADDRESS_ACCEPT:
            self.accept = value & MASK64
        elif ADDRESS_DICT <= address < ADDRESS_DICT + DICTIONARY_SETS:
            self.dictionary[address - ADDRESS_DICT] = value & MASK64
        elif ADDRESS_TRANS <= address < ADDRESS_TRANS + 2 * CLASSES:
            row = (address - ADDRESS_TRANS) >> 1
            if address & 1:
                self.transitions[row] = (value << 128) | self.transition_low
            else:
                self.transition_low = value
        elif ADDRESS_PREDICATE <= address < ADDRESS_PREDICATE + 2 * self.num_predicates:
            predicate = (address - ADDRESS_PREDICATE) >> 1
            if address & 1:
                self.predicates[predicate] = value & 0x1FFFF
            else:
                self.constants[predicate] = value & ((1 << 100) - 1)

    # Commands

    def status_request(self):
        data = (self.passed & MASK32)
        data |= (self.failed & MASK32) << 32
        data |= (self.malformed & MASK32) << 64
        data |= (self.dropped & MASK32) << 96
        data |= (self.protocol_errors & MASK32) << 128
        data |= (self.chunks & MASK32) << 160
        data |= (self.num_predicates & 0xFF) << 192
        data |= self.revision << 200
        # host_cut stays 0 without host resets
        self.status.append((len(self.record_bytes), data))

    def flush(self):
        # Bytes at depth 0 with no event after them are not an event, so a flush
        # discards them without counting anything.
        if self.record is not None:
            self.end_record("malformed", None, None)
        self.clear_parse_state()

    # Classification and events

    def data_chunk(self, chunk):
        chunk_index = self.chunks
        self.chunks += 1
        newline_mode = self.control & 1
        if self.gap_seeds[-1][1] != self.seed:
            self.gap_seeds.append((len(self.gap), self.seed))

        base = len(self.stream)
        self.stream += chunk
        events = 0
        for lane, byte in enumerate(chunk):
            quote = byte == QUOTE and not self.escape_odd
            newline = newline_mode and byte == NEWLINE
            event = newline or (byte in STRUCTURAL and not self.in_string)
            if quote:
                self.in_string = not self.in_string
            self.escape_odd = byte == BACKSLASH and not self.escape_odd
            if newline:
                self.in_string = False
            if event:
                events += 1
                self.event(byte, base + lane, chunk_index)
            else:
                self.gap.append(byte)
        self.chunk_events.append(events)

        # 1,024-chunk rule
        record = self.record
        if record is not None and chunk_index - record.start_chunk + 1 >= BUFFER_CHUNKS:
            record.dropped = True

    def span(self):
        gap = self.gap
        start = 0
        end = len(gap)
        while start < end and gap[start] in WHITESPACE:
            start += 1
        while end > start and gap[end - 1] in WHITESPACE:
            end -= 1
        if start < end and gap[start] == QUOTE:
            start += 1
            if end > start and gap[end - 1] == QUOTE:
                end -= 1
        return start, end

    def event(self, byte, position, chunk_index):
        # "A gap whose span is empty is empty" is read with the span after its quotes
        # are removed, so an empty string ("") alone is an empty gap and not a value.
        start, end = self.span()
        empty = start >= end

        # A skip waits for a newline event, so it lasts until a flush when the mode
        # is turned off meanwhile.
        if self.skipping:
            if byte == NEWLINE:
                self.skipping = False
        elif self.record is None:
            if byte == OPEN_OBJECT or byte == OPEN_ARRAY:
                if not empty:
                    self.malformed += 1
                self.start_record(byte, position, chunk_index)
            elif not (byte == NEWLINE and empty):
                # Stray events count one each and do not start a skip.
                self.malformed += 1
        else:
            self.record_event(byte, position, start, end, empty)

        self.gap = bytearray()
        self.gap_seeds = [(0, self.seed)]

    def start_record(self, byte, position, chunk_index):
        self.record = Record(position, chunk_index)
        self.types = [byte]
        self.counters = [0]
        self.stack = []
        # The specification sets top to zeros here and does not say what next
        # becomes. We set it to zeros as well, which is what any later opening
        # bracket leaves (next equal to top).
        self.top = 0
        self.next = 0
        self.record.accepted = self.accepted_bits(0)
        if byte == OPEN_ARRAY and self.index_steps:
            self.next = self.index_step(0)

    def record_event(self, byte, position, start, end, empty):
        if byte == OPEN_OBJECT or byte == OPEN_ARRAY:
            if len(self.types) == MAX_DEPTH:
                self.end_record("malformed", position, byte)
                return
            # In index mode every container is checked with its own state, as a
            # value is, so that an index step that leads to it can accept.
            if self.index_steps:
                self.record.accepted |= self.accepted_bits(self.next)
            self.types.append(byte)
            self.counters.append(0)
            self.stack.append(self.top)
            self.top = self.next
        elif byte == CLOSE_OBJECT or byte == CLOSE_ARRAY:
            if not empty:
                self.value(start, end)
            if self.types[-1] != MATCHING[byte]:
                self.end_record("malformed", position, byte)
                return
            self.types.pop()
            self.counters.pop()
            if not self.types:
                self.end_record("well", position, byte)
                return
            self.top = self.stack.pop()
        elif byte == COLON:
            self.key(start, end)
        elif byte == COMMA:
            if not empty:
                self.value(start, end)
            self.counters[-1] = min(self.counters[-1] + 1, INDEX_LIMIT)
        else:
            self.end_record("malformed", position, byte)
            return
        if self.types[-1] == OPEN_ARRAY:
            self.next = self.top
            # An element starts at the opening bracket of an array and at each
            # comma in it, and in index mode takes the step of its index.
            if self.index_steps and (byte == OPEN_ARRAY or byte == COMMA):
                self.next = self.index_step(self.counters[-1])

    def end_record(self, ending, position, byte):
        record = self.record
        record.end = position if position is not None else len(self.stream) - 1
        record.ending = ending
        if record.dropped:
            record.verdict = "dropped"
            self.dropped += 1
        elif ending == "malformed":
            record.verdict = "malformed"
            self.malformed += 1
        else:
            record.match = self.match_vector(record)
            if record.match:
                record.verdict = "passed"
                self.passed += 1
                last = record.end
                for position_in_stream in range(record.start, last):
                    self.record_bytes.append(self.stream[position_in_stream])
                self.record_bytes.append((record.match << 9) | (1 << 8) | self.stream[last])
            else:
                record.verdict = "failed"
                self.failed += 1
        self.records.append(record)
        self.record = None
        self.types = []
        self.counters = []
        self.stack = []

        # A newline that makes a record malformed is itself the newline that the
        # skip would wait for, so no skip starts then. A flush clears the skip anyway.
        if ending == "malformed" and byte is not None and byte != NEWLINE and self.control & 1:
            self.skipping = True

    # Automata

    def accepted_bits(self, vector):
        bits = 0
        for automaton in range(AUTOMATA):
            state = (vector >> (3 * automaton)) & 7
            if (self.accept >> (8 * automaton + state)) & 1:
                bits |= 1 << automaton
        return bits

    def key(self, start, end):
        seeds = []
        segments = self.gap_seeds
        segment = 0
        for index in range(start, end):
            while segment + 1 < len(segments) and segments[segment + 1][0] <= index:
                segment += 1
            seeds.append(segments[segment][1])
        word = key_hash(bytes(self.gap[start:end]), seeds)

        entry = self.dictionary[dictionary_index(word)]
        if entry is None:
            raise ModelError("dictionary entry %d read before it was written" % dictionary_index(word))
        klass = dictionary_lookup(entry, word)
        row = self.transitions[klass]
        if row is None:
            raise ModelError("transition row %d read before it was written" % klass)

        vector = 0
        for automaton in range(AUTOMATA):
            state = (self.top >> (3 * automaton)) & 7
            following = (row >> (24 * automaton + 3 * state)) & 7
            vector |= following << (3 * automaton)
        self.next = vector

        # The accept check takes the state that the key gives, also for a key in an
        # array, where the array rule puts next back to top right after.
        self.record.accepted |= self.accepted_bits(vector)

    def step(self, klass):
        row = self.transitions[klass]
        if row is None:
            raise ModelError("transition row %d read before it was written" % klass)
        vector = 0
        for automaton in range(AUTOMATA):
            state = (self.top >> (3 * automaton)) & 7
            following = (row >> (24 * automaton + 3 * state)) & 7
            vector |= following << (3 * automaton)
        return vector

    def index_step(self, index):
        word = index_word(index)
        entry = self.dictionary[dictionary_index(word)]
        if entry is None:
            raise ModelError("dictionary entry %d read before it was written" % dictionary_index(word))
        return self.step(dictionary_lookup(entry, word))

    def value(self, start, end):
        length = end - start
        overflow = length > VALUE_BYTES
        captured = bytes(self.gap[start:start + VALUE_BYTES])
        record = self.record
        if self.index_steps:
            record.accepted |= self.accepted_bits(self.next)
        for predicate in range(self.num_predicates):
            register = self.predicates[predicate]
            automaton = register & 7
            state = (register >> 3) & 7
            operator = (register >> 6) & 7
            if (self.next >> (3 * automaton)) & 7 != state:
                continue
            constant = self.constants[predicate]
            constant_bytes = (constant & ((1 << 96) - 1)).to_bytes(VALUE_BYTES, "little")
            constant_length = constant >> 96
            if predicate_holds(operator, captured, length, overflow, constant_bytes, constant_length):
                record.held |= 1 << predicate

    def match_vector(self, record):
        # Predicates are evaluated with the settings in force at each value, and the
        # query masks are those in force when the record ends.
        vector = 0
        for query in range(AUTOMATA):
            if not (record.accepted >> query) & 1:
                continue
            gated = True
            for predicate in range(self.num_predicates):
                mask = (self.predicates[predicate] >> 9) & 0xFF
                if (mask >> query) & 1 and not (record.held >> predicate) & 1:
                    gated = False
                    break
            if gated:
                vector |= 1 << query
        return vector


def run(beats, num_predicates=NUM_PREDICATES, revision=REVISION):
    return Model(num_predicates, revision).run(beats)


# Queries to configuration beats

OTHER = None


class Automaton:
    """A deterministic automaton over field names, built from path patterns.

    In the final revision a step can also be an element index (an int), and
    "**" stands for any run of steps, none included.
    """

    def __init__(self, accept_paths, track_paths, names, indices=()):
        patterns = [(tuple(path), True) for path in accept_paths]
        patterns += [(tuple(path), False) for path in track_paths]
        self.patterns = patterns
        self.indices = set(indices)
        symbols = list(names) + list(indices) + [OTHER]

        start = self.closure((index, 0) for index in range(len(patterns)))
        self.sets = [start]
        numbers = {start: 0}
        self.delta = {}
        pending = [start]
        while pending:
            current = pending.pop(0)
            for symbol in symbols:
                following = set()
                for index, step in current:
                    path = patterns[index][0]
                    if step >= len(path):
                        continue
                    if path[step] == "**":
                        following.add((index, step))
                    elif path[step] == "*" or path[step] == symbol:
                        following.add((index, step + 1))
                following = self.closure(following)
                if following not in numbers:
                    numbers[following] = len(self.sets)
                    self.sets.append(following)
                    pending.append(following)
                self.delta[(numbers[current], symbol)] = numbers[following]
        if len(self.sets) > STATES:
            raise ModelError("the paths need %d states, more than eight" % len(self.sets))
        self.dead = numbers.get(frozenset())
        self.accepting = set()
        for number, members in enumerate(self.sets):
            for index, step in members:
                if patterns[index][1] and step == len(patterns[index][0]):
                    self.accepting.add(number)

    def closure(self, members):
        members = set(members)
        pending = list(members)
        while pending:
            index, step = pending.pop()
            path = self.patterns[index][0]
            if step < len(path) and path[step] == "**" and (index, step + 1) not in members:
                members.add((index, step + 1))
                pending.append((index, step + 1))
        return frozenset(members)

    def step(self, state, symbol):
        if state >= len(self.sets):
            return self.dead if self.dead is not None else 0
        return self.delta[(state, symbol)]

    def run(self, path):
        state = 0
        for name in path:
            if name == "*" or (isinstance(name, int) and min(name, INDEX_LIMIT) not in self.indices):
                name = OTHER
            elif isinstance(name, int):
                name = min(name, INDEX_LIMIT)
            state = self.step(state, name)
        return state


def as_name(name):
    if isinstance(name, str):
        return name.encode("latin-1")
    return bytes(name)


def as_step(step):
    if step in ("*", "**") or isinstance(step, int):
        return step
    return as_name(step)


class Configuration:
    """Configuration beats for a readable query description.

    queries maps an automaton to a list of paths, a path being a list of field
    names with "*" for any name and [] for the record itself. predicates is a list
    of dictionaries with automaton, path, operator, constant and queries (the
    queries that it gates), and optionally example, a path without "**" whose
    state the predicate names. The seed is the first of 0, 1, 2, ... under which no
    dictionary set holds more than two names, unless one is given.

    In the final revision with index steps on, a path step can also be an element
    index (an int, 255 standing for every index from 255 on), "*" matches any
    name or index, and "**" any run of steps.
    """

    def __init__(self, queries, predicates=(), newline_mode=True, seed=None,
                 num_predicates=NUM_PREDICATES, extra_names=(), index_steps=False, extra_indices=()):
        self.num_predicates = num_predicates
        self.newline_mode = 1 if newline_mode else 0
        self.index_steps = index_steps
        queries = {automaton: [[as_step(n) for n in path] for path in paths]
                   for automaton, paths in queries.items()}
        self.predicate_list = []
        tracked = {automaton: [] for automaton in range(AUTOMATA)}
        for predicate in predicates:
            path = [as_step(n) for n in predicate["path"]]
            tracked[predicate["automaton"]].append(path)
            self.predicate_list.append(dict(predicate, path=path))
        if len(self.predicate_list) > num_predicates:
            raise ModelError("too many predicates")

        names = set(as_name(n) for n in extra_names)
        indices = set(extra_indices)
        for paths in list(queries.values()) + list(tracked.values()):
            for path in paths:
                names.update(n for n in path if isinstance(n, bytes))
                indices.update(n for n in path if isinstance(n, int))
        if indices and not index_steps:
            raise ModelError("index steps need the final revision's index mode")
        if any(index < 0 or index > INDEX_LIMIT for index in indices):
            raise ModelError("an index step is 0 to %d" % INDEX_LIMIT)
        self.names = sorted(names)
        self.indices = sorted(indices)
        if len(self.names) + len(self.indices) >= CLASSES:
            raise ModelError("at most 63 names and indices")
        self.classes = {name: index + 1 for index, name in enumerate(self.names)}
        for number, index in enumerate(self.indices):
            self.classes[index] = len(self.names) + number + 1

        self.automata = [Automaton(queries.get(a, []), tracked[a], self.names, self.indices)
                         for a in range(AUTOMATA)]
        self.accept = 0
        for automaton, machine in enumerate(self.automata):
            for state in machine.accepting:
                self.accept |= 1 << (8 * automaton + state)

        self.rows = [self.row(klass) for klass in range(CLASSES)]
        index_words = [(index_word(index), self.classes[index]) for index in self.indices]
        self.seed = find_seed(self.names, fixed=index_words) if seed is None else seed
        self.entries = dictionary_entries(self.names, self.classes, self.seed, extra=index_words)

        self.constant_registers = [0] * num_predicates
        self.predicate_registers = [0] * num_predicates
        for index, predicate in enumerate(self.predicate_list):
            automaton = predicate["automaton"]
            example = [as_step(n) for n in predicate.get("example", predicate["path"])]
            state = self.automata[automaton].run(example)
            self.constant_registers[index] = constant_register(predicate.get("constant", b""))
            self.predicate_registers[index] = predicate_register(
                automaton, state, predicate["operator"], predicate["queries"])

    def row(self, klass):
        if klass == 0:
            symbol = OTHER
        elif klass <= len(self.names):
            symbol = self.names[klass - 1]
        elif klass <= len(self.names) + len(self.indices):
            symbol = self.indices[klass - len(self.names) - 1]
        else:
            symbol = "unused"
        word = 0
        for automaton, machine in enumerate(self.automata):
            for state in range(STATES):
                if symbol == "unused":
                    following = machine.dead if machine.dead is not None else 0
                else:
                    following = machine.step(state, symbol)
                word |= following << (24 * automaton + 3 * state)
        return word

    def state(self, automaton, path):
        return self.automata[automaton].run([as_step(n) for n in path])

    def class_of(self, name):
        return self.classes[as_name(name)]

    def control_beats(self):
        control = self.newline_mode | (CONTROL_INDEX_STEPS if self.index_steps else 0)
        return [config_beat(ADDRESS_CONTROL, control),
                config_beat(ADDRESS_SEED, self.seed),
                config_beat(ADDRESS_ACCEPT, self.accept)]

    def dictionary_beats(self, entries=None):
        entries = self.entries if entries is None else entries
        return [config_beat(ADDRESS_DICT + index, entry) for index, entry in enumerate(entries)]

    def transition_beats(self, rows=None):
        beats = []
        for klass, word in enumerate(self.rows if rows is None else rows):
            beats += transition_row_beats(klass, word)
        return beats

    def predicate_beats(self):
        beats = []
        for index in range(self.num_predicates):
            beats += predicate_beats(index, self.constant_registers[index], self.predicate_registers[index])
        return beats

    def beats(self):
        return (self.control_beats() + self.dictionary_beats() + self.transition_beats()
                + self.predicate_beats())


def transition_row_beats(klass, word):
    return [config_beat(ADDRESS_TRANS + 2 * klass, word & MASK128),
            config_beat(ADDRESS_TRANS + 2 * klass + 1, word >> 128)]


def predicate_beats(index, constant, register):
    return [config_beat(ADDRESS_PREDICATE + 2 * index, constant),
            config_beat(ADDRESS_PREDICATE + 2 * index + 1, register)]


def dictionary_sets(words_and_classes):
    sets = {}
    for word, klass in words_and_classes:
        sets.setdefault(dictionary_index(word), []).append((dictionary_tag(word), klass))
    return sets


def seed_fits(names, seed, fixed=()):
    # A seed that makes the terms' two halves equal leaves the hash of any key up to
    # 32 bytes with equal halves too, so the tag repeats bits of the index and a
    # name that is not configured matches a configured name of its set. Such seeds
    # are passed over.
    if (seed ^ TERM_CONSTANT) & 0xFFFF == (seed ^ TERM_CONSTANT) >> 16:
        return False
    sets = dictionary_sets([(key_hash(name, seed), 0) for name in names] + list(fixed))
    for ways in sets.values():
        if len(ways) > 2 or (len(ways) == 2 and ways[0][0] == ways[1][0]):
            return False
    return True


def find_seed(names, first=0, fixed=()):
    seed = first
    while not seed_fits(names, seed, fixed):
        seed += 1
    return seed


def dictionary_entries(names, classes, seed, extra=()):
    """All 256 entries; extra adds (hash, class) pairs such as a key hashed under two seeds."""
    pairs = [(key_hash(name, seed), classes[name]) for name in names] + list(extra)
    entries = [0] * DICTIONARY_SETS
    for index, ways in dictionary_sets(pairs).items():
        if len(ways) > 2:
            raise ModelError("dictionary set %d holds more than two names" % index)
        entry = 0
        for way_number, (tag, klass) in enumerate(ways):
            entry |= dictionary_way(tag, klass) << (31 * way_number)
        entries[index] = entry
    return entries


# Vector files

def write_case(folder, beats, result, command):
    os.makedirs(folder, exist_ok=True)
    header = "// generated by model/jpf_model.py (%s)\n" % command

    lines = ["%x%064x\n" % (kind, data) for kind, data in beats]
    write_lines(os.path.join(folder, "input.hex"), header, lines)

    lines = ["%05x\n" % word for word in result.record_bytes]
    write_lines(os.path.join(folder, "bytes.hex"), header, lines)

    lines = ["%08x%064x\n" % (position, data) for position, data in result.status]
    write_lines(os.path.join(folder, "status.hex"), header, lines)

    counts = "%08x%08x%08x\n" % (len(beats), len(result.record_bytes), len(result.status))
    write_lines(os.path.join(folder, "counts.hex"), header, [counts])


def write_lines(path, header, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write(header)
        handle.writelines(lines)
