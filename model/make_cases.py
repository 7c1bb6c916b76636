"""Writes the test cases into tests/cases/: python3 model/make_cases.py [--check] [case ...]"""

import argparse
import hashlib
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jpf_model as jpf

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"
WINDOW_CHUNKS = 2048

# Rounds of the two backlog cases: settling, then measured
BACKLOG_SETTLING = (10, 24)
BACKLOG_MEASURED = (10, 8)

# Rounds of the record-pairs case, and the first and last measured
RECORD_PAIRS_ROUNDS = 25
RECORD_PAIRS_MEASURED = (16, 23)

# Host reset cases: the first passing record before the sequence, and the
# rounds of host_cut
RECOVERY_FIRST_PASSING = 50
HOST_CUT_ROUNDS = 10

# Seed of the transition holding register cases
TRANSITION_HOLD_SEED = 0x0BADF00D

# Chunks of sixteen two-byte records after the longest record
RECORD_ENDS_CHUNKS = 30

# Chunks of one failing record each in the resume_rewind case
RESUME_REWIND_CHUNKS = 96

# Records of the status_wait case: failing ones of 32 chunks before and after
# one passing record of 100 chunks
STATUS_WAIT_BEFORE = 35
STATUS_WAIT_AFTER = 38
STATUS_WAIT_PASSING_CHUNKS = 100

# The status_wait_reset case: failing records of 800 bytes before and after
# one passing record of 2,913 bytes at lane 24 of chunk 3,750
STATUS_WAIT_RESET_BEFORE = 150
STATUS_WAIT_RESET_AFTER = 50
STATUS_WAIT_RESET_FAILING = 800
STATUS_WAIT_RESET_PASSING = 2913
STATUS_WAIT_RESET_LANE = 24

# Cases of status_wait_reset_random, from which the bench draws its episodes,
# and the seed of the first
STATUS_WAIT_RESET_CASES = 16
STATUS_WAIT_RESET_SEED = 0x5EED0038


class Raw:
    """A literal that goes into the stream as it stands."""

    def __init__(self, text):
        self.text = text.encode("latin-1") if isinstance(text, str) else bytes(text)


class Stream:
    """Storage beats built from JSON text, with configuration and commands between chunks.

    With an event limit, padding goes in before a structural byte whenever the
    chunk already holds that many events, so no chunk holds more.
    """

    def __init__(self, newline_mode=True, event_limit=None):
        self.beats = []
        self.pending = bytearray()
        self.chunks = 0
        self.newline_mode = newline_mode
        self.event_limit = event_limit
        self.events = {}

    @property
    def position(self):
        return self.chunks * jpf.CHUNK_BYTES + len(self.pending)

    @property
    def lane(self):
        return self.position % jpf.CHUNK_BYTES

    def raw(self, text):
        if isinstance(text, str):
            text = text.encode("latin-1")
        self.pending += text

    def spaces(self, count):
        self.pending += b" " * count

    def pad_to_lane(self, lane):
        self.spaces((lane - self.lane) % jpf.CHUNK_BYTES)

    def align(self, newline=False):
        if self.lane == 0:
            return
        if newline:
            self.spaces(jpf.CHUNK_BYTES - 1 - self.lane)
            self.event(b"\n")
        else:
            self.spaces(jpf.CHUNK_BYTES - self.lane)

    def event(self, byte):
        if self.event_limit is not None:
            chunk = self.position // jpf.CHUNK_BYTES
            if self.events.get(chunk, 0) >= self.event_limit:
                self.align()
                chunk += 1
            self.events[chunk] = self.events.get(chunk, 0) + 1
        self.pending += byte

    def newline(self):
        if self.newline_mode:
            self.event(b"\n")
        else:
            self.pending += b"\n"

    def literal(self, text):
        self.pending += text

    def value(self, item):
        if isinstance(item, dict):
            self.event(b"{")
            for index, (key, member) in enumerate(item.items()):
                if index:
                    self.event(b",")
                self.literal(b'"' + key.encode("latin-1") + b'"')
                self.event(b":")
                self.value(member)
            self.event(b"}")
        elif isinstance(item, list):
            self.event(b"[")
            for index, member in enumerate(item):
                if index:
                    self.event(b",")
                self.value(member)
            self.event(b"]")
        elif isinstance(item, Raw):
            self.literal(item.text)
        elif isinstance(item, str):
            self.literal(b'"' + item.encode("latin-1") + b'"')
        elif item is True:
            self.literal(b"true")
        elif item is False:
            self.literal(b"false")
        elif item is None:
            self.literal(b"null")
        else:
            self.literal(str(item).encode("latin-1"))

    def record(self, item, newline=True):
        self.value(item)
        if newline:
            self.newline()

    def beat(self, beat):
        if len(self.pending) % jpf.CHUNK_BYTES:
            raise jpf.ModelError("a beat between chunks needs the text aligned")
        self.beats += jpf.data_beats(bytes(self.pending))
        self.chunks += len(self.pending) // jpf.CHUNK_BYTES
        self.pending = bytearray()
        self.beats.append(beat)

    def config(self, beats):
        for beat in beats:
            self.beat(beat)

    def write(self, address, value):
        self.beat(jpf.config_beat(address, value))

    def command(self, opcode):
        self.beat(jpf.command_beat(opcode))

    def status(self):
        self.align()
        self.command(jpf.COMMAND_STATUS)

    def flush(self):
        self.align()
        self.command(jpf.COMMAND_FLUSH)

    def finish(self):
        self.align()
        self.beats += jpf.data_beats(bytes(self.pending))
        self.chunks += len(self.pending) // jpf.CHUNK_BYTES
        self.pending = bytearray()
        return self.beats


# Checks on rate cases

def check_events(result, limit=4):
    worst = max(result.chunk_events)
    assert worst <= limit, "a chunk holds %d events" % worst


def check_passing(result, fraction=0.75):
    per_chunk = result.passing_bytes_per_chunk()
    worst = worst_window(per_chunk)
    assert worst <= fraction, "%.4f of bytes pass in a 2,048-chunk window" % worst
    return worst


def worst_window(per_chunk):
    window = min(WINDOW_CHUNKS, len(per_chunk))
    total = sum(per_chunk[:window])
    worst = total
    for index in range(window, len(per_chunk)):
        total += per_chunk[index] - per_chunk[index - window]
        worst = max(worst, total)
    return worst / (window * jpf.CHUNK_BYTES)


def verdict_count(result, verdict):
    return sum(1 for record in result.records if record.verdict == verdict)


# Cases

def basic_configuration():
    return jpf.Configuration(
        {0: [["user", "name"]], 1: [["items", "price"]]},
        [
            dict(automaton=0, path=["user", "age"], operator="GE", constant="18", queries=[0]),
            dict(automaton=0, path=["user", "age"], operator="LE", constant="65", queries=[0]),
            dict(automaton=0, path=["user", "name"], operator="NE", constant="root", queries=[0]),
            dict(automaton=0, path=["user", "country"], operator="EQ", constant="PT", queries=[0]),
            dict(automaton=1, path=["items", "price"], operator="LT", constant="100", queries=[1]),
            dict(automaton=1, path=["items", "price"], operator="GT", constant="9", queries=[1]),
            dict(automaton=1, path=["items", "sku"], operator="PRESENT", queries=[1]),
            # gates no query, so it never changes a verdict
            dict(automaton=1, path=["items", "sku"], operator="NONE", queries=[]),
        ])


def basic_records(stream):
    stream.raw(
        '{"user":{"name":"ana","age":34,"country":"PT"},"items":[{"sku":"a1","price":25}]}\n'
        '{"user":{"name":"root","age":40,"country":"PT"}}\n'
        '{"user":{"name":"bo","age":17,"country":"PT"},'
        '"items":[{"sku":"x","price":5},{"sku":"y","price":150}]}\n'
        '{"items":[{"price":50}]}\n'
        '{"user":{"name":"eve","age":66,"country":"ES"}}\n'
        '[1,2,3]\n'
        '{"user":{"name":"zoe","age":"18","country":"PT"}}\n'
        '{ "user" : { "name" : "li" , "age" : 65 , "country" : "PT" } }\n'
        '{"items":[{"sku":"q","price":99},{"sku":"r","price":100}],"user":{"name":"x"}}\n')
    stream.status()


BASIC_VERDICTS = [("passed", 3), ("failed", 0), ("passed", 2), ("failed", 0), ("failed", 0),
                  ("failed", 0), ("passed", 1), ("passed", 1), ("passed", 2)]


def case_basic():
    stream = Stream()
    stream.config(basic_configuration().beats())
    basic_records(stream)
    beats = stream.finish()

    def check(result):
        assert [(r.verdict, r.match) for r in result.records] == BASIC_VERDICTS
    return beats, check


def case_sweep():
    # The basic case without its table writes, for the bench's reset sweep,
    # which plays it many times after the basic case has written the tables.
    # A core reset clears the registers and keeps the tables.
    tables = jpf.Model()
    tables.run(case_basic()[0])
    after = jpf.Model()
    after.dictionary = list(tables.dictionary)
    after.transitions = list(tables.transitions)

    configuration = basic_configuration()
    stream = Stream()
    stream.config(configuration.control_beats() + configuration.predicate_beats())
    basic_records(stream)
    beats = stream.finish()

    def check(result):
        assert [(r.verdict, r.match) for r in result.records] == BASIC_VERDICTS
    return beats, check, after.run


def workload_configuration():
    return jpf.Configuration(
        {0: [["a"]], 1: [["ident"]], 2: [["user", "name"]], 3: [["v"]], 4: [["tags"]],
         5: [["items", "price"]], 6: [["meta", "kind"]], 7: [["log"]]},
        [
            dict(automaton=1, path=["ident"], operator="GT", constant="500000000000", queries=[1]),
            dict(automaton=2, path=["user", "age"], operator="GE", constant="18", queries=[2]),
            dict(automaton=2, path=["user", "name"], operator="NE", constant="guest", queries=[2]),
            dict(automaton=3, path=["v"], operator="GT", constant="5000000", queries=[3]),
            dict(automaton=4, path=["tags"], operator="EQ", constant="red", queries=[4]),
            dict(automaton=5, path=["items", "price"], operator="LT", constant="100", queries=[5]),
            dict(automaton=5, path=["items", "qty"], operator="LE", constant="3", queries=[5]),
            dict(automaton=6, path=["meta", "kind"], operator="NE", constant="skip", queries=[6]),
            dict(automaton=7, path=["log"], operator="PRESENT", queries=[7]),
        ])


LETTERS = "abcdefghijklmnopqrstuvwxyz"
WORDS = ["red", "green", "blue", "black", "white", "amber", "teal", "gray"]


def word(generator, low, high):
    return "".join(generator.choice(LETTERS) for _ in range(generator.randint(low, high)))


def workload_record(stream, generator):
    kind = generator.choices(["short", "ident", "user", "numbers", "tags", "log", "other"],
                             [22, 22, 18, 10, 10, 6, 12])[0]
    passing = generator.random() < 0.55
    if kind == "short":
        # one short record a chunk
        stream.align()
        key = "a" if passing else "b"
        stream.record({key: generator.randint(0, 9)}, newline=False)
        stream.align(newline=True)
    elif kind == "ident":
        # 24 bytes at a 32-byte pitch
        stream.align()
        digit = generator.choice("6789" if passing else "1234")
        value = digit + "".join(generator.choice("0123456789") for _ in range(11))
        stream.record({"ident": value}, newline=False)
        stream.align(newline=True)
    elif kind == "user":
        guest = not passing and generator.random() < 0.5
        item = {"user": {"name": "guest" if guest else word(generator, 3, 12),
                         "age": generator.randint(18, 90) if passing else generator.randint(1, 17),
                         "city": word(generator, 4, 14)}}
        if generator.random() < 0.6:
            item["items"] = [{"price": generator.randint(1, 400), "qty": generator.randint(1, 9)}
                             for _ in range(generator.randint(1, 4))]
        if generator.random() < 0.5:
            item["meta"] = {"kind": generator.choice(["skip", "full", "part"])}
        item["note"] = word(generator, 20, 160)
        stream.record(item)
    elif kind == "numbers":
        count = generator.randint(4, 48)
        high = 9999999 if passing else 5000000
        stream.record({"v": [Raw("%07d" % generator.randint(1000000, high)) for _ in range(count)]})
    elif kind == "tags":
        tags = [generator.choice(WORDS[1:]) for _ in range(generator.randint(3, 30))]
        if passing:
            tags[generator.randrange(len(tags))] = "red"
        stream.record({"tags": tags})
    elif kind == "log":
        stream.record({"log" if passing else "debug": word(generator, 40, 600)})
    else:
        item = {word(generator, 2, 8): generator.randint(0, 99999) for _ in range(generator.randint(1, 5))}
        if passing:
            item["meta"] = {"kind": generator.choice(["full", "part"])}
        stream.record(item)


def case_workload():
    generator = random.Random(2025)
    stream = Stream(event_limit=4)
    stream.config(workload_configuration().beats())
    while stream.position < 12000 * jpf.CHUNK_BYTES:
        workload_record(stream, generator)
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        check_events(result)
        worst = check_passing(result)
        assert 11900 <= result.counters["chunks"] <= 12100
        return "worst 2,048-chunk window %.1f%% passing" % (100 * worst)
    return beats, check


def case_short_records():
    configuration = jpf.Configuration(
        {0: [["a"]], 1: [[]], 2: [["abcdef"]]},
        [dict(automaton=1, path=[], operator="PRESENT", queries=[1])])
    generator = random.Random(11)
    stream = Stream(event_limit=4)
    stream.config(configuration.beats())

    # 23-byte records at a 24-byte pitch, three of four passing
    for index in range(880):
        key = "abcdeg" if index % 4 == 3 else "abcdef"
        digits = "".join(generator.choice("0123456789") for _ in range(10))
        stream.record({key: digits}, newline=False)
        stream.spaces(1)
    stream.align()

    # one {"a":1} a chunk
    for index in range(660):
        stream.record({"a": generator.randint(0, 9)}, newline=False)
        stream.align(newline=True)

    # two passing records a chunk
    for index in range(660):
        for half in range(2):
            digits = "".join(generator.choice("0123456789") for _ in range(7))
            stream.record([digits], newline=False)
            stream.spaces(5)
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        check_events(result)
        return "worst 2,048-chunk window %.1f%% passing" % (100 * check_passing(result))
    return beats, check


def case_array_values():
    configuration = jpf.Configuration(
        {0: [["v"]], 1: [["s"]], 2: [["v"]], 3: [["v"]], 4: [["s"]]},
        [
            dict(automaton=0, path=["v"], operator="GT", constant="5000000", queries=[0]),
            dict(automaton=1, path=["s"], operator="EQ", constant="needle", queries=[1]),
            dict(automaton=2, path=["v"], operator="LT", constant="1500000", queries=[2]),
            dict(automaton=3, path=["v"], operator="EQ", constant="4000000", queries=[3]),
            dict(automaton=4, path=["s"], operator="GE", constant="zzzzzz", queries=[4]),
        ])
    generator = random.Random(12)
    stream = Stream(event_limit=4)
    stream.config(configuration.beats())
    while stream.position < 2000 * jpf.CHUNK_BYTES:
        passing = generator.random() < 0.5
        count = generator.randint(8, 120)
        if generator.random() < 0.6:
            values = [generator.randint(1500000, 5000000) for _ in range(count)]
            if passing:
                choice = generator.randrange(3)
                if choice == 0:
                    values[generator.randrange(count)] = generator.randint(5000001, 9999999)
                elif choice == 1:
                    values[generator.randrange(count)] = generator.randint(1000000, 1499999)
                else:
                    values[generator.randrange(count)] = 4000000
            elif 4000000 in values:
                values = [v if v != 4000000 else 4000001 for v in values]
            stream.record({"v": [Raw("%07d" % v) for v in values]})
        else:
            values = [word(generator, 6, 6) for _ in range(count)]
            values = [v if v != "needle" and v < "zzzzzz" else "aaaaaa" for v in values]
            if passing:
                values[generator.randrange(count)] = generator.choice(["needle", "zzzzzz"])
            stream.record({"s": values})
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        check_events(result)
        return "worst 2,048-chunk window %.1f%% passing" % (100 * check_passing(result))
    return beats, check


def colliding_names():
    names = ["k%d" % index for index in range(4096)]
    sets = {}
    for name in names:
        sets.setdefault(jpf.dictionary_index(jpf.key_hash(name, 0)), []).append(name)
    for index in sorted(sets):
        if len(sets[index]) >= 3:
            return sets[index][:3]
    raise jpf.ModelError("no three names share a set")


def case_hash_seed():
    first, second, third = colliding_names()
    block_a = "".join(LETTERS[i % 26] for i in range(32))
    block_b = "".join(LETTERS[(7 * i + 3) % 26].upper() for i in range(32))
    long_key = "".join(LETTERS[(i * 5) % 26] for i in range(40))
    key_66 = "".join(LETTERS[(i * 3) % 26] for i in range(66))

    # Under seed 0 the three share one set, which holds only two of them, so the
    # third is left out until the host reseeds.
    small = jpf.Configuration({0: [[first]], 1: [[second]]}, seed=0)
    assert len(set(jpf.dictionary_index(jpf.key_hash(name, 0)) for name in (first, second, third))) == 1

    names_by_query = {0: [first], 1: [second], 2: [third], 3: ["price"], 4: [key_66],
                      5: [block_a + block_b], 6: [block_b + block_a], 7: ["id", long_key]}
    full = jpf.Configuration({q: [[n] for n in names] for q, names in names_by_query.items()})
    assert full.seed != 0

    stream = Stream()
    stream.config(small.beats())
    for name in (first, second, third):
        stream.record({name: 1})
    stream.align()

    # reseed and rewrite every entry and row
    stream.config(full.beats())
    for name in (first, second, third):
        stream.record({name: 1})
    stream.status()

    # every name at every start lane
    for names in names_by_query.values():
        for name in names:
            for lane in range(32):
                stream.pad_to_lane((lane - 2) % 32)
                stream.record({name: lane})

    # names that must not match
    for name in ["id" + "x" * 64, block_a + block_a, block_b, key_66[:65], "pric", "price ", "Price"]:
        for lane in (0, 17, 31):
            stream.pad_to_lane((lane - 2) % 32)
            stream.record({name: 0})
    stream.status()
    beats = stream.finish()

    def check(result):
        records = result.records
        assert [r.match for r in records[:6]] == [1, 2, 0, 1, 2, 4]
        index = 6
        for query, names in names_by_query.items():
            for name in names:
                for lane in range(32):
                    assert records[index].match == 1 << query, (name, lane)
                    index += 1
        assert all(r.verdict == "failed" for r in records[index:])
    return beats, check


def values_configuration(constant, operators=("EQ", "NE", "LT", "GE", "GT", "LE", "PRESENT", "NONE")):
    return jpf.Configuration(
        {q: [["v"]] for q in range(8)},
        [dict(automaton=q, path=["v"], operator=op, constant=constant, queries=[q])
         for q, op in enumerate(operators)])


def case_values():
    generator = random.Random(13)
    stream = Stream()
    first = values_configuration("500")
    stream.config(first.beats())

    def records(values):
        for value in values:
            stream.pad_to_lane(generator.randrange(32))
            stream.raw('{"v":%s}' % value)
            stream.newline()

    def spanning(value, split):
        # the boundary falls after split bytes of the value's span
        stream.align()
        stream.pad_to_lane((32 - split - 5) % 32)
        stream.raw('{"v":%s}' % value)
        stream.newline()

    def constants(constant, operators=("EQ", "NE", "LT", "GE", "GT", "LE", "PRESENT", "NONE")):
        stream.align()
        configuration = values_configuration(constant, operators)
        stream.config(configuration.predicate_beats())

    # numbers at the boundary of "500"
    records(["500", "499", "501", "50", "5000", "000", "5", "'500'".replace("'", '"'), '""',
             "[499,501]", "[500,10]", "[ 500 ]", "-500", "500.0"])
    spanning("500", 1)
    spanning("499", 2)
    spanning('"501"', 2)

    # 12-byte constant against longer and shorter values
    constants("abcdefghijkl")
    records(['"abcdefghijklmnop"', '"abcdefghijkl"', '"abcdefghijkk"', '"abcdefghijkm"',
             '"abcdefghijklm"', '"abcdefghijk"', '"ABCDEFGHIJKL"', '"  abcdefghij"',
             '"abcdefghijkl\\""', 'abcdefghijkl'])
    for split in range(1, 16):
        spanning('"abcdefghijklmnop"', split)
        spanning('"abcdefghijkl"', split)
        spanning("abcdefghijkm", split)

    # empty constant
    constants("")
    records(["0", '"a"', '" "', "[1,2]", "{}"])

    # unsigned bytes
    constants(b"\xc3\xa8")
    records([b'"\xc3\xa9"'.decode("latin-1"), b'"\xc3\xa8"'.decode("latin-1"), '"zz"', '"z"',
             b'"\xc3\xa8\x80"'.decode("latin-1")])

    # one query gated by two predicates, one predicate gating two queries
    stream.align()
    two = jpf.Configuration(
        {0: [["v"]], 1: [["v"]]},
        [dict(automaton=0, path=["v"], operator="GE", constant="100", queries=[0]),
         dict(automaton=0, path=["v"], operator="LE", constant="200", queries=[0, 1])])
    stream.config(two.beats())
    records(["[50,300]", "[300]", "[150]", "[50]", "[99,201]"])
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        # bits from EQ (bit 0) to NONE (bit 7)
        equal = 0b01101001
        less = 0b01100110
        greater = 0b01011010
        overflow = 0b01000010
        expected = [equal, less, greater, less, greater, less, less, equal, 0, 0b01111110,
                    0b01101111, equal, greater, greater]
        expected += [equal, less, greater]
        expected += [overflow, equal, less, greater, overflow, less, less, less, overflow, equal]
        expected += [overflow, equal, greater] * 15
        expected += [greater, greater, greater, greater, 0]
        expected += [greater, equal, less, less, greater]
        expected += [3, 0, 3, 2, 3]
        assert [r.match for r in result.records] == expected
    return beats, check


def case_dense():
    configuration = jpf.Configuration(
        {0: [["a"]], 1: [["v"]], 2: [["p"]], 3: [[]], 4: [["b"]]},
        [dict(automaton=1, path=["v"], operator="GE", constant="3", queries=[1]),
         dict(automaton=2, path=["p"], operator="EQ", constant="8", queries=[2]),
         dict(automaton=4, path=["b"], operator="LT", constant="5", queries=[4])])
    generator = random.Random(14)
    stream = Stream()
    stream.config(configuration.beats())

    def chunk(text, events):
        stream.align()
        start = stream.position // jpf.CHUNK_BYTES
        stream.raw(text)
        stream.align()
        expected.append((start, events))

    expected = []
    digit = lambda: str(generator.randint(0, 9))
    for round_number in range(6):
        chunk('{"a":%s,"b":%s}' % (digit(), digit()), 5)
        chunk('{"v":[%s,%s,%s,%s]}' % tuple(digit() for _ in range(4)), 8)
        chunk('{"v":[%s,%s,%s,%s,%s]}' % tuple(digit() for _ in range(5)), 9)
        chunk('{"p":[[%s,%s],[%s,%s],[%s,%s]]}' % tuple(digit() for _ in range(6)), 16)
        chunk('{"p":[[1,2],[3,4],[5,6],[7,8]]}', 20)
        chunk("[" * 16 + "]" * 16, 32)
        chunk("[]" * 16, 32)
        chunk("[[],[],[],[],[],[],[],[],[],[]]\n", 32)
        chunk('{"b":1}{"b":9}{"a":1}[5][6][7]\n', 16)
    chunk('{"v":[1,2,3,4,5]}', 9)

    # dense chunks with records across their boundaries
    stream.align()
    stream.raw('{"a":1}{"b":[1,2,3,4,5,6,7,8],"v":[')
    stream.raw('1,2,3,4,5,6,7,8,9,0,1,2,3,4,5,6]}')
    stream.align()
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        for start, events in expected:
            assert result.chunk_events[start] == events, (start, events, result.chunk_events[start])
        assert verdict_count(result, "malformed") == 0
    return beats, check


def valid_records(stream, generator, count):
    for index in range(count):
        value = generator.randint(0, 999)
        if generator.random() < 0.3:
            stream.raw('{"b":%d}' % value)
        else:
            stream.raw('{"a":%d,"c":"%s"}' % (value, word(generator, 1, 8)))
        stream.newline()


def case_errors():
    configuration = jpf.Configuration(
        {0: [["a"]], 1: [["b"]]},
        [dict(automaton=0, path=["a"], operator="GE", constant="100", queries=[0])])
    generator = random.Random(15)
    stream = Stream()
    stream.config(configuration.beats())

    # missing brace
    stream.raw('{"a":{"b":1}\n')
    valid_records(stream, generator, 1000)
    stream.status()

    # unbalanced quote
    stream.raw('{"a":"xyz}\n')
    valid_records(stream, generator, 1000)
    stream.status()

    # cut stream
    stream.raw('{"a":{"b":"cut')
    stream.flush()
    valid_records(stream, generator, 1000)
    stream.status()

    # stray bytes and events at depth 0
    stream.raw('xyz {"a":123}\n]\n,\n:\n"str"\n42\n}}\n\n\n  \n"a":1\n{"a":100}  tail\n')

    # depth limit, mismatched bracket
    stream.raw("[" * 32 + "]" * 32 + "\n")
    stream.raw('{"a":' + "[" * 32 + "1" + "]" * 32 + "}\n")
    stream.raw('{"a":[1,2}\n{"a":200}\n')
    stream.raw('{"a":[1,2}] {"a":300}\n{"a":400}\n')
    stream.status()

    # reserved kind and unknown opcodes, also inside an open record
    stream.beat((jpf.KIND_RESERVED, 0x1234))
    stream.command(0x00)
    stream.raw('{"a":500,"pad":"%s' % ("p" * 20))
    stream.align()
    stream.command(0x03)
    stream.command(0xFF)
    stream.beat((jpf.KIND_RESERVED, jpf.COMMAND_FLUSH))
    stream.raw('"}\n')
    stream.align()

    # the same errors with the mode off
    stream.write(jpf.ADDRESS_CONTROL, 0)
    stream.raw('{"a":[1,2}] {"a":600}\n{"a":700}\n')
    stream.raw('{"a":' + "[" * 32 + "1" + "]" * 32 + "}\n")
    stream.raw('{"a":{"b":1}\n{"a":800}\n')
    stream.flush()
    stream.raw('{"a":"xyz}\n{"a":900} {"a":901}\n')
    stream.flush()
    stream.raw('x{"a":902}\n\n{"a":\n903}\n')
    valid_records(stream, generator, 1000)
    stream.status()
    stream.align()
    stream.write(jpf.ADDRESS_CONTROL, 1)

    # 1,024 chunks kept, 1,025 dropped
    def long_record(length):
        stream.raw('{"b":"' + "x" * (length - 8) + '"}')

    stream.align()
    long_record(32768)
    stream.raw("\n")
    stream.pad_to_lane(31)
    long_record(32 * 1022 + 2)
    stream.raw("\n")
    stream.align()
    stream.raw("\n")
    long_record(32768)
    stream.raw("\n")
    stream.raw('{"a":111}\n')
    stream.align()
    stream.raw("[" + " " * 31)
    stream.raw(" " * (32 * 1023) + "}\n")
    stream.raw('{"a":112}\n')
    stream.align()
    stream.raw('{"a":"' + "y" * (32 * 1025))
    stream.flush()
    valid_records(stream, generator, 200)
    stream.status()
    beats = stream.finish()

    def check(result):
        long_ones = [r for r in result.records if r.end - r.start > 30000]
        assert [r.verdict for r in long_ones] == ["passed", "passed", "dropped", "dropped", "dropped"]
        assert [r.end // 32 - r.start // 32 + 1 for r in long_ones[:3]] == [1024, 1024, 1025]
    return beats, check


def case_config_traffic():
    span_name = "spanning_key_name"
    queries = {0: [["a"]], 1: [["b", "c"]], 2: [[span_name]], 3: [["d"]], 4: [["e"]]}
    predicates = [dict(automaton=1, path=["b", "c"], operator="GE", constant="10", queries=[1])]
    first = jpf.Configuration(queries, predicates)
    stream = Stream()
    stream.config(first.beats())

    def basics():
        stream.raw('{"a":1}\n{"b":{"c":12}}\n{"b":{"c":9}}\n{"d":1}\n{"e":1}\n{"%s":1}\n' % span_name)
        stream.align()

    basics()

    # new seed with a key across the write: its first five bytes take the old seed
    split = 5
    old_seed = first.seed
    new_seed = old_seed + 1
    while True:
        mixed = jpf.key_hash(span_name, [old_seed] * split + [new_seed] * (len(span_name) - split))
        pairs = [(jpf.key_hash(n, new_seed), 0) for n in first.names] + [(mixed, 0)]
        sets = jpf.dictionary_sets(pairs)
        if all(len(w) <= 2 and (len(w) < 2 or w[0][0] != w[1][0]) for w in sets.values()):
            break
        new_seed += 1
    assert mixed not in (jpf.key_hash(span_name, old_seed), jpf.key_hash(span_name, new_seed))
    entries = jpf.dictionary_entries(first.names, first.classes, new_seed,
                                     extra=[(mixed, first.class_of(span_name))])
    stream.config(first.dictionary_beats(entries))
    stream.pad_to_lane(32 - 2 - split)
    stream.raw('{"' + span_name[:split])
    stream.write(jpf.ADDRESS_SEED, new_seed)
    stream.raw(span_name[split:] + '":1}\n')
    basics()

    # dictionary entry change: d removed, then restored
    d_hash = jpf.key_hash("d", new_seed)
    index = jpf.dictionary_index(d_hash)
    without = jpf.dictionary_entries([n for n in first.names if n != b"d"], first.classes, new_seed,
                                     extra=[(mixed, first.class_of(span_name))])
    stream.write(jpf.ADDRESS_DICT + index, without[index])
    basics()
    stream.write(jpf.ADDRESS_DICT + index, entries[index])
    basics()

    # transition row change: e leads nowhere, then back
    e_class = first.class_of("e")
    stream.config(jpf.transition_row_beats(e_class, first.rows[0]))
    basics()
    stream.config(jpf.transition_row_beats(e_class, first.rows[e_class]))
    basics()

    # the high half takes the low half written last, to whatever row
    a_class = first.class_of("a")
    d_class = first.class_of("d")
    stream.write(jpf.ADDRESS_TRANS + 2 * e_class, first.rows[e_class] & jpf.MASK128)
    stream.write(jpf.ADDRESS_TRANS + 2 * a_class, first.rows[a_class] & jpf.MASK128)
    stream.write(jpf.ADDRESS_TRANS + 2 * d_class + 1, first.rows[d_class] >> 128)
    basics()
    stream.config(jpf.transition_row_beats(d_class, first.rows[d_class]))
    basics()

    # predicate changes between records
    constant = jpf.ADDRESS_PREDICATE
    register = jpf.ADDRESS_PREDICATE + 1
    stream.write(constant, jpf.constant_register("20"))
    basics()
    lower = jpf.predicate_register(1, first.state(1, ["b", "c"]), "LT", [1])
    stream.write(register, lower)
    basics()

    # a constant written between two values of one record
    equal = jpf.predicate_register(1, first.state(1, ["b", "c"]), "EQ", [1])
    stream.write(register, equal)
    stream.write(constant, jpf.constant_register("15"))
    stream.raw('{"b":{"c":[25,')
    stream.align()
    stream.write(constant, jpf.constant_register("25"))
    stream.raw('15]}}\n{"b":{"c":[25,15]}}\n')
    stream.align()
    stream.config(first.predicate_beats())
    basics()

    # newline mode off and on, also inside a record
    stream.write(jpf.ADDRESS_CONTROL, 0)
    stream.raw('{"a":\n1}\n{"b":{"c":\n11}}\n')
    stream.align()
    stream.write(jpf.ADDRESS_CONTROL, 1)
    stream.raw('{"a":\n1}\n{"a":2}\n{"a":')
    stream.align()
    stream.write(jpf.ADDRESS_CONTROL, 0)
    stream.raw('\n3}\n')
    stream.align()
    stream.write(jpf.ADDRESS_CONTROL, 1)
    basics()

    # accept set cleared, then restored
    stream.write(jpf.ADDRESS_ACCEPT, 0)
    basics()
    stream.write(jpf.ADDRESS_ACCEPT, first.accept)
    basics()

    # a key across a status request and a write that changes nothing, split
    # after each of its bytes: the key hash's carry must pass both beats
    for split in range(1, len(span_name)):
        stream.pad_to_lane(32 - 2 - split)
        stream.raw('{"' + span_name[:split])
        stream.status()
        stream.write(jpf.ADDRESS_CONTROL, 1)
        stream.raw(span_name[split:] + '":1}\n')
        stream.align()
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        groups = [r.match for r in result.records]
        normal = [1, 2, 0, 8, 16, 4]
        assert groups[0:6] == normal
        assert groups[6] == 4
        assert groups[7:13] == normal
        assert groups[13:19] == [1, 2, 0, 0, 16, 4]
        assert groups[19:25] == normal
        assert groups[25:31] == [1, 2, 0, 8, 0, 4]
        assert groups[31:37] == normal
        assert groups[37:43] == [1, 2, 0, 1, 16, 4]
        assert groups[43:49] == normal
        assert groups[49:55] == [1, 0, 0, 8, 16, 4]
        assert groups[55:61] == [1, 2, 2, 8, 16, 4]
        assert groups[61:63] == [0, 2]
        assert groups[63:69] == normal
        assert groups[69:71] == [1, 2]
        assert [r.verdict for r in result.records[71:74]] == ["malformed", "passed", "passed"]
        assert groups[74:80] == normal
        assert groups[80:86] == [0] * 6
        assert groups[86:92] == normal
        assert groups[92:] == [4] * (len(span_name) - 1)
        assert len(result.status) == len(span_name)
    return beats, check


def case_chunk_edges():
    escaped_key = 'k\\"ey'
    configuration = jpf.Configuration(
        {0: [["v"]], 1: [[escaped_key]], 2: [["s"]], 3: [["w"]]},
        [dict(automaton=0, path=["v"], operator="PRESENT", queries=[0]),
         dict(automaton=2, path=["s"], operator="EQ", constant="text", queries=[2]),
         dict(automaton=3, path=["w"], operator="LT", constant="5", queries=[3])])
    stream = Stream()
    stream.config(configuration.beats())

    def across(head, tail):
        # head ends in lane 31, tail starts the next chunk
        stream.align()
        stream.pad_to_lane(32 - len(head))
        stream.raw(head)
        stream.raw(tail)
        stream.newline()

    # backslash runs that end at a chunk boundary or cross it
    across('{"v":"ab\\', '"cd","w":1}')
    across('{"v":"ab\\\\', '","w":2}')
    across('{"v":"a\\', '\\","w":3}')
    across('{"v":"a\\\\', '\\"b","w":4}')
    across('{"v":"\\\\\\', '\\\\"}')
    across('{"k\\', '"ey":1}')
    across('{"k\\\\', '"ey":1,"w":0}')
    across('{"s":"te\\', '"xt"}')
    across('{"s":"text\\\\', '\\\\"}')
    across('{"w":1} ab\\', '"\n{"w":2}')

    # runs of one to nine backslashes before a quote, from every lane: an odd
    # run escapes the quote, so the string runs on and the record fails
    for count in range(1, 10):
        for lane in range(32):
            stream.pad_to_lane((lane - 6) % 32)
            stream.raw('{"s":"' + "\\" * count + '","w":1}"}')
            stream.newline()

    # runs that cover a whole chunk
    for count in (32, 33, 63, 64, 65):
        for lane in (0, 31):
            stream.pad_to_lane((lane - 6) % 32)
            stream.raw('{"s":"' + "\\" * count + '","w":1}"}')
            stream.newline()

    # gaps with chunks of whitespace inside them
    stream.align()
    stream.raw('{"s":' + " " * 40 + '"text"' + " " * 40 + "}\n")
    stream.raw('{"s"' + " " * 70 + ':"text"}\n')
    stream.raw("{" + " " * 40 + '"s":"text","w":' + " " * 64 + "3" + " " * 33 + "}\n")
    stream.raw('{"w":"' + " " * 40 + '"}\n')

    # a quote alone in a chunk that has no event
    across('{"s":"text', '"' + " " * 31 + "}")
    across('{"', 's"' + " " * 31 + ':"text"}')
    across('{"s":"', 'text"' + " " * 40 + "}")
    across('{"s":"tex', 't"' + " " * 62 + ',"w":4}')

    # keys and values longer than a chunk
    across('{"s":"' + "t" * 20, "x" * 60 + '","w":2}')
    across('{"' + "q" * 20, "q" * 60 + '":1,"w":2}')
    across('{"w":' + "0" * 20, "0" * 50 + "1}")

    # a key with an empty gap hashes to 0
    stream.raw('{"":1,"w":1}\n{:2}\n')

    # a value or key that ends in each lane, with only whitespace after it in
    # its chunk
    for lane in range(32):
        stream.align()
        stream.pad_to_lane((lane - 5) % 32)
        stream.raw('{"w":3')
        stream.align()
        stream.raw("}\n")
        stream.pad_to_lane((lane - 9) % 32)
        stream.raw('{"w":1,"s"')
        stream.align()
        stream.raw(':"text"}\n')

    # bytes with the top bit set in each byte of a value, in each slot of a
    # group: no element equals the constant, and each is above it
    stream.align()
    stream.write(jpf.ADDRESS_PREDICATE + 2, jpf.constant_register("a" * 12))
    stream.write(jpf.ADDRESS_PREDICATE + 3, jpf.predicate_register(2, configuration.state(2, ["s"]), "EQ", [2]))
    for byte in range(12):
        element = '"' + "a" * byte + "\xe1" + "a" * (11 - byte) + '"'
        stream.raw('{"s":[' + ",".join([element] * 4) + "]}\n")
    stream.raw('{"s":["' + "a" * 12 + '"]}\n')
    stream.align()
    stream.config(configuration.predicate_beats())

    # tabs and carriage returns are whitespace
    stream.raw('{"w":1}\r\n\t{\t"s"\r:\t"text"\r,\r"w"\r:\t2\r}\t\r\n')
    stream.raw('{"s":' + "\r" * 40 + '"text"' + "\t" * 40 + "}\r\n")

    # the same boundaries with the newline mode off
    stream.align()
    stream.write(jpf.ADDRESS_CONTROL, 0)
    across('{"s":"text\n', '","w":1}')
    across('{"s":\n', '\n"text"\n}')
    stream.raw('{"s":' + "\n" * 40 + '"text"' + "\n" * 40 + "}\n")
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        malformed = None
        expected = [9, 9, 9, 9, malformed, 2, malformed, 0, 0, 8, 8]
        expected += [0 if count % 2 else 8 for count in range(1, 10) for lane in range(32)]
        expected += [0 if count % 2 else 8 for count in (32, 33, 63, 64, 65) for lane in (0, 31)]
        expected += [4, 4, 12, 0, 4, 4, 4, 12, 8, 8, 0, 8, 0]
        expected += [8, 12] * 32
        expected += [0] * 12 + [4]
        expected += [8, 12, 4]
        expected += [8, 4, 4]
        assert [r.match if r.verdict != "malformed" else None for r in result.records] == expected
    return beats, check


def nested_value(generator, depth, limit):
    """Compact JSON text of a random value, with repeated keys allowed."""
    choice = generator.random()
    if depth >= limit or choice < 0.2 + 0.1 * depth:
        return generator.choice(["0", "1", "3", "5", "7", "9", '"x"', '"y"', '"zz"'])
    if choice < 0.75:
        members = []
        for index in range(generator.randint(1, 3)):
            key = generator.choice("aaabbbcd")
            members.append('"%s":%s' % (key, nested_value(generator, depth + 1, limit)))
        return "{" + ",".join(members) + "}"
    items = [nested_value(generator, depth + 1, limit) for index in range(generator.randint(1, 3))]
    return "[" + ",".join(items) + "]"


def chain(generator, depth):
    """One member a level down to the given depth, then siblings on the way out."""
    if depth == 0:
        return generator.choice(["1", "5", "9", '"x"'])
    text = '{"%s":%s' % (generator.choice("ab"), chain(generator, depth - 1))
    if generator.random() < 0.6:
        text += ',"%s":%s' % (generator.choice("abc"), generator.choice(["2", "6", '"y"', "[4,8]"]))
    return text + "}"


def nesting_configuration():
    # The seed is not 0 and every constant has bytes, so that the registers
    # differ from their reset values for after_reset.
    names = [b"a", b"b", b"c"]
    return jpf.Configuration(
        {0: [["a", "b"]], 1: [["*", "a", "*", "b"]], 2: [["b", "*", "*", "*", "a"]],
         3: [["a", "a", "a", "a", "a", "a"]], 4: [["c"], ["a", "c"], ["b", "c"]],
         5: [["*", "*", "*", "*", "*", "*"]], 6: [["b", "a", "b"]], 7: [["a", "*", "c"]]},
        [dict(automaton=0, path=["a", "b"], operator="GT", constant="5", queries=[0]),
         dict(automaton=1, path=["*", "a", "*", "b"], operator="LE", constant="3", queries=[1]),
         dict(automaton=2, path=["b", "*", "*", "*", "a"], operator="NE", constant="0", queries=[2]),
         dict(automaton=3, path=["a", "a", "a", "a", "a", "a"], operator="GE", constant="2", queries=[3]),
         dict(automaton=4, path=["c"], operator="EQ", constant="7", queries=[4]),
         dict(automaton=4, path=["a", "c"], operator="LT", constant="4", queries=[4]),
         dict(automaton=5, path=["*", "*", "*", "*", "*", "*"], operator="PRESENT", constant="1", queries=[5]),
         dict(automaton=6, path=["b", "a", "b"], operator="EQ", constant="x", queries=[6]),
         dict(automaton=7, path=["a", "*", "c"], operator="GT", constant="1", queries=[7]),
         dict(automaton=0, path=["a", "b"], operator="LT", constant="9", queries=[0]),
         dict(automaton=6, path=["b", "a", "b"], operator="NE", constant="y", queries=[6]),
         dict(automaton=3, path=["a", "a", "a", "a", "a", "a"], operator="LE", constant="8", queries=[3, 5])],
        seed=jpf.find_seed(names, first=1))


def case_nesting():
    configuration = nesting_configuration()
    tiny = jpf.Configuration(
        {q: [[]] for q in range(8)},
        [dict(automaton=q, path=[], operator=operator, constant=constant, queries=[q])
         for q, (operator, constant) in enumerate([("EQ", "1"), ("LT", "5"), ("GE", "3"), ("NE", "7"),
                                                   ("GT", "6"), ("LE", "2"), ("EQ", "9"), ("PRESENT", "")])])
    generator = random.Random(16)
    stream = Stream()
    stream.config(tiny.beats())

    def tiny_record():
        return "[%d]" % generator.randint(0, 9)

    # Ten tiny records a chunk end two records in every group. A record alone
    # in a chunk before each run shifts the pairs, so that from the reset on
    # the second end of a group takes each descriptor position of both parities.
    for part in range(2):
        stream.raw(tiny_record())
        stream.align()
        for chunk in range(26):
            stream.raw("".join(tiny_record() for index in range(10)))
            stream.align()

    # tiny records, up to eleven ends in a beat, closed by a flush
    for count in range(1, 17):
        for index in range(count):
            stream.raw(generator.choice([tiny_record()] * 5 + ["[]", "{}"]))
        stream.flush()
    stream.config(configuration.beats())

    # Arrays opened right after a key push the object's state and then the
    # key's state several times in one group. Newlines before the record move
    # it to each position in a group.
    templates = ['{"a":{"d":%s1%s,"b":7}}', '{"d":%s1%s,"c":7,"a":{"c":2}}', '{"b":{"a":{"d":%s"q"%s,"b":"x"}}}',
                 '{"a":{"b":%s{"c":1}%s,"c":3},"c":7}']
    for shift in range(4):
        for depth in range(1, 9):
            for template in templates:
                stream.align()
                stream.raw("\n" * shift)
                stream.raw(template % ("[" * depth, "]" * depth))
                stream.newline()
    stream.align()

    # random nesting, packed so that groups hold several pushes and pops
    for index in range(150):
        if generator.random() < 0.3:
            text = chain(generator, generator.randint(1, 31))
        else:
            text = nested_value(generator, 0, generator.randint(2, 12))
            if not text.startswith("{"):
                text = '{"a":' + text + "}"
        stream.raw(text)
        stream.raw(generator.choice(["", " ", "\n"]))
    stream.raw("\n")
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        matched = 0
        for record in result.records:
            matched |= record.match
        assert matched == 0xFF, hex(matched)
        stack = [r.match for r in result.records[658:658 + 128]]
        assert stack == [1, 16, 64, 16] * 32, stack
        deep = [r for r in result.records if r.verdict == "malformed"]
        assert len(deep) < 10, len(deep)
        return "%d records, %d passed" % (len(result.records), verdict_count(result, "passed"))
    return beats, check


def case_after_reset():
    # The bench plays this case right after nesting and a core reset, from the
    # first credit. The tables keep what nesting wrote last, and every register
    # is back at its reset value: newline mode on, seed 0, nothing accepted,
    # and predicates that gate nothing with empty constants.
    configuration = nesting_configuration()
    tables = jpf.Model()
    tables.run(case_nesting()[0])
    after = jpf.Model()
    after.dictionary = list(tables.dictionary)
    after.transitions = list(tables.transitions)

    stream = Stream()
    record = '{"a":{"b":{}}}'
    stream.raw(record + '\n{"a":1\n' + record + "\n")
    stream.align()
    stream.write(jpf.ADDRESS_ACCEPT, configuration.accept)
    stream.raw(record + "\n")
    stream.align()
    stream.write(jpf.ADDRESS_SEED, configuration.seed)
    stream.raw(record + "\n")
    stream.status()

    # Each predicate in turn: "0" is above an empty constant and not above
    # any constant that nesting left.
    state = configuration.state(0, ["a", "b"])
    for predicate in range(jpf.NUM_PREDICATES):
        stream.write(jpf.ADDRESS_PREDICATE + 2 * predicate + 1, jpf.predicate_register(0, state, "GT", [0]))
        stream.raw('{"a":{"b":0}}\n')
        stream.align()
        stream.write(jpf.ADDRESS_PREDICATE + 2 * predicate + 1, 0)

    # the last record has no command after it, so its beat leaves only
    # because nothing else can follow
    stream.raw(record + "\n")
    beats = stream.finish()

    def check(result):
        matches = [r.match if r.verdict != "malformed" else None for r in result.records]
        assert matches == [0, None, 0, 0, 1] + [1] * jpf.NUM_PREDICATES + [1], matches
    return beats, check, after.run


def ignored_bits(address, value):
    """The value with every bit that the register ignores set."""
    if address == jpf.ADDRESS_CONTROL:
        return value | (jpf.MASK128 & ~1)
    if address == jpf.ADDRESS_SEED:
        return value | (jpf.MASK128 & ~jpf.MASK32)
    if address == jpf.ADDRESS_ACCEPT:
        return value | (jpf.MASK128 & ~jpf.MASK64)
    if jpf.ADDRESS_DICT <= address < jpf.ADDRESS_DICT + jpf.DICTIONARY_SETS:
        return value | (jpf.MASK128 & ~jpf.MASK64)
    if jpf.ADDRESS_PREDICATE <= address < jpf.ADDRESS_PREDICATE + 2 * jpf.NUM_PREDICATES:
        if address & 1:
            return value | (jpf.MASK128 & ~0x1FFFF)
        return value | (jpf.MASK128 & ~((1 << 100) - 1))
    return value


def is_register(address):
    return (address in (jpf.ADDRESS_CONTROL, jpf.ADDRESS_SEED, jpf.ADDRESS_ACCEPT)
            or jpf.ADDRESS_DICT <= address < jpf.ADDRESS_DICT + jpf.DICTIONARY_SETS
            or jpf.ADDRESS_TRANS <= address < jpf.ADDRESS_TRANS + 2 * jpf.CLASSES
            or jpf.ADDRESS_PREDICATE <= address < jpf.ADDRESS_PREDICATE + 2 * jpf.NUM_PREDICATES)


def case_config_space():
    configuration = jpf.Configuration(
        {0: [["a"]], 1: [["b", "c"]], 2: [["d"]], 3: [["e"]]},
        [dict(automaton=1, path=["b", "c"], operator="GE", constant="10", queries=[1]),
         dict(automaton=2, path=["d"], operator="EQ", constant="50", queries=[2]),
         dict(automaton=3, path=["e"], operator="NE", constant="no", queries=[3])])
    stream = Stream()

    # every write with the bits that it ignores set, in the address field too
    for kind, data in configuration.beats():
        address = data & 0xFFFF
        value = ignored_bits(address, data >> 128)
        junk = (0x5A5A5A5A5A5A5A5A5A5A5A5A5A5A << 16) & jpf.MASK128
        stream.beat((kind, address | junk | (value << 128)))

    def basics():
        stream.raw('{"a":1}\n{"b":{"c":12}}\n{"b":{"c":9}}\n{"d":50}\n{"d":"50"}\n{"d":51}\n'
                   '{"e":"no"}\n{"e":"yes"}\n{"a":1\n{"a":2}\n')
        stream.align()

    basics()

    # constant bytes past the length are ignored
    stream.write(jpf.ADDRESS_PREDICATE + 2, jpf.constant_register("50") | (0x414243444546474849 << 16))
    basics()

    # constant lengths of 13 to 15 lie above every value that is not overflowed
    e_state = configuration.state(3, ["e"])
    for length, operator in ((13, "LT"), (14, "GT"), (15, "LE"), (13, "NE"), (15, "GE"), (14, "EQ")):
        stream.write(jpf.ADDRESS_PREDICATE + 4, (length << 96) | int.from_bytes(b"zzzzzzzzzzzz", "little"))
        stream.write(jpf.ADDRESS_PREDICATE + 5, jpf.predicate_register(3, e_state, operator, [3]))
        stream.raw('{"e":"no"}\n{"e":"zzzzzzzzzzzzz"}\n{"e":"zzzzzzzzzzzzzz"}\n')
        stream.align()
    stream.config(configuration.predicate_beats())
    basics()

    # every predicate register in turn, with the others gating nothing
    d_state = configuration.state(2, ["d"])
    for predicate in range(jpf.NUM_PREDICATES):
        stream.write(jpf.ADDRESS_PREDICATE + 2 * predicate + 1, 0)
    for predicate in range(jpf.NUM_PREDICATES):
        stream.write(jpf.ADDRESS_PREDICATE + 2 * predicate, jpf.constant_register("50"))
        stream.write(jpf.ADDRESS_PREDICATE + 2 * predicate + 1, jpf.predicate_register(2, d_state, "EQ", [2]))
        stream.raw('{"d":51}')
        stream.align()
        stream.raw('{"d":50}')
        stream.align()
        stream.write(jpf.ADDRESS_PREDICATE + 2 * predicate + 1, 0)
    stream.config(configuration.predicate_beats())
    basics()

    # writes one address bit away from a register, and to predicates past the
    # last, change nothing
    targets = [jpf.ADDRESS_CONTROL, jpf.ADDRESS_SEED, jpf.ADDRESS_ACCEPT]
    for name in configuration.names:
        targets.append(jpf.ADDRESS_DICT + jpf.dictionary_index(jpf.key_hash(name, configuration.seed)))
    for klass in range(len(configuration.names) + 1):
        targets += [jpf.ADDRESS_TRANS + 2 * klass, jpf.ADDRESS_TRANS + 2 * klass + 1]
    for predicate in range(jpf.NUM_PREDICATES):
        targets += [jpf.ADDRESS_PREDICATE + 2 * predicate, jpf.ADDRESS_PREDICATE + 2 * predicate + 1]
    neighbours = []
    for target in targets:
        for bit in range(16):
            address = target ^ (1 << bit)
            if not is_register(address) and address not in neighbours:
                neighbours.append(address)
    neighbours += [a for a in range(jpf.ADDRESS_PREDICATE + 2 * jpf.NUM_PREDICATES, jpf.ADDRESS_PREDICATE + 64)
                   if a not in neighbours]
    never = jpf.predicate_register(1, 0, "NONE", range(jpf.AUTOMATA))
    for address in neighbours:
        stream.write(address, never if address & 1 else 0)
    basics()
    stream.write(jpf.ADDRESS_CONTROL, 1)
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        normal = [1, 2, 0, 4, 4, 0, 0, 8, "malformed", 1]
        groups = [r.match if r.verdict != "malformed" else r.verdict for r in result.records]
        assert groups[0:10] == normal, groups[0:10]
        assert groups[10:20] == normal
        assert groups[20:38] == [8, 0, 0, 0, 0, 0, 8, 0, 0, 8, 8, 8, 0, 0, 0, 0, 0, 0], groups[20:38]
        assert groups[38:48] == normal
        assert groups[48:72] == [0, 4] * jpf.NUM_PREDICATES
        assert groups[72:82] == normal
        assert groups[82:92] == normal
    return beats, check


def case_status_limit():
    configuration = jpf.Configuration({0: [["a"]]})
    stream = Stream()
    stream.config(configuration.beats())
    stream.raw('{"a":"' + "x" * (32 * 40 - 8) + '"}\n')
    for index in range(3):
        stream.status()
    stream.raw('{"a":1}\n{"b":2}\n')
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        assert len(result.status) == 4
    return beats, check


def case_credit_count():
    # one passing record of 300 beats, more than the host credit count holds
    configuration = jpf.Configuration({0: [["a"]]})
    stream = Stream()
    stream.config(configuration.beats())
    stream.raw('{"a":"' + "x" * (32 * 300 - 8) + '"}\n')
    stream.status()
    beats = stream.finish()

    def check(result):
        assert len(result.record_bytes) == 32 * 300
    return beats, check


def case_backlog_half_filled():
    # A status request ends the rounds in which the record buffer and the
    # descriptor queue settle, and the bench measures the rounds after it.
    configuration = jpf.Configuration({0: [["a"]]})
    stream = Stream()
    stream.config(configuration.beats())
    for round_number in range(BACKLOG_SETTLING[0] + BACKLOG_MEASURED[0]):
        if round_number == BACKLOG_SETTLING[0]:
            stream.status()
        stream.raw('{"a":"' + "x" * (32 * 100 - 8) + '"}')
        for index in range(100):
            stream.raw('{"a":"%08d"}' % (round_number * 100 + index))
            stream.spaces(15)
            stream.raw("\n")
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        check_events(result)
        rounds = BACKLOG_SETTLING[0] + BACKLOG_MEASURED[0]
        assert verdict_count(result, "passed") == rounds * 101
        assert len(result.status) == 2
        worst = worst_window(result.passing_bytes_per_chunk())
        return "worst 2,048-chunk window %.1f%% passing" % (100 * worst)
    return beats, check


def case_backlog_short_records():
    # With a packer that falls behind, the descriptor queue fills after about
    # twenty rounds and the input then slows every round.
    configuration = jpf.Configuration({0: [["a"]]})
    stream = Stream()
    stream.config(configuration.beats())
    for round_number in range(BACKLOG_SETTLING[1] + BACKLOG_MEASURED[1]):
        if round_number == BACKLOG_SETTLING[1]:
            stream.status()
        stream.raw('{"a":"' + "x" * (32 * 212 - 8) + '"}')
        for index in range(100):
            stream.raw('{"a":%d}' % (index % 10))
            stream.spaces(24)
            stream.raw("\n")
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        check_events(result)
        rounds = BACKLOG_SETTLING[1] + BACKLOG_MEASURED[1]
        assert verdict_count(result, "passed") == rounds * 101
        assert len(result.status) == 2
        worst = worst_window(result.passing_bytes_per_chunk())
        return "worst 2,048-chunk window %.1f%% passing" % (100 * worst)
    return beats, check


def case_record_pairs():
    # A 100-chunk record, then 200 chunks that each end two records, 25
    # rounds. Every record passes, 41.7% of the bytes. The bench measures
    # rounds 16 to 23, between the two status requests.
    configuration = jpf.Configuration({0: [[]]})
    stream = Stream()
    stream.config(configuration.beats())
    for round_number in range(RECORD_PAIRS_ROUNDS):
        if round_number in (RECORD_PAIRS_MEASURED[0] - 1, RECORD_PAIRS_MEASURED[1]):
            stream.status()
        stream.raw('{"a":"' + "x" * (32 * 100 - 8) + '"}')
        for index in range(200):
            before = index % 8
            stream.spaces(before)
            stream.raw("{}")
            stream.spaces(13)
            stream.raw("[]")
            stream.spaces(15 - before)
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        check_events(result)
        assert verdict_count(result, "passed") == RECORD_PAIRS_ROUNDS * 401
        assert len(result.status) == 3
        worst = check_passing(result)
        return "worst 2,048-chunk window %.1f%% passing" % (100 * worst)
    return beats, check


def recovery_configuration():
    return jpf.Configuration({0: [["a"]]})


def recovery_records(stream):
    # Chunks 0 to 90 hold numbered records, those from RECOVERY_FIRST_PASSING
    # on passing, and chunks 91 to 97 the sequence of the host reset test.
    label = 0
    while stream.position < 91 * jpf.CHUNK_BYTES - 40:
        key = "a" if label >= RECOVERY_FIRST_PASSING else "b"
        length = 14 + (label * 7) % 23
        stream.raw('{"%s":"%d%s"}\n' % (key, label, "x" * length))
        label += 1
    stream.align()
    assert stream.position == 91 * jpf.CHUNK_BYTES
    record = '{"a":"78' + "x" * 98 + '"}'
    assert len(record) == 108
    stream.raw(record + "\n")
    stream.align()
    stream.status()
    for text in ('{"a":"80"}{"a":"79x"}', '{"a":"82xx"}{"a":"81"}', '{"a":"83xxx"}'):
        stream.raw(text + "\n")
        stream.align()
    stream.status()
    assert stream.chunks == 98


def case_recovery():
    stream = Stream()
    stream.config(recovery_configuration().beats())
    recovery_records(stream)
    beats = stream.finish()

    def check(result):
        labels = [record_label(result, r) for r in result.records if r.verdict == "passed"]
        assert labels[-6:] == ["78", "80", "79", "82", "81", "83"], labels[-6:]
        return "%d passing records" % len(labels)
    return beats, check


def record_label(result, record):
    text = result.stream[record.start:record.end + 1].decode("latin-1")
    return text[6:8]


def case_recovery_again():
    # The same records after only the register writes, for the bench's sweep,
    # which plays them many times after the recovery case has written the
    # tables. A core reset clears the registers and keeps the tables.
    tables = jpf.Model()
    tables.run(case_recovery()[0])
    after = jpf.Model()
    after.dictionary = list(tables.dictionary)
    after.transitions = list(tables.transitions)

    configuration = recovery_configuration()
    stream = Stream()
    stream.config(configuration.control_beats() + configuration.predicate_beats())
    recovery_records(stream)
    beats = stream.finish()
    return beats, case_recovery()[1], after.run


def case_host_cut():
    # Rounds of one passing record of three to seven beats, then a newline and
    # a status request. The bench cuts each record with a host reset after
    # the fabric has taken one or two of its beats.
    stream = Stream()
    stream.config(recovery_configuration().beats())
    for round_number in range(HOST_CUT_ROUNDS):
        beats = 3 + round_number % 5
        stream.raw('{"a":"%d%s"}\n' % (round_number, "x" * (32 * beats - 12)))
        stream.status()
    beats = stream.finish()

    def check(result):
        assert verdict_count(result, "passed") == HOST_CUT_ROUNDS
        assert len(result.status) == HOST_CUT_ROUNDS
    return beats, check


def case_resume_rewind():
    # One failing record a chunk, so that no record passes after the core
    # reset and the head of the descriptor queue moves in almost every cycle,
    # then passing records around two status requests. The bench sweeps a
    # host reset through the failing records.
    stream = Stream()
    stream.config(recovery_configuration().beats())
    for chunk in range(RESUME_REWIND_CHUNKS):
        stream.raw('{"b":%d}\n' % chunk)
        stream.align()
    stream.status()
    for index in range(8):
        stream.raw('{"a":"%d%s"}\n' % (index, "x" * (10 * index)))
    stream.align()
    stream.status()
    beats = stream.finish()

    def check(result):
        assert verdict_count(result, "failed") == RESUME_REWIND_CHUNKS
        assert verdict_count(result, "passed") == 8
        assert len(result.status) == 2
    return beats, check


def status_wait_stream(candidates):
    # Failing records of 1,024 bytes around one passing record of 3,200 bytes
    # in chunks 1,120 to 1,219, after a status request. With candidates, a
    # passing record of two beats and 30 one-chunk failing records take the
    # place of the first failing record, before the status request.
    failing = '{"c":"' + "f" * (32 * jpf.CHUNK_BYTES - 9) + '"}\n'
    passing = '{"a":"' + "p" * (STATUS_WAIT_PASSING_CHUNKS * jpf.CHUNK_BYTES - 9) + '"}\n'
    stream = Stream()
    stream.config(recovery_configuration().beats())
    before = STATUS_WAIT_BEFORE
    if candidates:
        stream.raw('{"a":"' + "r" * (2 * jpf.CHUNK_BYTES - 10) + '"}\n')
        stream.align()
        for chunk in range(30):
            stream.raw('{"c":%d}\n' % chunk)
            stream.align()
        before -= 1
    stream.status()
    for index in range(before):
        stream.raw(failing)
    assert stream.position == 1120 * jpf.CHUNK_BYTES
    stream.raw(passing)
    for index in range(STATUS_WAIT_AFTER):
        stream.raw(failing)
    beats = stream.finish()
    assert stream.chunks == 2436

    def check(result):
        assert verdict_count(result, "failed") == before + 30 * candidates + STATUS_WAIT_AFTER
        assert verdict_count(result, "passed") == 1 + candidates
        assert len(result.status) == 1
        assert {word & 0xFF for word in result.record_bytes[-3193:-2]} == {ord("p")}
    return beats, check


def case_status_wait():
    return status_wait_stream(False)


def case_status_wait_candidate():
    return status_wait_stream(True)


def filled_record(key, fill, length):
    return '{"%s":"%s"}' % (key, fill * (length - 8))


def case_status_wait_reset():
    # A status request, 150 failing records in chunks 0 to 3,749, 24 spaces,
    # a passing record in chunks 3,750 to 3,841 and 50 more failing records.
    # The bench resets the host after the input has stopped, so that the
    # queue rewinds to the status request and reads the failing records again.
    stream = Stream()
    stream.config(recovery_configuration().beats())
    stream.status()
    for index in range(STATUS_WAIT_RESET_BEFORE):
        stream.raw(filled_record("c", "f", STATUS_WAIT_RESET_FAILING))
    assert stream.position == 3750 * jpf.CHUNK_BYTES
    stream.spaces(STATUS_WAIT_RESET_LANE)
    stream.raw(filled_record("a", "p", STATUS_WAIT_RESET_PASSING))
    assert (stream.position - 1) // jpf.CHUNK_BYTES == 3841
    for index in range(STATUS_WAIT_RESET_AFTER):
        stream.raw(filled_record("c", "f", STATUS_WAIT_RESET_FAILING))
    beats = stream.finish()

    def check(result):
        assert verdict_count(result, "failed") == STATUS_WAIT_RESET_BEFORE + STATUS_WAIT_RESET_AFTER
        assert verdict_count(result, "passed") == 1
        assert len(result.status) == 1
        assert bytes(word & 0xFF for word in result.record_bytes) \
            == filled_record("a", "p", STATUS_WAIT_RESET_PASSING).encode("latin-1")
    return beats, check


def case_status_wait_reset_random(episode):
    # A status request, up to 4,000 chunks of failing records of 16 to 32
    # chunks, a passing record of up to 3,200 bytes at a random lane, and up
    # to 2,500 more chunks of failing records.
    generator = random.Random(STATUS_WAIT_RESET_SEED + episode)
    stream = Stream()
    stream.config(recovery_configuration().beats())
    stream.status()

    def failing_records(chunks):
        end = stream.position + chunks * jpf.CHUNK_BYTES
        while stream.position < end:
            stream.raw(filled_record("c", "f", generator.randint(16, 32) * jpf.CHUNK_BYTES))

    failing_records(generator.randint(0, 4000))
    stream.pad_to_lane(generator.randrange(jpf.CHUNK_BYTES))
    passing = filled_record("a", "p", generator.randint(9, 3200))
    stream.raw(passing)
    failing_records(generator.randint(0, 2500))
    beats = stream.finish()

    def check(result):
        assert verdict_count(result, "passed") == 1
        assert len(result.status) == 1
        assert bytes(word & 0xFF for word in result.record_bytes) == passing.encode("latin-1")
        record = next(record for record in result.records if record.verdict == "passed")
        return "passing record of %d bytes from chunk %d" % (len(passing), record.start // jpf.CHUNK_BYTES)
    return beats, check


def transition_hold_configuration():
    # Key "a" in class 5, every transition row zero, and state 1 of automaton
    # 0 accepting, so only a row that steps automaton 0 lets a record pass.
    names = {b"a": 5}
    entries = jpf.dictionary_entries([b"a"], names, TRANSITION_HOLD_SEED)
    beats = [jpf.config_beat(jpf.ADDRESS_CONTROL, 1),
             jpf.config_beat(jpf.ADDRESS_SEED, TRANSITION_HOLD_SEED),
             jpf.config_beat(jpf.ADDRESS_ACCEPT, 0x2)]
    beats += [jpf.config_beat(jpf.ADDRESS_DICT + index, entry) for index, entry in enumerate(entries)]
    for klass in range(jpf.CLASSES):
        beats += jpf.transition_row_beats(klass, 0)
    for index in range(jpf.NUM_PREDICATES):
        beats += jpf.predicate_beats(index, 0, 0)
    return beats


def case_transition_hold():
    # Leaves the transition row's holding register at 1 before the core reset
    # that starts transition_hold_reset.
    stream = Stream()
    stream.config(transition_hold_configuration())
    stream.raw('{"a":1}\n')
    stream.align()
    stream.write(jpf.ADDRESS_TRANS + 2 * 9, 1)
    stream.write(jpf.ADDRESS_TRANS + 2 * 9 + 1, 0)
    stream.raw('{"a":1}\n')
    stream.status()
    beats = stream.finish()

    def check(result):
        assert [r.match for r in result.records] == [0, 0]
    return beats, check


def case_transition_hold_reset():
    # After the core reset a high half alone writes row 5 with a low half of
    # zero, so automaton 0 stays in state 0 and the record fails.
    tables = jpf.Model()
    tables.run(case_transition_hold()[0])
    after = jpf.Model()
    after.dictionary = list(tables.dictionary)
    after.transitions = list(tables.transitions)

    stream = Stream()
    stream.write(jpf.ADDRESS_SEED, TRANSITION_HOLD_SEED)
    stream.write(jpf.ADDRESS_ACCEPT, 0x2)
    stream.write(jpf.ADDRESS_TRANS + 2 * 5 + 1, 0)
    stream.raw('{"a":1}\n')
    stream.status()
    beats = stream.finish()

    def check(result):
        assert [(r.verdict, r.match) for r in result.records] == [("failed", 0)]
        assert result.record_bytes == []
    return beats, check, after.run


def case_descriptors():
    # Sixteen two-byte records a chunk end two records in every group, the
    # most that the descriptor queue can receive. With the host withholding
    # its credits the queue fills long before the record buffer does.
    configuration = jpf.Configuration({0: [[]]})
    stream = Stream()
    stream.config(configuration.beats())
    for chunk in range(40):
        stream.raw("".join("{}" if (chunk + index) % 3 else "[]" for index in range(16)))
    for chunk in range(8):
        stream.raw("{}\n" * 10 + "\n\n")
    stream.status()
    beats = stream.finish()

    def check(result):
        assert verdict_count(result, "passed") == 40 * 16 + 8 * 10
        return "%d records" % len(result.records)
    return beats, check


def case_record_ends():
    # A passing record of 32,767 bytes leaves 31 bytes in the partly filled
    # beat, and each record of the chunks of sixteen two-byte records after
    # it adds two. Seven pairs of them end sixteen records in that beat
    # before it fills, and so does every later seventh pair.
    length = 1024 * jpf.CHUNK_BYTES - 1
    configuration = jpf.Configuration({0: [[]]})
    stream = Stream()
    stream.config(configuration.beats())
    stream.raw('{"a":"' + "x" * (length - 8) + '"}\n')
    assert stream.position == 1024 * jpf.CHUNK_BYTES
    for chunk in range(RECORD_ENDS_CHUNKS):
        stream.raw("{}" * 16)
    stream.status()
    beats = stream.finish()

    def check(result):
        assert verdict_count(result, "passed") == 1 + 16 * RECORD_ENDS_CHUNKS
        assert len(result.record_bytes) == length + 32 * RECORD_ENDS_CHUNKS
        return "%d records" % len(result.records)
    return beats, check


def framing_configuration():
    return jpf.Configuration(
        {0: [[]], 1: [["a"]], 2: [["*", "b"]], 3: [["a", "b"]]},
        [dict(automaton=1, path=["a"], operator="EQ", constant="1", queries=[1]),
         dict(automaton=2, path=["*", "b"], operator="GT", constant="1", queries=[2]),
         dict(automaton=3, path=["a", "b"], operator="NE", constant="x", queries=[3])])


def random_member(generator, depth):
    if depth > 5 or generator.random() < 0.3:
        return generator.choice(["1", "2", '"x"', "7", ""])
    if generator.random() < 0.5:
        return "[" + ",".join(random_member(generator, depth + 1) for index in range(generator.randint(0, 3))) + "]"
    return "{" + ",".join('"%s":%s' % (generator.choice("abc"), random_member(generator, depth + 1))
                          for index in range(generator.randint(0, 3))) + "}"


def broken(generator, text):
    # swaps, drops or adds one bracket, or puts a newline inside
    places = [i for i, c in enumerate(text) if c in "{}[]"]
    place = generator.choice(places)
    choice = generator.randrange(4)
    swap = {"{": "[", "[": "{", "}": "]", "]": "}"}
    if choice == 0:
        return text[:place] + swap[text[place]] + text[place + 1:]
    if choice == 1:
        return text[:place] + text[place + 1:]
    if choice == 2:
        return text[:place] + generator.choice("{}[]") + text[place:]
    return text[:place] + "\n" + text[place:]


def case_framing():
    # Records that close and reopen containers inside one group, at every slot
    # position, with mismatched closing brackets against the containers of
    # earlier groups and new records right after a record end or a skip.
    generator = random.Random(23)
    stream = Stream()
    stream.config(framing_configuration().beats())
    templates = ['{"z":0,"a":[1,2],"b":7}', '{"z":0,"a":{"b":2},"b":[7]}', '[{"a":1},{"b":2}]',
                 '[[1,{"b":2}],"x"]', '{"a":[[1]],"b":2}', '{"a":1,"b":2]', '{"a":{"b":1]',
                 '{"a":[1}', '[{"a":1]', '{"a":{"b":1}]', '[[1],[2}', '{"a":1]\n[[1]]',
                 '{"a":1]\n{"a":{"b":2}}', '[1}\n{"a":[{"b":3}]}', '{}{"a":{"b":{"c":1}}}', '[][[[1]]]',
                 '{"a":1}]\n{"b":[2]}', '[}[{"a":1}]', '{"a":[]}{"a":[1]}']

    # A value right after a closing bracket takes the state of the container
    # around it, and a record 32 deep right after a record end in the same
    # group is still well formed.
    for count in range(4):
        templates.append('{"a":[0' + ",0" * count + ']1}')
        templates.append('{"c":[{"b":0' + ',"a":0' * count + '}2]}')
    for record in ['{"a":1}', "[1,2]", '{"a":[1]}', "[[1],2]"]:
        templates.append(record + '{"a":' + "[" * 31 + "]" * 31 + "}")
        templates.append(record + "[1," + "[" * 31 + "]" * 31 + "]")
        templates.append(record + "[][" + "[" * 31 + "]" * 31 + "]")
    for shift in range(4):
        for template in templates:
            stream.align()
            stream.raw("\n" * shift)
            stream.raw(template)
            stream.newline()
    stream.align()

    def random_stream(count):
        for index in range(count):
            text = random_member(generator, 0)
            if not text.startswith(("{", "[")):
                text = "[" + text + "]"
            if generator.random() < 0.35:
                text = broken(generator, text)
            stream.raw(text)
            stream.raw(generator.choice(["", "", " ", "\n"]))

    random_stream(120)
    stream.raw("\n")
    stream.flush()
    stream.status()

    # The same without newline-delimited mode. Stray commas, each counted as
    # malformed, move the records across the slots.
    stream.write(jpf.ADDRESS_CONTROL, 0)
    stream.newline_mode = False
    for shift in range(4):
        for template in templates:
            stream.align()
            stream.raw("," * shift)
            stream.raw(template.replace("\n", " "))
            stream.raw(" ")
    stream.align()
    random_stream(120)
    stream.flush()
    stream.status()
    beats = stream.finish()

    def check(result):
        malformed = verdict_count(result, "malformed")
        assert malformed > 100, malformed
        return "%d records, %d passed, %d malformed" % (len(result.records), verdict_count(result, "passed"),
                                                        malformed)
    return beats, check


CASE_BUILDERS = {
    "after_reset": case_after_reset,
    "array_values": case_array_values,
    "backlog_half_filled": case_backlog_half_filled,
    "backlog_short_records": case_backlog_short_records,
    "basic": case_basic,
    "chunk_edges": case_chunk_edges,
    "config_space": case_config_space,
    "config_traffic": case_config_traffic,
    "credit_count": case_credit_count,
    "dense": case_dense,
    "descriptors": case_descriptors,
    "errors": case_errors,
    "framing": case_framing,
    "hash_seed": case_hash_seed,
    "host_cut": case_host_cut,
    "nesting": case_nesting,
    "record_ends": case_record_ends,
    "record_pairs": case_record_pairs,
    "recovery": case_recovery,
    "recovery_again": case_recovery_again,
    "short_records": case_short_records,
    "status_limit": case_status_limit,
    "resume_rewind": case_resume_rewind,
    "status_wait": case_status_wait,
    "status_wait_candidate": case_status_wait_candidate,
    "status_wait_reset": case_status_wait_reset,
    "sweep": case_sweep,
    "transition_hold": case_transition_hold,
    "transition_hold_reset": case_transition_hold_reset,
    "values": case_values,
    "workload": case_workload,
}

for episode in range(STATUS_WAIT_RESET_CASES):
    CASE_BUILDERS["status_wait_reset_random/%02d" % episode] = \
        lambda episode=episode: case_status_wait_reset_random(episode)

# The final revision's cases, beside the base's
import final_cases  # noqa: E402
CASE_BUILDERS.update(final_cases.builders(sys.modules[__name__]))


def digest(folder):
    result = {}
    for name in sorted(os.listdir(folder)):
        with open(os.path.join(folder, name), "rb") as handle:
            result[name] = hashlib.sha256(handle.read()).hexdigest()
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    names = arguments.cases or sorted(CASE_BUILDERS)
    failed = False
    for name in names:
        built = CASE_BUILDERS[name]()
        beats, check = built[:2]
        result = built[2](beats) if len(built) > 2 else jpf.run(beats)
        note = check(result)
        if arguments.check:
            with tempfile.TemporaryDirectory() as scratch:
                jpf.write_case(scratch, beats, result, COMMAND)
                same = digest(scratch) == digest(os.path.join(CASES, name))
            print("%-16s %s" % (name, "same" if same else "DIFFERENT"))
            failed |= not same
        else:
            jpf.write_case(os.path.join(CASES, name), beats, result, COMMAND)
            print("%-16s %6d beats %6d chunks %7d record bytes %3d status beats  %s" % (
                name, len(beats), result.counters["chunks"], len(result.record_bytes), len(result.status),
                note or ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
