# Reference model unit tests

import os
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, ".."))

import vse_model as vm  # noqa: E402
import gen_cases as gc  # noqa: E402


def frames(model, kind=None):
    return [item[2] for item in model.var if item[0] == "frame" and (kind is None or item[1] == kind)]


def column_packets(model):
    return [item[1] for item in model.col if item[0] == "packet"]


def shred(schema, value):
    case = gc.Case("unit", 1)
    case.schema(schema)
    start = len(case.model.col)
    case.record(value)
    return [item[1] for item in case.model.col[start:] if item[0] == "packet"]


def null_entries(packet):
    (tid, count, keep, data, last), = packet
    assert tid == vm.COLUMN_NULL and keep == 0xFFFF and last == 1
    return [((data >> (18 * k + 12)) & 63, (data >> (18 * k + 6)) & 63, (data >> (18 * k)) & 63) for k in range(count)]


def test_crc():
    assert vm.crc32c(b"123456789") == 0xE3069283
    assert vm.crc32(b"123456789") == zlib.crc32(b"123456789") == 0xCBF43926


def test_crc_twin():
    name = b"abcdefghij"
    twin = gc.crc_twin(name, 3)
    assert twin != name and len(twin) == len(name)
    assert vm.crc32(twin) == vm.crc32(name)


def test_crc_twin_spread():
    name = b"abcdefghijklmnopqrstuvwxyzabcdefghijklmnopqrstuvwxyzabcdefghijklmnopqr"
    twin = gc.crc_twin_spread(name, range(1, len(name), 16))
    assert twin != name and len(twin) == len(name)
    assert vm.crc32(twin) == vm.crc32(name)
    assert all(a == b for i, (a, b) in enumerate(zip(name, twin)) if i % 16 != 1)


def test_integers():
    assert vm.encode_int(127) == bytes([0x0C, 0x7F])
    assert vm.encode_int(128) == bytes([0x10, 0x80, 0x00])
    assert vm.encode_int(-128) == bytes([0x0C, 0x80])
    assert vm.encode_int(-129) == bytes([0x10, 0x7F, 0xFF])
    assert vm.encode_int(1 << 31)[0] == 0x18
    assert vm.encode_int(-(1 << 31)) == bytes([0x14, 0, 0, 0, 0x80])
    assert vm.encode_int((1 << 64) - 1) == bytes([0x0C, 0xFF])


def test_strings():
    assert vm.encode_string(b"") == b"\x01"
    assert vm.encode_string(b"x" * 63)[0] == (63 << 2) | 1
    assert vm.encode_string(b"x" * 64)[:5] == bytes([0x40, 64, 0, 0, 0])


def test_object_and_array():
    assert vm.encode_object([0], [vm.encode_int(1)], 2) == bytes([0x12, 1, 0, 0, 0, 2, 0x0C, 1])
    assert vm.encode_object([], [], 1) == bytes([0x02, 0, 0])
    assert vm.encode_array([]) == bytes([0x03, 0, 0])
    wide = vm.encode_array([vm.encode_int(i) for i in range(1000)])
    assert wide[0] == 0x17 and wide[1:5] == (1000).to_bytes(4, "little")


def test_record_frame():
    model = vm.VseModel()
    case = gc.Case("unit", 1)
    case.record(gc.Obj(("b", 1), ("a", gc.Obj(("b", True)))))
    record = frames(case.model, vm.FRAME_RECORD)[0]
    inner = bytes([0x12, 1, 0, 0, 0, 1, 0x04])
    assert record == bytes([0x12, 2, 0, 0, 1, 0, 0, 2, 2 + len(inner), 0x0C, 1]) + inner
    assert model.var[:2] == [("segment",), ("frame", vm.FRAME_RESTART, b"\x00")]


def test_metadata_sort():
    frame = vm.metadata_frame([b"ab", b"a", b"b"], 2)
    assert frame[:3] == bytes([2, 3, 0])
    assert frame[3:] == bytes([1]) + b"a" + bytes([2]) + b"ab" + bytes([1]) + b"b" + bytes([1, 0, 0, 0, 2, 0])


def test_review_items():
    schema = [("items", vm.OBJECT_ARRAY, 0, vm.ROOT), ("price", vm.LEAF, 0, 0), ("qty", vm.LEAF, 0, 0)]
    packets = shred(schema, gc.Obj(("items", [gc.Obj(("price", 1)), gc.Obj(("price", 2), ("qty", 3))])))
    assert packets[0] == [(1, (0 << 6) | 3, 0xFF, 1, 1)]
    assert null_entries(packets[1]) == [(2, 0, 2)]
    assert packets[2] == [(1, (1 << 6) | 3, 0xFF, 2, 1)]
    assert packets[3] == [(2, (1 << 6) | 3, 0xFF, 3, 1)]
    assert packets[4] == vm.marker_packet(vm.MARKER_COMMIT)


def test_null_elements():
    schema = [("xs", vm.OBJECT_ARRAY, 0, vm.ROOT), ("a", vm.LEAF, 0, 0)]
    packets = shred(schema, gc.Obj(("xs", [gc.Obj(("a", 1)), None, gc.Obj(("a", 3))])))
    assert packets[0][0][1] == 3
    assert null_entries(packets[1]) == [(1, 1, 1)]
    assert packets[2][0][1] == (1 << 6) | 3


def test_leaf_array_and_wrong_types():
    schema = [("v", vm.LEAF_ARRAY, 0, vm.ROOT), ("s", vm.LEAF, 2, vm.ROOT)]
    packets = shred(schema, gc.Obj(("v", [1, None, [2, 3], 4]), ("s", 5)))
    assert packets[0][0][:2] == (0, 2)
    assert null_entries(packets[1]) == [(0, 1, 1)]
    assert null_entries(packets[2]) == [(0, 1, 1)]
    assert packets[3][0][:2] == (0, (1 << 6) | 2)
    assert null_entries(packets[4]) == [(1, 0, 0)]


def test_no_field_below_a_leaf():
    schema = [("a", vm.LEAF, 0, vm.ROOT), ("b", vm.LEAF, 0, 0), ("v", vm.LEAF_ARRAY, 0, vm.ROOT), ("w", vm.LEAF, 0, 2)]
    packets = shred(schema, gc.Obj(("a", gc.Obj(("b", 1))), ("v", [2])))
    assert packets[0][0][:2] == (2, 2)
    assert null_entries(packets[1]) == [(0, 0, 0)]
    assert packets[2] == vm.marker_packet(vm.MARKER_COMMIT)


def test_many_nulls_split():
    schema = [("c%d" % i, vm.LEAF, 0, vm.ROOT) for i in range(9)]
    packets = shred(schema, gc.Obj())
    assert [len(null_entries(p)) for p in packets[:2]] == [7, 2]


def test_full_table():
    schema = [("c%d" % i, vm.LEAF, 0, vm.ROOT) for i in range(gc.SCHEMA_ENTRIES)]
    packets = shred(schema, gc.Obj(("c15", 15)))
    assert packets[0][0][:2] == (15, 1)
    entries = [entry for packet in packets[1:4] for entry in null_entries(packet)]
    assert [len(null_entries(p)) for p in packets[1:4]] == [7, 7, 1]
    assert [column for column, _, _ in entries] == list(range(15))


def test_table_addresses():
    model = vm.VseModel()
    last = vm.ADDR_SCHEMA + 8 * (gc.SCHEMA_ENTRIES - 1) + 4
    assert model.apb_write(last, 0x1234) is False
    assert model.apb_read(last) == (0x1234, False)
    for addr in (last + 4, last + 8, 0x1FC):
        assert model.apb_write(addr, 1) is True
        assert model.apb_read(addr) == (0, True)


def test_duplicate_keys_shred_once():
    schema = [("a", vm.LEAF, 0, vm.ROOT)]
    packets = shred(schema, gc.Obj(("a", 1), ("a", 2)))
    assert len(packets) == 2 and packets[0][0][3] == 1


def test_long_string_packet():
    schema = [("s", vm.LEAF, 2, vm.ROOT)]
    packets = shred(schema, gc.Obj(("s", b"x" * 33)))
    assert [beat[2] for beat in packets[0]] == [0xFFFF, 0xFFFF, 0x0001]
    assert [beat[4] for beat in packets[0]] == [0, 0, 1]


def test_token_error_inside_and_between():
    case = gc.Case("unit", 1)
    case.beat(vm.RECORD)
    case.beat(13)
    case.beat(vm.NULL, last=True)
    case.beat(vm.INT)
    case.beat(vm.NULL, last=True)
    case.record(gc.Obj(("a", 1)))
    assert frames(case.model, vm.FRAME_ERROR) == [bytes([1])]
    assert len(frames(case.model, vm.FRAME_RECORD)) == 1
    assert case.model.token_errors == 1 and case.model.dropped == 1


def test_continued_beats_are_full():
    schema = [("s", vm.LEAF, 2, vm.ROOT)]
    case = gc.Case("unit", 1)
    case.schema(schema)
    case.record(gc.Obj(("s", b"y" * 32)))
    case.beat(vm.RECORD)
    case.chunks(vm.KEY, b"k" * 20, [4, 16])
    case.value(1)
    case.beat(vm.OBJECT_END, last=True)
    case.beat(vm.RECORD)
    case.chunks(vm.KEY, b"s")
    case.chunks(vm.STRING, b"z" * 20, [16, 2, 2])
    case.beat(vm.OBJECT_END, last=True)
    case.beat(vm.RECORD)
    case.chunks(vm.KEY, b"s")
    case.chunks(vm.STRING, b"z" * 16, [16, 0])
    case.beat(vm.OBJECT_END, last=True)
    assert frames(case.model, vm.FRAME_ERROR) == [bytes([1])] * 3
    packets = column_packets(case.model)
    assert [beat[2] for beat in packets[1]] == [0xFFFF, 0xFFFF]
    cut = [packet for packet in packets if packet[0][0] == 0 and packet[-1][2] == 0]
    assert [[beat[2:5:2] for beat in packet] for packet in cut] == [[(0xFFFF, 0), (0, 1)]] * 2


def test_discard_between_records_ends_at_record():
    case = gc.Case("unit", 1)
    case.record(gc.Obj(("a", 1)))
    case.beat(vm.INT)
    case.beat(vm.RECORD)
    case.beat(vm.OBJECT_END, last=True)
    case.record(gc.Obj(("a", 2)))
    assert case.model.token_errors == 1 and case.model.records == 3 and case.model.dropped == 0


def test_discard_ends_at_record():
    case = gc.Case("unit", 1)
    case.beat(vm.RECORD)
    case.beat(vm.OBJECT_END)
    case.record(gc.Obj(("a", 1)))
    assert frames(case.model, vm.FRAME_ERROR) == [bytes([1])]
    assert case.model.records == 1


def test_depth_and_name_limits():
    case = gc.Case("unit", 1)
    case.record(gc.Obj(("d", gc.nest(32, 1))))
    case.record(gc.Obj(("d", gc.nest(33, 1))))
    case.record(gc.Obj(("n" * 256, 1)))
    assert [f[0] for f in frames(case.model)[1:]] == [0x12, 2, 6]


def test_one_byte_batch_capacity():
    case = gc.Case("unit", 1)
    case.apb_write(vm.ADDR_NAME_MARK, 300)
    case.apb_write(vm.ADDR_NAME_MARK, 200)
    case.apb_write(vm.ADDR_CTRL, 1)
    assert frames(case.model, vm.FRAME_METADATA) == [bytes([2, 0, 0])]
    case.record(gc.Obj(*[("k%d" % i, i) for i in range(257)]))
    assert frames(case.model, vm.FRAME_ERROR) == [bytes([7])]
    metadata = frames(case.model, vm.FRAME_METADATA)[1]
    assert metadata[0] == 1 and metadata[1:3] == (256).to_bytes(2, "little")


def test_reset_markers_and_registers():
    model = vm.VseModel()
    model.apb_write(vm.ADDR_NAME_MARK, 12)
    assert model.apb_read(vm.ADDR_NAME_MARK) == (12, False)
    assert model.apb_read(0x200) == (0, True)
    assert model.apb_read(vm.ADDR_STATUS) == (2, False)
    model.core_reset()
    assert model.apb_read(vm.ADDR_NAME_MARK) == (640, False)
    assert column_packets(model)[-1] == vm.marker_packet(vm.MARKER_RESTART)


if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        globals()[name]()
        print("test_model: %s passed" % name)
    print("test_model: %d tests passed" % len(names))
