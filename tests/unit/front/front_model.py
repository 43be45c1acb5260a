#!/usr/bin/env python3
"""Stimulus and reference model for the front end unit test."""

import argparse
import random
import sys
import zlib
from collections import Counter, deque

RECORD, OBJECT, OBJECT_END, ARRAY, ARRAY_END, KEY, STRING = range(7)
INT, DOUBLE, TRUE, FALSE, NULL, FLUSH = 7, 8, 9, 10, 11, 12
EV_RECORD_END, EV_DROP, EV_BATCH = 13, 14, 15
SCALARS = (INT, DOUBLE, TRUE, FALSE, NULL)
VALUES = (OBJECT, ARRAY, STRING) + SCALARS


def crc32c(data):
    """CRC-32C, reflected polynomial 0x82F63B78, bit by bit."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


class Beat:
    def __init__(self, token, data=b"", more=False, last=False, keep=None, payload=None):
        self.token = token
        self.more = more
        self.last = last
        if keep is None:
            keep = (1 << len(data)) - 1 if token in (KEY, STRING) else 0
        self.keep = keep
        if payload is None:
            payload = int.from_bytes(data.ljust(16, b"\0"), "little")
        self.payload = payload

    @property
    def user(self):
        return self.token | (0x10 if self.more else 0)


# Stimulus

class Generator:
    def __init__(self, rng, errors, plain):
        self.rng = rng
        self.errors = errors
        self.plain = plain
        self.beats = []
        self.tags = Counter()

    def junk(self):
        return self.rng.getrandbits(128)

    def name(self):
        rng = self.rng
        roll = rng.random()
        if roll < 0.05 and not self.plain:
            length = rng.randint(1, 60)
            return b"~" + bytes(rng.randint(97, 122) for _ in range(length))
        if roll < 0.3:
            length = rng.randint(17, 70)
        else:
            length = rng.randint(1, 16)
        pool = [b"id", b"name", b"price", b"qty", b"customer_account_identifier", b"items", b"a"]
        if rng.random() < 0.4:
            return rng.choice(pool)
        return bytes(rng.randint(32, 125) for _ in range(length))

    def split(self, data):
        """Cut bytes into full beats and a last beat of what is left."""
        chunks = [data[i:i + 16] for i in range(0, len(data), 16)]
        return chunks or [b""]

    def text(self, token, data):
        chunks = self.split(data)
        for i, chunk in enumerate(chunks):
            self.beats.append(Beat(token, chunk, more=i < len(chunks) - 1))

    def value(self, depth, budget):
        rng = self.rng
        roll = rng.random()
        if depth < 33 and roll < 0.15 and budget > 0:
            self.container(OBJECT, depth + 1, budget - 1)
        elif depth < 33 and roll < 0.27 and budget > 0:
            self.container(ARRAY, depth + 1, budget - 1)
        elif roll < 0.5:
            length = rng.choice([0, 1, 5, 16, 17, 31, 40])
            self.text(STRING, bytes(rng.randint(32, 126) for _ in range(length)))
        else:
            token = rng.choice(SCALARS)
            payload = rng.getrandbits(64) if token in (INT, DOUBLE) else self.junk()
            self.beats.append(Beat(token, payload=payload))

    def container(self, kind, depth, budget):
        rng = self.rng
        self.beats.append(Beat(kind, payload=self.junk()))
        for _ in range(rng.randint(0, 4)):
            if kind == OBJECT:
                self.text(KEY, self.name())
            self.value(depth, budget)
        self.beats.append(Beat(OBJECT_END if kind == OBJECT else ARRAY_END, payload=self.junk()))

    def deep(self, levels):
        """A record nested to the given number of levels."""
        self.beats.append(Beat(RECORD))
        for _ in range(levels - 1):
            self.text(KEY, b"d")
            self.beats.append(Beat(OBJECT))
        for _ in range(levels - 1):
            self.beats.append(Beat(OBJECT_END))
        self.beats.append(Beat(OBJECT_END, last=True))

    def record(self):
        rng = self.rng
        start = len(self.beats)
        roll = rng.random()
        if self.plain:
            roll = 1.0
        if roll < 0.04:
            self.deep(32)
            self.tags["depth 32"] += 1
        elif roll < 0.08:
            self.deep(33 + rng.randint(0, 2))
            self.tags["depth 33"] += 1
        elif roll < 0.11:
            self.beats.append(Beat(RECORD))
            self.text(KEY, bytes(rng.randint(97, 122) for _ in range(rng.randint(256, 300))))
            self.beats.append(Beat(NULL))
            self.beats.append(Beat(OBJECT_END, last=True))
            self.tags["long name"] += 1
        elif roll < 0.13:
            self.beats.append(Beat(RECORD))
            self.text(KEY, bytes(rng.randint(97, 122) for _ in range(255)))
            self.beats.append(Beat(NULL))
            self.beats.append(Beat(OBJECT_END, last=True))
            self.tags["name 255"] += 1
        else:
            self.beats.append(Beat(RECORD, payload=self.junk()))
            for _ in range(rng.randint(0, 6)):
                self.text(KEY, self.name())
                self.value(1, 3)
            self.beats.append(Beat(OBJECT_END, last=True, payload=self.junk()))
        if self.errors and rng.random() < 0.3:
            self.corrupt(start)

    def corrupt(self, start):
        """Break one beat of the record just made."""
        rng = self.rng
        index = rng.randint(start, len(self.beats) - 1)
        beat = self.beats[index]
        kind = rng.choice(["reserved", "tlast", "no tlast", "more", "keep gap", "empty key",
                           "swap close", "record inside", "flush inside", "key for value", "drop beat",
                           "short continued", "empty tail"])
        if kind == "reserved":
            beat.token = rng.randint(13, 15)
        elif kind == "tlast":
            beat.last = True
        elif kind == "no tlast":
            self.beats[-1].last = False
        elif kind == "more":
            beat.more = True
        elif kind == "keep gap":
            beat.keep = 0b1011
        elif kind == "empty key":
            self.beats.insert(index, Beat(KEY, keep=0))
        elif kind == "swap close":
            if beat.token == OBJECT_END:
                beat.token = ARRAY_END
            elif beat.token == ARRAY_END:
                beat.token = OBJECT_END
            else:
                beat.token = rng.choice([OBJECT_END, ARRAY_END])
        elif kind == "record inside":
            self.beats.insert(index + 1, Beat(RECORD))
        elif kind == "flush inside":
            self.beats.insert(index + 1, Beat(FLUSH, last=rng.random() < 0.5))
        elif kind == "key for value":
            self.beats.insert(index + 1, Beat(KEY, b"k"))
        elif kind == "drop beat" and index > start:
            del self.beats[index]
        elif kind == "short continued":
            self.beats.insert(index + 1, Beat(STRING, b"ab", more=True))
            self.beats.insert(index + 2, Beat(STRING, b"c"))
        elif kind == "empty tail":
            self.beats.insert(index + 1, Beat(STRING, b"s" * 16, more=True))
            self.beats.insert(index + 2, Beat(STRING, b""))
        self.tags["corrupt " + kind] += 1

    def between(self):
        rng = self.rng
        roll = rng.random()
        if roll < 0.1 and not self.plain:
            self.beats.append(Beat(FLUSH, last=True, payload=self.junk()))
            self.tags["flush"] += 1
        elif self.errors and roll < 0.2:
            count = rng.randint(1, 3)
            for i in range(count):
                token = rng.choice([OBJECT, KEY, INT, OBJECT_END, 13, RECORD, FLUSH])
                beat = Beat(token, b"x" if token == KEY else b"", last=i == count - 1 and rng.random() < 0.7)
                if token in (RECORD, FLUSH):
                    beat.more = True
                self.beats.append(beat)
            self.tags["junk between"] += 1


def generate(arguments):
    rng = random.Random(arguments.seed)
    generator = Generator(rng, arguments.errors, arguments.plain)
    lines = []
    if arguments.reset_first:
        # Start inside a record, as after a reset in mid-record
        generator.beats.append(Beat(KEY, b"tail"))
        generator.beats.append(Beat(INT, payload=5))
        generator.beats.append(Beat(FLUSH, last=True))
        generator.beats.append(Beat(OBJECT_END, last=True))
    for _ in range(arguments.records):
        generator.between()
        generator.record()
        if arguments.resets and rng.random() < 0.08:
            cut = rng.randint(1, max(1, len(generator.beats) - 1))
            for beat in generator.beats[:cut]:
                lines.append(beat)
            lines.append(("R", rng.choice([1, 3, 40])))
            generator.beats = generator.beats[cut:]
    lines.extend(generator.beats)
    with open(arguments.output, "w") as handle:
        for item in lines:
            if isinstance(item, tuple):
                handle.write("R %d\n" % item[1])
            else:
                gap = 0 if rng.random() < 0.7 else rng.randint(1, 3)
                handle.write("B %d %x %x %x %032x\n" % (gap, item.user, int(item.last), item.keep, item.payload))
    for tag, count in sorted(generator.tags.items()):
        print("front_model: generated %-22s %d" % (tag, count))


# Reference model

def read_stimulus(path):
    segments = [[]]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "R":
                segments.append([])
            else:
                user, last, keep, payload = (int(x, 16) for x in fields[2:6])
                segments[-1].append(Beat(user & 15, more=bool(user & 16), last=bool(last), keep=keep,
                                         payload=payload))
    return segments


def keep_bytes(keep):
    count = 0
    while count < 16 and keep >> count & 1:
        count += 1
    return count


def contiguous(keep):
    return keep == (1 << keep_bytes(keep)) - 1


def parse(beats, reasons, errors):
    """Turn token beats into parser events, from the state after a reset."""
    events = []
    mode = "resync"
    stack = []
    after_key = key_going = string_going = False
    length = 0
    index = 0
    while index < len(beats):
        beat = beats[index]
        index += 1
        token, more, last = beat.token, beat.more, beat.last
        starts = token == RECORD and not more and not last

        # A token error between records skips to tok_tlast, RECORD or not
        if mode == "skip":
            if last:
                mode = "idle"
            continue
        if mode == "discard" and not starts:
            if last:
                mode = "idle"
            continue
        if mode == "discard":
            mode = "idle"
        if mode == "record" and starts:
            events.append((EV_DROP, 1, 0, 0, len(stack)))
            reasons[1] += 1
            mode = "idle"
            index -= 1
            continue
        if mode in ("resync", "idle"):
            if token == RECORD and not more and not last:
                events.append((RECORD, beat.payload, 0, 0, 1))
                mode = "record"
                stack = ["object"]
                after_key = key_going = string_going = False
            elif token == FLUSH and not more and mode == "idle":
                events.append((FLUSH, beat.payload, 0, 0, 0))
            elif mode == "idle" or token == RECORD:
                errors.append("between")
                mode = "idle" if last else "skip"
            continue
        depth = len(stack)
        is_value = token in VALUES
        if key_going:
            allowed = token == KEY
        elif string_going:
            allowed = token == STRING
        elif stack[-1] == "array":
            allowed = is_value or token == ARRAY_END
        elif after_key:
            allowed = is_value
        else:
            allowed = token in (KEY, OBJECT_END)
        root_close = token == OBJECT_END and depth == 1
        bad = (not allowed or (more and token not in (KEY, STRING)) or last != root_close
               or (token in (KEY, STRING) and not contiguous(beat.keep))
               or (token == KEY and beat.keep == 0)
               or (more and token in (KEY, STRING) and beat.keep != 0xFFFF)
               or (string_going and token == STRING and beat.keep == 0))
        count = keep_bytes(beat.keep)
        total = (length if key_going else 0) + count
        reason = 0
        if bad:
            reason = 1
        elif token in (OBJECT, ARRAY) and depth == 32:
            reason = 2
        elif token == KEY and total > 255:
            reason = 6
        if reason:
            events.append((EV_DROP, reason, 0, 0, depth))
            reasons[reason] += 1
            mode = "idle" if last else "discard"
            continue
        if root_close:
            events.append((EV_RECORD_END, beat.payload, 0, 0, 1))
            mode = "idle"
        elif token in (OBJECT, ARRAY):
            events.append((token, beat.payload, 0, 0, depth + 1))
            stack.append("object" if token == OBJECT else "array")
            after_key = False
        elif token in (OBJECT_END, ARRAY_END):
            events.append((token, beat.payload, 0, 0, depth))
            stack.pop()
            after_key = False
        elif token == KEY:
            events.append((KEY, beat.payload, beat.keep, int(more), depth))
            key_going = more
            after_key = not more
            length = total
        elif token == STRING:
            events.append((STRING, beat.payload, beat.keep, int(more), depth))
            string_going = more
            after_key = False
        else:
            events.append((token, beat.payload, 0, 0, depth))
            after_key = False
    return events


def hash_events(events):
    """Add CRC-32C and length to each key's last beat, and list the requests."""
    hashed = []
    requests = []
    name = b""
    for kind, data, keep, more, depth in events:
        crc = length = None
        if kind == KEY:
            name += data.to_bytes(16, "little")[:keep_bytes(keep)]
            if not more:
                crc, length = crc32c(name), len(name)
                requests.append((0, data, keep, 1, zlib.crc32(name), length))
                name = b""
            else:
                requests.append((0, data, keep, 0, None, None))
        else:
            name = b""
            request = {RECORD: 1, EV_RECORD_END: 2, EV_DROP: 2, FLUSH: 3}.get(kind)
            if request is not None:
                requests.append((request, None, None, None, None, None))
        hashed.append((kind, data, keep, more, depth, crc, length))
    return hashed, requests


def delay(hashed, results):
    """Merge the dictionary results into the hashed events."""
    merged = []
    queue = deque(results)
    in_record = dropping = False
    index = 0
    while True:
        if not in_record and queue and queue[0][2]:
            queue.popleft()
            merged.append((EV_BATCH, None, 0, 0, 0, None, None, None))
            continue
        if index == len(hashed):
            break
        kind, data, keep, more, depth, crc, length = hashed[index]
        key_last = kind == KEY and not more
        end = kind in (EV_RECORD_END, EV_DROP)
        result = None
        if key_last or end or kind in (RECORD, FLUSH):
            if not queue:
                break
            result = queue.popleft()
        index += 1
        if key_last and result[1]:
            dropping = True
            continue
        if dropping and not end:
            continue
        if kind == RECORD:
            in_record = True
        if end:
            in_record = False
            if dropping:
                dropping = False
                merged.append((EV_DROP, 7, 0, 0, depth, None, None, None))
                continue
        merged.append((kind, data, keep, more, depth, crc, length, result[0] if key_last else None))
    return merged


# Check

def read_log(path, letter):
    segments = [[]]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "RESET":
                segments.append([])
            elif fields[0] == letter:
                segments[-1].append(tuple(int(x, 16) for x in fields[1:]))
    return segments


def same_event(expected, actual, kind_index=0, data_index=1):
    """Compare field by field; a drop carries only its reason in the data."""
    for position, (want, got) in enumerate(zip(expected, actual)):
        if want is None:
            continue
        if position == data_index and expected[kind_index] == EV_DROP:
            want &= 0xFF
            got &= 0xFF
        if want != got:
            return False
    return True


def compare(label, expected, actual, final, failures):
    limit = len(actual) if not final else max(len(expected), len(actual))
    for i in range(limit):
        want = expected[i] if i < len(expected) else None
        got = actual[i] if i < len(actual) else None
        if want is None or got is None or not same_event(want, got):
            failures.append("%s event %d: expected %s, got %s" % (label, i, fmt(want), fmt(got)))
            return
    if final and len(expected) != len(actual):
        failures.append("%s: expected %d events, got %d" % (label, len(expected), len(actual)))


def fmt(event):
    if event is None:
        return "nothing"
    return "(" + ", ".join("-" if x is None else "%x" % x for x in event) + ")"


def check(arguments):
    directory = arguments.directory
    stimulus = read_stimulus(directory + "/stimulus.txt")
    pev = read_log(directory + "/pev.log", "P")
    hev = read_log(directory + "/hev.log", "H")
    dreq = read_log(directory + "/dreq.log", "Q")
    dres = read_log(directory + "/dres.log", "S")
    mev = read_log(directory + "/mev.log", "M")
    notes = {}
    token_errors = [0]
    with open(directory + "/notes.log") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "RESET":
                token_errors.append(0)
            elif fields[0] == "T":
                token_errors[-1] += 1
            else:
                notes[fields[0]] = int(fields[1])

    failures = []
    reasons = Counter()
    kinds = Counter()
    for segment, beats in enumerate(stimulus):
        final = segment == len(stimulus) - 1
        errors = []
        events = parse(beats, reasons, errors)
        hashed, requests = hash_events(events)
        label = "segment %d" % segment
        compare(label + " pev", events, pev[segment], final, failures)
        compare(label + " hev", hashed, hev[segment], final, failures)
        compare(label + " dreq", requests, dreq[segment], final, failures)
        results = [tuple(x) for x in dres[segment]]
        merged = delay([tuple(x) for x in hev[segment]] if not final else hashed, results)
        compare(label + " mev", merged, mev[segment], final, failures)
        if final and token_errors[segment] != len(errors):
            failures.append("%s: expected %d token errors between records, got %d"
                            % (label, len(errors), token_errors[segment]))
        if not final and token_errors[segment] > len(errors):
            failures.append("%s: %d token errors counted, at most %d expected"
                            % (label, token_errors[segment], len(errors)))
        for event in merged:
            kinds[event[0]] += 1
            if event[0] == EV_DROP:
                kinds["reason %d" % (event[1] & 0xFF)] += 1

    for name in ("READY_VIOLATIONS", "PROTOCOL_ERRORS"):
        if notes.get(name, 0):
            failures.append("%s %d" % (name, notes[name]))
    if notes.get("RESULTS_LEFT", 0) and len(stimulus) == 1:
        failures.append("%d dictionary results never popped" % notes["RESULTS_LEFT"])
    if arguments.throughput:
        beats = sum(len(s) for s in stimulus)
        print("front_model: %d beats accepted in %d cycles, %d stall cycles"
              % (notes["ACCEPTED"], notes["SPAN"], notes["STALLS"]))
        if notes["ACCEPTED"] != beats or notes["STALLS"] != 0:
            failures.append("throughput: %d stall cycles" % notes["STALLS"])

    print("front_model: drop reasons from the parser %s" % dict(sorted(reasons.items())))
    print("front_model: merged events %s" % dict(sorted((str(k), v) for k, v in kinds.items())))
    print("front_model: %d events checked" % sum(len(s) for s in mev))
    for failure in failures[:20]:
        print("front_model: FAIL " + failure)
    if failures:
        print("front_model: FAIL")
        return 1
    print("front_model: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("gen")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--records", type=int, default=200)
    make.add_argument("--errors", action="store_true")
    make.add_argument("--resets", action="store_true")
    make.add_argument("--reset-first", action="store_true")
    make.add_argument("--plain", action="store_true")
    make.add_argument("--output", required=True)
    verify = commands.add_parser("check")
    verify.add_argument("--directory", required=True)
    verify.add_argument("--throughput", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "gen":
        generate(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
