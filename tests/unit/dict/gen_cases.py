#!/usr/bin/env python3
# Dictionary unit cases and reference

import os
import random
import sys
import zlib

# Request kinds on the dreq bus
KEY = 0
START = 1
END = 2
FLUSH = 3

# Bench operations, shared with tb_dict.v
OP_REQUEST = 0
OP_FLUSH_IDLE = 1
OP_MARKS = 2
OP_RESET = 3
OP_END = 4
OP_FLUSH_INSIDE = 5
OP_SECTION = 6

STORE_BYTES = 8192


class Reference:
    """Dictionary behaviour as the interface page gives it."""

    def __init__(self):
        self.name_mark = 640
        self.byte_mark = 7168
        self.results = []
        self.remaps = []
        self.image = bytearray()
        self.batches = []
        self.restart()

    def restart(self):
        self.names = {}
        self.bytes = 0
        self.store = bytearray()
        self.wide = self.name_mark > 256
        self.armed = False
        self.dropping = False
        self.in_record = False

    def reset(self):
        self.restart()

    def capacity(self):
        return 768 if self.wide else 256

    def batch(self):
        self.results.append((0, 0, 0, 1))
        self.batches.append((len(self.names), self.bytes))
        self.image += self.store
        self.restart()

    def start(self):
        self.results.append((0, 0, 0, 0))
        self.dropping = False
        self.in_record = True

    def end(self):
        self.results.append((0, 0, 0, 0))
        self.dropping = False
        self.in_record = False
        if self.armed:
            self.batch()

    def flush(self):
        self.results.append((0, 0, 0, 0))
        self.batch()

    def flush_idle(self):
        self.armed = True
        if not self.in_record:
            self.batch()

    def key(self, name):
        if self.dropping:
            self.results.append((0, 0, 1, 0))
            return
        if name in self.names:
            self.results.append((self.names[name], 0, 0, 0))
            return
        if len(self.names) < self.capacity() and self.bytes + len(name) <= STORE_BYTES:
            new_id = len(self.names)
            self.names[name] = new_id
            self.remaps.append((new_id, self.bytes, len(name)))
            self.store += name
            self.bytes += len(name)
            if len(self.names) >= self.name_mark or self.bytes >= self.byte_mark:
                self.armed = True
            self.results.append((new_id, 1, 0, 0))
            return
        self.armed = True
        self.dropping = True
        self.results.append((0, 0, 1, 0))


class Cases:
    def __init__(self, rng):
        self.rng = rng
        self.ref = Reference()
        self.ops = []

    def op(self, code, kind=0, last=0, crc=0, length=0, keep=0, data=0):
        word = (code << 188) | (kind << 186) | (last << 185) | (crc << 153)
        word |= (length << 145) | (keep << 129) | data
        self.ops.append(word)

    def section(self, number):
        self.op(OP_SECTION, data=number)

    def marks(self, name_mark, byte_mark):
        self.ref.name_mark = name_mark
        self.ref.byte_mark = byte_mark
        self.op(OP_MARKS, data=(len(self.ref.results) << 64) | (byte_mark << 16) | name_mark)

    def start(self):
        self.op(OP_REQUEST, kind=START)
        self.ref.start()

    def end(self):
        self.op(OP_REQUEST, kind=END)
        self.ref.end()

    def flush(self):
        self.op(OP_REQUEST, kind=FLUSH)
        self.ref.flush()

    def flush_idle(self):
        self.op(OP_FLUSH_IDLE, data=len(self.ref.results))
        self.ref.flush_idle()

    def flush_inside(self):
        self.op(OP_FLUSH_INSIDE, data=len(self.ref.results))
        self.ref.armed = True

    def reset(self):
        self.op(OP_RESET, data=len(self.ref.results))
        self.ref.reset()

    def key(self, name):
        # Cut the name into full beats and a last beat of 1 to 16 bytes
        split = [16] * ((len(name) - 1) // 16) + [len(name) - 16 * ((len(name) - 1) // 16)]
        position = 0
        for index, size in enumerate(split):
            chunk = name[position:position + size]
            position += size
            last = 1 if index == len(split) - 1 else 0
            data = int.from_bytes(chunk, "little")
            keep = (1 << size) - 1
            crc = zlib.crc32(name) if last else 0
            length = len(name) if last else 0
            self.op(OP_REQUEST, KEY, last, crc, length, keep, data)
        self.ref.key(name)

    def partial(self, beats):
        # Key beats of a name cut short by a drop, with no last beat
        for chunk in beats:
            data = int.from_bytes(chunk, "little")
            self.op(OP_REQUEST, KEY, 0, 0, 0, (1 << len(chunk)) - 1, data)

    def record(self, names):
        self.start()
        for name in names:
            self.key(name)
        self.end()

    def random_name(self, length):
        return bytes(self.rng.randrange(97, 123) for _ in range(length))

    def name_in_row(self, row, length):
        while True:
            name = self.random_name(length)
            if zlib.crc32(name) & 0xFF == row:
                return name

    def finish(self):
        self.op(OP_END)


def forge(prefix, target):
    """Append four bytes to prefix so that its CRC-32 equals target."""
    base = zlib.crc32(prefix + b"\0\0\0\0")
    columns = []
    for bit in range(32):
        tail = (1 << bit).to_bytes(4, "little")
        columns.append(zlib.crc32(prefix + tail) ^ base)
    # Solve the 32 linear equations over GF(2)
    rows = []
    for k in range(32):
        row = 0
        for bit in range(32):
            if (columns[bit] >> k) & 1:
                row |= 1 << bit
        rows.append([row, ((target ^ base) >> k) & 1])
    solution = 0
    pivots = []
    for bit in range(32):
        pivot = next((r for r in range(len(pivots), 32) if (rows[r][0] >> bit) & 1), None)
        if pivot is None:
            continue
        index = len(pivots)
        rows[index], rows[pivot] = rows[pivot], rows[index]
        for r in range(32):
            if r != index and (rows[r][0] >> bit) & 1:
                rows[r][0] ^= rows[index][0]
                rows[r][1] ^= rows[index][1]
        pivots.append(bit)
    for index, bit in enumerate(pivots):
        if rows[index][1]:
            solution |= 1 << bit
    forged = prefix + solution.to_bytes(4, "little")
    assert zlib.crc32(forged) == target
    return forged


def collision(cases, length):
    first = cases.random_name(length)
    while True:
        second = forge(cases.random_name(length - 4), zlib.crc32(first))
        if second != first:
            return first, second


def build(seed):
    rng = random.Random(seed)
    cases = Cases(rng)
    c = cases

    # 1: hits and misses at names of 1, 16, 17 and 255 bytes
    c.section(1)
    c.marks(640, 7168)
    short = [c.random_name(n) for n in (1, 2, 5, 16)]
    long = [c.random_name(n) for n in (17, 31, 32, 33, 100, 255)]
    c.record(short + long)
    c.record(long[::-1] + short[::-1])
    c.record([short[0], c.random_name(1), long[0], c.random_name(17), short[3]])
    # Names of 8, 31, 40 and 48 bytes in one record
    c.start()
    c.key(c.random_name(8))
    c.key(long[1])
    c.key(c.random_name(40))
    c.key(c.random_name(48))
    c.end()
    # A drop in the middle of a long name, then the same names again
    c.start()
    c.key(short[1])
    c.partial([c.random_name(16), c.random_name(16)])
    c.end()
    c.record([long[2], c.random_name(20), short[1], c.random_name(3)])
    c.flush()

    # 2: back-to-back keys with the same new name
    c.section(2)
    same = c.random_name(7)
    other = c.random_name(12)
    c.record([same, same, same, other, same, other])
    again = c.random_name(16)
    c.record([again, c.random_name(3), again, again])
    twice = c.random_name(40)
    c.record([twice, twice])
    c.flush()

    # 3: forced tag collisions, equal CRC and length with different bytes
    c.section(3)
    first, second = collision(c, 12)
    c.record([first])
    c.record([second, second, first, second])
    third, fourth = collision(c, 9)
    c.record([third, c.random_name(4), fourth, c.random_name(5), fourth, third])
    c.flush()
    fifth, sixth = collision(c, 30)
    c.record([fifth, sixth, fifth, sixth])
    c.flush()
    # Two keys of the colliding name two requests apart
    seventh, eighth = collision(c, 14)
    c.record([seventh])
    c.record([eighth, c.random_name(6), eighth])
    c.record([eighth, eighth, seventh])
    c.flush()

    # 4: full rows spill to the next row, row 255 wraps to row 0
    c.section(4)
    crowd = [c.name_in_row(0x40, 6 + n) for n in range(6)]
    c.record(crowd)
    c.record(crowd[::-1])
    neighbours = [c.name_in_row(0x41, 3 + n) for n in range(4)]
    c.record(neighbours + [c.name_in_row(0x40, 11)])
    wrap = [c.name_in_row(0xFF, 4 + n) for n in range(5)] + [c.name_in_row(0x00, 9)]
    c.record(wrap)
    c.record(wrap[::-1] + crowd + neighbours)
    nine = [c.name_in_row(0x80, 5 + (n % 10)) for n in range(9)]
    c.record(nine)
    c.record(nine[::-1])
    c.flush()
    # A colliding pair inside a full row
    pair = collision(c, 10)
    row = zlib.crc32(pair[0]) & 0xFF
    c.record([c.name_in_row(row, 4), c.name_in_row(row, 5), pair[0], c.name_in_row(row, 6), pair[1], pair[0], pair[1]])
    c.flush()

    # 5: marks arm a batch end after an insert
    c.section(5)
    c.marks(5, 8192)
    c.record([c.random_name(4) for _ in range(3)])
    c.record([c.random_name(4) for _ in range(3)])
    c.record([c.random_name(4) for _ in range(2)])
    c.marks(768, 60)
    c.flush()
    c.record([c.random_name(20), c.random_name(20)])
    c.record([c.random_name(25), c.random_name(3)])
    c.record([c.random_name(3)])

    # 6: flushes
    c.section(6)
    c.marks(640, 7168)
    c.flush()
    c.flush()
    c.record([c.random_name(6)])
    c.flush_idle()
    c.record([c.random_name(6)])
    c.start()
    c.key(c.random_name(9))
    c.flush_inside()
    c.key(c.random_name(10))
    c.end()
    c.record([c.random_name(6)])
    c.flush_idle()
    c.flush_idle()

    # 7: name capacity with two-byte IDs
    c.section(7)
    c.marks(768, 8192)
    c.flush()
    pool = set()
    while len(pool) < 770:
        pool.add(c.random_name(rng.randrange(3, 9)))
    pool = sorted(pool)
    rng.shuffle(pool)
    c.record(pool[:400])
    c.record(pool[:10] + pool[400:770] + pool[10:20])
    c.record(pool[760:770])

    # 8: name capacity with one-byte IDs
    c.section(8)
    c.marks(200, 8192)
    c.flush()
    c.record(pool[:258])
    c.record(pool[:3])
    c.flush()

    # 9: byte capacity
    c.section(9)
    c.marks(768, 8192)
    c.flush()
    big = [c.random_name(255) for _ in range(34)]
    c.record(big[:20])
    c.record(big[20:32] + [c.random_name(32), c.random_name(1), c.random_name(20)])
    c.record([big[0], big[31]])
    c.marks(768, 8192)
    c.record(big[:31] + [big[1], big[32], big[33], c.random_name(1)])
    c.flush()

    # 10: reset in mid-batch empties the dictionary
    c.section(10)
    c.marks(640, 7168)
    kept = [c.random_name(5) for _ in range(6)]
    c.record(kept)
    c.reset()
    c.record(kept[::-1])
    c.flush()

    # 11: random traffic over several batches
    c.section(11)
    c.marks(300, 3000)
    c.flush()
    names = [c.random_name(rng.choice([1, 2, 4, 8, 12, 16, 17, 24, 40])) for _ in range(220)]
    names += list(collision(c, 11)) + list(collision(c, 21))
    names += [c.name_in_row(0x33, 6 + n) for n in range(7)]
    for _ in range(160):
        chosen = [rng.choice(names) for _ in range(rng.randrange(0, 14))]
        c.record(chosen)
        if rng.random() < 0.03:
            c.flush()
    c.flush()

    # 12: sustained hits, eight known names a record
    c.section(12)
    c.marks(640, 7168)
    c.flush()
    eight = [c.random_name(rng.randrange(4, 17)) for _ in range(8)]
    c.record(eight)
    c.section(13)
    for _ in range(60):
        c.record(eight)
    c.section(14)
    c.flush()

    c.finish()
    return cases


def write(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(out, exist_ok=True)
    cases = build(seed)
    ref = cases.ref
    results = [(i << 3) | (n << 2) | (s << 1) | b for (i, n, s, b) in ref.results]
    remaps = [(i << 21) | (p << 8) | l for (i, p, l) in ref.remaps]
    batches = [(n << 14) | b for (n, b) in ref.batches]
    write(os.path.join(out, "requests.hex"), cases.ops, 48)
    write(os.path.join(out, "results.hex"), results, 4)
    write(os.path.join(out, "remaps.hex"), remaps, 8)
    write(os.path.join(out, "image.hex"), list(ref.image) + [0], 2)
    write(os.path.join(out, "batches.hex"), batches, 6)
    counts = [len(cases.ops), len(results), len(remaps), len(ref.image), len(batches)]
    write(os.path.join(out, "counts.hex"), counts, 8)
    print("cases: %d operations, %d results, %d inserts, %d name bytes, %d batches" % tuple(counts))


if __name__ == "__main__":
    main()
