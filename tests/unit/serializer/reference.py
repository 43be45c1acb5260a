"""Variant encoding reference"""

import struct

(EV_RECORD, EV_OBJECT, EV_OBJECT_END, EV_ARRAY, EV_ARRAY_END, EV_KEY, EV_STRING,
 EV_INT, EV_DOUBLE, EV_TRUE, EV_FALSE, EV_NULL, EV_FLUSH, EV_RECORD_END, EV_DROP,
 EV_BATCH) = range(16)

MAX_ENTRIES = 1024
MAX_CONTAINERS = 512
MAX_BYTES = 8192


class Obj:
    """An object: fields as (provisional ID, value) in arrival order."""

    def __init__(self, fields):
        self.fields = fields


class Arr:
    def __init__(self, items):
        self.items = items


class Str:
    def __init__(self, data):
        self.data = bytes(data)


class Dbl:
    def __init__(self, value):
        self.value = value


class Event:
    def __init__(self, kind, data=0, keep=0, more=0, ident=0):
        self.kind = kind
        self.data = data
        self.keep = keep
        self.more = more
        self.ident = ident

    def hex(self):
        return "%x%032x%04x%x%03x" % (self.kind, self.data, self.keep, self.more, self.ident)


def int_bytes(value):
    for header, width in ((0x0C, 1), (0x10, 2), (0x14, 4), (0x18, 8)):
        if -(1 << (8 * width - 1)) <= value < (1 << (8 * width - 1)):
            return bytes([header]) + value.to_bytes(width, "little", signed=True)
    raise ValueError(value)


def string_bytes(data):
    if len(data) < 64:
        return bytes([(len(data) << 2) | 1]) + data
    return b"\x40" + len(data).to_bytes(4, "little") + data


def header_size(count, value_size, id_width):
    offset_width = 1 if value_size <= 255 else 2
    count_width = 1 if count <= 255 else 4
    return 1 + count_width + count * id_width + (count + 1) * offset_width


def encode(value, id_wide):
    """Variant bytes of one value."""
    if value is None:
        return b"\x00"
    if value is True:
        return b"\x04"
    if value is False:
        return b"\x08"
    if isinstance(value, int):
        return int_bytes(value)
    if isinstance(value, Dbl):
        return b"\x1c" + struct.pack("<d", value.value)
    if isinstance(value, Str):
        return string_bytes(value.data)
    if isinstance(value, Obj):
        parts = [encode(v, id_wide) for _, v in value.fields]
        ids = [i for i, _ in value.fields]
        id_width = 2 if id_wide else 1
        is_object = True
    else:
        parts = [encode(v, id_wide) for v in value.items]
        ids = []
        id_width = 0
        is_object = False
    count = len(parts)
    offsets = [0]
    for part in parts:
        offsets.append(offsets[-1] + len(part))
    offset_width = 1 if offsets[-1] <= 255 else 2
    count_width = 1 if count <= 255 else 4
    if is_object:
        header = 0x02 | ((offset_width - 1) << 2) | ((id_width - 1) << 4) | ((count_width == 4) << 6)
    else:
        header = 0x03 | ((offset_width - 1) << 2) | ((count_width == 4) << 4)
    out = bytearray([header])
    out += count.to_bytes(count_width, "little")
    for ident in ids:
        out += ident.to_bytes(id_width, "little")
    for offset in offsets:
        out += offset.to_bytes(offset_width, "little")
    for part in parts:
        out += part
    return bytes(out)


def byte_beats(data, allow_empty):
    beats = [data[i:i + 16] for i in range(0, len(data), 16)]
    if not beats and allow_empty:
        beats = [b""]
    return beats


def beat_event(kind, chunk, more, ident=0):
    return Event(kind, int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, more, ident)


def value_events(value, rng, split):
    if value is None:
        return [Event(EV_NULL)]
    if value is True:
        return [Event(EV_TRUE)]
    if value is False:
        return [Event(EV_FALSE)]
    if isinstance(value, int):
        return [Event(EV_INT, value & ((1 << 64) - 1))]
    if isinstance(value, Dbl):
        return [Event(EV_DOUBLE, struct.unpack("<Q", struct.pack("<d", value.value))[0])]
    if isinstance(value, Str):
        beats = byte_beats(value.data, True)
        return [beat_event(EV_STRING, b, int(i + 1 < len(beats))) for i, b in enumerate(beats)]
    if isinstance(value, Obj):
        out = [Event(EV_OBJECT)]
        out += field_events(value, rng, split)
        out.append(Event(EV_OBJECT_END))
        return out
    out = [Event(EV_ARRAY)]
    for item in value.items:
        out += value_events(item, rng, split)
    out.append(Event(EV_ARRAY_END))
    return out


def field_events(obj, rng, split):
    out = []
    for ident, value in obj.fields:
        # Some names take two beats; only the last carries the ID
        if rng.random() < split:
            out.append(beat_event(EV_KEY, b"k" * 16, 1))
        out.append(beat_event(EV_KEY, b"n", 0, ident))
        out += value_events(value, rng, split)
    return out


def record_events(root, rng, split):
    return [Event(EV_RECORD)] + field_events(root, rng, split) + [Event(EV_RECORD_END)]


def drop_reason(events, id_wide):
    """Reason of the first event that breaks a limit, counted as the serializer counts."""
    entries = 0
    containers = 0
    size = 0
    stack = []
    string_total = None
    for ev in events:
        kind = ev.kind
        if kind == EV_RECORD:
            containers = 1
            stack = [[False, 0, 0]]
            continue
        if kind == EV_DROP:
            return ev.data & 7
        if kind in (EV_OBJECT_END, EV_ARRAY_END, EV_RECORD_END):
            is_array, count, start = stack.pop()
            value_size = size - start
            width = 0 if is_array else (2 if id_wide else 1)
            h = header_size(count, value_size, width)
            if size + h > MAX_BYTES:
                return 4
            size += h
            entries -= count
            if kind == EV_RECORD_END:
                return None
            continue
        string_first = kind == EV_STRING and string_total is None
        first = kind in (EV_OBJECT, EV_ARRAY, EV_INT, EV_DOUBLE, EV_TRUE, EV_FALSE, EV_NULL) or string_first
        if (kind == EV_KEY and not ev.more) or (first and stack[-1][0]):
            if entries == MAX_ENTRIES:
                return 3
            entries += 1
            stack[-1][1] += 1
        if kind in (EV_OBJECT, EV_ARRAY):
            if containers == MAX_CONTAINERS:
                return 5
            containers += 1
            stack.append([kind == EV_ARRAY, 0, size])
            continue
        length = 0
        if kind == EV_INT:
            value = ev.data - (1 << 64) if ev.data >> 63 else ev.data
            length = len(int_bytes(value))
        elif kind == EV_DOUBLE:
            length = 9
        elif kind in (EV_TRUE, EV_FALSE, EV_NULL):
            length = 1
        elif kind == EV_STRING:
            beat = bin(ev.keep).count("1")
            if string_first and not ev.more:
                length = beat + 1
            else:
                length = beat
                string_total = (string_total or 0) + beat
        if length and size + length > MAX_BYTES:
            return 4
        size += length
        if kind == EV_STRING and string_total is not None and not ev.more:
            hole = 1 if string_total < 64 else 5
            if size + hole > MAX_BYTES:
                return 4
            size += hole
            string_total = None
    return None
