import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from rcm_model import (EMPTY, HANDOFF, OUTSTANDING, VALID, Block, Context, RingManager,
                       UnknownContext, slice_of, slice_ring)


def load(rings, direction, hopid, **fields):
    fields.setdefault("enable", 1)
    fields.setdefault("hopid", hopid)
    rings.write_context(direction, hopid, Context(**fields).pack())
    return rings.context(direction, hopid)


def open_block():
    block = Block()
    block.reset()
    return block


# context layout

def test_context_field_positions():
    context = Context(producer=1, consumer=2, fetch=3, handoff=4, credits=5, slot_state=[1, 2],
                      stale=[1, 0], enable=1, base=0x1000, size=8, hopid=0x15, sof_mask=0xAAAA,
                      eof_mask=0x5555)
    expected = 0x5555AAAA00150008_0000000000001000_0000000000590005_0004000300020001
    assert context.pack() == expected
    assert Context.unpack(expected) == context


def test_ring_names():
    assert slice_of(0x15) == 5
    assert slice_ring(1, 0x15) == 0x42


# fetch and hand-off rules

def test_one_fetch_per_event_with_port_format():
    block = open_block()
    assert block.context_write(0, 21, Context(base=0x8000_0000, size=8, hopid=21, enable=1).pack()) == "OKAY"
    block.set_event_enable()

    assert block.offer_doorbell(0x0015_0002)
    fetches = block.rings.fetches
    assert len(fetches) == 1
    assert fetches[0].data == 0x2A_0000_0000_8000_0000

    assert block.offer_doorbell(0x0015_0002)
    assert [(f.index, f.slot, f.address) for f in fetches] == [(0, 0, 0x8000_0000), (1, 1, 0x8000_0010)]
    assert block.outstanding == 2


def test_work_waits_for_credits_and_release_frees_the_slot():
    rings = RingManager()
    context = load(rings, 1, 9, base=0x4000, size=64, producer=9, consumer=9, fetch=9, handoff=9)
    for producer in (10, 11, 12):
        rings.doorbell(1, 9, producer)
    rings.descriptor_return(1, 9, 1, 0x99)
    rings.descriptor_return(1, 9, 0, 0xA0)
    assert context.slot_state == [VALID, VALID]
    assert rings.work_of(1, 9) == []

    rings.completion(1, 9, 9, 2)
    assert [w.index for w in rings.work[1]] == [9, 10]
    assert [w.descriptor for w in rings.work[1]] == [0x99, 0xA0]
    assert [f.index for f in rings.fetches_of(1, 9)] == [9, 10, 11]
    assert rings.fetches[2].address == 0x40B0
    assert context.credits == 0
    assert context.slot_state == [EMPTY, OUTSTANDING]


def test_work_item_format():
    rings = RingManager()
    load(rings, 0, 0x1A3, base=0, size=4, producer=1, credits=1, sof_mask=0x8001, eof_mask=0x00FF)
    rings.doorbell(0, 0x1A3, 1)
    rings.descriptor_return(0, 0x1A3, 0, 0x1234)
    item = rings.work[0][0]
    expected = 0x1234 | (0x1A3 << 176) | (0x00FF << 160) | (0x8001 << 144) | (0 << 128)
    assert item.data == expected
    assert item.engine == 0


def test_indices_wrap_at_size():
    rings = RingManager()
    context = load(rings, 0, 2, base=0x100, size=3, producer=0, fetch=1, handoff=1, credits=10)
    rings.doorbell(0, 2, 0)
    rings.descriptor_return(0, 2, 1, 0x11)
    rings.descriptor_return(0, 2, 0, 0x22)
    assert [(f.index, f.address) for f in rings.fetches] == [(1, 0x110), (2, 0x120)]
    assert [w.index for w in rings.work[0]] == [1, 2]
    assert (context.fetch, context.handoff) == (0, 0)


def test_disabled_ring_neither_fetches_nor_hands_off():
    rings = RingManager()
    load(rings, 0, 4, size=8, enable=0, credits=3)
    rings.doorbell(0, 4, 5)
    assert rings.fetches == []


def test_credits_saturate():
    rings = RingManager()
    context = load(rings, 0, 6, size=8, credits=65533)
    rings.completion(0, 6, 0, 4)
    assert context.credits == 65535


def test_return_to_a_slot_without_fetch_is_dropped():
    rings = RingManager()
    context = load(rings, 0, 7, size=8)
    before = context.pack()
    rings.descriptor_return(0, 7, 1, 0x55)
    assert rings.fabric_errors == 1
    assert context.pack() == before


def test_unknown_context_is_reported():
    rings = RingManager()
    with pytest.raises(UnknownContext):
        rings.doorbell(0, 1, 1)


# review cases

def test_parked_doorbells_keep_arrival_order():
    # three doorbells to one ring that misses; the second parks behind the swap
    rings = RingManager()
    context = load(rings, 1, 9, base=0x4000, size=64, producer=9, fetch=9, handoff=9)
    for producer in (10, 11, 12):
        rings.doorbell(1, 9, producer)
    assert context.producer == 12
    assert [(f.index, f.address) for f in rings.fetches] == [(9, 0x4090), (10, 0x40A0)]

    # replaying the parked doorbell last, as the unfixed plan did, ends elsewhere
    overtaken = RingManager()
    late = load(overtaken, 1, 9, base=0x4000, size=64, producer=9, fetch=9, handoff=9)
    for producer in (10, 12, 11):
        overtaken.doorbell(1, 9, producer)
    assert late.producer == 11
    assert late.producer != context.producer


def test_back_to_back_completions_count_credits_once():
    block = open_block()
    block.context_write(0, 3, Context(size=16, hopid=3, enable=1).pack())
    block.set_event_enable()
    assert block.offer_completion(0, 0x4_0003_0003)
    assert block.offer_completion(0, 0x4_0005_0003)
    context = block.rings.context(0, 3)
    assert (context.consumer, context.credits) == (5, 8)

    # merging the parked completion in the swap and replaying it as well counts 12
    doubled = RingManager()
    twice = load(doubled, 0, 3, size=16)
    for consumer, credits in ((3, 4), (5, 4), (5, 4)):
        doubled.completion(0, 3, consumer, credits)
    assert twice.credits == 12


def restart_with_fetch_outstanding(writes):
    rings = RingManager()
    load(rings, 0, 5, base=0x1_0000, size=16)
    rings.doorbell(0, 5, 1)
    for size in (16, 32)[:writes]:
        load(rings, 0, 5, base=0x2_0000, size=size, credits=1)
    return rings


@pytest.mark.parametrize("writes", [1, 2])
def test_return_from_before_a_context_write_is_dropped(writes):
    rings = restart_with_fetch_outstanding(writes)
    value = rings.read_context(0, 5)
    assert (value >> 80) & 0x3 == OUTSTANDING
    assert (value >> 84) & 0x1 == 1

    rings.doorbell(0, 5, 1)
    assert len(rings.fetches) == 1

    rings.descriptor_return(0, 5, 0, 0xAAAA)
    assert rings.work[0] == []
    assert [f.address for f in rings.fetches] == [0x1_0000, 0x2_0000]
    assert (rings.read_context(0, 5) >> 84) & 0x1 == 0

    rings.descriptor_return(0, 5, 0, 0xBBBB)
    assert [(w.index, w.descriptor) for w in rings.work[0]] == [(0, 0xBBBB)]


def test_context_write_clears_slots_without_a_fetch():
    rings = RingManager(auto_release=False)
    context = load(rings, 0, 8, size=8, producer=1, credits=1)
    rings.doorbell(0, 8, 1)
    rings.descriptor_return(0, 8, 0, 0x77)
    assert context.slot_state[0] == HANDOFF

    # the access waits for the hand-off, so the write never finds state 3
    load(rings, 0, 8, size=8, slot_state=[2, 3], stale=[1, 1])
    written = rings.context(0, 8)
    assert written.slot_state == [EMPTY, EMPTY]
    assert written.stale == [0, 0]
    assert rings.pending_releases == type(rings.pending_releases)()


# event ports, power and context window

def test_transfers_before_event_enable_are_discarded():
    block = open_block()
    assert not block.offer_doorbell(0x0001_0003)
    assert block.offer_completion(1, 0x1_0002_0001)
    assert block.offer_return((0x401 << 128) | 0xDEAD)
    assert block.discarded == 2
    assert block.rings.contexts == {}

    block.context_write(1, 0, Context(size=8, enable=1).pack())
    block.set_event_enable()
    assert block.offer_completion(1, 0x1_0002_0000)
    assert block.rings.context(1, 0).credits == 1


def test_drain_keeps_returns_open_and_stops_fetching():
    block = open_block()
    block.context_write(0, 1, Context(base=0x500, size=8, hopid=1, enable=1, credits=1).pack())
    block.set_event_enable()
    assert block.offer_doorbell(0x0001_0003)
    assert block.outstanding == 1

    block.request_power_down()
    assert not block.event_enable
    assert not block.offer_doorbell(0x0001_0003)
    assert not block.offer_completion(0, 0x1_0000_0001)
    assert not block.drained()

    assert block.offer_return((0x002 << 128) | 0xCAFE)
    assert block.outstanding == 0
    assert len(block.rings.fetches) == 1
    assert [w.descriptor for w in block.rings.work[0]] == [0xCAFE]
    assert block.drained()

    block.finish_power_down()
    assert block.context_read(0, 1) == ("SLVERR", 0)
    assert block.context_write(0, 1, 0) == "SLVERR"

    block.power_up()
    assert not block.offer_doorbell(0x0001_0003)
    assert block.offer_return((0x002 << 128) | 0xCAFE)
    assert block.discarded == 1
    assert block.context_read(0, 1) == ("OKAY", None)


def test_power_down_cannot_finish_with_a_fetch_outstanding():
    block = open_block()
    block.context_write(0, 1, Context(size=8, hopid=1, enable=1).pack())
    block.set_event_enable()
    block.offer_doorbell(0x0001_0001)
    block.request_power_down()
    with pytest.raises(RuntimeError):
        block.finish_power_down()


def test_bist_forgets_contexts_and_closes_events():
    block = open_block()
    block.context_write(0, 2, Context(size=8, hopid=2, enable=1).pack())
    block.set_event_enable()
    block.run_bist()
    assert not block.event_enable
    assert block.context_read(0, 2) == ("OKAY", None)
