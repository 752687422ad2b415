"""Reference model of the ring context manager: contexts, events, fetches and work at the ports."""

from collections import deque
from dataclasses import dataclass, field

# slot states
EMPTY = 0
OUTSTANDING = 1
VALID = 2
HANDOFF = 3

INDEX_MASK = 0xFFFF
CREDIT_LIMIT = 0xFFFF
ADDRESS_MASK = (1 << 64) - 1
DESCRIPTOR_MASK = (1 << 128) - 1


class UnknownContext(Exception):
    """An event reached a ring whose context was lost and not yet reloaded."""


def slice_of(hopid):
    return hopid & 0x7


def slice_ring(direction, hopid):
    return (direction << 6) | (hopid >> 3)


def next_index(index, size):
    if index == size - 1:
        return 0
    return (index + 1) & INDEX_MASK


def field_value(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass
class Context:
    producer: int = 0
    consumer: int = 0
    fetch: int = 0
    handoff: int = 0
    credits: int = 0
    slot_state: list = field(default_factory=lambda: [EMPTY, EMPTY])
    stale: list = field(default_factory=lambda: [0, 0])
    enable: int = 0
    reserved_live: int = 0
    base: int = 0
    size: int = 1
    hopid: int = 0
    reserved_static: int = 0
    sof_mask: int = 0
    eof_mask: int = 0

    def pack(self):
        value = self.producer
        value |= self.consumer << 16
        value |= self.fetch << 32
        value |= self.handoff << 48
        value |= self.credits << 64
        value |= self.slot_state[0] << 80
        value |= self.slot_state[1] << 82
        value |= self.stale[0] << 84
        value |= self.stale[1] << 85
        value |= self.enable << 86
        value |= self.reserved_live << 87
        value |= self.base << 128
        value |= self.size << 192
        value |= self.hopid << 208
        value |= self.reserved_static << 217
        value |= self.sof_mask << 224
        value |= self.eof_mask << 240
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            producer=field_value(value, 0, 16),
            consumer=field_value(value, 16, 16),
            fetch=field_value(value, 32, 16),
            handoff=field_value(value, 48, 16),
            credits=field_value(value, 64, 16),
            slot_state=[field_value(value, 80, 2), field_value(value, 82, 2)],
            stale=[field_value(value, 84, 1), field_value(value, 85, 1)],
            enable=field_value(value, 86, 1),
            reserved_live=field_value(value, 87, 41),
            base=field_value(value, 128, 64),
            size=field_value(value, 192, 16),
            hopid=field_value(value, 208, 9),
            reserved_static=field_value(value, 217, 7),
            sof_mask=field_value(value, 224, 16),
            eof_mask=field_value(value, 240, 16),
        )


@dataclass(frozen=True)
class FetchRequest:
    direction: int
    hopid: int
    slot: int
    index: int
    address: int

    @property
    def data(self):
        return self.address | (self.slot << 64) | (self.hopid << 65) | (self.direction << 74)


@dataclass(frozen=True)
class WorkItem:
    engine: int
    hopid: int
    index: int
    descriptor: int
    sof_mask: int
    eof_mask: int

    @property
    def data(self):
        value = self.descriptor
        value |= self.index << 128
        value |= self.sof_mask << 144
        value |= self.eof_mask << 160
        value |= self.hopid << 176
        return value


class RingManager:
    """The rings of all eight slices, one event at a time, as the specification orders them.

    Releases follow their hand-off at once unless auto_release is False, in which case the caller
    applies them with release(). Contexts start unknown, as after power-up.
    """

    def __init__(self, auto_release=True):
        self.auto_release = auto_release
        self.contexts = {}
        self.descriptors = {}
        self.marked = set()
        self.pending_releases = deque()
        self.fetches = []
        self.work = ([], [])
        self.fabric_errors = 0
        self.fetching_open = True

    # rings
    def context(self, direction, hopid):
        context = self.contexts.get((direction, hopid))
        if context is None:
            raise UnknownContext(f"ring {direction}:{hopid} has no known context")
        return context

    def forget_all(self):
        self.contexts.clear()
        self.descriptors.clear()
        self.marked.clear()
        self.pending_releases.clear()

    def fetches_of(self, direction, hopid):
        return [f for f in self.fetches if (f.direction, f.hopid) == (direction, hopid)]

    def work_of(self, direction, hopid):
        return [w for w in self.work[direction] if w.hopid == hopid]

    # events
    def doorbell(self, direction, hopid, producer):
        context = self.context(direction, hopid)
        context.producer = producer & INDEX_MASK
        self._examine(direction, hopid)

    def completion(self, direction, hopid, consumer, credits):
        context = self.context(direction, hopid)
        context.consumer = consumer & INDEX_MASK
        context.credits = min(context.credits + credits, CREDIT_LIMIT)
        self._examine(direction, hopid)

    def descriptor_return(self, direction, hopid, slot, descriptor):
        context = self.context(direction, hopid)
        if context.slot_state[slot] != OUTSTANDING:
            # an error of the host fabric: dropped, no event
            self.fabric_errors += 1
            return
        self.marked.discard((direction, hopid, slot))
        if context.stale[slot]:
            context.slot_state[slot] = EMPTY
            context.stale[slot] = 0
        else:
            context.slot_state[slot] = VALID
            self.descriptors[(direction, hopid, slot)] = descriptor & DESCRIPTOR_MASK
        self._examine(direction, hopid)

    def release(self, direction, hopid, slot):
        self.pending_releases.remove((direction, hopid, slot))
        context = self.context(direction, hopid)
        context.slot_state[slot] = EMPTY
        self._examine(direction, hopid)

    # context access
    def write_context(self, direction, hopid, value):
        self._finish_handoffs(direction, hopid)
        context = Context.unpack(value)
        for slot in (0, 1):
            if (direction, hopid, slot) in self.marked:
                context.slot_state[slot] = OUTSTANDING
                context.stale[slot] = 1
            else:
                context.slot_state[slot] = EMPTY
                context.stale[slot] = 0
        self.contexts[(direction, hopid)] = context

    def read_context(self, direction, hopid):
        self._finish_handoffs(direction, hopid)
        context = self.contexts.get((direction, hopid))
        if context is None:
            return None
        return context.pack()

    # fetch and hand-off rules
    def _examine(self, direction, hopid):
        context = self.context(direction, hopid)
        if not context.enable:
            return

        fetch_slot = context.fetch & 1
        fetch_ready = context.fetch != context.producer and context.slot_state[fetch_slot] == EMPTY
        if self.fetching_open and fetch_ready:
            address = (context.base + 16 * context.fetch) & ADDRESS_MASK
            self.fetches.append(FetchRequest(direction, hopid, fetch_slot, context.fetch, address))
            context.slot_state[fetch_slot] = OUTSTANDING
            self.marked.add((direction, hopid, fetch_slot))
            context.fetch = next_index(context.fetch, context.size)

        handoff_slot = context.handoff & 1
        if context.slot_state[handoff_slot] == VALID and context.credits != 0:
            descriptor = self.descriptors[(direction, hopid, handoff_slot)]
            item = WorkItem(direction, context.hopid, context.handoff, descriptor,
                            context.sof_mask, context.eof_mask)
            self.work[direction].append(item)
            context.slot_state[handoff_slot] = HANDOFF
            context.credits -= 1
            context.handoff = next_index(context.handoff, context.size)
            self.pending_releases.append((direction, hopid, handoff_slot))
            if self.auto_release:
                self.release(direction, hopid, handoff_slot)

    def _finish_handoffs(self, direction, hopid):
        # an access waits for the ring's hand-offs in progress
        while True:
            ring_releases = [p for p in self.pending_releases if p[:2] == (direction, hopid)]
            if not ring_releases:
                return
            self.release(*ring_releases[0])


class Block:
    """The ports of rcm_top around a RingManager: event gates, power sequence and context window."""

    def __init__(self, auto_release=True):
        self.rings = RingManager(auto_release)
        self.state = "ON"
        self.in_reset = False
        self.event_enable = False
        self.outstanding = 0
        self.discarded = 0

    # resets and power
    def reset(self):
        # rst_n: the sequencer resets into the isolated state and powers up again (CONTROL[1] is 1)
        self.rings.forget_all()
        self.rings.fetching_open = True
        self.state = "ON"
        self.event_enable = False
        self.outstanding = 0

    def request_power_down(self):
        self.event_enable = False
        self.rings.fetching_open = False
        self.state = "DRAIN"

    def drained(self):
        return self.state == "DRAIN" and self.outstanding == 0 and not self.rings.pending_releases

    def finish_power_down(self):
        if not self.drained():
            raise RuntimeError("power-down before the drain has finished")
        self.rings.forget_all()
        self.state = "OFF"

    def power_up(self):
        self.rings.fetching_open = True
        self.state = "ON"

    def run_bist(self):
        self.event_enable = False
        self.rings.forget_all()

    def set_event_enable(self, enable=True):
        self.event_enable = bool(enable)

    # event ports: True when the transfer is accepted
    def _events_open(self):
        return not self.in_reset and self.state == "ON" and self.event_enable

    def _discarding(self):
        return not self.in_reset and self.state != "DRAIN"

    def offer_doorbell(self, data):
        if not self._events_open():
            return False
        self._count_fetches(self.rings.doorbell, field_value(data, 25, 1), field_value(data, 16, 9),
                            field_value(data, 0, 16))
        return True

    def offer_completion(self, engine, data):
        if self._events_open():
            self._count_fetches(self.rings.completion, engine, field_value(data, 0, 9),
                                field_value(data, 16, 16), field_value(data, 32, 8))
            return True
        if self._discarding():
            self.discarded += 1
            return True
        return False

    def offer_return(self, data):
        forward = self._events_open() or (self.state == "DRAIN" and self.outstanding > 0)
        if forward:
            tag = field_value(data, 128, 11)
            self.outstanding -= 1
            self._count_fetches(self.rings.descriptor_return, field_value(tag, 10, 1),
                                field_value(tag, 1, 9), field_value(tag, 0, 1), data & DESCRIPTOR_MASK)
            return True
        if self._discarding():
            self.discarded += 1
            return True
        return False

    def _count_fetches(self, event, *arguments):
        before = len(self.rings.fetches)
        event(*arguments)
        self.outstanding += len(self.rings.fetches) - before

    # context window: (response, data)
    def _window_open(self):
        return not self.in_reset and self.state in ("ON", "DRAIN")

    def context_write(self, direction, hopid, value):
        if not self._window_open():
            return "SLVERR"
        self.rings.write_context(direction, hopid, value)
        return "OKAY"

    def context_read(self, direction, hopid):
        if not self._window_open():
            return "SLVERR", 0
        return "OKAY", self.rings.read_context(direction, hopid)
