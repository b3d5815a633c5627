# AON matcher reference model tests

import pytest

import aon_model as aon
from aon_model import AonModel, add, cancel, event, halt, order_packet, resume, set_partition

BUY, SELL = 0, 1
BID, ASK = 0, 1


def leg(series, side, level, quantity, order_id, number, last, stamp=0, partition=0):
    return ((0b01 << 126) + (partition << 121) + (series << 114) + (side << 113) + (level << 108)
            + (last << 107) + (number << 102) + (stamp << 80) + (order_id << 32) + quantity)


def status(code, series, side, level, quantity, order_id, stamp=0, overflow=0, partition=0):
    return ((0b10 << 126) + (partition << 121) + (series << 114) + (side << 113) + (level << 108)
            + (overflow << 107) + (code << 102) + (stamp << 80) + (order_id << 32)
            + (quantity % (1 << 32)))


@pytest.fixture
def model():
    return AonModel()


# Packet and record layouts

def test_packet_layouts():
    assert event(5, ASK, 0, 10, sequence=7) == 0x40000160_00000007_0000000A
    assert order_packet(7, 1, 1, 2, 3, 4) == 0xE0620000_00030000_00000004
    assert event(0, 0, 0, -1, kind=0) == 0x00000000_00000000_FFFFFFFF
    assert add(0, 0, 0, 1, 0) == 0x20000000_00010000_00000000


def test_leg_record_layout(model):
    assert model.order(set_partition(3)) == []
    assert model.order(add(5, BUY, 0, 10, 0xABC)) == []
    assert model.event(event(5, ASK, 0, 10, sequence=7)) == [0x46140800_00070000_00000ABC_0000000A]


def test_status_record_layout(model):
    assert model.order(order_packet(7, 1, 1, 2, 3, 4)) == [0x80062180_00000000_00000004_00000003]


# Data model example

def test_data_model_example(model):
    model.event(event(9, ASK, 2, -5, sequence=1))
    assert model.depth(9, ASK)[:4] == [0, 0, -5, -5]
    assert model.order(add(9, BUY, 1, 10, 77)) == []

    records = model.event(event(9, ASK, 0, 10, sequence=2))
    assert records == [leg(9, BUY, 0, 10, 77, 0, 1, stamp=2)]
    assert model.depth(9, ASK) == [0, 0] + [-5] * 30

    model.event(event(9, ASK, 2, 5, sequence=3))
    assert model.depth(9, ASK) == [0] * 32


# Takes on a consistent row

def test_consistent_row_takes(model):
    model.event(event(3, BID, 0, 10, sequence=1))
    model.event(event(3, BID, 1, 20, sequence=2))
    model.event(event(3, BID, 3, 30, sequence=3))
    assert model.depth(3, BID)[:5] == [10, 30, 30, 60, 60]

    records = model.order(add(3, SELL, 3, 45, 0x1234))
    assert records == [
        leg(3, SELL, 0, 10, 0x1234, 0, 0, stamp=3),
        leg(3, SELL, 1, 20, 0x1234, 1, 0, stamp=3),
        leg(3, SELL, 3, 15, 0x1234, 2, 1, stamp=3),
    ]
    assert model.depth(3, BID) == [0, 0, 0] + [15] * 29
    assert model.resting(3, SELL) == []


def test_fill_over_every_level(model):
    for level in range(32):
        model.event(event(0, ASK, level, 1, sequence=level))
    records = model.order(add(0, BUY, 31, 32, 1))
    assert records == [leg(0, BUY, level, 1, 1, level, int(level == 31), stamp=31)
                       for level in range(32)]
    assert model.depth(0, ASK) == [0] * 32


def test_size_compared_as_signed(model):
    model.event(event(2, ASK, 0, -1, sequence=1))
    assert model.order(add(2, BUY, 0, 0xFFFFFFFF, 5)) == []
    model.event(event(2, ASK, 0, 0x7FFFFFFF, sequence=2))
    assert model.depth(2, ASK)[0] == 0x7FFFFFFE
    assert model.resting(2, BUY) == [(5, 0xFFFFFFFF, 0)]


# Falling rows

def test_falling_row_does_not_fire(model):
    model.event(event(4, ASK, 0, 100, sequence=1))
    model.event(event(4, ASK, 1, -50, sequence=2))
    assert model.depth(4, ASK)[:3] == [100, 50, 50]

    assert model.order(add(4, BUY, 2, 40, 1)) == []
    assert model.resting(4, BUY) == [(1, 40, 2)]

    # A limit at level 0 sees no fall
    assert model.order(add(4, BUY, 0, 40, 2)) == [leg(4, BUY, 0, 40, 2, 0, 1, stamp=2)]
    assert model.depth(4, ASK)[:3] == [60, 10, 10]

    # Restore the book and fire the first order
    records = model.event(event(4, ASK, 1, 50, sequence=3))
    assert records == [leg(4, BUY, 0, 40, 1, 0, 1, stamp=3)]
    assert model.depth(4, ASK) == [20] * 32


def test_deduction_beyond_limit_keeps_error(model):
    model.event(event(6, BID, 0, 20, sequence=1))
    model.event(event(6, BID, 2, -10, sequence=2))
    records = model.order(add(6, SELL, 1, 15, 3))
    assert records == [leg(6, SELL, 0, 15, 3, 0, 1, stamp=2)]
    assert model.depth(6, BID) == [5, 5] + [-5] * 30


def test_crossing_restores_exactly(model):
    model.order(add(8, BUY, 0, 100, 1))
    assert model.event(event(8, ASK, 0, 100, sequence=1)) == [leg(8, BUY, 0, 100, 1, 0, 1, stamp=1)]

    # Book sells the same quantity, then rejects the fill
    model.event(event(8, ASK, 0, -100, sequence=2))
    assert model.depth(8, ASK)[0] == -100
    assert model.order(add(8, BUY, 0, 1, 2)) == []
    assert model.event(event(8, ASK, 0, 100, sequence=3)) == []
    assert model.depth(8, ASK) == [0] * 32
    assert model.event(event(8, ASK, 0, 1, sequence=4)) == [leg(8, BUY, 0, 1, 2, 0, 1, stamp=4)]


# Walk order

def test_walk_fires_in_time_priority(model):
    model.order(add(1, SELL, 0, 30, 10))
    model.order(add(1, SELL, 0, 500, 11))
    model.order(add(1, SELL, 0, 50, 12))
    model.order(add(1, SELL, 0, 40, 13))
    records = model.event(event(1, BID, 0, 90, sequence=0x55))
    assert records == [
        leg(1, SELL, 0, 30, 10, 0, 1, stamp=0x55),
        leg(1, SELL, 0, 50, 12, 0, 1, stamp=0x55),
    ]
    assert model.last_walk == [True, False, True, False]
    assert model.resting(1, SELL) == [(11, 500, 0), (13, 40, 0)]
    assert model.depth(1, BID) == [10] * 32


def test_event_walks_only_the_opposite_list(model):
    model.order(add(1, SELL, 0, 5, 1))
    assert model.event(event(1, ASK, 0, 5, sequence=1)) == []
    assert model.event(event(1, BID, 0, 5, sequence=2)) == [leg(1, SELL, 0, 5, 1, 0, 1, stamp=2)]


def test_add_rests_then_event_fires_it(model):
    model.order(add(5, BUY, 0, 20, 1))
    model.order(add(5, BUY, 0, 30, 2))
    assert model.event(event(5, ASK, 0, 50, sequence=9)) == [
        leg(5, BUY, 0, 20, 1, 0, 1, stamp=9),
        leg(5, BUY, 0, 30, 2, 0, 1, stamp=9),
    ]
    assert model.free_entries() == 512


def test_same_row_alternating_events(model):
    model.order(add(7, BUY, 0, 1000, 0xA))
    model.order(add(7, BUY, 0, 1000, 0xB))
    model.order(add(7, BUY, 0, 100, 0xC))
    assert model.event(event(7, ASK, 0, 100, sequence=1)) == [leg(7, BUY, 0, 100, 0xC, 0, 1, stamp=1)]
    for sequence in range(2, 12, 2):
        assert model.event(event(7, ASK, 0, -100, sequence=sequence)) == []
        assert model.event(event(7, ASK, 0, 100, sequence=sequence + 1)) == []
    assert model.depth(7, ASK) == [0] * 32
    assert model.resting(7, BUY) == [(0xA, 1000, 0), (0xB, 1000, 0)]


def test_non_positive_event_applies_without_walk(model):
    model.order(halt(3))
    model.order(add(3, BUY, 0, 5, 1))
    model.order(resume(3))
    assert model.resting(3, BUY) == [(1, 5, 0)]
    model.event(event(3, ASK, 0, 0, sequence=0x42))
    assert model.last_walk == []
    assert model.stamp == 0x42


# Status codes

def test_store_full(model):
    for index in range(512):
        assert model.order(add(index % 128, index // 128 % 2, 3, 1000 + index, index)) == []
    assert model.free_entries() == 0

    assert model.order(add(20, BUY, 4, 77, 0x999)) == [status(1, 20, BUY, 4, 77, 0x999)]

    # Fire a fitting add with the store full
    model.event(event(20, ASK, 0, 80, sequence=0x10))
    assert model.order(add(20, BUY, 4, 77, 0x99A)) == [leg(20, BUY, 0, 77, 0x99A, 0, 1, stamp=0x10)]
    assert model.free_entries() == 0

    # Free an entry and reuse it
    assert model.order(cancel(5, BUY, 5)) == [status(2, 5, BUY, 3, 1005, 5, stamp=0x10)]
    assert model.order(add(21, SELL, 0, 10**6, 0x99B)) == []
    assert model.order(add(21, SELL, 0, 10**6, 0x99C)) == [
        status(1, 21, SELL, 0, 10**6, 0x99C, stamp=0x10)]


def test_cancel_found_and_not_found(model):
    for order_id in (1, 2, 3, 2):
        model.order(add(40, SELL, 6, 100 + order_id, order_id))

    assert model.order(cancel(40, SELL, 2)) == [status(2, 40, SELL, 6, 102, 2)]
    assert model.resting(40, SELL) == [(1, 101, 6), (3, 103, 6), (2, 102, 6)]
    assert model.order(cancel(40, SELL, 1)) == [status(2, 40, SELL, 6, 101, 1)]
    assert model.order(cancel(40, SELL, 2)) == [status(2, 40, SELL, 6, 102, 2)]
    assert model.order(cancel(40, BUY, 3)) == [status(3, 40, BUY, 0, 0, 3)]
    assert model.order(cancel(40, SELL, 4)) == [status(3, 40, SELL, 0, 0, 4)]
    assert model.resting(40, SELL) == [(3, 103, 6)]


def test_cancel_ignores_size_and_limit(model):
    model.order(add(40, SELL, 6, 100, 1))
    packet = order_packet(aon.CANCEL, 40, SELL, 31, 0, 1)
    assert model.order(packet) == [status(2, 40, SELL, 6, 100, 1)]


def test_cancel_of_fired_order(model):
    model.order(add(11, BUY, 0, 5, 0xF00D))
    model.event(event(11, ASK, 0, 5, sequence=1))
    assert model.order(cancel(11, BUY, 0xF00D)) == [status(3, 11, BUY, 0, 0, 0xF00D, stamp=1)]


def test_bad_size_and_bad_limit():
    model = AonModel(levels=24)
    assert model.order(add(1, BUY, 3, 0, 7)) == [status(4, 1, BUY, 3, 0, 7)]
    assert model.order(add(1, BUY, 24, 9, 8)) == [status(5, 1, BUY, 24, 9, 8)]
    assert model.order(add(1, BUY, 31, 9, 9)) == [status(5, 1, BUY, 31, 9, 9)]
    assert model.order(add(1, BUY, 30, 0, 10)) == [status(4, 1, BUY, 30, 0, 10)]
    assert model.order(add(1, BUY, 23, 9, 11)) == []
    assert model.free_entries() == 511


# Largest add size of the fix revisions

FIX_MAX = (1 << 24) - 1


def test_largest_size_rests_and_fires():
    model = AonModel(max_size=FIX_MAX)
    assert model.order(add(60, BUY, 2, FIX_MAX, 1)) == []
    assert model.resting(60, BUY) == [(1, FIX_MAX, 2)]
    assert model.event(event(60, ASK, 1, FIX_MAX, sequence=4)) == [
        leg(60, BUY, 1, FIX_MAX, 1, 0, 1, stamp=4)]

    # Fire at once on a row deep enough
    model.event(event(61, BID, 0, 0x7FFFFFFF, sequence=5))
    assert model.order(add(61, SELL, 0, FIX_MAX, 2)) == [leg(61, SELL, 0, FIX_MAX, 2, 0, 1, stamp=5)]
    assert model.depth(61, BID)[0] == 0x7FFFFFFF - FIX_MAX


def test_sizes_above_the_largest_are_rejected():
    model = AonModel(max_size=FIX_MAX)
    model.event(event(62, ASK, 0, 0x7FFFFFFF, sequence=6))
    for size in (FIX_MAX + 1, 1 << 25, 0x80000000, 0xFFFFFFFF):
        assert model.order(add(62, BUY, 3, size, 7)) == [status(4, 62, BUY, 3, size, 7, stamp=6)]
        assert model.last_walk == []
    assert model.order(add(62, BUY, 3, 0, 8)) == [status(4, 62, BUY, 3, 0, 8, stamp=6)]
    assert model.depth(62, ASK) == [0x7FFFFFFF] * 32
    assert model.free_entries() == 512


def test_size_check_comes_before_limit_check():
    model = AonModel(levels=24, max_size=FIX_MAX)
    assert model.order(add(1, BUY, 24, FIX_MAX + 1, 1)) == [status(4, 1, BUY, 24, FIX_MAX + 1, 1)]
    assert model.order(add(1, BUY, 31, 0xFFFFFFFF, 2)) == [status(4, 1, BUY, 31, 0xFFFFFFFF, 2)]
    assert model.order(add(1, BUY, 24, FIX_MAX, 3)) == [status(5, 1, BUY, 24, FIX_MAX, 3)]
    assert model.order(add(1, BUY, 23, FIX_MAX + 1, 4)) == [status(4, 1, BUY, 23, FIX_MAX + 1, 4)]
    assert model.order(add(1, BUY, 23, FIX_MAX, 5)) == []
    assert model.resting(1, BUY) == [(5, FIX_MAX, 23)]


def test_largest_size_leaves_other_packets_alone():
    model = AonModel(max_size=FIX_MAX)
    model.order(set_partition(0xFFFFFFFF))
    assert model.partition == 31
    model.order(add(63, SELL, 0, 9, 1))
    packet = order_packet(aon.CANCEL, 63, SELL, 0, 0xFFFFFFFF, 1)
    assert model.order(packet) == [status(2, 63, SELL, 0, 9, 1, partition=31)]
    packet = order_packet(aon.HALT, 63, SELL, 0, 0xFFFFFFFF, 0)
    assert model.order(packet) == []
    assert model.halted[63]


def test_released_rule_has_no_largest_size(model):
    assert aon.MAX_ADD_SIZE is None
    assert model.order(add(64, BUY, 0, FIX_MAX + 1, 1)) == []
    assert model.order(add(64, BUY, 0, 0xFFFFFFFF, 2)) == []
    assert model.resting(64, BUY) == [(1, FIX_MAX + 1, 0), (2, 0xFFFFFFFF, 0)]


def test_largest_size_parameter():
    assert AonModel(max_size=1).order(add(0, BUY, 0, 2, 1)) == [status(4, 0, BUY, 0, 2, 1)]
    for max_size in (0, 1 << 32):
        with pytest.raises(ValueError):
            AonModel(max_size=max_size)


def test_bad_order_types(model):
    for kind in (0, 3, 7):
        packet = order_packet(kind, 127, SELL, 31, 0xFFFFFFFF, 0xFFFFFFFFFFFF)
        assert model.order(packet) == [status(6, 127, SELL, 31, 0xFFFFFFFF, 0xFFFFFFFFFFFF)]


def test_bad_event(model):
    model.event(event(0, BID, 0, 1, sequence=0x123))
    for kind in (0, 2, 3):
        packet = event(2, ASK, 4, -3, sequence=0xFEDCBA98, kind=kind)
        assert model.event(packet) == [status(7, 2, ASK, 4, -3, 0xFEDCBA98, stamp=0x123)]
    for reserved in (1, 1 << 8, 1 << 16):
        packet = event(2, ASK, 4, 3, sequence=0x77, reserved=reserved)
        assert model.event(packet) == [status(7, 2, ASK, 4, 3, 0x77, stamp=0x123)]
    assert model.depth(2, ASK) == [0] * 32
    assert model.stamp == 0x123


def test_bad_level():
    model = AonModel(levels=24)
    assert model.event(event(3, BID, 24, 5, sequence=9)) == [status(8, 3, BID, 24, 5, 9)]
    assert model.event(event(3, BID, 31, 5, sequence=9)) == [status(8, 3, BID, 31, 5, 9)]
    assert model.event(event(3, BID, 23, 5, sequence=9)) == []
    assert model.depth(3, BID) == [0] * 23 + [5]


def test_bad_event_comes_before_bad_level():
    model = AonModel(levels=24)
    packet = event(3, BID, 30, 5, sequence=9, kind=3)
    assert model.event(packet) == [status(7, 3, BID, 30, 5, 9)]


def test_event_overflow(model):
    model.event(event(12, BID, 0, 0x7FFFFFFF, sequence=1))
    assert model.event(event(12, BID, 3, 1, sequence=0x400002)) == [
        status(9, 12, BID, 3, 1, 0x400002, stamp=2, overflow=1)]
    assert model.depth(12, BID)[:5] == [0x7FFFFFFF] * 3 + [-0x80000000] * 2

    # Report every overflowing event, and the sticky flag in later records
    assert model.event(event(12, BID, 3, -1, sequence=3)) == [
        status(9, 12, BID, 3, -1, 3, stamp=3, overflow=1)]
    assert model.order(cancel(12, SELL, 1)) == [status(3, 12, SELL, 0, 0, 1, stamp=3, overflow=1)]

    model.reset()
    assert model.order(cancel(12, SELL, 1)) == [status(3, 12, SELL, 0, 0, 1)]


def test_overflowing_event_still_walks(model):
    model.event(event(13, ASK, 3, 0x7FFFFFF0, sequence=1))
    assert model.order(add(13, BUY, 2, 100, 0xAA)) == []
    records = model.event(event(13, ASK, 0, 200, sequence=2))
    assert records == [
        status(9, 13, ASK, 0, 200, 2, stamp=2, overflow=1),
        leg(13, BUY, 0, 100, 0xAA, 0, 1, stamp=2),
    ]
    assert model.depth(13, ASK)[:4] == [100, 100, 100, 0x7FFFFFF0 + 100 - (1 << 32)]


def test_deduction_overflow_is_silent(model):
    model.event(event(14, BID, 0, 100, sequence=1))
    model.event(event(14, BID, 1, -0x80000000, sequence=2))
    model.event(event(14, BID, 1, -100, sequence=3))
    assert model.depth(14, BID)[:2] == [100, -0x80000000]
    assert model.overflow == 0

    assert model.order(add(14, SELL, 0, 100, 1)) == [leg(14, SELL, 0, 100, 1, 0, 1, stamp=3)]
    assert model.depth(14, BID)[:2] == [0, 0x7FFFFF9C]
    assert model.order(cancel(14, SELL, 1)) == [status(3, 14, SELL, 0, 0, 1, stamp=3, overflow=1)]


# Configuration registers

def test_halt_and_resume(model):
    model.order(set_partition(0x35))
    assert model.partition == 0x15
    model.order(halt(30))
    model.order(halt(30))
    model.order(add(30, SELL, 0, 10, 1))
    model.order(add(30, BUY, 0, 20, 2))
    assert model.event(event(30, BID, 0, 10, sequence=5)) == []
    assert model.event(event(30, ASK, 0, 20, sequence=6)) == []

    # Rest a fitting add while halted
    assert model.order(add(30, BUY, 0, 5, 3)) == []
    assert model.resting(30, BUY) == [(2, 20, 0), (3, 5, 0)]

    # Walk the buy list first, then the sell list
    assert model.order(resume(30)) == [
        leg(30, BUY, 0, 20, 2, 0, 1, stamp=6, partition=0x15),
        leg(30, SELL, 0, 10, 1, 0, 1, stamp=6, partition=0x15),
    ]
    assert model.resting(30, BUY) == [(3, 5, 0)]
    assert model.order(resume(30)) == []
    assert model.last_walk == [False]


def test_halt_is_per_series(model):
    model.order(halt(1))
    model.order(add(2, BUY, 0, 5, 1))
    assert model.event(event(2, ASK, 0, 5, sequence=1)) == [leg(2, BUY, 0, 5, 1, 0, 1, stamp=1)]


def test_store_full_while_halted(model):
    model.event(event(0, ASK, 0, 10, sequence=1))
    model.order(halt(0))
    for index in range(512):
        model.order(add(1 + index % 100, BUY, 0, 10**6, index))
    assert model.order(add(0, BUY, 0, 5, 0x1000)) == [status(1, 0, BUY, 0, 5, 0x1000, stamp=1)]


# Stamps and reset

def test_stamps(model):
    model.order(add(50, BUY, 0, 10, 1))
    assert model.order(cancel(50, BUY, 2)) == [status(3, 50, BUY, 0, 0, 2)]
    model.event(event(50, ASK, 0, 4, sequence=0x12345678))
    assert model.stamp == 0x345678
    model.event(event(50, ASK, 0, 1, sequence=0xFFC00005, kind=2))
    assert model.stamp == 0x345678
    model.event(event(51, ASK, 0, 0, sequence=0xFFC00005))
    assert model.stamp == 5
    assert model.event(event(50, ASK, 0, 6, sequence=0xABCDEF01)) == [
        leg(50, BUY, 0, 10, 1, 0, 1, stamp=0x0DEF01)]


def test_reset_clears_everything(model):
    model.order(set_partition(9))
    model.order(halt(4))
    model.order(add(4, BUY, 0, 5, 1))
    model.event(event(4, ASK, 0, 0x7FFFFFFF, sequence=3))
    model.event(event(4, ASK, 0, 0x7FFFFFFF, sequence=4))
    model.reset()
    assert model.overflow == 0
    assert model.resting(4, BUY) == []
    assert model.depth(4, ASK) == [0] * 32
    assert model.free_entries() == 512
    model.order(add(4, BUY, 0, 5, 1))
    assert model.event(event(4, ASK, 0, 5, sequence=0)) == [leg(4, BUY, 0, 5, 1, 0, 1)]


def test_levels_parameter():
    assert len(AonModel(levels=28).depth(0, 0)) == 28
    for levels in (20, 26, 36):
        with pytest.raises(ValueError):
            AonModel(levels=levels)


def test_replay():
    stim = [
        "# comment",
        f"O {add(1, BUY, 0, 5, 1):024x}",
        f"E {event(1, ASK, 0, 5, sequence=2):024x}",
        "W 10",
        "R 4 0",
        f"O {cancel(1, BUY, 1):024x}",
    ]
    assert aon.replay(stim) == [
        f"{leg(1, BUY, 0, 5, 1, 0, 1, stamp=2):032x}",
        "R",
        f"{status(3, 1, BUY, 0, 0, 1):032x}",
    ]


def test_replay_with_largest_size():
    stim = [f"O {add(1, BUY, 0, FIX_MAX + 1, 1):024x}"]
    assert aon.replay(stim) == []
    assert aon.replay(stim, max_size=FIX_MAX) == [f"{status(4, 1, BUY, 0, FIX_MAX + 1, 1):032x}"]


# Port timing

def test_unlinks_count_runs_between_survivors():
    assert aon.unlinks([False, False, False]) == 0
    assert aon.unlinks([True, True, False]) == 0
    assert aon.unlinks([False, True, True]) == 0
    assert aon.unlinks([False, True, False]) == 1
    assert aon.unlinks([False, True, False, True, True, False, True, False]) == 3
    assert aon.unlinks([False, True, False, True]) == 1


def test_cancel_record_alone():
    # Head match, third entry, not found on a list of 4, empty list
    assert aon.cancel_record_edge(100, 1) == 109
    assert aon.cancel_record_edge(100, 3) == 111
    assert aon.cancel_record_edge(100, 4) == 112
    assert aon.cancel_record_edge(100, 0) == 108


def test_cancel_record_behind_clean_walk():
    # Back to back: the slot holds a walk of one, the walk itself from two on
    assert aon.cancel_record_edge(1, 1, walk_accepted=0, judged=1) == 11
    assert aon.cancel_record_edge(1, 1, walk_accepted=0, judged=2) == 11
    assert aon.cancel_record_edge(1, 3, walk_accepted=0, judged=6) == 17

    # A later cancel meets the walk or only its own latency
    assert aon.cancel_record_edge(3, 2, walk_accepted=0, judged=4) == 14
    assert aon.cancel_record_edge(5, 2, walk_accepted=0, judged=4) == 15
    assert aon.cancel_record_edge(5, 2, walk_accepted=0, judged=7) == 17


def test_partition_record_after_walk():
    # Clean walk of 3, then fires with no unlink, one and three unlinks
    assert aon.partition_record_edge(2, 0, [False, False, False]) == 17
    assert aon.partition_record_edge(2, 0, [True, True, False]) == 18
    assert aon.partition_record_edge(2, 0, [False, True, False]) == 20
    assert aon.partition_record_edge(2, 0, [False, True, False, True, True, False, True, False]) == 29

    # A packet accepted late waits only for its own latency
    assert aon.partition_record_edge(11, 0, [False, True, False]) == 20
    assert aon.partition_record_edge(13, 0, [False, True, False]) == 21
