#!/usr/bin/env python3
"""Dictionary sort unit cases and their expected metadata frames."""

import os
import random
import sys

STORE_BYTES = 8192


def packed_case(names):
    # Pack the names from byte 0, as the name store does
    store = bytearray(random.getrandbits(8) for _ in range(STORE_BYTES))
    pointers = []
    at = 0
    for name in names:
        assert 1 <= len(name) <= 255
        assert at + len(name) <= STORE_BYTES
        store[at:at + len(name)] = name
        pointers.append(at)
        at += len(name)
    return store, pointers, [len(n) for n in names]


def overlapped_case(store, count, step, length):
    # Place fixed-length names at a stride shorter than the names
    pointers = [(i * step) % STORE_BYTES for i in range(count)]
    return store, pointers, [length] * count


def name_of(store, pointer, length):
    return bytes(store[(pointer + k) % STORE_BYTES] for k in range(length))


def expected_frame(store, pointers, lengths, wide):
    count = len(pointers)
    names = [name_of(store, p, n) for p, n in zip(pointers, lengths)]
    order = sorted(range(count), key=lambda i: names[i])
    final = [0] * count
    for position, index in enumerate(order):
        final[index] = position
    frame = bytearray([2 if wide else 1, count & 0xFF, count >> 8])
    for index in order:
        frame.append(lengths[index])
        frame += names[index]
    for index in range(count):
        frame += bytes([final[index] & 0xFF, final[index] >> 8])
    return frame, final


def distinct_names(count, shortest, longest, alphabet):
    names = set()
    while len(names) < count:
        size = random.randint(shortest, longest)
        names.add(bytes(random.choice(alphabet) for _ in range(size)))
    names = list(names)
    random.shuffle(names)
    return names


def build_cases():
    cases = []

    # Add the small batches
    cases.append(("empty, one-byte IDs", 0, 100) + packed_case([]))
    cases.append(("empty, two-byte IDs", 1, 100) + packed_case([]))
    cases.append(("one name", 0, 100) + packed_case([b"a"]))
    cases.append(("two names in order", 0, 70) + packed_case([b"apple", b"banana"]))
    cases.append(("two names reversed", 1, 70) + packed_case([b"zebra", b"yak"]))

    # Add names that are prefixes of others
    prefixes = [b"a", b"ab", b"abc", b"b", b"x" * 15, b"x" * 16, b"x" * 17,
                b"x" * 31, b"x" * 32, b"x" * 33, b"x" * 16 + b"\x00",
                b"x" * 48, b"x" * 47, b"abcdefghijklmnop", b"abcdefghijklmno",
                b"abcdefghijklmnopq", b"\x00", b"\x00\x00", b"\xff", b"\xff\x00"]
    random.shuffle(prefixes)
    cases.append(("prefixes", 0, 50) + packed_case(prefixes))

    # Add names equal over their first 16 bytes
    stem = b"0123456789abcdef"
    long_stem = bytes(random.getrandbits(8) for _ in range(254))
    equal16 = [stem + b"A", stem + b"B", stem + b"\x80", stem + b"\x7f",
               stem * 2 + b"1", stem * 2 + b"0", stem * 2, stem * 3,
               long_stem + b"\x01", long_stem + b"\x00", long_stem,
               long_stem[:200] + b"\xff" * 55, long_stem[:100] + b"\x00" * 155]
    random.shuffle(equal16)
    cases.append(("equal first 16 bytes and long names", 1, 60) + packed_case(equal16))

    # Add random batches with shared prefixes
    cases.append(("100 names, small alphabet", 0, 40) + packed_case(distinct_names(100, 1, 40, b"ab")))
    cases.append(("256 names, one-byte IDs", 0, 80) + packed_case(distinct_names(256, 1, 30, b"abc\x00\xff")))
    cases.append(("257 names", 1, 100) + packed_case(distinct_names(257, 1, 30, b"abcdefgh")))

    # Add the longest compares that fit one batch
    stem16 = bytes(random.getrandbits(8) for _ in range(16))
    tails = [bytes([i]) for i in range(256)] + [bytes([i, 7]) for i in range(194)]
    random.shuffle(tails)
    cases.append(("450 names sharing their first 16 bytes", 1, 100) + packed_case([stem16 + t for t in tails]))
    stem255 = bytes(random.getrandbits(8) for _ in range(254))
    cases.append(("32 names sharing their first 254 bytes", 0, 100)
                 + packed_case([stem255 + bytes([i]) for i in random.sample(range(32), 32)]))

    # Add full batches
    cases.append(("768 packed names", 1, 90) + packed_case(distinct_names(768, 1, 10, bytes(range(256)))))
    random_store = bytearray(random.getrandbits(8) for _ in range(STORE_BYTES))
    cases.append(("768 names of 16 bytes", 1, 100) + overlapped_case(random_store, 768, 10, 16))
    cases.append(("768 names of 255 bytes", 1, 100) + overlapped_case(random_store, 768, 10, 255))
    sparse_store = bytearray(b"A" * STORE_BYTES)
    for _ in range(STORE_BYTES // 64):
        sparse_store[random.randrange(STORE_BYTES)] = random.getrandbits(8)
    cases.append(("768 names of 255 bytes, long shared prefixes", 1, 50) + overlapped_case(sparse_store, 768, 10, 255))
    return cases


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    out = sys.argv[1]
    random.seed(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    os.makedirs(out, exist_ok=True)
    cases = build_cases()
    table = [len(cases)]
    for number, (title, wide, ready, store, pointers, lengths) in enumerate(cases):
        frame, final = expected_frame(store, pointers, lengths, wide)
        table += [len(pointers), wide, ready, len(frame)]
        prefix = os.path.join(out, "case%02d_" % number)
        write_hex(prefix + "store.hex", store, 2)
        write_hex(prefix + "remap.hex", [p | (n << 13) for p, n in zip(pointers, lengths)] or [0], 8)
        write_hex(prefix + "final.hex", final or [0], 3)
        write_hex(prefix + "frame.hex", frame, 2)
        print("case %2d: %-46s N=%3d frame=%6d bytes" % (number, title, len(pointers), len(frame)))
    write_hex(os.path.join(out, "cases.hex"), table, 8)


if __name__ == "__main__":
    main()
