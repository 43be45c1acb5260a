#!/usr/bin/env python3
"""Shredder reference model and stimulus for the shredder unit bench."""

import argparse
import os
import random
import struct
import sys

EV_RECORD = 0
EV_OBJECT = 1
EV_OBJECT_END = 2
EV_ARRAY = 3
EV_ARRAY_END = 4
EV_KEY = 5
EV_STRING = 6
EV_INT = 7
EV_DOUBLE = 8
EV_TRUE = 9
EV_FALSE = 10
EV_NULL = 11
EV_FLUSH = 12
EV_RECORD_END = 13
EV_DROP = 14
EV_BATCH = 15

ROOT = 63
MASK64 = (1 << 64) - 1


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


class Obj:
    """An object as an ordered list of fields, so that duplicate keys can be kept."""

    def __init__(self, fields):
        self.fields = list(fields)


def obj(**fields):
    return Obj(fields.items())


class Entry:
    def __init__(self, name, kind, leaf_type=0, parent=ROOT, valid=True):
        self.name = name.encode() if isinstance(name, str) else name
        self.kind = kind
        self.leaf_type = leaf_type
        self.parent = parent
        self.valid = valid

    def word0(self):
        return (int(self.valid) << 31) | (self.kind << 24) | (self.leaf_type << 16) | (self.parent << 8) | len(self.name)

    def word1(self):
        return crc32c(self.name)


class Schema:
    def __init__(self, size, entries):
        self.size = size
        self.entries = list(entries) + [None] * (size - len(entries))
        self.entries = self.entries[:size]
        self.leaves = [i for i, e in enumerate(self.entries) if e and e.valid and e.kind in (0, 2)]
        self.chain = {}
        for leaf in self.leaves:
            chain = self.walk(leaf)
            if chain is not None:
                self.chain[leaf] = chain

    def walk(self, leaf):
        chain = {leaf}
        node = self.entries[leaf].parent
        for _ in range(self.size + 1):
            if node == ROOT:
                return chain
            if node >= self.size or node in chain:
                return None
            entry = self.entries[node]
            if entry is None or not entry.valid or entry.kind not in (1, 3):
                return None
            chain.add(node)
            node = entry.parent
        return None

    def below(self, node):
        return sorted(leaf for leaf, chain in self.chain.items() if node == ROOT or node in chain)

    def match(self, parent, name):
        for i, e in enumerate(self.entries):
            if e and e.valid and e.parent == parent and len(e.name) == len(name) and crc32c(e.name) == crc32c(name):
                return i
        return None


def type_fits(leaf_type, kind):
    return {0: kind == EV_INT, 1: kind == EV_DOUBLE, 2: kind == EV_STRING, 3: kind in (EV_TRUE, EV_FALSE)}[leaf_type]


class Event:
    def __init__(self, kind, data=0, keep=0, more=0, crc=0, length=0, text=None, value=None):
        self.kind = kind
        self.data = data
        self.keep = keep
        self.more = more
        self.crc = crc
        self.length = length
        self.text = text
        self.value = value


def split_beats(raw, empty_allowed):
    if not raw:
        return [b""] if empty_allowed else []
    return [raw[i:i + 16] for i in range(0, len(raw), 16)]


def bytes_to_int(raw):
    return int.from_bytes(raw, "little")


class Stimulus:
    """Turns records into merged events, with garbage in every field that carries no meaning."""

    def __init__(self, rng):
        self.rng = rng

    def junk(self, bits):
        return self.rng.getrandbits(bits)

    def event(self, kind, **fields):
        fields.setdefault("data", self.junk(128))
        fields.setdefault("crc", self.junk(32))
        fields.setdefault("length", self.junk(8))
        return Event(kind, **fields)

    def padded(self, raw):
        beats = len(raw)
        return bytes_to_int(raw) | (self.junk(128) << (8 * beats) & ((1 << 128) - 1))

    def key(self, name):
        raw = name.encode() if isinstance(name, str) else name
        beats = split_beats(raw, False)
        events = []
        for n, beat in enumerate(beats):
            last = n == len(beats) - 1
            if last:
                events.append(self.event(EV_KEY, data=self.padded(beat), keep=(1 << len(beat)) - 1, more=0, crc=crc32c(raw), length=len(raw)))
            else:
                events.append(self.event(EV_KEY, data=self.padded(beat), keep=0xFFFF, more=1))
        return events

    def value(self, value):
        if isinstance(value, Obj):
            events = [self.event(EV_OBJECT)]
            for name, item in value.fields:
                events += self.key(name)
                events += self.value(item)
            return events + [self.event(EV_OBJECT_END)]
        if isinstance(value, list):
            events = [self.event(EV_ARRAY)]
            for item in value:
                events += self.value(item)
            return events + [self.event(EV_ARRAY_END)]
        if value is None:
            return [self.event(EV_NULL)]
        if value is True:
            return [self.event(EV_TRUE)]
        if value is False:
            return [self.event(EV_FALSE)]
        if isinstance(value, int):
            return [self.event(EV_INT, data=(value & MASK64) | (self.junk(64) << 64))]
        if isinstance(value, float):
            bits = struct.unpack("<Q", struct.pack("<d", value))[0]
            return [self.event(EV_DOUBLE, data=bits | (self.junk(64) << 64))]
        raw = value.encode() if isinstance(value, str) else value
        beats = split_beats(raw, True)
        events = []
        for n, beat in enumerate(beats):
            more = int(n != len(beats) - 1)
            events.append(self.event(EV_STRING, data=self.padded(beat), keep=(1 << len(beat)) - 1, more=more, text=beat))
        return events

    def record(self, root):
        events = [self.event(EV_RECORD)]
        for name, item in root.fields:
            events += self.key(name)
            events += self.value(item)
        return events + [self.event(EV_RECORD_END)]


class Frame:
    def __init__(self, is_array, node, matched, definition, rep, count, start, nulls_node=None, nulls_def=0):
        self.is_array = is_array
        self.node = node
        self.matched = matched
        self.definition = definition
        self.rep = rep
        self.count = count
        self.start = start
        self.elements = 0
        self.named = set()
        self.nulls_node = nulls_node
        self.nulls_def = nulls_def


class Shredder:
    """Applies the shredding rules of the interface page event by event.

    Repetition levels follow the per-column rule: the outermost array on the
    column's path that started a new element since the column's previous
    entry. The model also keeps the level of the position, which the RTL
    uses, and checks that both agree on every entry."""

    def __init__(self, schema):
        self.schema = schema
        self.beats = []
        self.in_record = False
        self.string_open = False
        self.positional_checks = 0
        self.cut_strings = 0

    def tick(self):
        self.time += 1
        return self.time

    def rep_for(self, column, positional):
        if column not in self.last:
            rule = 0
        else:
            levels = [level for time, node, level in self.starts
                      if time > self.last[column] and node in self.schema.chain.get(column, ())]
            rule = min(levels) if levels else None
        if rule is None:
            raise AssertionError("no repetition level defined for column %d" % column)
        if rule != positional:
            raise AssertionError("repetition rule %d differs from position %d for column %d" % (rule, positional, column))
        self.positional_checks += 1
        return rule

    def emit_value(self, column, event, definition, positional):
        rep = self.rep_for(column, positional)
        self.last[column] = self.tick()
        user = (rep << 6) | definition
        if event.kind in (EV_INT, EV_DOUBLE):
            self.beats.append((column, user, 0x00FF, 1, event.data & MASK64))
        elif event.kind in (EV_TRUE, EV_FALSE):
            self.beats.append((column, user, 0x0001, 1, int(event.kind == EV_TRUE)))
        else:
            self.string = (column, user)
            self.string_beat(event)

    def string_beat(self, event):
        column, user = self.string
        data = event.data & ((1 << (8 * bin(event.keep).count("1"))) - 1)
        self.beats.append((column, user, event.keep, int(not event.more), data))

    def emit_nulls(self, node, start, definition, positional):
        entries = []
        for column in self.schema.below(node):
            if self.last.get(column, -1) < start:
                entries.append((column, self.rep_for(column, positional), definition))
        now = self.tick()
        for column, _, _ in entries:
            self.last[column] = now
        for first in range(0, len(entries), 7):
            chunk = entries[first:first + 7]
            data = 0
            for k, (column, rep, definition) in enumerate(chunk):
                data |= ((column << 12) | (rep << 6) | definition) << (18 * k)
            self.beats.append((62, len(chunk), 0xFFFF, 1, data))

    def restart(self):
        self.beats.append((63, 2, 0x0001, 1, 0))

    def marker(self, commit):
        self.beats.append((63, int(commit), 0x0001, 1, 0))

    def element(self, frame):
        """Start an element of a matched array and give its repetition level."""
        rep = frame.rep if frame.elements == 0 else frame.count
        if frame.elements:
            self.starts.append((self.tick(), frame.node, frame.count))
        frame.elements += 1
        return rep

    def close(self, frame):
        if frame.matched and not frame.is_array:
            self.emit_nulls(frame.node, frame.start, frame.definition, frame.rep)
        if frame.nulls_node is not None:
            self.emit_nulls(frame.nulls_node, frame.start, frame.nulls_def, frame.rep)

    def feed(self, event, commit=None):
        kind = event.kind
        if kind == EV_RECORD:
            self.time = 0
            self.last = {}
            self.starts = []
            self.stack = [Frame(False, ROOT, True, 0, 0, 0, self.tick())]
            self.key_match = None
            self.string_open = False
            self.in_record = True
            return
        if not self.in_record:
            return
        if kind in (EV_RECORD_END, EV_DROP):
            if kind == EV_RECORD_END:
                self.close(self.stack.pop())

            # A drop inside an emitted string ends its packet with an empty beat
            if kind == EV_DROP and self.string_open and self.string_emits:
                column, user = self.string
                self.beats.append((column, user, 0x0000, 1, 0))
                self.cut_strings += 1
            self.marker(commit)
            self.in_record = False
            return
        top = self.stack[-1]
        if kind == EV_KEY:
            if not event.more:
                parent = top.node if top.matched and not top.is_array else None
                self.key_match = None
                if parent is not None:
                    name_match = None
                    for i, e in enumerate(self.schema.entries):
                        if e and e.valid and e.parent == parent and len(e.name) == event.length and crc32c(e.name) == event.crc:
                            name_match = i
                            break
                    if name_match in top.named:
                        name_match = None
                    elif name_match is not None:
                        top.named.add(name_match)
                    self.key_match = name_match
            return
        if kind == EV_STRING and self.string_open:
            if self.string_emits:
                self.string_beat(event)
            self.string_open = bool(event.more)
            return
        if kind in (EV_OBJECT_END, EV_ARRAY_END):
            self.close(self.stack.pop())
            return
        opens = kind in (EV_OBJECT, EV_ARRAY)
        if kind == EV_STRING:
            self.string_open = bool(event.more)
            self.string_emits = False
        if not top.is_array:
            match = self.key_match
            entry = self.schema.entries[match] if match is not None else None
            if kind == EV_OBJECT:
                matched = entry is not None and entry.kind == 1
                self.stack.append(Frame(False, match, matched, top.definition + 1, top.rep, top.count, self.tick()))
            elif kind == EV_ARRAY:
                matched = entry is not None and entry.kind in (2, 3)
                frame = Frame(True, match, matched, top.definition + 1, top.rep, top.count + 1, self.tick())
                frame.leaf_array = matched and entry.kind == 2
                frame.leaf_type = entry.leaf_type if matched else 0
                self.stack.append(frame)
            elif entry is not None and entry.kind == 0 and type_fits(entry.leaf_type, kind):
                self.string_emits = kind == EV_STRING
                self.emit_value(match, event, top.definition + 1, top.rep)
            return
        if not top.matched:
            if opens:
                self.stack.append(Frame(kind == EV_ARRAY, None, False, 0, 0, 0, self.tick()))
            return
        rep = self.element(top)
        start = self.tick()
        if kind == EV_OBJECT:
            if top.leaf_array:
                self.stack.append(Frame(False, top.node, False, top.definition, rep, top.count, start, top.node, top.definition))
            else:
                self.stack.append(Frame(False, top.node, True, top.definition + 1, rep, top.count, start, top.node, top.definition + 1))
        elif kind == EV_ARRAY:
            self.stack.append(Frame(True, None, False, 0, rep, 0, start, top.node, top.definition))
        elif top.leaf_array and type_fits(top.leaf_type, kind):
            self.string_emits = kind == EV_STRING
            self.emit_value(top.node, event, top.definition + 1, rep)
            self.emit_nulls(top.node, start, top.definition + 1, rep)
        else:
            self.emit_nulls(top.node, start, top.definition, rep)


class Segment:
    def __init__(self, schema, rng, cut=None):
        self.schema = schema
        self.rng = rng
        self.stimulus = Stimulus(rng)
        self.model = Shredder(schema)
        self.model.restart()
        self.events = []
        self.verdicts = []
        self.schema_writes = []
        self.schema_reads = []
        self.cut = cut
        self.records = 0
        for index, entry in enumerate(schema.entries):
            if entry is not None:
                self.schema_writes.append((index, 0, entry.word0() | self.junk_bits()))
                self.schema_writes.append((index, 1, entry.word1()))

    def junk_bits(self):
        return self.rng.getrandbits(32) & 0x7CFCC000

    def add(self, event, commit=None):
        self.events.append(event)
        self.model.feed(event, commit)

    def record(self, root, commit=True, drop_at=None):
        events = self.stimulus.record(root)
        if drop_at is not None:
            events = events[:max(1, min(drop_at, len(events) - 1))] + [self.stimulus.event(EV_DROP, data=3)]
            commit = False
        for event in events:
            if event.kind in (EV_RECORD_END, EV_DROP):
                self.verdicts.append(int(commit))
                self.add(event, commit)
            else:
                self.add(event)
        self.records += 1

    def between(self, kind):
        self.add(self.stimulus.event(kind))

    def write(self, path):
        with open(path, "w") as out:
            for index, word, data in self.schema_writes:
                out.write("w %x %x %08x\n" % (index, word, data))
            for index, word, data in self.schema_reads:
                out.write("r %x %x %08x\n" % (index, word, data))
            for e in self.events:
                out.write("e %x %x %04x %08x %02x %032x\n" % (e.kind, e.more, e.keep, e.crc, e.length, e.data))
            for commit in self.verdicts:
                out.write("v %x\n" % commit)
            for tid, user, keep, last, data in self.model.beats:
                out.write("x %02x %03x %04x %x %032x\n" % (tid, user, keep, last, data))
            if self.cut is not None:
                out.write("c %x\n" % self.cut)


def directed_schema(size):
    entries = [
        Entry("items", 3),                       # 0
        Entry("price", 0, 0, parent=0),          # 1
        Entry("qty", 0, 0, parent=0),            # 2
        Entry("xs", 3),                          # 3
        Entry("a", 0, 0, parent=3),              # 4
        Entry("tags", 2, 2),                     # 5
        Entry("nums", 2, 0),                     # 6
        Entry("o", 1),                           # 7
        Entry("p", 1, parent=7),                 # 8
        Entry("q", 1, parent=8),                 # 9
        Entry("v", 0, 1, parent=9),              # 10
        Entry("flag", 0, 3, parent=8),           # 11
        Entry("name", 0, 2),                     # 12
        Entry("a_field_name_longer_than_sixteen", 0, 0),  # 13
        Entry("flags", 2, 3),                    # 14
        Entry("score", 0, 1),                    # 15
    ]
    return Schema(size, entries)


def directed_records(segment):
    long_text = "the quick brown fox jumps over the lazy dog, twice over"
    segment.record(obj(items=[obj(price=1), obj(price=2, qty=3)]))
    segment.record(obj(xs=[obj(a=1), None, obj(a=3)]))
    segment.record(obj(tags=["a", None, 5, "b"], nums=[1, 2.5, None, 3]))
    segment.record(obj(name=None, score=7, o=None))
    segment.record(obj())
    segment.record(obj(xs=[], tags=[], items=[obj()]))
    segment.record(obj(o=obj(p=obj(q=obj(v=1.5), flag=True))))
    segment.record(obj(o=obj(p=obj(flag=False))))
    segment.record(obj(o=obj(p=obj(q=obj()))))
    segment.record(obj(o=obj()))
    segment.record(Obj([("name", long_text), ("a_field_name_longer_than_sixteen", -5), ("name", "")]))
    segment.record(obj(name="exactly sixteen!", score=-0.0), commit=False)
    segment.record(obj(flags=[True, False, "x", [True], obj(flag=True)], unknown=obj(price=1, xs=[1])))
    segment.record(obj(xs=[obj(a=1), obj(a=2)], items=[obj(price=9)], o=obj(p=obj(q=obj(v=2.0)))), drop_at=9)
    segment.between(EV_FLUSH)
    segment.between(EV_BATCH)
    segment.record(obj(nums=[[1, 2], [3], 4], tags=[long_text, "", None]))
    segment.record(Obj([("o", obj(p=obj(flag=True))), ("o", obj(p=obj(q=obj(v=3.0))))]))
    segment.record(obj(items=[obj(price=1), obj(price=2)]), drop_at=1)
    segment.record(obj(name=long_text, score=1.5), drop_at=4)
    segment.record(obj(tags=["a", long_text]), drop_at=6)
    segment.record(obj(score=1.25))


# Invalid parents, an array of objects two levels down and a shadowed name
def edge_schema(size):
    entries = [
        Entry("items", 3),                       # 0
        Entry("price", 0, 0, parent=0),          # 1
        Entry("qty", 0, 0, parent=0),            # 2
        Entry("o", 1),                           # 3
        Entry("p", 1, parent=3),                 # 4
        Entry("flag", 0, 3, parent=4),           # 5
        Entry("ws", 3, parent=3),                # 6
        Entry("w", 0, 0, parent=6),              # 7
        Entry("name", 0, 2),                     # 8
        Entry("under_leaf", 0, 0, parent=8),     # 9
        Entry("ghost", 0, 0, valid=False),       # 10
        Entry("orphan", 0, 0, parent=10),        # 11
        Entry("xs", 3),                          # 12
        Entry("a", 0, 0, parent=12),             # 13
        Entry("score", 0, 1),                    # 14
        Entry("price", 0, 1, parent=0),          # 15, shadowed by 1
    ]
    return Schema(size, entries)


def edge_records(segment):
    segment.record(obj(o=obj(ws=[obj(w=1), obj(), [1, 2], obj(w=4)], p=obj(flag=True)), price=3))
    segment.record(obj(items=[obj(price=1.0, qty=[1]), obj(qty=obj(price=2)), 7, None]))
    segment.record(obj(name=obj(under_leaf=1), orphan=1, ghost=2, items=obj(price=1), xs=5))
    segment.record(obj())
    segment.record(Obj([("items", [Obj([("price", 1), ("qty", 2), ("price", 3)]), Obj([("qty", 4), ("qty", obj(a=1))])]),
                        ("items", [obj(price=5)]), ("score", "x"), ("score", 2.0)]))


def wide_schema(size):
    return Schema(size, [Entry("column_%d" % i, 0, i % 4) for i in range(size)])


def wide_records(segment):
    segment.record(obj())
    segment.record(obj(column_3=3, column_10=10))
    segment.record(obj(**{"column_%d" % i: True for i in range(3, segment.schema.size, 4)}))
    segment.record(obj(column_0=0), commit=False)


def random_schema(rng, size):
    entries = []
    containers = []
    count = rng.randint(size // 2, size)
    for i in range(count):
        kind = rng.choice([0, 0, 0, 1, 2, 3])
        parent = rng.choice([ROOT, ROOT] + containers) if containers else ROOT
        if rng.random() < 0.03:
            parent = rng.randrange(64)
        name = rng.choice(["a", "b", "c", "d", "e", "id", "tags", "sub", "x", "y", "long_field_name_%d" % rng.randrange(3)])
        entry = Entry(name, kind, rng.randrange(4), parent, valid=rng.random() > 0.05)
        entries.append(entry)
        if kind in (1, 3):
            containers.append(i)
    return Schema(size, entries)


def random_leaf_value(rng, leaf_type, right):
    choice = leaf_type if right else rng.randrange(4)
    if rng.random() < 0.1:
        return None
    if choice == 0:
        return rng.randint(-(1 << 63), (1 << 63) - 1)
    if choice == 1:
        return rng.uniform(-1e6, 1e6)
    if choice == 2:
        return "".join(rng.choice("abcdefghijklmnop ") for _ in range(rng.choice([0, 3, 16, 17, 40])))
    return rng.random() < 0.5


def random_object(rng, schema, node, depth):
    names = [e for e in schema.entries if e and e.parent == node]
    fields = []
    for entry in names:
        if rng.random() < 0.3:
            continue
        fields.append((entry.name, random_value(rng, schema, entry, depth)))
    if rng.random() < 0.3:
        fields.append(("junk", random_junk(rng, depth)))
    if fields and rng.random() < 0.1:
        fields.append((rng.choice(fields)[0], random_junk(rng, depth)))
    rng.shuffle(fields)
    return Obj(fields)


def random_junk(rng, depth):
    if depth > 5 or rng.random() < 0.5:
        return random_leaf_value(rng, 0, False)
    if rng.random() < 0.5:
        return Obj([("a", random_junk(rng, depth + 1)), ("b", 1)])
    return [random_junk(rng, depth + 1) for _ in range(rng.randrange(3))]


def random_value(rng, schema, entry, depth):
    index = schema.entries.index(entry)
    if depth > 8 or rng.random() < 0.1:
        return random_junk(rng, depth + 1)
    if entry.kind == 0:
        return random_leaf_value(rng, entry.leaf_type, rng.random() < 0.85)
    if entry.kind == 1:
        return random_object(rng, schema, index, depth + 1)
    items = []
    for _ in range(rng.choice([0, 1, 1, 2, 3, 5])):
        if entry.kind == 2:
            items.append(random_leaf_value(rng, entry.leaf_type, rng.random() < 0.8) if rng.random() < 0.9 else random_junk(rng, depth + 1))
        else:
            items.append(random_object(rng, schema, index, depth + 1) if rng.random() < 0.85 else random_junk(rng, depth + 1))
    return items


def schema_access(segment, size):
    for index in range(size):
        entry = segment.schema.entries[index]
        words = (entry.word0(), entry.word1()) if entry else (0, 0)
        segment.schema_reads.append((index, 0, words[0]))
        segment.schema_reads.append((index, 1, words[1]))
    for index in (size, 41, 62, 63):
        segment.schema_writes.append((index, 0, 0x81000000 | index))
        segment.schema_writes.append((index, 1, 0xDEADBEEF))
        segment.schema_reads.append((index, 0, 0))
        segment.schema_reads.append((index, 1, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-segments", type=int, default=4)
    parser.add_argument("--records", type=int, default=150)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    segments = []

    first = Segment(directed_schema(args.entries), rng)
    schema_access(first, args.entries)
    directed_records(first)
    segments.append(first)

    edge = Segment(edge_schema(args.entries), rng)
    edge_records(edge)
    segments.append(edge)

    wide = Segment(wide_schema(args.entries), rng)
    wide_records(wide)
    segments.append(wide)

    for n in range(args.random_segments):
        cut = rng.randrange(50, 400) if n == 0 else None
        segment = Segment(random_schema(rng, args.entries), rng, cut)
        if n == 1:
            schema_access(segment, args.entries)
        for _ in range(args.records):
            root = random_object(rng, segment.schema, ROOT, 1)
            commit = rng.random() > 0.1
            drop_at = rng.randrange(1, 40) if rng.random() < 0.08 else None
            segment.record(root, commit, drop_at)
        segments.append(segment)

    checks = 0
    for n, segment in enumerate(segments):
        segment.write(os.path.join(args.out, "segment_%d.txt" % n))
        checks += segment.model.positional_checks
        print("segment %d: %d records, %d events, %d column beats%s" % (
            n, segment.records, len(segment.events), len(segment.model.beats),
            ", reset after %d beats" % segment.cut if segment.cut is not None else ""))
    print("repetition rule agreed with position on %d entries" % checks)
    print("%d strings cut by a drop" % sum(segment.model.cut_strings for segment in segments))
    stale = os.path.join(args.out, "segment_%d.txt" % len(segments))
    if os.path.exists(stale):
        os.remove(stale)


if __name__ == "__main__":
    sys.exit(main())
