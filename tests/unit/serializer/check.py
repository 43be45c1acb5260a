"""Serializer and variant output unit cases"""

import os
import random
import subprocess
import sys

from reference import Arr, Dbl, Event, Obj, Str, EV_BATCH, EV_DROP, drop_reason, encode, record_events

BUILD = sys.argv[1]
SIM = os.path.join(BUILD, "tb_serializer.vvp")
ONLY = sys.argv[2:]


class Case:
    def __init__(self, name, id_wide=0, valid_pct=100, ready_pct=100, verdict_pct=100, seed=1):
        self.name = name
        self.id_wide = id_wide
        self.valid_pct = valid_pct
        self.ready_pct = ready_pct
        self.verdict_pct = verdict_pct
        self.seed = seed
        self.rng = random.Random(seed)
        self.events = []
        self.frames = [(3, b"\x00")]
        self.verdicts = []
        self.meta = []
        self.throughput = 0
        self.stall_free = False
        self.min_rate = 0
        self.split = 0.2

    def record(self, root, cut=None):
        """Add a record, or its first events and an upstream drop when cut is (position, reason)."""
        events = record_events(root, self.rng, self.split)
        if cut is not None:
            position, reason = cut
            events = events[:position] + [Event(EV_DROP, reason)]
        self.events += events
        reason = drop_reason(events, self.id_wide)
        if reason is None:
            self.frames.append((0, encode(root, self.id_wide)))
            self.verdicts.append(1)
        else:
            self.frames.append((2, bytes([reason])))
            self.verdicts.append(0)
        return reason

    def batch(self, length):
        data = bytes(self.rng.randrange(256) for _ in range(length))
        beats = [data[i:i + 16] for i in range(0, len(data), 16)]
        for i, beat in enumerate(beats):
            self.meta.append((beat, i + 1 == len(beats)))
        self.events.append(Event(EV_BATCH))
        self.frames.append((1, data))


def ident(case):
    return case.rng.randrange(768 if case.id_wide else 256)


def fields(case, values):
    return Obj([(ident(case), v) for v in values])


def random_value(case, depth, budget):
    rng = case.rng
    roll = rng.random()
    if depth < 6 and roll < 0.15 and budget[0] > 0:
        budget[0] -= 1
        return fields(case, [random_value(case, depth + 1, budget) for _ in range(rng.randrange(0, 6))])
    if depth < 6 and roll < 0.3 and budget[0] > 0:
        budget[0] -= 1
        return Arr([random_value(case, depth + 1, budget) for _ in range(rng.randrange(0, 6))])
    kind = rng.randrange(7)
    if kind == 0:
        return rng.choice([0, 1, -1, 127, -128, 128, 1000, -40000, 1 << 40, -(1 << 62)]) + rng.randrange(3)
    if kind == 1:
        return Dbl(rng.uniform(-1e6, 1e6))
    if kind == 2:
        return rng.choice([True, False, None])
    if kind == 3:
        return Str(bytes(rng.randrange(32, 127) for _ in range(rng.choice([0, 3, 16, 17, 40, 70]))))
    return rng.randrange(-100, 100)


def nested(case, levels, leaf):
    value = leaf
    for level in range(levels - 1):
        if level % 2:
            value = Arr([value, level])
        else:
            value = fields(case, [value, Str(b"x" * level)])
    return value


def cases():
    out = []

    case = Case("scalars")
    ints = [0, 1, -1, 127, -128, 128, -129, 32767, -32768, 32768, -32769,
            (1 << 31) - 1, -(1 << 31), 1 << 31, -(1 << 31) - 1, (1 << 63) - 1, -(1 << 63)]
    case.record(fields(case, ints))
    case.record(fields(case, [Dbl(1.5), Dbl(-0.0), True, False, None]))
    case.record(Obj([]))
    out.append(case)

    case = Case("strings")
    for length in (0, 1, 15, 16, 17, 31, 32, 33, 48, 63, 64, 65, 100, 255, 256, 1000):
        case.record(fields(case, [Str(bytes((i * 7 + length) & 0x7F for i in range(length))), length]))
    case.record(fields(case, [Arr([Str(b"a" * 20), Str(b"b" * 64), Str(b"")])]))
    out.append(case)

    case = Case("nesting")
    for levels in (3, 4, 8, 16, 31, 32):
        case.record(fields(case, [nested(case, levels - 1, 5)]))
    case.record(fields(case, [Obj([]), Arr([]), Arr([Obj([]), Arr([Arr([])])])]))
    out.append(case)

    case = Case("widths")
    case.record(fields(case, [Arr([Str(b"w" * 30) for _ in range(12)])]))
    case.record(fields(case, [Arr(list(range(300)))]))
    case.record(Obj([(i % 256, i) for i in range(300)]))
    case.record(fields(case, [fields(case, [Str(b"z" * 300), 1])]))
    out.append(case)

    case = Case("wide_ids", id_wide=1)
    case.record(Obj([(700 - i, i) for i in range(20)]))
    case.record(fields(case, [fields(case, [1, 2, Arr([3])])]))
    out.append(case)

    case = Case("limits")
    case.record(Obj([(1, Arr([None] * 1024))]))
    case.record(fields(case, [1, 2]))
    case.record(Obj([(2, Arr([Arr([]) for _ in range(511)]))]))
    case.record(fields(case, [3]))
    case.record(Obj([(3, Str(b"s" * 8200))]))
    case.record(fields(case, [4]))
    for length in range(8160, 8200):
        root = Obj([(3, Str(b"q" * length))])
        if len(encode(root, 0)) in (8192, 8193):
            case.record(root)
    for reason in (1, 2, 6, 7):
        case.record(fields(case, [1, fields(case, [2, 3]), 4]), cut=(5, reason))
        case.record(fields(case, [reason]))
    case.record(Obj([(1, Arr([None] * 1023))]))
    case.record(Obj([(1, Arr([Arr([]) for _ in range(510)]))]))
    out.append(case)

    # A key that opens the 1,025th entry, cut by an upstream drop before its value
    case = Case("key_drop")
    case.split = 0.0
    crowd = Obj([(1, Obj([(k % 256, None) for k in range(1024)]))])
    case.record(crowd, cut=(3 + 2 * 1023 + 1, 1))
    case.record(fields(case, [1]))
    case.record(crowd, cut=(3 + 2 * 1023, 1))
    case.record(fields(case, [2]))
    out.append(case)

    case = Case("review")
    case.record(Obj([(1, Arr(list(range(1000)))), (2, Arr([7])), (3, 8)]))
    case.record(Obj([(1, Arr(list(range(1000)))), (2, Arr([7])), (3, 8)]))
    out.append(case)

    case = Case("batches", ready_pct=70)
    case.record(fields(case, [1, 2, 3]))
    case.batch(40)
    case.record(fields(case, [Str(b"after")]))
    case.batch(3)
    case.batch(16)
    case.record(fields(case, [None]))
    out.append(case)

    case = Case("random", valid_pct=70, ready_pct=45, verdict_pct=60, seed=7)
    for i in range(150):
        budget = [12]
        root = fields(case, [random_value(case, 1, budget) for _ in range(case.rng.randrange(0, 9))])
        if case.rng.random() < 0.05:
            case.record(root, cut=(case.rng.randrange(1, 4), case.rng.choice([1, 2, 6, 7])))
        else:
            case.record(root)
        if case.rng.random() < 0.04:
            case.batch(case.rng.randrange(1, 60))
    out.append(case)

    case = Case("random_wide", id_wide=1, valid_pct=90, ready_pct=30, seed=11)
    for i in range(80):
        budget = [20]
        case.record(fields(case, [random_value(case, 1, budget) for _ in range(case.rng.randrange(0, 12))]))
    out.append(case)

    case = Case("slow_output", valid_pct=100, ready_pct=4, seed=5)
    for i in range(12):
        case.record(fields(case, [Str(bytes(range(32, 127)) * 20), Arr(list(range(200))), i]))
        case.record(fields(case, [Obj([]) for _ in range(60)]))
    case.batch(20)
    case.record(Obj([(3, Str(b"m" * 8170))]))
    out.append(case)

    case = Case("throughput")
    case.throughput = 1
    case.split = 0.0
    for i in range(40):
        case.record(fields(case, [i, -i, 1000 + i, True, None, Dbl(i), 7, Str(b"abc")]))
    out.append(case)

    # Flat records of eight fields alternate with ten fields around a nested six, as the top-level workload
    def short_scalar(case):
        rng = case.rng
        kind = rng.randrange(6)
        if kind == 0:
            return rng.randrange(-100, 100)
        if kind == 1:
            return rng.randrange(-30000, 30000)
        if kind == 2:
            return rng.getrandbits(40)
        if kind == 3:
            return Dbl(rng.uniform(-1e3, 1e3))
        if kind == 4:
            return Str(bytes(rng.randrange(97, 123) for _ in range(rng.randrange(0, 17))))
        return rng.choice([True, False, None])

    def mixed(case, position):
        pairs = [short_scalar(case) for _ in range(9)]
        pairs.insert(position, fields(case, [short_scalar(case) for _ in range(6)]))
        return fields(case, pairs)

    case = Case("workload")
    case.stall_free = True
    case.split = 0.0
    for i in range(60):
        if i % 2:
            case.record(mixed(case, case.rng.randrange(2, 10)))
        else:
            case.record(fields(case, [short_scalar(case) for _ in range(8)]))
    out.append(case)

    # The nested object last, so the root close follows the nested close at once
    case = Case("close_pairs")
    case.min_rate = 800
    case.split = 0.0
    for i in range(60):
        if i % 2:
            case.record(mixed(case, 9))
        else:
            case.record(fields(case, [short_scalar(case) for _ in range(8)]))
    out.append(case)

    return out


def parse(path):
    frames = []
    verdicts = []
    current = bytearray()
    info = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] == "B":
                user, last, keep, data = int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4], 16)
                count = bin(keep).count("1")
                current += data.to_bytes(16, "little")[:count]
                if last:
                    frames.append((user, bytes(current)))
                    current = bytearray()
            elif parts[0] == "V":
                verdicts.append(int(parts[1]))
            else:
                info[parts[0]] = [int(x) for x in parts[1:]]
    return frames, verdicts, info


def run(case):
    base = os.path.join(BUILD, case.name)
    with open(base + ".events.hex", "w") as handle:
        for ev in case.events:
            handle.write(ev.hex() + "\n")
    with open(base + ".meta.hex", "w") as handle:
        for beat, last in case.meta:
            handle.write("%032x%04x%x\n" % (int.from_bytes(beat, "little"), (1 << len(beat)) - 1, int(last)))
        if not case.meta:
            handle.write("%037x\n" % 0)
    args = ["vvp", "-n", SIM,
            "+events=" + base + ".events.hex", "+meta=" + base + ".meta.hex", "+out=" + base + ".out",
            "+count=%d" % len(case.events), "+frames=%d" % len(case.frames), "+seed=%d" % case.seed,
            "+valid_pct=%d" % case.valid_pct, "+ready_pct=%d" % case.ready_pct,
            "+verdict_pct=%d" % case.verdict_pct, "+id_wide=%d" % case.id_wide,
            "+throughput=%d" % case.throughput]
    subprocess.run(args, check=True, stdout=subprocess.DEVNULL)
    frames, verdicts, info = parse(base + ".out")
    problems = []
    if info.get("E", [0])[0] != len(case.events):
        problems.append("took %d of %d events" % (info.get("E", [0])[0], len(case.events)))
    for i, (want, got) in enumerate(zip(case.frames, frames)):
        if want != got:
            problems.append("frame %d: want kind %d %s, got kind %d %s" % (
                i, want[0], want[1][:48].hex(), got[0], got[1][:48].hex()))
            break
    if len(frames) != len(case.frames):
        problems.append("%d frames, want %d" % (len(frames), len(case.frames)))
    if verdicts != case.verdicts:
        problems.append("verdicts differ")
    records = sum(1 for kind, _ in case.frames if kind == 0)
    drops = sum(1 for kind, _ in case.frames if kind == 2)
    metas = sum(1 for kind, _ in case.frames if kind == 1)
    if info.get("S", [0])[0] != 0:
        problems.append("%d object stack words read back wrong on the sorter port" % info["S"][0])
    if info.get("P") != [records, drops, metas]:
        problems.append("pulses %s, want %s" % (info.get("P"), [records, drops, metas]))
    note = "%d events, %d frames, %d cycles" % (len(case.events), len(frames), info.get("T", [0, 0, 0])[2])
    if case.throughput:
        timed, worst, _ = info["T"]
        note += ", worst record %d cycles over %d records" % (worst, timed)
        if worst > 21:
            problems.append("an eight-field record took %d cycles, more than 21" % worst)
    taken, stalls, span = info["R"]
    rate = taken * 1000 // max(span, 1)
    if case.stall_free or case.min_rate:
        note += ", %d events per 1,000 cycles, %d stall cycles" % (rate, stalls)
    if case.stall_free and stalls:
        problems.append("the input stalled for %d cycles" % stalls)
    if rate < case.min_rate:
        problems.append("%d events per 1,000 cycles, below %d" % (rate, case.min_rate))
    return problems, note


def main():
    failed = 0
    for case in cases():
        if ONLY and case.name not in ONLY:
            continue
        problems, note = run(case)
        status = "pass" if not problems else "FAIL"
        print("%-12s %s  %s" % (case.name, status, note), flush=True)
        for problem in problems:
            print("    " + problem, flush=True)
        failed += bool(problems)
    print("%d case(s) failed" % failed if failed else "all cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
