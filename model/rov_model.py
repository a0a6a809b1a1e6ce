"""Transaction-level reference model of the rasterizer-ordered write interlock."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field

POSITIONS = 4
PORTS = 4
QUADS_PER_BANK = 128
MERGE_LIMIT = 4
LINE_BYTES = 16


class ProtocolError(Exception):
    pass


@dataclass(frozen=True)
class Params:
    pending_entries: int = 38
    slot_margin: int = 8
    ticket_modulus: int = 256
    stage_entries: int = 2

    @property
    def slice_slots(self) -> int:
        return self.pending_entries + self.slot_margin

    @property
    def ticket_guard(self) -> int:
        return self.ticket_modulus - 1


def quad_name(slot: int, y: int, x: int, position: int) -> int:
    return (slot << 8) | (y << 5) | (x << 2) | position


def bank_quad(quad: int) -> int:
    return quad >> 2


def quad_position(quad: int) -> int:
    return quad & 3


@dataclass(frozen=True)
class Stamp:
    slot: int
    x: int
    y: int
    mask: int
    start: bool = False

    def quad(self, position: int) -> int:
        return quad_name(self.slot, self.y, self.x, position)

    def covers(self, position: int) -> bool:
        return bool(self.mask >> position & 1)


@dataclass(frozen=True)
class TicketReturn:
    slot: int
    x: int
    y: int
    mask: int
    tickets: tuple[int, int, int, int]

    def ticket_field(self) -> int:
        return sum(ticket << (8 * position) for position, ticket in enumerate(self.tickets))


@dataclass(frozen=True)
class Write:
    quad: int
    ticket: int
    last: bool = True
    release: bool = False
    addr: int = 0
    data: int = 0
    be: int = 0xFFFF

    @property
    def position(self) -> int:
        return quad_position(self.quad)

    @property
    def bank_quad(self) -> int:
        return bank_quad(self.quad)

    @property
    def ending(self) -> bool:
        return self.last or self.release


def release_token(quad: int, ticket: int) -> Write:
    return Write(quad=quad, ticket=ticket, last=False, release=True, be=0)


@dataclass(frozen=True)
class L2Write:
    addr: int
    data: int
    be: int


def masked(data: int, be: int) -> int:
    result = 0
    for byte in range(LINE_BYTES):
        if be >> byte & 1:
            result |= data & (0xFF << (8 * byte))
    return result


def merged_bytes(older_data: int, older_be: int, newer_data: int, newer_be: int) -> tuple[int, int]:
    data = older_data
    for byte in range(LINE_BYTES):
        if newer_be >> byte & 1:
            lane = 0xFF << (8 * byte)
            data = (data & ~lane) | (newer_data & lane)
    return data, older_be | newer_be


class TicketUnit:
    def __init__(self, params: Params = Params()):
        self.params = params
        self.issue = [[0] * QUADS_PER_BANK for _ in range(POSITIONS)]
        self.drain = [[0] * QUADS_PER_BANK for _ in range(POSITIONS)]
        self.stamps = 0

    def outstanding(self, position: int, quad: int) -> int:
        return (self.issue[position][quad] - self.drain[position][quad]) % self.params.ticket_modulus

    def slot_outstanding(self, slot: int) -> int:
        first = slot * QUADS_PER_BANK // 2
        quads = range(first, first + QUADS_PER_BANK // 2)
        return sum(self.outstanding(position, quad) for position in range(POSITIONS) for quad in quads)

    def waits(self, stamp: Stamp) -> bool:
        if stamp.start and self.slot_outstanding(stamp.slot):
            return True
        for position in range(POSITIONS):
            if stamp.covers(position):
                if self.outstanding(position, bank_quad(stamp.quad(position))) >= self.params.ticket_guard:
                    return True
        return False

    def take(self, stamp: Stamp) -> TicketReturn | None:
        if self.waits(stamp):
            return None

        tickets = [0] * POSITIONS
        for position in range(POSITIONS):
            if stamp.covers(position):
                quad = bank_quad(stamp.quad(position))
                tickets[position] = self.issue[position][quad]
                self.issue[position][quad] = (tickets[position] + 1) % self.params.ticket_modulus
        self.stamps += 1
        return TicketReturn(stamp.slot, stamp.x, stamp.y, stamp.mask, tuple(tickets))

    def retire(self, position: int, quad: int) -> None:
        if not self.outstanding(position, quad):
            raise ProtocolError(f"retire for bank {position} quad {quad} with no ticket outstanding")
        self.drain[position][quad] = (self.drain[position][quad] + 1) % self.params.ticket_modulus


@dataclass
class TagEntry:
    write: Write
    eligible: bool


class Slice:
    def __init__(self, position: int, params: Params = Params()):
        self.position = position
        self.params = params
        self.drain = [0] * QUADS_PER_BANK
        self.entries: list[TagEntry] = []
        self.order_overflow = False
        self.retired: list[Write] = []
        self.retire_events: deque[int] = deque()

    def can_accept(self) -> bool:
        return not self.order_overflow and len(self.entries) < self.params.slice_slots

    def accept(self, write: Write) -> None:
        if write.position != self.position:
            raise ProtocolError(f"write for position {write.position} sent to slice {self.position}")
        if not self.can_accept():
            raise ProtocolError(f"slice {self.position} has no free slot")
        eligible = write.ticket == self.drain[write.bank_quad]
        self.entries.append(TagEntry(write, eligible))

    def pick(self) -> Write | None:
        for index, entry in enumerate(self.entries):
            if entry.eligible:
                break
        else:
            return None

        write = self.entries.pop(index).write
        self.retired.append(write)

        # Advance and wake on the ending write
        if write.ending:
            quad = write.bank_quad
            self.drain[quad] = (self.drain[quad] + 1) % self.params.ticket_modulus
            self.retire_events.append(quad)
            for entry in self.entries:
                if entry.write.bank_quad == quad and entry.write.ticket == self.drain[quad]:
                    entry.eligible = True
        return write

    def drain_all(self) -> list[Write]:
        picked = []
        while (write := self.pick()) is not None:
            picked.append(write)
        self.check_overflow()
        return picked

    def check_overflow(self) -> None:
        full = len(self.entries) == self.params.slice_slots
        if full and not any(entry.eligible for entry in self.entries):
            self.order_overflow = True


class Merger:
    def __init__(self, merge_enable: bool = True):
        self.merge_enable = merge_enable
        self.held: tuple[int, int, int, int, int] | None = None
        self.merges = 0

    def push(self, write: Write) -> list[L2Write]:
        if write.release:
            return self.flush()

        if self.held is not None and self.merge_enable:
            quad, addr, data, be, count = self.held
            if quad == write.quad and addr == write.addr:
                data, be = merged_bytes(data, be, write.data, write.be)
                self.held = (quad, addr, data, be, count + 1)
                self.merges += 1
                if count + 1 == MERGE_LIMIT:
                    return self.flush()
                return []

        sent = self.flush()
        self.held = (write.quad, write.addr, write.data, write.be, 1)
        return sent

    def idle(self) -> list[L2Write]:
        return self.flush()

    def flush(self) -> list[L2Write]:
        if self.held is None:
            return []
        _, addr, data, be, _ = self.held
        self.held = None
        return [L2Write(addr, masked(data, be), be)]


def merge_stream(events: list[Write | None], merge_enable: bool = True) -> list[L2Write]:
    """Issue a retire stream to L2, where None stands for a cycle with no retire."""
    merger = Merger(merge_enable)
    sent = []
    for event in events:
        sent += merger.idle() if event is None else merger.push(event)
    return sent + merger.flush()


@dataclass(eq=False)
class StageEntry:
    cycle: int
    port: int
    write: Write


@dataclass
class Counters:
    stamps: int = 0
    writes_in: list[int] = field(default_factory=lambda: [0] * POSITIONS)
    writes_out: list[int] = field(default_factory=lambda: [0] * POSITIONS)
    merges: list[int] = field(default_factory=lambda: [0] * POSITIONS)


class Interlock:
    def __init__(self, params: Params = Params(), merge_enable: bool = True):
        self.params = params
        self.merge_enable = merge_enable
        self.core_reset()

    def core_reset(self) -> None:
        self.ticket_unit = TicketUnit(self.params)
        self.slices = [Slice(position, self.params) for position in range(POSITIONS)]
        self.mergers = [Merger(self.merge_enable) for _ in range(POSITIONS)]
        self.stages: list[list[StageEntry]] = [[] for _ in range(PORTS)]
        self.held_slices: set[int] = set()
        self.arrivals: list[list[Write]] = [[] for _ in range(POSITIONS)]
        self.l2: list[list[L2Write]] = [[] for _ in range(POSITIONS)]
        self.cycle_count = 0

    def stamp(self, stamp: Stamp) -> TicketReturn | None:
        return self.ticket_unit.take(stamp)

    def hold(self, position: int, held: bool = True) -> None:
        """Keep a slice from taking writes, as when an L2 stall has used up its credits."""
        if held:
            self.held_slices.add(position)
        else:
            self.held_slices.discard(position)

    def cycle(self, offers: dict[int, Write] | None = None) -> list[int]:
        offers = offers or {}

        # Port input stages
        took = []
        for port in sorted(offers):
            if len(self.stages[port]) < self.params.stage_entries:
                self.stages[port].append(StageEntry(self.cycle_count, port, offers[port]))
                took.append(port)

        for position, slice_ in enumerate(self.slices):
            retired: list[Write] = []

            # Oldest entry first, ties in port order
            if position not in self.held_slices:
                waiting = [entry for stage in self.stages for entry in stage if entry.write.position == position]
                waiting.sort(key=lambda entry: (entry.cycle, entry.port))
                for entry in waiting:
                    if not slice_.can_accept():
                        break
                    self.stages[entry.port].remove(entry)
                    slice_.accept(entry.write)
                    self.arrivals[position].append(entry.write)
                    retired += slice_.drain_all()

            # Retire events and merge
            while slice_.retire_events:
                self.ticket_unit.retire(position, slice_.retire_events.popleft())
            merger = self.mergers[position]
            for write in retired:
                self.l2[position] += merger.push(write)
            if not retired:
                self.l2[position] += merger.idle()

        self.cycle_count += 1
        return took

    def settle(self) -> None:
        for position in range(POSITIONS):
            self.l2[position] += self.mergers[position].flush()

    def counters(self) -> Counters:
        counters = Counters(stamps=self.ticket_unit.stamps)
        for position in range(POSITIONS):
            counters.writes_in[position] = len(self.arrivals[position])
            counters.writes_out[position] = len(self.l2[position])
            counters.merges[position] = self.mergers[position].merges
        return counters

    def status(self) -> int:
        """STATUS once every stage has settled."""
        word = 0
        for position, slice_ in enumerate(self.slices):
            queued = any(entry.write.position == position for stage in self.stages for entry in stage)
            if not slice_.entries and not queued:
                word |= 1 << position
            if slice_.order_overflow:
                word |= 1 << (8 + position)
        if not self.ticket_unit.slot_outstanding(0) and not self.ticket_unit.slot_outstanding(1):
            word |= 1 << 4
        return word

    def pending(self, position: int) -> int:
        return len(self.slices[position].entries)

    def outstanding_word(self) -> int:
        return self.ticket_unit.slot_outstanding(0) | self.ticket_unit.slot_outstanding(1) << 16


def reorder_leads(writes: list[Write], modulus: int = 256, first: dict[int, int] | None = None) -> list[int | None]:
    """Places by which each write of one slice's take order leads its eligibility.

    A write becomes eligible once the ending writes of every older ticket of its
    quad have been taken. A write that is still waiting at the end gets None.
    """
    base = dict(first or {})
    ended: dict[int, set[int]] = {}
    waiting: dict[tuple[int, int], list[int]] = {}
    leads: list[int | None] = [None] * len(writes)

    for place, write in enumerate(writes):
        quad = write.bank_quad
        oldest = base.get(quad, 0)
        if write.ticket == oldest:
            leads[place] = 0
        else:
            waiting.setdefault((quad, write.ticket), []).append(place)

        if write.ending:
            done = ended.setdefault(quad, set())
            done.add(write.ticket)
            while oldest in done:
                done.discard(oldest)
                oldest = (oldest + 1) % modulus
                for earlier in waiting.pop((quad, oldest), []):
                    leads[earlier] = place - earlier
            base[quad] = oldest
    return leads


class TilePlacement:
    """Slot choice for the rasterizer that keeps a tile's tickets in one slot at a time."""

    def __init__(self):
        self.latest: list[object | None] = [None, None]
        self.next_slot = 0

    def allowed(self, tile: object, slot: int) -> bool:
        return self.latest[1 - slot] != tile

    def place(self, tile: object) -> tuple[int, bool]:
        for slot in (0, 1):
            if self.latest[slot] == tile:
                return slot, False
        slot = self.next_slot
        self.next_slot ^= 1
        self.latest[slot] = tile
        return slot, True


class L2Checker:
    """Checks one L2 port against the slice's retire order, allowing any legal merge.

    Order between quads is free, so each observed write is matched against the
    head of every quad's queue. Where more than one match fits, every
    alternative is kept until later writes rule it out.
    """

    def __init__(self, merge_enable: bool = True):
        self.merge_enable = merge_enable
        self.queues: dict[int, list[Write]] = {}
        self.hypotheses: set[tuple[tuple[int, int], ...]] = {()}
        self.merge_counts: dict[tuple[tuple[int, int], ...], int] = {(): 0}

    def expect(self, write: Write) -> None:
        self.queues.setdefault(write.quad, []).append(write)

    def expect_all(self, writes: list[Write]) -> None:
        for write in writes:
            self.expect(write)

    def _skip_releases(self, quad: int, index: int) -> int:
        queue = self.queues.get(quad, [])
        while index < len(queue) and queue[index].release:
            index += 1
        return index

    def _groups(self, quad: int, index: int):
        queue = self.queues[quad]
        index = self._skip_releases(quad, index)
        if index >= len(queue):
            return
        first = queue[index]
        data, be = first.data, first.be
        yield index + 1, L2Write(first.addr, masked(data, be), be)
        if not self.merge_enable:
            return
        for size in range(2, MERGE_LIMIT + 1):
            following = index + size - 1
            if following >= len(queue):
                return
            write = queue[following]
            if write.release or write.addr != first.addr:
                return
            data, be = merged_bytes(data, be, write.data, write.be)
            yield following + 1, L2Write(first.addr, masked(data, be), be)

    def observe(self, observed: L2Write) -> None:
        following: set[tuple[tuple[int, int], ...]] = set()
        counts: dict[tuple[tuple[int, int], ...], int] = {}
        for hypothesis in self.hypotheses:
            progress = dict(hypothesis)
            for quad in self.queues:
                start = progress.get(quad, 0)
                for end, candidate in self._groups(quad, start):
                    if candidate == observed:
                        advanced = dict(progress)
                        advanced[quad] = end
                        key = tuple(sorted(advanced.items()))
                        following.add(key)
                        merged = end - self._skip_releases(quad, start) - 1
                        counts[key] = self.merge_counts[hypothesis] + merged
        if not following:
            raise ProtocolError(f"L2 write {observed} matches no quad's next writes")
        self.hypotheses = following
        self.merge_counts = counts

    def finish(self) -> set[int]:
        """Check that every expected write has been seen, and return the possible merge counts."""
        complete = set()
        for hypothesis in self.hypotheses:
            progress = dict(hypothesis)
            if all(self._skip_releases(quad, progress.get(quad, 0)) == len(queue) for quad, queue in self.queues.items()):
                complete.add(hypothesis)
        if not complete:
            raise ProtocolError("writes expected at L2 were never seen")
        return {self.merge_counts[hypothesis] for hypothesis in complete}

