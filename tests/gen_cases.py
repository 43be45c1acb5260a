#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import vse_model as vm  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")
HEADER = "// tests/gen_cases.py generated this file; edit the script and rerun it\n"

# Command opcodes, shared with tb/vse_tb.sv
OP_END = 0
OP_BEAT = 1
OP_LOOP = 2
OP_MEASURE = 3
OP_CORE_RESET = 4
OP_APB_WRITE = 16
OP_APB_READ = 17
OP_DRAIN = 18
OP_WAIT = 19
OP_READY = 20
OP_APB_RESET_SWEEP = 21
OP_RANDOM_START = 22
OP_SYNC = 23
OP_APB_RESET = 24
OP_TEST_MODE = 25
OP_REVISION = 5

FLAG_ERROR = 0x01
FLAG_BOTH = 0x02
FLAG_ANY_ERROR = 0x02
FLAG_BATCH_END = 0x04
FLAG_PASS = 0x40
FLAG_CONCURRENT = 0x80

# Measured sections: the workload's bars, a report alone, or bounds on the dictionary's waits
MEASURE_WORKLOAD = 0
MEASURE_REPORT = 1
MEASURE_WAITS = 2

# Figures of the measured dictionary waits
WAITS_PROBES = 0
WAITS_LONG_INSERTS = 1
WAITS_NEW_AFTER_HIT = 2

# Input waits of a key that needs more than one probe: one lap of the probe ring for each further probe
PROBE_LAP_CYCLES = 6
LONG_INSERT_WAIT_LIMIT = 16
NEW_AFTER_HIT_WAIT_LIMIT = 8

# Revisions that a case's expected streams hold for
REVISION_BITS = {"A": 1, "B": 2}

# Expected-stream line flags
LINE_LAST = 0x01
LINE_SEGMENT = 0x02
LINE_REWIND = 0x04
LINE_END = 0x08
LINE_OPTIONAL = 0x10

RESET_NS = 40
SCHEMA_ENTRIES = 16

# Memory depths of tb/vse_tb.sv
STIM_DEPTH = 32768
VAR_DEPTH = 16384
COL_DEPTH = 8192


class Obj:
    """An object with its fields in order, duplicates allowed."""

    def __init__(self, *pairs):
        self.pairs = list(pairs)


class Double:
    def __init__(self, value):
        self.bits = struct.unpack("<Q", struct.pack("<d", value))[0]


class Raw:
    """A value given as its own token beats."""

    def __init__(self, beats):
        self.beats = beats


class Case:
    def __init__(self, name, seed, random_cycles=0, revision="A"):
        self.name = name
        self.revision = revision
        self.revisions = REVISION_BITS[revision]
        self.rng = random.Random(seed)
        self.model = vm.VseModel(SCHEMA_ENTRIES, revision)
        self.measuring = False
        self.stim = []
        self.command(OP_REVISION, 0, self.revisions)
        if random_cycles:
            self.command(OP_RANDOM_START, 0, random_cycles)
        self.command(OP_CORE_RESET, FLAG_BOTH, 5300, RESET_NS * 1000)

    # Commands
    def command(self, op, flags=0, a=0, b=0, data=0):
        self.stim.append([op, flags, a & 0xFFFFFFFF, b & 0xFFFFFFFF, data])

    def junk(self, bits):
        return self.rng.getrandbits(bits)

    def beat(self, kind, payload=b"", more=False, last=False, data=None, keep=None):
        if data is None:
            if kind in (vm.KEY, vm.STRING):
                data = int.from_bytes(bytes(payload), "little")
                data |= self.junk(128) & ~((1 << (8 * len(payload))) - 1)
            else:
                data = self.junk(128)
        if keep is None:
            keep = (1 << len(payload)) - 1 if kind in (vm.KEY, vm.STRING) else self.junk(16)
        user = kind | (0x10 if more else 0)
        data &= (1 << 128) - 1
        self.command(OP_BEAT, 0, (keep << 16) | (user << 8) | int(bool(last)), 0, data)
        batches = self.model.batches
        self.model.beat(data, keep, user, bool(last))

        # Mark a beat that ends a batch, so that a measured section can tell sort stalls from others
        if self.measuring and self.model.batches != batches:
            self.stim[-1][1] |= FLAG_BATCH_END

    def beats(self, items):
        for item in items:
            self.beat(*item)

    def chunks(self, kind, text, sizes=None):
        text = bytes(text)
        if sizes is None:
            sizes = [16] * (len(text) // 16) + ([len(text) % 16] if len(text) % 16 or not text else [])
        position = 0
        for i, size in enumerate(sizes):
            self.beat(kind, text[position:position + size], more=i + 1 < len(sizes))
            position += size

    def scalar(self, kind, value):
        data = (self.junk(64) << 64) | (value & vm.MASK64)
        self.beat(kind, data=data)

    def value(self, value):
        if isinstance(value, Raw):
            self.beats(value.beats)
        elif value is None:
            self.beat(vm.NULL)
        elif value is True:
            self.beat(vm.TRUE)
        elif value is False:
            self.beat(vm.FALSE)
        elif isinstance(value, int):
            self.scalar(vm.INT, value)
        elif isinstance(value, Double):
            self.scalar(vm.DOUBLE, value.bits)
        elif isinstance(value, float):
            self.scalar(vm.DOUBLE, Double(value).bits)
        elif isinstance(value, (str, bytes)):
            self.chunks(vm.STRING, value.encode() if isinstance(value, str) else value)
        elif isinstance(value, list):
            self.beat(vm.ARRAY)
            for element in value:
                self.value(element)
            self.beat(vm.ARRAY_END)
        else:
            self.beat(vm.OBJECT)
            self.fields(value)
            self.beat(vm.OBJECT_END)

    def fields(self, value):
        pairs = value.pairs if isinstance(value, Obj) else list(value.items())
        for name, field in pairs:
            self.chunks(vm.KEY, name.encode() if isinstance(name, str) else name)
            self.value(field)

    def record(self, value):
        self.beat(vm.RECORD)
        self.fields(value)
        self.beat(vm.OBJECT_END, last=True)

    def flush_token(self):
        self.beat(vm.FLUSH, last=True)

    def apb_write(self, addr, value, concurrent=False, passing=False):
        error = self.model.apb_write(addr, value)
        flags = (FLAG_ERROR if error else 0) | (FLAG_CONCURRENT if concurrent else 0) | (FLAG_PASS if passing else 0)
        self.command(OP_APB_WRITE, flags, addr, value)

    def apb_check(self, addr):
        value, error = self.model.apb_read(addr)
        self.command(OP_APB_READ, FLAG_ERROR if error else 0, addr, value, 0xFFFFFFFF)

    def apb_expect(self, addr, flags, value=0, mask=0):
        self.command(OP_APB_READ, flags, addr, value, mask)

    def schema(self, entries):
        """Entries are (name, kind, type, parent) with index order as given."""
        for index, (name, kind, kind_type, parent) in enumerate(entries):
            name = name.encode() if isinstance(name, str) else name
            word = (1 << 31) | (kind << 24) | (kind_type << 16) | (parent << 8) | len(name)
            self.apb_write(vm.ADDR_SCHEMA + 8 * index, word)
            self.apb_write(vm.ADDR_SCHEMA + 8 * index + 4, vm.crc32c(name))

    def drain(self):
        self.command(OP_DRAIN, 0, len(self.model.var), len(self.model.col))

    def sync(self):
        self.command(OP_SYNC)

    def wait_ns(self, ns, concurrent=False):
        self.command(OP_WAIT, FLAG_CONCURRENT if concurrent else 0, int(ns * 1000))

    def ready(self, var_percent, col_percent):
        self.command(OP_READY, 0, var_percent, col_percent)

    def core_reset(self, delay_ps, length_ns, both=False):
        self.command(OP_CORE_RESET, FLAG_BOTH if both else 0, delay_ps, int(length_ns * 1000))
        self.model.core_reset()

    def measure(self, start, kind=MEASURE_WORKLOAD, low=0, high=0, figure=WAITS_PROBES):
        self.measuring = start
        self.command(OP_MEASURE, kind, int(start), low, (figure << 32) | high)

    def test_mode(self, value):
        self.command(OP_TEST_MODE, 0, int(value))

    def loop(self, count, body):
        stim_start = len(self.stim)
        var_start = len(self.model.var)
        col_start = len(self.model.col)
        body()
        stim_end = len(self.stim)
        first_var = self.model.var[var_start:]
        first_col = self.model.col[col_start:]
        assert all(c[0] == OP_BEAT for c in self.stim[stim_start:stim_end])
        assert first_var and first_col
        for _ in range(count - 1):
            for command in self.stim[stim_start:stim_end]:
                a = command[2]
                self.model.beat(command[4], a >> 16, (a >> 8) & 0x1F, bool(a & 1))
            assert self.model.var[var_start + len(first_var):] == first_var
            assert self.model.col[col_start + len(first_col):] == first_col
            del self.model.var[var_start + len(first_var):]
            del self.model.col[col_start + len(first_col):]
        self.command(OP_LOOP, 0, stim_start, count)
        self.model.var.append(("rewind", var_start, count))
        self.model.col.append(("rewind", col_start, count))

    def finish(self):
        self.drain()
        for addr in (vm.ADDR_RECORDS, vm.ADDR_DROPPED, vm.ADDR_BATCHES, vm.ADDR_NAMES,
                     vm.ADDR_TOKEN_ERRORS, vm.ADDR_STATUS, vm.ADDR_NAME_MARK, vm.ADDR_BYTE_MARK):
            self.apb_check(addr)
        self.command(OP_END)
        assert not self.model.notes, self.model.notes

    # Files
    def render(self):
        var_lines, var_starts = render_var(self.model.var)
        col_lines, col_starts = render_col(self.model.col)
        stim_lines = []
        self.stim[0][2] = self.revisions
        for op, flags, a, b, data in self.stim:
            if op == OP_DRAIN:
                a = var_starts[a]
                b = col_starts[b]
            stim_lines.append("%02x%02x%08x%08x%032x" % (op, flags, a, b, data))
        assert len(stim_lines) <= STIM_DEPTH and len(var_lines) <= VAR_DEPTH and len(col_lines) <= COL_DEPTH
        return {
            self.name + "_stim.hex": HEADER + "\n".join(stim_lines) + "\n",
            self.name + "_var.hex": HEADER + "\n".join(var_lines) + "\n",
            self.name + "_col.hex": HEADER + "\n".join(col_lines) + "\n",
        }


def render_var(items):
    lines = []
    starts = []
    for item in items:
        starts.append(len(lines))
        if item[0] == "segment":
            lines.append("%02x%02x%04x%032x" % (LINE_SEGMENT, 0, 0, 0))
        elif item[0] == "rewind":
            lines.append((LINE_REWIND, item[1], item[2]))
        else:
            _, kind, frame = item
            for start in range(0, len(frame), 16):
                chunk = frame[start:start + 16]
                last = start + 16 >= len(frame)
                lines.append("%02x%02x%04x%032x" % (LINE_LAST if last else 0, kind, (1 << len(chunk)) - 1,
                                                    int.from_bytes(chunk, "little")))
    starts.append(len(lines))
    lines.append("%02x%02x%04x%032x" % (LINE_END, 0, 0, 0))
    for i, line in enumerate(lines):
        if isinstance(line, tuple):
            lines[i] = "%02x%02x%04x%032x" % (LINE_REWIND, 0, 0, (line[2] << 32) | starts[line[1]])
    return lines, starts


def render_col(items):
    lines = []
    starts = []
    for item in items:
        starts.append(len(lines))
        if item[0] == "segment":
            lines.append("%02x%02x%04x%04x%032x" % (LINE_SEGMENT, 0, 0, 0, 0))
        elif item[0] == "rewind":
            lines.append((LINE_REWIND, item[1], item[2]))
        else:
            _, packet, optional = item
            for tid, user, keep, data, last in packet:
                flags = (LINE_LAST if last else 0) | (LINE_OPTIONAL if optional else 0)
                lines.append("%02x%02x%04x%04x%032x" % (flags, tid, user, keep, data))
    starts.append(len(lines))
    lines.append("%02x%02x%04x%04x%032x" % (LINE_END, 0, 0, 0, 0))
    for i, line in enumerate(lines):
        if isinstance(line, tuple):
            lines[i] = "%02x%02x%04x%04x%032x" % (LINE_REWIND, 0, 0, 0, (line[2] << 32) | starts[line[1]])
    return lines, starts


# Name helpers
def letters(rng, length):
    return bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(length))


def row(name):
    return vm.crc32(name) & 0xFF


def spaced_names(rng, count, taken=()):
    """Short names whose dictionary rows are neither equal nor adjacent."""
    names = []
    rows = set()
    for name in taken:
        rows.add(row(name))
    while len(names) < count:
        name = letters(rng, rng.randint(3, 10))
        r = row(name)
        if name in names or name in taken or any((r - x) % 256 in (0, 1, 255) for x in rows):
            continue
        names.append(name)
        rows.add(r)
    return names


def same_row_names(rng, count, length):
    target = None
    names = []
    while len(names) < count:
        name = letters(rng, length)
        if target is None:
            target = row(name)
        if row(name) == target and name not in names:
            names.append(name)
    return names


def crc_twin(name, position):
    """A different name of the same length and CRC-32, with four bytes solved at position."""
    length = len(name)
    other = bytearray(name)
    other[0] ^= 0x01
    for k in range(4):
        other[position + k] = 0

    def linear(message):
        return vm.crc32(bytes(message)) ^ vm.crc32(bytes(length))

    target = linear(name) ^ linear(other)
    columns = []
    for bit in range(32):
        message = bytearray(length)
        message[position + bit // 8] = 1 << (bit % 8)
        columns.append(linear(message))
    rows = []
    for r in range(32):
        value = 0
        for bit in range(32):
            if columns[bit] >> r & 1:
                value |= 1 << bit
        rows.append([value, target >> r & 1])
    pivot_row = 0
    pivots = []
    for bit in range(32):
        found = next((i for i in range(pivot_row, 32) if rows[i][0] >> bit & 1), None)
        if found is None:
            continue
        rows[pivot_row], rows[found] = rows[found], rows[pivot_row]
        for i in range(32):
            if i != pivot_row and rows[i][0] >> bit & 1:
                rows[i][0] ^= rows[pivot_row][0]
                rows[i][1] ^= rows[pivot_row][1]
        pivots.append(bit)
        pivot_row += 1
    solution = 0
    for i, bit in enumerate(pivots):
        if rows[i][1]:
            solution |= 1 << bit
    for k in range(4):
        other[position + k] = (solution >> (8 * k)) & 0xFF
    other = bytes(other)
    assert other != name and vm.crc32(other) == vm.crc32(name)
    return other


def crc_twin_spread(name, positions):
    """A different name of the same length and CRC-32 that differs only at the given byte positions."""
    length = len(name)

    def linear(message):
        return vm.crc32(bytes(message)) ^ vm.crc32(bytes(length))

    # Find a nonzero difference over those bytes that the CRC cannot see
    bits = [(position, bit) for position in positions for bit in range(8)]
    vectors = []
    for index, (position, bit) in enumerate(bits):
        message = bytearray(length)
        message[position] = 1 << bit
        vectors.append([linear(message), 1 << index])
    pivots = {}
    difference = None
    for value, combination in vectors:
        for bit in sorted(pivots):
            pivot_value, pivot_combination = pivots[bit]
            if value >> bit & 1:
                value ^= pivot_value
                combination ^= pivot_combination
        if value == 0:
            difference = combination
            break
        pivots[(value & -value).bit_length() - 1] = (value, combination)
    assert difference is not None
    other = bytearray(name)
    for index, (position, bit) in enumerate(bits):
        if difference >> index & 1:
            other[position] ^= 1 << bit
    other = bytes(other)
    assert other != name and vm.crc32(other) == vm.crc32(name)
    return other


def other_name(rng, low, high, avoid):
    while True:
        name = letters(rng, rng.randint(low, high))
        if name.decode() not in avoid:
            return name


def random_value(rng, depth=0):
    choice = rng.randrange(10)
    if choice == 0:
        return None
    if choice == 1:
        return rng.random() < 0.5
    if choice in (2, 3):
        return rng.choice([rng.randint(-100, 100), rng.randint(-40000, 40000), rng.getrandbits(63) - (1 << 62)])
    if choice == 4:
        return Double(rng.uniform(-1e6, 1e6))
    if choice in (5, 6):
        return letters(rng, rng.choice([0, 1, 5, 15, 16, 17, 40, 70]))
    if depth >= 3:
        return rng.randint(0, 9)
    if choice == 7:
        return [random_value(rng, depth + 1) for _ in range(rng.randint(0, 4))]
    return Obj(*[(letters(rng, rng.randint(1, 3)), random_value(rng, depth + 1)) for _ in range(rng.randint(0, 4))])


# Runs
def case_workload(revision="A"):
    case = Case("workload", 101, revision=revision)
    rng = case.rng
    names = spaced_names(rng, 28)
    columns = names[:9]
    case.schema([
        (columns[0], vm.LEAF, 0, vm.ROOT),
        (columns[1], vm.LEAF, 0, vm.ROOT),
        (columns[2], vm.LEAF, 2, vm.ROOT),
        (columns[3], vm.LEAF, 1, vm.ROOT),
        (columns[5], vm.NODE_OBJECT, 0, vm.ROOT),
        (columns[6], vm.LEAF, 0, 4),
        (columns[7], vm.LEAF, 2, 4),
        (columns[8], vm.LEAF, 3, 4),
    ])
    scalars = [
        lambda: rng.randint(-100, 100),
        lambda: rng.randint(-30000, 30000),
        lambda: rng.getrandbits(40),
        lambda: Double(rng.uniform(-1e3, 1e3)),
        lambda: letters(rng, rng.randint(0, 16)),
        lambda: rng.random() < 0.5,
        lambda: None,
    ]

    def scalar_for(name):
        kinds = {columns[0]: 0, columns[1]: 1, columns[2]: 4, columns[3]: 3, columns[4]: 5,
                 columns[6]: 0, columns[7]: 4, columns[8]: 5}
        if name in kinds and rng.random() < 0.85:
            return scalars[kinds[name]]()
        return rng.choice(scalars)()

    def flat():
        chosen = rng.sample([n for n in names if n != columns[5]], 8)
        return Obj(*[(n, scalar_for(n)) for n in chosen])

    def mixed():
        inner_names = [columns[6], columns[7], columns[8]] + rng.sample(names[9:], 3)
        rng.shuffle(inner_names)
        inner = Obj(*[(n, scalar_for(n)) for n in inner_names])
        outer_names = rng.sample([n for n in names if n != columns[5]], 9)
        position = rng.randint(2, 9)
        pairs = [(n, scalar_for(n)) for n in outer_names]
        pairs.insert(position, (columns[5], inner))
        return Obj(*pairs)

    case.record(Obj(*[(n, 1) for n in names]))
    case.drain()
    records = [flat() if i % 2 == 0 else mixed() for i in range(50)]
    case.measure(True)

    def body():
        for value in records:
            case.record(value)

    case.loop(16, body)
    case.measure(False)
    case.finish()
    return case


def case_dictionary(revision="A"):
    case = Case("dictionary", 202, revision=revision)
    rng = case.rng
    case.record(Obj(("same", 1), ("same", 2), ("same", 3)))
    case.record(Obj(("n", Obj(("n", Obj(("n", 1)))))))

    first = letters(rng, 8)
    twin = crc_twin(first, 4)
    second = letters(rng, 12)
    second_twin = crc_twin(second, 6)
    case.record(Obj((first, 1), ("pad", 2), ("pads", 3), (twin, 4)))
    case.record(Obj((second, 1), (second_twin, 2)))
    case.record(Obj((twin, 5), (first, 6), (second_twin, 7), (second, 8)))

    crowd = same_row_names(rng, 6, 6)
    case.record(Obj(*[(n, i) for i, n in enumerate(crowd)]))
    case.record(Obj(*[(n, i) for i, n in enumerate(reversed(crowd))]))
    neighbours = []
    while len(neighbours) < 2:
        name = letters(rng, 5)
        if not neighbours or row(name) == (row(neighbours[0]) + 1) % 256:
            neighbours.append(name)
    case.record(Obj((neighbours[1], 1), (neighbours[0], 2), (neighbours[1], 3)))

    lengths = [1, 16, 17, 32, 200, 255]
    long_names = [letters(rng, n) for n in lengths]
    case.record(Obj(*[(n, len(n)) for n in long_names]))
    case.record(Obj(*[(n, -len(n)) for n in reversed(long_names)]))

    # A short continued beat drops the record after the name's first 16 bytes went to the store
    split = letters(rng, 40)
    case.beat(vm.RECORD)
    case.chunks(vm.KEY, split, [16, 5, 16, 3])
    case.value(1)
    case.chunks(vm.KEY, split)
    case.value(2)
    case.beat(vm.OBJECT_END, last=True)
    case.record(Obj((split, 3), ("after", 4), (split, 5)))

    case.record(Obj(("ok", 1), (letters(rng, 256), 2), ("after", 3)))
    case.record(Obj(("ok", 4), (long_names[5], 5)))
    case.flush_token()
    case.record(Obj((first, 9), ("fresh", 10)))
    case.apb_write(vm.ADDR_CTRL, 1)
    case.drain()

    # Long names of equal CRC-32 that differ only in byte 1 of each 16-byte window
    long_first = letters(rng, 70)
    long_twin = crc_twin_spread(long_first, range(1, 70, 16))
    case.record(Obj((long_first, 1), ("pad", 2), (long_twin, 3)))
    case.record(Obj((long_twin, 4), (long_first, 5), (long_twin, 6)))

    # Names equal over their first 16 bytes, and three over their first 32, so that the batch end's sort
    # finds a first window equal, reads the next window of both heads and then reads the first window of
    # the head that stays again before it meets the next head. The 16-byte name is a prefix of all the
    # others, the 32-byte name of the two longer names on its stem. The names draw from a generator of
    # their own, apart from the case's.
    stems = random.Random(2041)
    stem = letters(stems, 32)
    shared = [stem + letters(stems, 3), stem[:16] + letters(stems, 4), stem + letters(stems, 17), stem[:16],
              stem, stem[:16] + letters(stems, 20)]
    assert len(set(shared)) == len(shared)
    assert sum(n[:32] == stem for n in shared) == 3
    case.record(Obj(*[(n, i) for i, n in enumerate(shared)]))
    case.record(Obj(*[(n, -i) for i, n in enumerate(reversed(shared))]))

    # Send a name of the last batch as the first key of the next while the batch end still runs. The name
    # must take its new ID, not the one that it had before.
    case.flush_token()
    spaced = spaced_names(rng, 12)
    reused = spaced[8]
    case.record(Obj(*[(n, i) for i, n in enumerate(spaced[:11])]))
    case.record(Obj((reused, 1)))
    case.flush_token()
    case.record(Obj((reused, 2), (spaced[11], 3), (spaced[0], 4)))
    case.record(Obj((spaced[0], 5), (reused, 6)))

    # Hits at the first, second and third probe, one at a time between names that hit at once. The crowded
    # rows hold names of one and of two beats, so that both hashes decide where the names go.
    case.flush_token()
    used = set()
    crowded = [name_at_row(rng, 0x10, used) for _ in range(3)] + [name_at_row(rng, 0x10, used, 17, 32)]
    crowded += [name_at_row(rng, 0x10, used) for _ in range(5)] + [name_at_row(rng, 0x11, used, 17, 32)]
    assert probe_depths(crowded) == [1, 1, 1, 1, 2, 2, 2, 2, 3, 2]
    quiet = padding(rng, 30, range(0x10, 0x13), used)
    case.record(Obj(*[(n, i) for i, n in enumerate(crowded + quiet)]))
    case.drain()
    hits = crowded[:3] + crowded[4:9]
    depths = probe_depths(crowded)[:3] + probe_depths(crowded)[4:9]
    waits = sum(PROBE_LAP_CYCLES * (depth - 1) + 1 for depth in depths if depth > 1)
    slack = sum(1 for depth in depths if depth > 1)
    case.measure(True, MEASURE_WAITS)
    for i, name in enumerate(hits):
        case.record(Obj(*[(n, i) for n in quiet[:10] + [name] + quiet[10:20]]))
    case.measure(False, MEASURE_WAITS, waits - slack, waits + slack)

    # New names of two to four beats, one at a time between names that hit
    case.measure(True, MEASURE_WAITS)
    for length in (17, 32, 33, 64):
        case.record(Obj(*[(n, length) for n in quiet[:10] + [letters(rng, length)] + quiet[10:20]]))
    case.measure(False, MEASURE_WAITS, 0, 4 * LONG_INSERT_WAIT_LIMIT, WAITS_LONG_INSERTS)

    # New names right behind one hit, then behind two, each held while the hits wait for their compares
    fresh = padding(rng, 30, range(0x10, 0x13), used)
    case.measure(True, MEASURE_WAITS)
    case.record(Obj(*[(n, 1) for pair in zip(quiet[:20], fresh[:20]) for n in pair]))
    case.record(Obj(*[(n, 2) for i in range(10) for n in (quiet[2 * i], quiet[2 * i + 1], fresh[20 + i])]))
    case.measure(False, MEASURE_WAITS, 0, 30 * NEW_AFTER_HIT_WAIT_LIMIT, WAITS_NEW_AFTER_HIT)
    case.finish()
    return case


def nest(levels, leaf):
    """A field value that takes the record to the given number of levels, counted from the root."""
    value = leaf
    for _ in range(levels - 1):
        value = Obj(("l", value))
    return value


def case_nesting(revision="A"):
    case = Case("nesting", 303, revision=revision)
    rng = case.rng
    case.record(nest(33, 7))
    case.record(Obj(("d", nest(32, 1)), ("x", 2)))
    deep_array = 5
    for _ in range(31):
        deep_array = [deep_array]
    case.record(Obj(("a", deep_array)))
    case.record(Obj(("d", nest(33, 1)), ("x", 2)))
    too_deep = 5
    for _ in range(32):
        too_deep = [too_deep]
    case.record(Obj(("a", too_deep)))
    case.record(Obj(("arr", [Obj(("a", 1)), Obj(("b", "x")), Obj(), [Obj(("c", None))]])))
    case.record(Obj(("a", list(range(1000))), ("b", [7]), ("c", 8)))
    case.record(Obj())
    case.record(Obj(("e", Obj()), ("f", []), ("g", [[], Obj()])))
    case.record(Obj(("c255", list(range(255))), ("c256", [1] * 256)))
    case.record(Obj(*[("k%d" % i, i) for i in range(300)]))
    case.record(Obj(("big", [letters(rng, 20) for _ in range(20)])))
    edges = [127, 128, -128, -129, 32767, 32768, -32768, -32769, (1 << 31) - 1, 1 << 31,
             -(1 << 31), -(1 << 31) - 1, (1 << 63) - 1, -(1 << 63), 0, -1]
    case.record(Obj(("ints", edges), ("d", Double(-0.0)), ("e", Double(1.5e300)), ("t", True), ("f", False),
                    ("n", None)))
    case.record(Obj(*[("s%d" % n, letters(rng, n)) for n in (0, 1, 15, 16, 17, 63, 64, 100)]))
    case.record(Obj(("s", letters(rng, 250))))
    case.record(Obj(("s", letters(rng, 251))))
    case.record(Obj(("a", [letters(rng, 250)]), ("b", [letters(rng, 251)])))
    for _ in range(6):
        case.record(Obj(*[(letters(rng, 2), random_value(rng)) for _ in range(rng.randint(1, 6))]))
    case.flush_token()
    case.finish()
    return case


SHRED_SCHEMA = [
    ("id", vm.LEAF, 0, vm.ROOT),
    ("name", vm.LEAF, 2, vm.ROOT),
    ("user", vm.NODE_OBJECT, 0, vm.ROOT),
    ("age", vm.LEAF, 0, 2),
    ("tags", vm.LEAF_ARRAY, 2, 2),
    ("addr", vm.NODE_OBJECT, 0, 2),
    ("city", vm.LEAF, 2, 5),
    ("items", vm.OBJECT_ARRAY, 0, vm.ROOT),
    ("price", vm.LEAF, 0, 7),
    ("qty", vm.LEAF, 0, 7),
    ("xs", vm.OBJECT_ARRAY, 0, vm.ROOT),
    ("a", vm.LEAF, 0, 10),
    ("score", vm.LEAF, 1, vm.ROOT),
    ("ok", vm.LEAF, 3, vm.ROOT),
    ("sub", vm.OBJECT_ARRAY, 0, 7),
    ("v", vm.LEAF, 0, 14),
]

# Fifteen leaf columns, so that an empty root close takes three null beats
WIDE_SCHEMA = [
    ("id", vm.LEAF, 0, vm.ROOT),
    ("name", vm.LEAF, 2, vm.ROOT),
    ("user", vm.NODE_OBJECT, 0, vm.ROOT),
    ("vals", vm.LEAF_ARRAY, 0, vm.ROOT),
    ("flags", vm.LEAF_ARRAY, 3, vm.ROOT),
    ("doubles", vm.LEAF_ARRAY, 1, vm.ROOT),
    ("n0", vm.LEAF, 0, vm.ROOT),
    ("n1", vm.LEAF, 0, vm.ROOT),
    ("n2", vm.LEAF, 0, vm.ROOT),
    ("n3", vm.LEAF, 0, vm.ROOT),
    ("n4", vm.LEAF, 0, vm.ROOT),
    ("n5", vm.LEAF, 0, vm.ROOT),
    ("n6", vm.LEAF, 0, vm.ROOT),
    ("n7", vm.LEAF, 0, vm.ROOT),
    ("id", vm.LEAF, 0, 2),
    ("score", vm.LEAF, 1, vm.ROOT),
]

assert len(SHRED_SCHEMA) == SCHEMA_ENTRIES and len(WIDE_SCHEMA) == SCHEMA_ENTRIES


SCHEMA_NAMES = set(entry[0] for entry in SHRED_SCHEMA + WIDE_SCHEMA)


def case_shredding(revision="A"):
    case = Case("shredding", 404, revision=revision)
    rng = case.rng
    case.schema(SHRED_SCHEMA)
    case.record(Obj(("items", [Obj(("price", 1)), Obj(("price", 2), ("qty", 3))])))
    case.record(Obj(("xs", [Obj(("a", 1)), None, Obj(("a", 3))])))
    case.record(Obj(("id", 7), ("name", "alpha"), ("user", Obj(("age", 30), ("tags", ["x", "yy"]),
                                                                    ("addr", Obj(("city", "Leeds"))))),
                    ("score", Double(2.5)), ("ok", True)))
    case.record(Obj(("id", None), ("name", 5), ("user", None), ("score", 3), ("ok", "yes")))
    case.record(Obj(("user", Obj(("age", "old"), ("tags", []), ("addr", 4)))))
    case.record(Obj(("user", Obj(("tags", ["a", None, 3, "b", ["c"], Obj(("x", 1)), ""])))))
    case.record(Obj(("items", [Obj(("price", 1), ("sub", [Obj(("v", 1)), Obj(("v", 2))])),
                               Obj(("sub", [Obj(("v", 3))])),
                               Obj(("qty", 4), ("sub", [])),
                               5,
                               Obj(("sub", [Obj(), Obj(("v", 6))]))])))
    case.record(Obj(("other", Obj(("id", 1), ("name", "no"))), ("user", Obj(("id", 9), ("name", "ignored")))))
    case.record(Obj(("items", Obj(("price", 1))), ("xs", [])))
    case.record(Obj(("name", letters(rng, 40)), ("user", Obj(("tags", [letters(rng, 33), letters(rng, 16)])))))
    case.beat(vm.RECORD)
    case.chunks(vm.KEY, b"name")
    case.chunks(vm.STRING, letters(rng, 30), [16, 10, 4])
    case.beat(vm.OBJECT_END, last=True)
    case.record(Obj(("name", letters(rng, 30)), ("id", 8)))
    case.record(Obj())
    case.record(Obj(("user", Obj())))
    case.record(Obj(("id", 1), ("id", 2), ("user", Obj(("age", 3), ("tags", ["p"]))),
                    ("user", Obj(("age", 4), ("tags", ["q"]))), ("items", [Obj(("price", 5), ("price", 6))])))
    for _ in range(4):
        case.record(Obj(("id", rng.randint(0, 1000)), ("items", [Obj(("price", rng.randint(0, 99)),
                                                                         ("qty", rng.randint(0, 9)))
                                                                     for _ in range(rng.randint(1, 4))]),
                        ("xs", [Obj(("a", i)) if rng.random() < 0.7 else None for i in range(rng.randint(0, 3))])))

    # Rewrite the table between records for the leaf arrays and the wide root
    case.drain()
    case.schema(WIDE_SCHEMA)
    case.record(Obj(("id", 7), ("name", "alpha"), ("user", Obj(("id", 8))), ("score", Double(2.5)),
                    ("vals", [1]), ("flags", [True]), ("doubles", [Double(0.5)]), ("n0", 0), ("n1", 1),
                    ("n2", 2), ("n3", 3), ("n4", 4), ("n5", 5), ("n6", 6), ("n7", 7)))
    case.record(Obj(("vals", [1, None, Double(2.0), 4, [5, 6], 7]), ("flags", [True, False, None, True]),
                    ("doubles", [Double(1.0), 2, Double(3.0)])))
    case.record(Obj(("vals", []), ("flags", False), ("doubles", [])))
    case.record(Obj(("other", Obj(("id", 1), ("name", "no"))), ("user", Obj(("id", 9), ("name", "ignored")))))
    case.record(Obj(("n3", 3), ("user", Obj(("id", 1), ("id", 2))), ("n7", None)))
    case.record(Obj())
    case.finish()
    return case


def case_batches(revision="A"):
    case = Case("batches", 505, revision=revision)
    rng = case.rng
    used = set()

    def fresh(count, low=4, high=12):
        names = []
        while len(names) < count:
            name = letters(rng, rng.randint(low, high))
            if name not in used:
                used.add(name)
                names.append(name)
        return names

    wide = fresh(300)
    case.record(Obj(*[(n, i) for i, n in enumerate(wide)]))
    case.record(Obj((wide[299], 1), (wide[0], 2)))
    case.flush_token()
    case.flush_token()
    case.drain()

    # Read STATUS once the flush's metadata frame is out, because the batch end takes time
    case.apb_write(vm.ADDR_NAME_MARK, 256)
    case.apb_check(vm.ADDR_STATUS)
    case.apb_write(vm.ADDR_CTRL, 1)
    case.drain()
    case.apb_check(vm.ADDR_STATUS)
    narrow = fresh(257)
    case.record(Obj(*[(n, i) for i, n in enumerate(narrow[:10])]))
    case.record(Obj(*[(n, i) for i, n in enumerate(narrow[:4] + narrow[10:])]))
    case.record(Obj((narrow[0], 1)))
    case.drain()
    case.apb_check(vm.ADDR_NAMES)

    case.apb_write(vm.ADDR_NAME_MARK, 768)
    case.apb_write(vm.ADDR_CTRL, 1)
    full = fresh(768, 3, 10)
    for part in range(3):
        case.record(Obj(*[(n, i) for i, n in enumerate(full[256 * part:256 * (part + 1)])]))
    case.record(Obj((full[5], 1)))
    case.drain()

    case.apb_write(vm.ADDR_BYTE_MARK, 8192)
    case.apb_write(vm.ADDR_CTRL, 1)
    store = fresh(32, 255, 255) + fresh(1, 32, 32)
    for part in range(0, 33, 8):
        case.record(Obj(*[(n, 1) for n in store[part:part + 8]]))
    case.record(Obj((store[0], 2)))
    case.drain()

    case.apb_write(vm.ADDR_BYTE_MARK, 8064)
    case.apb_write(vm.ADDR_CTRL, 1)
    filler = fresh(31, 255, 255) + fresh(1, 95, 95)
    for part in range(0, 32, 8):
        case.record(Obj(*[(n, 1) for n in filler[part:part + 8]]))
    case.drain()
    case.apb_check(vm.ADDR_NAMES)
    late = fresh(1, 200, 200)[0]
    case.record(Obj((filler[0], 1), (late, 2), (filler[1], 3), (b"tail", 4)))
    case.record(Obj((late, 4)))
    case.flush_token()
    case.apb_write(vm.ADDR_CTRL, 1)
    case.finish()
    return case


def case_limits(revision="A"):
    case = Case("limits", 606, revision=revision)
    rng = case.rng
    case.schema([("id", vm.LEAF, 0, vm.ROOT), ("v", vm.LEAF_ARRAY, 0, vm.ROOT), ("s", vm.LEAF, 2, vm.ROOT)])
    case.record(Obj(("k", 0)))
    case.record(Obj(*[("k", i) for i in range(1024)]))
    case.record(Obj(*[("k", i) for i in range(1025)]))
    case.record(Obj(("id", 1), ("k", list(range(1022)))))
    case.record(Obj(("id", 2), ("k", list(range(1023)))))
    case.record(Obj(("id", 3)))
    case.record(Obj(("a", [[] for _ in range(510)])))
    case.record(Obj(("a", [[] for _ in range(511)])))
    case.record(Obj(("id", 4), ("a", [Obj() for _ in range(300)]), ("b", [[] for _ in range(212)])))
    case.record(Obj(("t", letters(rng, 8179))))
    case.record(Obj(("t", letters(rng, 8180))))
    case.record(Obj(("t", letters(rng, 9000)), ("id", 5)))
    case.record(Obj(("id", 6), ("v", [1, 2, 3]), ("s", "kept")))
    case.record(Obj(("id", 7), ("v", [4, 5, 6]), ("s", "lost"), ("deep", nest(33, 1))))
    case.record(Obj(("id", 8), ("v", [7, 8]), ("s", "next")))
    case.record(Obj(("id", 9), ("v", [9]), ("k", list(range(1030))), ("s", "late")))
    case.record(Obj(("id", 10), ("v", [10, 11])))
    case.record(Obj(("id", 11), ("v", [12]), ("x", [Obj(("y", Obj())) for _ in range(260)])))
    case.record(Obj(("id", 12)))
    case.finish()
    return case


def case_backpressure(revision="A"):
    case = Case("backpressure", 707, revision=revision)
    rng = case.rng
    case.schema(SHRED_SCHEMA)
    case.ready(45, 35)
    case.apb_write(vm.ADDR_BYTE_MARK, 120)
    for i in range(40):
        if i == 12:
            case.flush_token()
        if i == 25:
            case.record(Obj(("name", letters(rng, 300)), ("s", letters(rng, 500))))
            continue
        fields = [("id", i), ("items", [Obj(("price", rng.randint(0, 50)), ("sub", [Obj(("v", j))
                                                                                for j in range(rng.randint(0, 2))]))
                                      for _ in range(rng.randint(0, 3))])]
        fields += [(other_name(rng, 2, 5, SCHEMA_NAMES), random_value(rng)) for _ in range(rng.randint(0, 4))]
        fields.append(("user", Obj(("tags", [letters(rng, rng.randint(0, 40)) for _ in range(rng.randint(0, 3))]))))
        rng.shuffle(fields)
        case.record(Obj(*fields))
    case.ready(100, 100)
    case.finish()
    return case


def case_registers(revision="A"):
    case = Case("registers", 808, revision=revision)
    rng = case.rng

    # Read the reset values after the dictionary clear, which shows in STATUS
    case.wait_ns(400)
    for addr in (vm.ADDR_ID, vm.ADDR_CTRL, vm.ADDR_STATUS, vm.ADDR_NAME_MARK, vm.ADDR_BYTE_MARK,
                 vm.ADDR_RECORDS, vm.ADDR_DROPPED, vm.ADDR_BATCHES, vm.ADDR_NAMES, vm.ADDR_TOKEN_ERRORS):
        case.apb_check(addr)
    for index in range(SCHEMA_ENTRIES):
        case.apb_check(vm.ADDR_SCHEMA + 8 * index)
        case.apb_check(vm.ADDR_SCHEMA + 8 * index + 4)

    for value in (1, 768, 0x2AA, 0x155, 257, 256):
        case.apb_write(vm.ADDR_NAME_MARK, value)
        case.apb_check(vm.ADDR_NAME_MARK)
    for value in (1, 8192, 0x2AAA, 0x1555, 7168):
        case.apb_write(vm.ADDR_BYTE_MARK, value)
        case.apb_check(vm.ADDR_BYTE_MARK)
    for addr in (vm.ADDR_ID, vm.ADDR_STATUS, vm.ADDR_RECORDS, vm.ADDR_DROPPED, vm.ADDR_BATCHES,
                 vm.ADDR_NAMES, vm.ADDR_TOKEN_ERRORS):
        case.apb_write(addr, 0xFFFFFFFF)
        case.apb_check(addr)
    case.apb_write(vm.ADDR_CTRL, 0)
    case.apb_check(vm.ADDR_CTRL)
    case.apb_check(vm.ADDR_BATCHES)

    words = []
    for index in range(SCHEMA_ENTRIES):
        word = (rng.getrandbits(1) << 31) | (rng.getrandbits(2) << 24) | (rng.getrandbits(2) << 16) | \
               (rng.getrandbits(6) << 8) | rng.getrandbits(8)
        words.append((word & 0x7FFFFFFF, rng.getrandbits(32)))
        case.apb_write(vm.ADDR_SCHEMA + 8 * index, words[-1][0])
        case.apb_write(vm.ADDR_SCHEMA + 8 * index + 4, words[-1][1])
    for index in range(SCHEMA_ENTRIES):
        case.apb_check(vm.ADDR_SCHEMA + 8 * index)
        case.apb_check(vm.ADDR_SCHEMA + 8 * index + 4)
    case.apb_write(vm.ADDR_SCHEMA + 8 * 7, 0x83033FFF)
    case.apb_check(vm.ADDR_SCHEMA + 8 * 7)
    case.apb_write(vm.ADDR_SCHEMA + 8 * 7 + 4, 0xFFFFFFFF)
    case.apb_check(vm.ADDR_SCHEMA + 8 * 7 + 4)

    table_end = vm.ADDR_SCHEMA + 8 * SCHEMA_ENTRIES
    for addr in (0x028, 0x02C, 0x0FC, table_end, table_end + 4, table_end + 0x78, 0x1FC, 0x200, 0x204, 0x3F8,
                 0x800, 0xFFC, 0x006, 0x103):
        case.apb_write(addr, 0xFFFFFFFF)
        case.apb_check(addr)
    case.apb_check(vm.ADDR_NAME_MARK)
    case.apb_check(vm.ADDR_SCHEMA)

    case.apb_write(vm.ADDR_CTRL, 1)
    case.drain()
    case.apb_check(vm.ADDR_BATCHES)
    case.record(Obj(("x", 1)))
    case.drain()
    case.apb_check(vm.ADDR_RECORDS)
    case.apb_check(vm.ADDR_NAMES)

    case.apb_write(vm.ADDR_NAME_MARK, 100)
    case.apb_write(vm.ADDR_BYTE_MARK, 1000)
    case.sync()
    case.core_reset(2700, 40)
    case.wait_ns(400)
    for addr in (vm.ADDR_ID, vm.ADDR_NAME_MARK, vm.ADDR_BYTE_MARK, vm.ADDR_RECORDS, vm.ADDR_BATCHES,
                 vm.ADDR_NAMES, vm.ADDR_SCHEMA, vm.ADDR_SCHEMA + 4, vm.ADDR_SCHEMA + 8 * (SCHEMA_ENTRIES - 1)):
        case.apb_check(addr)

    # Bypass the reset synchronizers, as scan does, with scan_en low
    case.test_mode(True)
    case.apb_check(vm.ADDR_ID)
    case.apb_write(vm.ADDR_NAME_MARK, 300)
    case.apb_check(vm.ADDR_NAME_MARK)
    case.schema([("id", vm.LEAF, 0, vm.ROOT)])
    case.record(Obj(("id", 5), ("y", 6)))
    case.drain()
    case.apb_check(vm.ADDR_RECORDS)
    case.sync()
    case.core_reset(1300, 40)
    case.apb_expect(vm.ADDR_RECORDS, FLAG_ERROR | FLAG_CONCURRENT)
    case.record(Obj(("id", 7)))
    case.drain()
    for addr in (vm.ADDR_NAME_MARK, vm.ADDR_RECORDS, vm.ADDR_NAMES):
        case.apb_check(addr)
    case.command(OP_APB_RESET, 0, 40000)
    case.apb_check(vm.ADDR_ID)
    case.apb_write(vm.ADDR_BYTE_MARK, 2000)
    case.apb_check(vm.ADDR_BYTE_MARK)
    case.test_mode(False)
    case.apb_check(vm.ADDR_BYTE_MARK)
    case.finish()
    return case


def case_core_reset(revision="A"):
    case = Case("core_reset", 909, random_cycles=300, revision=revision)
    rng = case.rng
    schema = [("id", vm.LEAF, 0, vm.ROOT), ("v", vm.LEAF_ARRAY, 0, vm.ROOT), ("name", vm.LEAF, 2, vm.ROOT)]
    case.schema(schema)

    def some(count, start):
        for i in range(count):
            case.record(Obj(("id", start + i), ("v", [i, i + 1]), ("name", letters(rng, 20)),
                            (letters(rng, 3), random_value(rng))))

    some(6, 0)
    case.beat(vm.RECORD)
    case.fields(Obj(("id", 50), ("a", Obj(("b", 1))), ("v", [1, 2])))
    case.sync()
    case.core_reset(7300, 40)
    case.apb_expect(vm.ADDR_RECORDS, FLAG_ERROR | FLAG_CONCURRENT)
    case.fields(Obj(("c", Obj(("d", 2))), ("e", [1, 2, 3, 4, 5, 6]), ("f", "xyz"), ("g", [True, None]),
                    ("id", 51)))
    case.beat(vm.OBJECT_END, last=True)
    case.record(Obj(("id", 52), ("v", [3])))
    some(3, 60)
    case.drain()

    case.schema(schema)
    some(5, 100)
    case.sync()
    case.core_reset(2400, 137.3)
    case.wait_ns(15, concurrent=True)
    case.command(OP_APB_WRITE, FLAG_ERROR | FLAG_CONCURRENT, vm.ADDR_NAME_MARK, 100)
    case.record(Obj(("id", 200), ("first", True)))
    case.drain()
    case.apb_check(vm.ADDR_NAME_MARK)
    case.schema(schema)
    some(4, 300)
    case.beat(vm.RECORD)
    case.fields(Obj(("id", 400), ("v", [1, 2, 3])))
    case.sync()
    case.core_reset(900, 40)
    case.chunks(vm.KEY, b"name")
    case.chunks(vm.STRING, letters(rng, 40))
    case.beat(vm.OBJECT_END, last=True)
    some(3, 500)
    case.finish()
    return case


def case_apb_reset(revision="A"):
    case = Case("apb_reset", 1010, revision=revision)
    rng = case.rng
    case.schema([("id", vm.LEAF, 0, vm.ROOT), ("name", vm.LEAF, 2, vm.ROOT)])
    target = vm.ADDR_SCHEMA + 8 * (SCHEMA_ENTRIES - 1) + 4
    case.apb_write(target, 0x1000)
    steps = 32
    case.command(OP_APB_RESET_SWEEP, FLAG_CONCURRENT, target, steps, (0x1000 << 64) | (0x2000 << 32) | 2500)
    for i in range(120):
        case.record(Obj(("id", i), ("name", letters(rng, rng.randint(0, 30))),
                        (other_name(rng, 2, 2, SCHEMA_NAMES), random_value(rng))))
    case.drain()
    case.apb_write(target, 0x3000)
    case.apb_check(target)

    for i in range(10):
        case.record(Obj(("id", 1000 + i), ("name", "b")))
    case.sync()
    case.core_reset(3100, 40, both=True)
    for i in range(5):
        case.record(Obj(("id", 2000 + i)))
    case.drain()
    case.apb_check(vm.ADDR_ID)
    case.apb_check(vm.ADDR_RECORDS)
    case.command(OP_APB_RESET, 0, 40000)
    case.apb_check(vm.ADDR_NAME_MARK)
    case.apb_check(vm.ADDR_ID)
    case.finish()
    return case


def case_tokens(revision="A"):
    case = Case("tokens", 1111, revision=revision)
    rng = case.rng
    case.schema([("id", vm.LEAF, 0, vm.ROOT), ("s", vm.LEAF, 2, vm.ROOT)])
    good = [0]

    def good_record():
        good[0] += 1
        case.record(Obj(("id", good[0]), ("s", "ok")))

    def start(fields=(("id", 99),)):
        case.beat(vm.RECORD)
        case.fields(Obj(*fields))

    def rest():
        case.chunks(vm.KEY, b"tail")
        case.value([1, Obj(("z", 2))])
        case.beat(vm.OBJECT_END, last=True)

    good_record()
    for code in (13, 14, 15):
        start()
        case.beat(code)
        rest()
        good_record()
    start()
    case.chunks(vm.KEY, b"k")
    case.chunks(vm.KEY, b"j")
    rest()
    start()
    case.value(5)
    rest()
    start()
    case.chunks(vm.KEY, b"arr")
    case.beat(vm.ARRAY)
    case.chunks(vm.KEY, b"inarray")
    rest()
    start()
    case.chunks(vm.KEY, b"arr")
    case.beat(vm.ARRAY)
    case.beat(vm.OBJECT_END)
    rest()
    start()
    case.chunks(vm.KEY, b"obj")
    case.beat(vm.OBJECT)
    case.beat(vm.ARRAY_END)
    rest()
    good_record()
    start()
    case.chunks(vm.KEY, b"x")
    case.beat(vm.INT, data=5, last=True)
    good_record()
    start()
    case.beat(vm.OBJECT_END)
    case.record(Obj(("id", 77)))
    good_record()
    start()
    case.beat(vm.RECORD)
    rest()
    start()
    case.flush_token()
    good_record()
    start()
    case.beat(vm.KEY, b"", keep=0)
    rest()
    start()
    case.chunks(vm.KEY, b"m")
    case.beat(vm.INT, data=3, keep=0xFF, more=True)
    rest()
    start()
    case.chunks(vm.KEY, b"m")
    case.beat(vm.OBJECT, more=True)
    rest()
    start()
    case.beat(vm.KEY, b"abc", keep=0x0005)
    rest()
    start()
    case.chunks(vm.KEY, b"q")
    case.beat(vm.STRING, b"abcdefgh", keep=0x00F7)
    rest()
    start()
    case.chunks(vm.KEY, letters(rng, 20), [4, 16])
    rest()
    start()
    case.chunks(vm.KEY, b"s")
    case.chunks(vm.STRING, letters(rng, 20), [16, 2, 2])
    rest()
    start()
    case.chunks(vm.KEY, b"s")
    case.chunks(vm.STRING, letters(rng, 16), [16, 0])
    rest()
    good_record()
    case.record(Obj(("s", letters(rng, 32)), (letters(rng, 32), 1)))

    # A stray beat between records, then records that must be encoded: the discard ends at the RECORD
    # token (design review F6), after one stray beat or after several
    case.scalar(vm.INT, 4)
    case.beat(vm.RECORD)
    case.beat(vm.OBJECT_END, last=True)
    good_record()
    case.scalar(vm.INT, 4)
    good_record()
    case.beat(vm.NULL)
    case.chunks(vm.KEY, b"stray")
    case.beat(vm.TRUE)
    good_record()
    case.beat(vm.OBJECT_END, last=True)
    case.beat(14, last=True)
    case.chunks(vm.KEY, b"loose")
    case.beat(vm.NULL, last=True)
    case.beat(vm.STRING, b"s", last=True)
    good_record()
    case.record(Obj(("id", 5), ("s", "five"), ("many", [True, False, None, Double(1.0), 3]),
                    ("o", Obj(("p", letters(rng, 40))))))

    # Hold the parser's output behind a long name's lookup, cut the record with a token error and start the
    # next one at once, or after a few discarded beats
    long_name = letters(rng, 48)
    for i in range(6):
        start(((long_name if i % 2 else letters(rng, 40), i), ("b", i)))
        case.beat(13 + i % 3)
        for _ in range(i // 2):
            case.beat(vm.INT)
        good_record()
    case.finish()
    return case


# Revision B: a batch also ends at a key that needs a fourth probe
def name_at_row(rng, target, used, low=3, high=16):
    while True:
        name = letters(rng, rng.randint(low, high))
        if row(name) == target and name not in used:
            used.add(name)
            return name


def probe_depths(names):
    """Probes that each of a run of new names takes in an empty dictionary."""
    filled = [0] * 256
    depths = []
    for name in names:
        place = row(name)
        probes = 1
        while filled[place] == 4:
            place = (place + 1) % 256
            probes += 1
        filled[place] += 1
        depths.append(probes)
    return depths


def crowd(rng, first, used, long_names=True, low=3, high=16):
    """Four names for each of rows first to first + 2, then one more of row first, which needs a fourth probe.

    One name a row takes two beats, so that the row and tag of continued names count too."""
    names = []
    for offset in range(3):
        for k in range(4):
            if long_names and k == 3:
                names.append(name_at_row(rng, (first + offset) % 256, used, 17, 32))
            else:
                names.append(name_at_row(rng, (first + offset) % 256, used, low, high))
    names.append(name_at_row(rng, first, used, low, high))
    assert probe_depths(names) == [1] * 12 + [4]
    return names


def padding(rng, count, avoid, used):
    """Short names whose rows keep clear of the crowded rows and of each other."""
    names = []
    taken = set()
    for r in avoid:
        taken.update((r + d) % 256 for d in range(-4, 5))
    while len(names) < count:
        name = letters(rng, rng.randint(3, 10))
        r = row(name)
        if r in taken or name in used:
            continue
        used.add(name)
        taken.add(r)
        names.append(name)
    return names


def long_padding(rng, length, avoid, used):
    """A name of the given length whose row keeps clear of the crowded rows and of the names before it."""
    taken = set((r + d) % 256 for r in avoid for d in range(-4, 5)) | set(row(n) for n in used if len(n) > 16)
    while True:
        name = letters(rng, length)
        if row(name) not in taken and name not in used:
            used.add(name)
            return name


def case_fourth_probe(revision="B"):
    case = Case("fourth_probe" if revision == "B" else "fourth_probe_a", 1212, revision=revision)
    rng = case.rng
    model = case.model
    used = set()

    def fires(count, body):
        before = len(model.fourth_probes)
        body()
        if revision == "B":
            assert len(model.fourth_probes) - before == count, (count, model.fourth_probes[before:])

    def fields(names, base=0):
        return Obj(*[(n, base + i) for i, n in enumerate(names)])

    # A wide schema of short names, measured from an empty dictionary: names are drawn at random from 600,
    # 64 to a record, so the dictionary fills towards 600 and some names need a fourth probe
    pool = []
    while len(pool) < 600:
        name = letters(rng, rng.randint(4, 14))
        if name not in used:
            used.add(name)
            pool.append(name)
    wide = [rng.sample(pool, 64) for _ in range(30)]
    case.measure(True, MEASURE_REPORT)
    for names in wide:
        case.record(Obj(*[(n, rng.randint(0, 100)) for n in names]))
    case.measure(False, MEASURE_REPORT)
    case.flush_token()
    case.drain()

    # Records whose own names need a fourth probe in an empty dictionary: each one ends its batch, the same
    # names again, and another record like it. The first crowd wraps from row 255 to row 0.
    first = crowd(rng, 0xFE, used)
    second = crowd(rng, 0x40, used)
    fires(1, lambda: case.record(fields(first)))
    fires(1, lambda: case.record(fields(first, 20)))
    fires(1, lambda: case.record(fields(second)))

    # Four full rows, so that the last name goes in at its fifth probe and the probe count must hold at 3
    deep = [name_at_row(rng, 0x48 + offset, used) for offset in range(4) for _ in range(4)]
    deep.append(name_at_row(rng, 0x48, used))
    assert probe_depths(deep) == [1] * 16 + [5]
    fires(1, lambda: case.record(fields(deep)))

    # The last key of one record fails four name compares against names of its own CRC-32, while the first key
    # of the next record, whose first three rows are full, is decided again on each retry. Only that key's
    # insert may arm the end, so the end follows the next record, not the one whose compares failed.
    older = letters(rng, 10)
    twins = [crc_twin(older, position) for position in (1, 2, 3, 4)]
    assert len(set(twins)) == 4 and older not in twins
    used.update(twins + [older])
    blocked = crowd(rng, (row(older) + 0x40) % 256, used)
    fires(0, lambda: case.record(fields(twins + blocked[:12])))
    fires(0, lambda: case.record(Obj((older, 1))))
    fires(1, lambda: case.record(Obj((blocked[12], 2), (twins[0], 3))))
    case.drain()
    case.apb_check(vm.ADDR_BATCHES)

    # Twelve names of one row take up to a third probe and end nothing. Then a hit at a third probe, a new
    # name placed at its third probe, and a new name that needs a fourth
    home = [name_at_row(rng, 0x80, used) for _ in range(12)]
    fires(0, lambda: case.record(fields(home)))
    case.drain()
    case.apb_check(vm.ADDR_NAMES)
    late = [home[11], name_at_row(rng, 0x81, used), name_at_row(rng, 0x80, used), home[0]]
    fires(1, lambda: case.record(fields(late)))
    case.drain()

    # A record of 600 new names that needs a fourth probe, as most such records do
    case.flush_token()
    while True:
        many = [letters(rng, rng.randint(4, 12)) for _ in range(600)]
        if len(set(many)) == 600 and not used & set(many) and max(probe_depths(many)) >= 4:
            break
    used.update(many)
    fires(sum(1 for depth in probe_depths(many) if depth >= 4), lambda: case.record(fields(many)))
    case.drain()
    case.apb_check(vm.ADDR_BATCHES)

    # The name mark reached by the key that needs a fourth probe: one batch end
    case.flush_token()
    case.drain()
    case.apb_write(vm.ADDR_NAME_MARK, 13)
    crowd_mark = crowd(rng, 0x20, used)
    fires(1, lambda: case.record(fields(crowd_mark)))
    case.drain()
    case.apb_write(vm.ADDR_NAME_MARK, vm.NAME_MARK_RESET)
    case.apb_write(vm.ADDR_CTRL, 1)
    case.drain()

    # The byte mark reached by the same key
    crowd_bytes = crowd(rng, 0x28, used)
    case.apb_write(vm.ADDR_BYTE_MARK, sum(len(n) for n in crowd_bytes))
    fires(1, lambda: case.record(fields(crowd_bytes)))
    case.drain()
    case.apb_write(vm.ADDR_BYTE_MARK, vm.BYTE_MARK_RESET)
    case.apb_check(vm.ADDR_STATUS)

    # A flush write that lands in a record around its fourth probe, issued from 80 to 30 beats ahead of the key
    # without holding the tokens back. The record goes on for 80 beats, so the flush always lands in it.
    crowd_flush = crowd(rng, 0x60, used, long_names=False)
    ahead = padding(rng, 40, range(0x5E, 0x66), used)
    after = padding(rng, 40, range(0x5E, 0x66), used)
    for offset in range(80, 29, -10):
        stream = ahead + crowd_flush
        key_beat = 1 + 2 * (len(stream) - 1)
        case.beat(vm.RECORD)
        for i, name in enumerate(stream):
            if 1 + 2 * i <= key_beat - offset < 1 + 2 * (i + 1):
                case.apb_write(vm.ADDR_CTRL, 1, passing=True)
            case.fields(Obj((name, i)))
        fires(0, lambda: case.fields(fields(after)))
        case.beat(vm.OBJECT_END, last=True)
    case.drain()

    # The key that needs a fourth probe as a record's last key, followed at once by the next record, and then
    # by a flush token
    crowd_last = crowd(rng, 0xA0, used)
    tail = padding(rng, 6, range(0x9E, 0xA6), used)
    fires(1, lambda: case.record(fields(crowd_last)))
    case.record(fields(tail))
    fires(1, lambda: case.record(fields(crowd_last, 50)))
    case.flush_token()
    case.drain()
    case.apb_check(vm.ADDR_BATCHES)

    # The key that needs a fourth probe finds no byte room, and a later key of a record whose fourth probe
    # went in finds none. Names of 255 bytes fill the store to 5 bytes short of what the record needs.
    case.apb_write(vm.ADDR_BYTE_MARK, vm.BYTE_CAPACITY)
    for first, fits in ((0xC0, False), (0xC8, True)):
        short = crowd(rng, first, used, long_names=False, low=3, high=4)[:12]
        if fits:
            names = short + [name_at_row(rng, first, used, 4, 4)] + [long_padding(rng, 8, range(0xBE, 0xD0), used)]
            wanted = sum(len(n) for n in names[:13])
        else:
            names = short + [name_at_row(rng, first, used, 8, 8)]
            wanted = sum(len(n) for n in short)
        filler_total = vm.BYTE_CAPACITY - wanted - 5
        lengths = [255] * (filler_total // 255) + ([filler_total % 255] if filler_total % 255 else [])
        filler = [long_padding(rng, length, range(0xBE, 0xD0), used) for length in lengths]
        case.flush_token()
        for part in range(0, len(filler), 8):
            fires(0, lambda: case.record(fields(filler[part:part + 8])))
        case.drain()
        case.apb_check(vm.ADDR_NAMES)
        fires(1, lambda: case.record(fields(names)))
        case.drain()
        case.apb_check(vm.ADDR_DROPPED)
    case.apb_write(vm.ADDR_BYTE_MARK, vm.BYTE_MARK_RESET)
    case.finish()
    return case


CASES = [case_workload, case_dictionary, case_nesting, case_shredding, case_batches, case_limits,
         case_backpressure, case_registers, case_core_reset, case_apb_reset, case_tokens]

# Cases whose expected streams are those of revision B, each also written for revision A on the same stimulus
CASES_B = [case_fourth_probe]


def generate():
    files = {}
    for make in CASES:
        case = make("A")
        other = make("B")
        same = case.stim[1:] == other.stim[1:] and case.model.var == other.model.var and \
            case.model.col == other.model.col
        if same:
            case.revisions |= REVISION_BITS["B"]
        fired = len(other.model.fourth_probes)
        print("gen_cases: %s, %d commands, %d frames; revision B: %d keys need a fourth probe, %s" % (
            case.name, len(case.stim), sum(1 for v in case.model.var if v[0] == "frame"), fired,
            "same streams" if same else "streams differ"))
        files.update(case.render())
    for make in CASES_B:
        for revision in ("B", "A"):
            case = make(revision)
            print("gen_cases: %s, %d commands, %d frames, %d batch ends; %d keys need a fourth probe" % (
                case.name, len(case.stim), sum(1 for v in case.model.var if v[0] == "frame"), case.model.batches,
                len(case.model.fourth_probes)))
            files.update(case.render())
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases")
    parser.add_argument("--check", action="store_true", help="fail when the files on disk differ")
    args = parser.parse_args()
    files = generate()
    if args.check:
        present = set(f for f in os.listdir(CASES_DIR) if f.endswith(".hex")) if os.path.isdir(CASES_DIR) else set()
        stale = sorted(present - set(files))
        differ = []
        for name, text in sorted(files.items()):
            path = os.path.join(CASES_DIR, name)
            if not os.path.exists(path) or open(path).read() != text:
                differ.append(name)
        for name in stale:
            print("gen_cases: not generated: %s" % name)
        for name in differ:
            print("gen_cases: differs: %s" % name)
        if stale or differ:
            print("gen_cases: FAIL")
            return 1
        print("gen_cases: %d files match" % len(files))
        return 0
    os.makedirs(CASES_DIR, exist_ok=True)
    for name, text in sorted(files.items()):
        with open(os.path.join(CASES_DIR, name), "w") as handle:
            handle.write(text)
    print("gen_cases: wrote %d files" % len(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
