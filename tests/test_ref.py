# =============================================================================
# test_ref.py : hand-worked cases for the reference model
# =============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import vlsq_ref as ref
from vlsq_ref import Descriptor as D

WHOLE = ref.WHOLE_SPACE


# -----------------------------------------------------------------------------
# Malformed descriptors
# -----------------------------------------------------------------------------

def test_malformed_kinds_widths_groups():
    assert ref.malformed(D(3, 0, 0, 0, 0, 0, 8))
    assert ref.malformed(D(7, 0, 0, 0, 0, 0, 8))
    assert ref.malformed(D(ref.LOAD_UNIT, 3, 0, 0, 0, 0, 8))
    assert ref.malformed(D(ref.LOAD_UNIT, 0, 0, 0, 3, 0, 8))


def test_malformed_ranges():
    assert ref.malformed(D(ref.LOAD_UNIT, 0, 0, 0, 0, 8, 8))
    assert ref.malformed(D(ref.LOAD_UNIT, 1, 0, 0, 0, 0, 33))
    assert not ref.malformed(D(ref.LOAD_UNIT, 1, 0, 0, 0, 0, 32))
    assert not ref.malformed(D(ref.STORE_UNIT, 2, 0, 0, 2, 63, 64))
    assert ref.malformed(D(ref.STORE_UNIT, 2, 0, 0, 2, 0, 65))


def test_store_beats():
    assert ref.store_beats(D(ref.SCATTER, 1, 0, 0, 2, 0, 128)) == 8
    assert ref.store_beats(D(ref.GATHER, 1, 0, 0, 1, 0, 64)) == 2
    assert ref.store_beats(D(ref.STORE_STRIDED, 0, 0, 1, 0, 0, 64)) == 1
    assert ref.store_beats(D(ref.LOAD_UNIT, 0, 0, 0, 2, 0, 256)) == 0
    assert ref.store_beats(D(7, 0, 0, 0, 0, 0, 8)) == 0


# -----------------------------------------------------------------------------
# Intervals
# -----------------------------------------------------------------------------

def test_unit_stride_interval():
    # 16-bit elements 3 to 9 at 0x1000: bytes 0x1006 to 0x1013
    assert ref.interval(D(ref.LOAD_UNIT, 1, 0x1000, 0, 0, 3, 10)) == (0x1006, 0x1013)


def test_strided_negative_interval():
    # 32-bit, stride -8, elements 2 to 5: first 0x2000 - 16, last 0x2000 - 40
    desc = D(ref.LOAD_STRIDED, 2, 0x2000, (-8) & 0xFFFFFF, 0, 2, 6)
    assert ref.interval(desc) == (0x2000 - 40, 0x2000 - 16 + 3)


def test_stride_zero_interval():
    assert ref.interval(D(ref.STORE_STRIDED, 2, 0x40, 0, 0, 0, 16)) == (0x40, 0x43)


def test_gather_interval_is_index_reach():
    assert ref.interval(D(ref.GATHER, 0, 0x100, 0, 0, 0, 64)) == (0x100, 0x1FF)
    assert ref.interval(D(ref.GATHER, 1, 0x100, 0, 0, 0, 32)) == (0x100, 0x100 + 0x20000 - 1)


def test_scatter_above_space_saturates():
    # 32-bit indices reach 0xFF_0000_0000 + 0x3_FFFF_FFFF, past 2^40
    assert ref.interval(D(ref.SCATTER, 2, 0xFF00000000, 0, 0, 0, 16)) == WHOLE


def test_negative_stride_below_zero_saturates():
    # Element 15 at 0x40 - 240 lies below address 0
    assert ref.interval(D(ref.STORE_STRIDED, 2, 0x40, (-16) & 0xFFFFFF, 0, 0, 16)) == WHOLE


def test_unit_stride_past_top_saturates():
    assert ref.interval(D(ref.STORE_UNIT, 0, 0xFFFFFFFFE0, 0, 0, 0, 64)) == WHOLE
    assert ref.interval(D(ref.STORE_UNIT, 0, 0xFFFFFFFFC0, 0, 0, 0, 64)) == (0xFFFFFFFFC0, 0xFFFFFFFFFF)


def test_overlap():
    assert ref.overlap((0, 10), (10, 20))
    assert not ref.overlap((0, 9), (10, 20))
    assert ref.overlap(WHOLE, (5, 5))


# -----------------------------------------------------------------------------
# Element addresses
# -----------------------------------------------------------------------------

def test_element_addresses_wrap():
    desc = D(ref.STORE_STRIDED, 2, 0x40, (-16) & 0xFFFFFF, 0, 0, 16)
    assert ref.element_address(desc, 4) == 0x00
    assert ref.element_address(desc, 5) == ref.SPACE - 16


def test_gather_addresses_scale_indices():
    desc = D(ref.SCATTER, 2, 0xFF00000000, 0, 0, 0, 2, indices=[1, 0x40000040])
    assert ref.element_address(desc, 0) == 0xFF00000004
    assert ref.element_address(desc, 1) == 0x100


def test_register_placement():
    # Element 40 of a 16-bit group is byte 16 of the second register
    desc = D(ref.LOAD_UNIT, 1, 0x0, 0, 1, 40, 41)
    assert [(r, o) for _, r, o, _ in ref.element_bytes(desc)] == [(1, 16), (1, 17)]
    assert ref.beat_enables(desc, 0) == 0
    assert ref.beat_enables(desc, 1) == 0b11 << 16


def test_beat_enables_partial_range():
    # 16-bit elements 30 to 33 of a two-register group
    desc = D(ref.LOAD_UNIT, 1, 0, 0, 1, 30, 34)
    assert ref.beat_enables(desc, 0) == 0xF << 60
    assert ref.beat_enables(desc, 1) == 0xF


# -----------------------------------------------------------------------------
# Forwarding
# -----------------------------------------------------------------------------

def test_forward_unit_stride_across_widths():
    store = D(ref.STORE_UNIT, 2, 0x1000, 0, 0, 0, 16)
    load = D(ref.LOAD_UNIT, 0, 0x1000, 0, 0, 0, 64)
    assert ref.forwards(store, load)


def test_no_forward_across_wrap():
    store = D(ref.STORE_UNIT, 0, 0xFFFFFFFFE0, 0, 0, 0, 64)
    load = D(ref.LOAD_UNIT, 0, 0xFFFFFFFFE0, 0, 1, 0, 128)
    assert ref.interval(store) == ref.interval(load) == WHOLE
    assert not ref.forwards(store, load)


def test_forward_strided_needs_stride_of_element_size():
    for stride, expected in ((0, False), (2, False), (4, True), (-4, True), (12, True)):
        store = D(ref.STORE_STRIDED, 2, 0x2000, stride & 0xFFFFFF, 0, 0, 16)
        load = D(ref.LOAD_STRIDED, 2, 0x2000, stride & 0xFFFFFF, 0, 0, 16, vreg=9)
        assert ref.forwards(store, load) is expected


def test_no_forward_when_ranges_differ():
    store = D(ref.STORE_STRIDED, 1, 0x2000, 8, 0, 0, 32)
    load = D(ref.LOAD_STRIDED, 1, 0x2000, 8, 0, 1, 32)
    assert not ref.forwards(store, load)


def test_no_forward_from_scatter():
    store = D(ref.SCATTER, 1, 0x2000, 0, 0, 0, 32)
    load = D(ref.GATHER, 1, 0x2000, 0, 0, 0, 32)
    assert not ref.forwards(store, load)


# -----------------------------------------------------------------------------
# Program order
# -----------------------------------------------------------------------------

def test_younger_store_wins():
    first = D(ref.STORE_UNIT, 0, 0x100, 0, 0, 0, 4, data=[0x44332211])
    second = D(ref.STORE_UNIT, 0, 0x102, 0, 0, 0, 1, data=[0xAA])
    memory, _, _ = ref.execute([first, second])
    assert [memory.allowed(0x100 + k) for k in range(4)] == [{0x11}, {0x22}, {0xAA}, {0x44}]


def test_load_sees_older_stores_only():
    store = D(ref.STORE_UNIT, 1, 0x200, 0, 0, 0, 1, data=[0xBEEF])
    load_before = D(ref.LOAD_UNIT, 1, 0x200, 0, 0, 0, 1)
    load_after = D(ref.LOAD_UNIT, 1, 0x200, 0, 0, 0, 1, vreg=1)
    _, results, _ = ref.execute([load_before, store, load_after])
    assert results[0][0][1][0] == {ref.initial_byte(0x200)}
    assert results[2][0] == (0b11, {0: {0xEF}, 1: {0xBE}})


def test_stride_zero_store_leaves_any_value():
    data = sum((0x10 + k) << (32 * k) for k in range(16))
    store = D(ref.STORE_STRIDED, 2, 0x40, 0, 0, 0, 16, data=[data])
    memory, _, _ = ref.execute([store])
    assert memory.allowed(0x40) == {0x10 + k for k in range(16)}


def test_bytes_outside_range_unwritten():
    store = D(ref.STORE_UNIT, 0, 0x300, 0, 0, 1, 2, data=[0xCCBBAA])
    memory, _, _ = ref.execute([store])
    assert memory.allowed(0x301) == {0xBB}
    assert memory.allowed(0x300) == {ref.initial_byte(0x300)}


def test_scatter_wraps_to_low_memory():
    store = D(ref.SCATTER, 2, 0xFF00000000, 0, 0, 0, 1, indices=[0x40000040], data=[0xDDCCBBAA])
    memory, _, _ = ref.execute([store])
    assert memory.allowed(0x100) == {0xAA}
    assert memory.allowed(0x103) == {0xDD}


def test_scatter_repeated_indices_leave_any_value():
    data = sum((0xA0 + k) << (16 * k) for k in range(4))
    store = D(ref.SCATTER, 1, 0x400, 0, 0, 0, 4, indices=[3, 1, 3, 3], data=[data])
    memory, _, _ = ref.execute([store])
    assert memory.allowed(0x406) == {0xA0, 0xA2, 0xA3}
    assert memory.allowed(0x402) == {0xA1}


def test_malformed_sets_bad_descriptor():
    _, results, bad = ref.execute([D(3, 0, 0, 0, 0, 0, 8)])
    assert bad and results == [None]


# -----------------------------------------------------------------------------
# Requests and rates
# -----------------------------------------------------------------------------

def test_bytes_per_slice():
    assert ref.slice_bytes(D(ref.STORE_UNIT, 0, 0, 0, 0, 0, 64)) == [16, 16, 16, 16]
    assert ref.slice_bytes(D(ref.STORE_UNIT, 2, 0, 0, 0, 0, 4)) == [16, 0, 0, 0]
    assert ref.slice_bytes(D(ref.SCATTER, 1, 0, 0, 2, 0, 128)) == [64, 64, 64, 64]
    # 16-bit elements 30 to 33: the top of register 0 and the bottom of register 1
    assert ref.slice_bytes(D(ref.STORE_STRIDED, 1, 0, 0, 1, 30, 34)) == [4, 0, 0, 4]


def test_requests_per_slice():
    assert ref.slice_requests(D(ref.LOAD_UNIT, 0, 0, 0, 0, 0, 64), 0) == [1, 1, 1, 1]
    assert ref.slice_requests(D(ref.LOAD_STRIDED, 1, 0, 6, 0, 0, 32), 0) == [1, 1, 1, 1]
    assert ref.slice_requests(D(ref.LOAD_STRIDED, 0, 0, 3, 0, 0, 64), 0) == [2, 2, 2, 2]
    assert ref.slice_requests(D(ref.LOAD_STRIDED, 0, 0, 3, 0, 0, 20), 0) == [2, 1, 0, 0]
    gather = D(ref.GATHER, 0, 0, 0, 0, 0, 32, indices=list(range(32)))
    assert ref.slice_requests(gather, 0) == [2, 2, 0, 0]


# -----------------------------------------------------------------------------
# BIST map and ring
# -----------------------------------------------------------------------------

def test_macro_index_map():
    assert ref.macro_index("u_desc_table.u_ram_low.u_macro") == 0
    assert ref.macro_index("u_desc_table.u_ram_high.u_macro") == 1
    assert ref.macro_index("u_slice0.u_sdb.u_ram_low.u_macro") == 2
    assert ref.macro_index("u_slice1.u_lrb.u_ram_high.u_macro") == 10
    assert ref.macro_index("u_slice3.u_idx.u_ram.u_macro") == 21
    assert len(ref.macro_paths()) == 22


def test_fail_registers():
    assert ref.fail_registers(10) == (0x00, 0x04, 0x00)
    assert ref.fail_registers(21) == (0x00, 0x00, 0x20)


def test_ring_node():
    registers = {ref.REG_ID: ref.ID_VALUE}
    assert ref.ring_node((0x00, 0x00, 0x00), registers) == (0x08, 0x00, 0xC5)
    assert ref.ring_node((0x90, 0x01, 0x01), registers) == (0x80, 0x01, 0x01)
    assert ref.ring_node((0x18, 0x02, 0x33), registers) == (0x18, 0x02, 0x33)
    assert ref.ring_node((0x80, 0x01, 0x01), registers) == (0x88, 0x01, 0x01)


def test_ring_short_frames():
    # The header leaves as if served or passed on, and nothing is read
    registers = {ref.REG_ID: ref.ID_VALUE}
    assert ref.ring_node((0x80, 0x01), registers) == (0x88, 0x01)
    assert ref.ring_node((0x00,), registers) == (0x08,)
    assert ref.ring_node((0x20, 0x00), registers) == (0x10, 0x00)
    assert ref.ring_node((0x88, 0x01), registers) == (0x88, 0x01)


# -----------------------------------------------------------------------------
# Generated vectors
# -----------------------------------------------------------------------------

def cases_current(path):
    return path.read_text() == gen_cases.render()


def test_committed_cases_are_current():
    assert cases_current(gen_cases.OUTPUT)


def test_altered_vector_is_caught(tmp_path):
    # Flip the overlap verdict (bit 354) of one record in a copy
    lines = gen_cases.OUTPUT.read_text().splitlines(keepends=True)
    record = lines[7].strip()
    lines[7] = f"{int(record, 16) ^ (1 << 354):0{len(record)}x}\n"
    copy = tmp_path / "ref_cases.hex"
    copy.write_text("".join(lines))
    assert not cases_current(copy)
