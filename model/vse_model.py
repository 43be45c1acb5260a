# Severn-VSE reference model

import zlib

RECORD = 0
OBJECT = 1
OBJECT_END = 2
ARRAY = 3
ARRAY_END = 4
KEY = 5
STRING = 6
INT = 7
DOUBLE = 8
TRUE = 9
FALSE = 10
NULL = 11
FLUSH = 12

SCALARS = (INT, DOUBLE, TRUE, FALSE, NULL)

FRAME_RECORD = 0
FRAME_METADATA = 1
FRAME_ERROR = 2
FRAME_RESTART = 3

COLUMN_NULL = 62
COLUMN_MARKER = 63
MARKER_CANCEL = 0
MARKER_COMMIT = 1
MARKER_RESTART = 2

REASON_TOKEN = 1
REASON_DEPTH = 2
REASON_ENTRIES = 3
REASON_SIZE = 4
REASON_CONTAINERS = 5
REASON_NAME = 6
REASON_SPACE = 7

# Reasons found behind the dictionary, where the rest of the record still flows
LATE_REASONS = (REASON_ENTRIES, REASON_SIZE, REASON_CONTAINERS)

LEVEL_LIMIT = 32
ENTRY_LIMIT = 1024
CONTAINER_LIMIT = 512
VALUE_LIMIT = 8192
NAME_LIMIT = 255
NAME_CAPACITY = 768
BYTE_CAPACITY = 8192
DICT_ROWS = 256
DICT_BANKS = 4
PROBE_LIMIT_B = 3

ROOT = 63

LEAF = 0
NODE_OBJECT = 1
LEAF_ARRAY = 2
OBJECT_ARRAY = 3

TYPE_TOKENS = {0: (INT,), 1: (DOUBLE,), 2: (STRING,), 3: (TRUE, FALSE)}

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_NAME_MARK = 0x00C
ADDR_BYTE_MARK = 0x010
ADDR_RECORDS = 0x014
ADDR_DROPPED = 0x018
ADDR_BATCHES = 0x01C
ADDR_NAMES = 0x020
ADDR_TOKEN_ERRORS = 0x024
ADDR_SCHEMA = 0x100

ID_VALUE = 0x56534501
NAME_MARK_RESET = 640
BYTE_MARK_RESET = 7168
SCHEMA_WORD_MASK = 0x83033FFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# CRC-32C table
def _crc32c_table():
    table = []
    for n in range(256):
        c = n
        for _ in range(8):
            c = (c >> 1) ^ 0x82F63B78 if c & 1 else c >> 1
        table.append(c)
    return table


_CRC32C = _crc32c_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for b in data:
        crc = (crc >> 8) ^ _CRC32C[(crc ^ b) & 0xFF]
    return crc ^ 0xFFFFFFFF


def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def to_signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


# Variant value encodings
def encode_int(value):
    value = to_signed64(value)
    for header, size in ((0x0C, 1), (0x10, 2), (0x14, 4), (0x18, 8)):
        if -(1 << (8 * size - 1)) <= value < (1 << (8 * size - 1)):
            return bytes([header]) + value.to_bytes(size, "little", signed=True)
    raise ValueError(value)


def encode_string(data):
    if len(data) < 64:
        return bytes([(len(data) << 2) | 1]) + bytes(data)
    return bytes([0x40]) + len(data).to_bytes(4, "little") + bytes(data)


def encode_scalar(kind, payload):
    if kind == NULL:
        return b"\x00"
    if kind == TRUE:
        return b"\x04"
    if kind == FALSE:
        return b"\x08"
    if kind == INT:
        return encode_int(payload)
    if kind == DOUBLE:
        return b"\x1c" + (payload & MASK64).to_bytes(8, "little")
    return encode_string(payload)


def _offsets(values):
    body = b"".join(values)
    size = 1 if len(body) <= 255 else 2
    position = 0
    table = bytearray()
    for value in values:
        table += position.to_bytes(size, "little")
        position += len(value)
    table += position.to_bytes(size, "little")
    return size, bytes(table), body


def encode_object(ids, values, width):
    size, table, body = _offsets(values)
    wide_count = len(values) > 255
    header = 2 | ((size - 1) << 2) | ((width - 1) << 4) | (wide_count << 6)
    count = len(values).to_bytes(4 if wide_count else 1, "little")
    id_bytes = b"".join(i.to_bytes(width, "little") for i in ids)
    return bytes([header]) + count + id_bytes + table + body


def encode_array(values):
    size, table, body = _offsets(values)
    wide_count = len(values) > 255
    header = 3 | ((size - 1) << 2) | (wide_count << 4)
    count = len(values).to_bytes(4 if wide_count else 1, "little")
    return bytes([header]) + count + table + body


def metadata_frame(names, width):
    order = sorted(range(len(names)), key=lambda i: names[i])
    final = [0] * len(names)
    for rank, provisional in enumerate(order):
        final[provisional] = rank
    frame = bytearray([width]) + len(names).to_bytes(2, "little")
    for provisional in order:
        frame += bytes([len(names[provisional])]) + names[provisional]
    for provisional in range(len(names)):
        frame += final[provisional].to_bytes(2, "little")
    return bytes(frame)


# Column packets
def value_packet(column, rep, definition, kind, payload, cut=False):
    user = (rep << 6) | definition
    if kind in (INT, DOUBLE):
        return [(column, user, 0x00FF, payload & MASK64, 1)]
    if kind in (TRUE, FALSE):
        return [(column, user, 0x0001, 1 if kind == TRUE else 0, 1)]
    if not payload:
        return [(column, user, 0x0000, 0, 1)]
    beats = []
    for start in range(0, len(payload), 16):
        chunk = payload[start:start + 16]
        last = start + 16 >= len(payload) and not cut
        beats.append((column, user, (1 << len(chunk)) - 1, int.from_bytes(chunk, "little"), int(last)))

    # A string cut by a drop ends with an empty beat
    if cut:
        beats.append((column, user, 0x0000, 0, 1))
    return beats


def null_packets(entries):
    packets = []
    for start in range(0, len(entries), 7):
        group = entries[start:start + 7]
        data = 0
        for k, (column, rep, definition) in enumerate(group):
            data |= ((column << 12) | (rep << 6) | definition) << (18 * k)
        packets.append([(COLUMN_NULL, len(group), 0xFFFF, data, 1)])
    return packets


def marker_packet(kind):
    return [(COLUMN_MARKER, kind, 0x0001, 0, 1)]


class SchemaEntry:
    def __init__(self, word, hash_word):
        self.valid = bool(word >> 31)
        self.kind = (word >> 24) & 3
        self.type = (word >> 16) & 3
        self.parent = (word >> 8) & 63
        self.length = word & 0xFF
        self.hash = hash_word


class Schema:
    def __init__(self, words, hashes):
        self.entries = [SchemaEntry(w, h) for w, h in zip(words, hashes)]
        count = len(self.entries)
        self.chains = {}
        for index, entry in enumerate(self.entries):
            if not entry.valid or entry.kind not in (LEAF, LEAF_ARRAY):
                continue
            chain = [index]
            node = entry.parent
            while node != ROOT and len(chain) <= count:
                if node >= count or not self.entries[node].valid or self.entries[node].kind not in (NODE_OBJECT, OBJECT_ARRAY):
                    chain = None
                    break
                chain.append(node)
                node = self.entries[node].parent
            if chain is not None and node == ROOT:
                self.chains[index] = chain
        self.levels = {}
        for column, chain in self.chains.items():
            level = 0
            for node in reversed(chain):
                if self.entries[node].kind in (LEAF_ARRAY, OBJECT_ARRAY):
                    level += 1
                    self.levels[node] = level

    def below(self, node):
        if node == ROOT:
            return sorted(self.chains)
        return sorted(c for c, chain in self.chains.items() if node in chain)

    def match(self, parent, name):
        for index, entry in enumerate(self.entries):
            if entry.valid and entry.parent == parent and entry.length == len(name) and entry.hash == crc32c(name):
                return index
        return None


class Frame:
    def __init__(self, is_object, time):
        self.is_object = is_object
        self.node = None
        self.array_node = None
        self.definition = 0
        self.open_time = time
        self.element_of = None
        self.elements = 0
        self.new_element_time = None
        self.element_start = None
        self.pending = None
        self.matched = set()


class Shredder:
    def __init__(self, schema):
        self.schema = schema
        self.packets = []
        self.time = 0
        self.last = {}
        root = Frame(True, 0)
        root.node = ROOT
        self.stack = [root]

    def _rep(self, column):
        if column not in self.last:
            return 0
        chain = self.schema.chains[column]
        for frame in self.stack:
            if frame.array_node is not None and frame.array_node in chain:
                if frame.new_element_time is not None and frame.new_element_time > self.last[column]:
                    return self.schema.levels[frame.array_node]
        return 0

    def _emit_value(self, column, definition, kind, payload, cut=False):
        self.packets.append(value_packet(column, self._rep(column), definition, kind, payload, cut))
        self.last[column] = self.time

    def _missing(self, node, since, definition):
        return [(c, definition) for c in self.schema.below(node) if self.last.get(c, -1) < since]

    def _emit_nulls(self, missing):
        entries = sorted((c, self._rep(c), d) for c, d in missing)
        for column, _, _ in entries:
            self.last[column] = self.time
        self.packets.extend(null_packets(entries))

    def _element_start(self, frame):
        if frame.elements:
            frame.new_element_time = self.time
        frame.elements += 1
        frame.element_start = self.time

    def _element_end(self, frame):
        if frame.array_node is None:
            return []
        return self._missing(frame.array_node, frame.element_start, frame.definition)

    def key(self, name):
        top = self.stack[-1]
        top.pending = None
        if top.node is not None:
            match = self.schema.match(top.node, name)
            if match not in top.matched:
                top.pending = match
                top.matched.add(match)

    def value(self, kind, payload, cut=False):
        self.time += 1
        top = self.stack[-1]
        if top.is_object:
            match = top.pending
            top.pending = None
            if match is not None:
                entry = self.schema.entries[match]
                if entry.kind == LEAF and kind in TYPE_TOKENS[entry.type] and match in self.schema.chains:
                    self._emit_value(match, top.definition + 1, kind, payload, cut)
            return
        self._element_start(top)
        if top.array_node is None:
            return
        entry = self.schema.entries[top.array_node]
        if entry.kind == LEAF_ARRAY and kind in TYPE_TOKENS[entry.type] and top.array_node in self.schema.chains:
            self._emit_value(top.array_node, top.definition + 1, kind, payload, cut)
        if not cut:
            self._emit_nulls(self._element_end(top))

    def open(self, kind):
        self.time += 1
        top = self.stack[-1]
        frame = Frame(kind == OBJECT, self.time)
        if top.is_object:
            match = top.pending
            top.pending = None
            if match is not None:
                entry = self.schema.entries[match]
                if kind == OBJECT and entry.kind == NODE_OBJECT:
                    frame.node = match
                    frame.definition = top.definition + 1
                if kind == ARRAY and entry.kind in (LEAF_ARRAY, OBJECT_ARRAY):
                    frame.array_node = match
                    frame.definition = top.definition + 1
        else:
            self._element_start(top)
            if top.array_node is not None:
                frame.element_of = top
                if kind == OBJECT and self.schema.entries[top.array_node].kind == OBJECT_ARRAY:
                    frame.node = top.array_node
                    frame.definition = top.definition + 1
        self.stack.append(frame)

    def close(self):
        self.time += 1
        frame = self.stack.pop()
        missing = []
        if frame.is_object and frame.node is not None:
            missing = self._missing(frame.node, frame.open_time, frame.definition)
        self._emit_nulls(missing)
        if frame.element_of is not None:
            self._emit_nulls(self._element_end(frame.element_of))


class Container:
    def __init__(self, is_object):
        self.is_object = is_object
        self.ids = []
        self.values = []
        self.after_key = False
        self.pending_id = None
        self.entries = 0


class Record:
    def __init__(self, shredder):
        self.stack = [Container(True)]
        self.shredder = shredder
        self.containers = 1
        self.open_entries = 0
        self.reason = 0
        self.name = None
        self.string = None


class VseModel:
    def __init__(self, schema_entries=16, revision="A"):
        assert revision in ("A", "B")
        self.schema_entries = schema_entries
        self.revision = revision
        self.var = []
        self.col = []
        self.notes = []
        self.probe_counts = {}
        self.fourth_probes = []
        self.core_reset()

    # Resets
    def core_reset(self):
        if getattr(self, "record", None) is not None:
            for packet in self.record.shredder.packets:
                self.col.append(("packet", packet, True))
        self.name_mark = NAME_MARK_RESET
        self.byte_mark = BYTE_MARK_RESET
        self.schema_words = [0] * self.schema_entries
        self.schema_hashes = [0] * self.schema_entries
        self.records = 0
        self.dropped = 0
        self.batches = 0
        self.token_errors = 0
        self._clear_dictionary()
        self.width = 1 if self.name_mark <= 256 else 2
        self.armed = False
        self.mode = "resync"
        self.record = None
        self.var.append(("segment",))
        self.col.append(("segment",))
        self.var.append(("frame", FRAME_RESTART, b"\x00"))
        self.col.append(("packet", marker_packet(MARKER_RESTART), False))

    # Registers
    def _decode(self, addr):
        if addr in (ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_NAME_MARK, ADDR_BYTE_MARK, ADDR_RECORDS,
                    ADDR_DROPPED, ADDR_BATCHES, ADDR_NAMES, ADDR_TOKEN_ERRORS):
            return True
        return ADDR_SCHEMA <= addr < ADDR_SCHEMA + 8 * self.schema_entries and addr % 4 == 0

    def apb_write(self, addr, value):
        if not self._decode(addr):
            return True
        if addr == ADDR_CTRL and value & 1:
            self._arm()
            if self.record is None:
                self._batch_end()
        elif addr == ADDR_NAME_MARK:
            self.name_mark = value & 0x3FF
        elif addr == ADDR_BYTE_MARK:
            self.byte_mark = value & 0x3FFF
        elif addr >= ADDR_SCHEMA:
            index = (addr - ADDR_SCHEMA) // 8
            if addr & 4:
                self.schema_hashes[index] = value & MASK32
            else:
                self.schema_words[index] = value & SCHEMA_WORD_MASK
        return False

    def apb_read(self, addr):
        if not self._decode(addr):
            return 0, True
        if addr >= ADDR_SCHEMA:
            index = (addr - ADDR_SCHEMA) // 8
            return (self.schema_hashes[index] if addr & 4 else self.schema_words[index]), False
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_CTRL: 0,
            ADDR_STATUS: (2 if self.width == 2 else 0),
            ADDR_NAME_MARK: self.name_mark,
            ADDR_BYTE_MARK: self.byte_mark,
            ADDR_RECORDS: self.records & MASK32,
            ADDR_DROPPED: self.dropped & MASK32,
            ADDR_BATCHES: self.batches & MASK32,
            ADDR_NAMES: len(self.names) | (self.name_bytes << 16),
            ADDR_TOKEN_ERRORS: self.token_errors & MASK32,
        }
        return values[addr], False

    # Dictionary and batches
    def _arm(self):
        self.armed = True

    def _batch_end(self):
        self.var.append(("frame", FRAME_METADATA, metadata_frame(self.names, self.width)))
        self.batches += 1
        self._clear_dictionary()
        self.width = 1 if self.name_mark <= 256 else 2
        self.armed = False

    def _clear_dictionary(self):
        self.names = []
        self.name_bytes = 0
        self.slots = [[None] * DICT_BANKS for _ in range(DICT_ROWS)]

    # Probe from the row of crc[7:0], one row of all four banks a probe, as the dictionary does. A slot
    # whose name differs is occupied whatever its tag, so the tag itself need not be kept.
    def _probe(self, name):
        row = crc32(name) & 0xFF
        probes = 1
        while True:
            slots = self.slots[row]
            for bank, entry in enumerate(slots):
                if entry is not None and entry[0] == name:
                    return probes, row, bank, entry[1]
            if None in slots:
                return probes, row, slots.index(None), None
            row = (row + 1) % DICT_ROWS
            probes += 1

    def _lookup(self, name):
        probes, row, bank, provisional = self._probe(name)
        self.probe_counts[probes] = self.probe_counts.get(probes, 0) + 1

        # Revision B arms a batch end for a key that found neither its name nor a free slot in three probes
        if self.revision == "B" and probes > PROBE_LIMIT_B:
            self.fourth_probes.append((self.batches, len(self.names), name))
            self._arm()
        if provisional is not None:
            return provisional
        capacity = 256 if self.width == 1 else NAME_CAPACITY
        if len(self.names) + 1 > capacity or self.name_bytes + len(name) > BYTE_CAPACITY:
            return None
        if self.record.reason in LATE_REASONS:
            self.notes.append("new name after a late drop: %r" % name[:16])
        provisional = len(self.names)
        self.slots[row][bank] = (name, provisional)
        self.names.append(name)
        self.name_bytes += len(name)
        if len(self.names) >= self.name_mark or self.name_bytes >= self.byte_mark:
            self._arm()
        return provisional

    # Token beats
    def beat(self, data, keep, user, last):
        kind = user & 15
        more = (user >> 4) & 1
        if self.mode == "resync":
            if kind != RECORD:
                return
            self.mode = "idle"
        if self.mode == "discard":
            # A token error between records discards to tok_tlast, or up to a RECORD token, which starts
            # the next record (design review F6)
            if kind != RECORD or more or last:
                if last:
                    self.mode = "idle"
                return
            self.mode = "idle"
        if self.mode == "discard_record":
            if kind != RECORD:
                if last:
                    self.mode = "idle"
                return
            self.mode = "idle"
        if self.mode == "idle":
            if kind == FLUSH and not more and last:
                self._arm()
                self._batch_end()
                return
            if kind != RECORD:
                self.token_errors += 1
                self.mode = "idle" if last else "discard"
                return
            self._open_record()
            if more or last:
                self._stop(REASON_TOKEN, last)
            return
        if self._token_error(data, kind, more, keep, last):
            self._stop(REASON_TOKEN, last)

            # A RECORD inside a record also starts the next record
            if kind == RECORD:
                self.mode = "idle"
                self.beat(data, keep, user, last)
            return
        self._token(data, kind, more, keep, last)

    def _token_error(self, data, kind, more, keep, last):
        record = self.record
        top = record.stack[-1]
        if kind > FLUSH or kind in (RECORD, FLUSH):
            return True
        if more and kind not in (KEY, STRING):
            return True
        if kind in (KEY, STRING) and keep & (keep + 1):
            return True
        if more and kind in (KEY, STRING) and keep != 0xFFFF:
            return True
        if kind == STRING and record.string is not None and keep == 0:
            return True
        if kind == KEY and keep == 0:
            return True
        if record.name is not None:
            return kind != KEY or last
        if record.string is not None:
            return kind != STRING or last
        root_close = kind == OBJECT_END and len(record.stack) == 1
        if last != root_close:
            return True
        if kind == KEY:
            return not top.is_object or top.after_key
        if kind == OBJECT_END:
            return not top.is_object or top.after_key
        if kind == ARRAY_END:
            return top.is_object
        return top.is_object and not top.after_key

    def _open_record(self):
        schema = Schema(self.schema_words, self.schema_hashes)
        self.record = Record(Shredder(schema))
        self.mode = "record"

    def _late(self, reason):
        if not self.record.reason:
            self.record.reason = reason

    def _stop(self, reason, last):
        if not self.record.reason:
            self.record.reason = reason
        if self.record.string is not None:
            self.record.shredder.value(STRING, self.record.string, cut=True)
        self.mode = "idle" if last else "discard_record"
        self._finish()

    def _token(self, data, kind, more, keep, last):
        record = self.record
        top = record.stack[-1]
        payload = data.to_bytes(16, "little")[:bin(keep).count("1")]
        if kind == KEY:
            record.name = (record.name or b"") + payload
            if len(record.name) > NAME_LIMIT:
                self._stop(REASON_NAME, last)
                return
            if more:
                return
            name = record.name
            record.name = None
            top.entries += 1
            record.open_entries += 1
            if record.open_entries > ENTRY_LIMIT:
                self._late(REASON_ENTRIES)
            provisional = self._lookup(name)
            if provisional is None:
                self._arm()
                self._stop(REASON_SPACE, last)
                return
            top.pending_id = provisional
            top.after_key = True
            record.shredder.key(name)
            return
        if kind == STRING:
            record.string = (record.string or b"") + payload
            if more:
                return
            payload = record.string
            record.string = None
            self._count_element(top)
            self._add(top, encode_scalar(STRING, payload))
            record.shredder.value(STRING, payload)
            return
        if kind in SCALARS:
            value = data & MASK64
            self._count_element(top)
            self._add(top, encode_scalar(kind, value))
            record.shredder.value(kind, value)
            return
        if kind in (OBJECT, ARRAY):
            reasons = []
            if len(record.stack) + 1 > LEVEL_LIMIT:
                reasons.append(REASON_DEPTH)
            if not top.is_object:
                top.entries += 1
                record.open_entries += 1
                if record.open_entries > ENTRY_LIMIT:
                    reasons.append(REASON_ENTRIES)
            record.containers += 1
            if record.containers > CONTAINER_LIMIT:
                reasons.append(REASON_CONTAINERS)
            if reasons and min(reasons) == REASON_DEPTH and not record.reason:
                self._stop(REASON_DEPTH, last)
                return
            if reasons:
                self._late(min(reasons))
            record.stack.append(Container(kind == OBJECT))
            record.shredder.open(kind)
            return
        container = record.stack.pop()
        record.open_entries -= container.entries
        if container.is_object:
            encoded = encode_object(container.ids, container.values, self.width)
        else:
            encoded = encode_array(container.values)
        record.shredder.close()
        if not record.stack:
            if len(encoded) > VALUE_LIMIT:
                self._late(REASON_SIZE)
            record.encoded = encoded
            self.mode = "idle"
            self._finish()
            return
        self._add(record.stack[-1], encoded)

    def _count_element(self, top):
        if not top.is_object:
            top.entries += 1
            self.record.open_entries += 1
            if self.record.open_entries > ENTRY_LIMIT:
                self._late(REASON_ENTRIES)

    def _add(self, top, encoded):
        if top.is_object:
            top.ids.append(top.pending_id)
            top.pending_id = None
            top.after_key = False
        top.values.append(encoded)

    def _finish(self):
        record = self.record
        self.record = None
        packets = record.shredder.packets
        if record.reason:
            self.var.append(("frame", FRAME_ERROR, bytes([record.reason])))
            self.dropped += 1
            for packet in packets:
                self.col.append(("packet", packet, True))
            self.col.append(("packet", marker_packet(MARKER_CANCEL), False))
        else:
            self.var.append(("frame", FRAME_RECORD, record.encoded))
            self.records += 1
            for packet in packets:
                self.col.append(("packet", packet, False))
            self.col.append(("packet", marker_packet(MARKER_COMMIT), False))
        if self.armed:
            self._batch_end()
