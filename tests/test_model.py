import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from rov_model import (  # noqa: E402
    Interlock,
    L2Checker,
    L2Write,
    Merger,
    Params,
    ProtocolError,
    Slice,
    Stamp,
    TicketUnit,
    TilePlacement,
    Write,
    bank_quad,
    merge_stream,
    quad_name,
    release_token,
    reorder_leads,
)

CASES = sorted((ROOT / "tests" / "cases").glob("model_*.json"))
SMALL = Params(pending_entries=4, slot_margin=2)


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def case_write(fields):
    return Write(
        quad=quad_name(*fields["quad"]),
        ticket=fields["ticket"],
        last=fields.get("last", True) and not fields.get("release", False),
        release=fields.get("release", False),
        addr=fields.get("addr", 0),
        data=number(fields.get("data", 0)),
        be=number(fields.get("be", 0 if fields.get("release") else 0xFFFF)),
    )


def check_expectations(interlock, expect):
    for position, addresses in expect.get("l2_addr", {}).items():
        assert [write.addr for write in interlock.l2[int(position)]] == addresses
    for position, enables in expect.get("l2_be", {}).items():
        assert [write.be for write in interlock.l2[int(position)]] == [number(be) for be in enables]
    for position, addresses in expect.get("arrival_addr", {}).items():
        assert [write.addr for write in interlock.arrivals[int(position)]] == addresses
    if "overflow" in expect:
        assert [slice_.order_overflow for slice_ in interlock.slices] == expect["overflow"]
    if "pending" in expect:
        assert [interlock.pending(position) for position in range(4)] == expect["pending"]
    if "merges" in expect:
        assert interlock.counters().merges == expect["merges"]
    if "status" in expect:
        assert interlock.status() == number(expect["status"])
    if "outstanding" in expect:
        slot0, slot1 = expect["outstanding"]
        assert interlock.outstanding_word() == slot0 | slot1 << 16


def run_case(path):
    case = json.loads(path.read_text())
    params = Params(**case.get("params", {}))
    interlock = Interlock(params, case.get("merge_enable", True))

    for step in case["steps"]:
        if "stamp" in step:
            slot, x, y, mask, start = step["stamp"]
            returned = interlock.stamp(Stamp(slot, x, y, mask, start))
            expected = step["tickets"]
            assert (returned.tickets if returned else None) == (tuple(expected) if expected else None)
        elif "cycle" in step:
            offers = {int(port): case_write(fields) for port, fields in step["cycle"].items()}
            for _ in range(step.get("repeat", 1)):
                took = interlock.cycle(offers)
                if "took" in step:
                    assert took == step["took"]
            check_expectations(interlock, step)
        elif "hold" in step:
            interlock.hold(*step["hold"])
        elif "core_reset" in step:
            interlock.core_reset()
        else:
            check_expectations(interlock, step)

    interlock.cycle()
    interlock.settle()
    expect = case["expect"]
    check_expectations(interlock, expect)

    if "max_lead" in expect:
        leads = [lead for arrivals in interlock.arrivals for lead in reorder_leads(arrivals, params.ticket_modulus)]
        assert None not in leads
        assert max(leads) == expect["max_lead"]

    for position, count in expect.get("picks_without_gap", {}).items():
        replay = Slice(int(position), params)
        for write in interlock.arrivals[int(position)]:
            replay.accept(write)
        picks = 0
        while replay.pick() is not None:
            picks += 1
        assert picks == count and not replay.entries

    for position in range(4):
        checker = L2Checker(interlock.merge_enable)
        checker.expect_all(interlock.slices[position].retired)
        for write in interlock.l2[position]:
            checker.observe(write)
        assert interlock.counters().merges[position] in checker.finish()


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    run_case(path)


# Ticket unit

def test_back_to_back_stamps_count_up():
    unit = TicketUnit()
    first = unit.take(Stamp(0, 1, 1, 0b1111))
    second = unit.take(Stamp(0, 1, 1, 0b1111))
    assert first.tickets == (0, 0, 0, 0)
    assert second.tickets == (1, 1, 1, 1)
    assert second.ticket_field() == 0x01010101


def test_partial_mask_leaves_uncovered_quads_alone():
    unit = TicketUnit()
    unit.take(Stamp(0, 3, 4, 0b1111))
    partial = unit.take(Stamp(0, 3, 4, 0b0101))
    assert partial.tickets == (1, 0, 1, 0)
    full = unit.take(Stamp(0, 3, 4, 0b1111))
    assert full.tickets == (2, 1, 2, 1)
    assert unit.outstanding(1, bank_quad(quad_name(0, 4, 3, 1))) == 2


def test_guard_holds_stamp_at_255_outstanding():
    unit = TicketUnit()
    stamp = Stamp(1, 7, 7, 0b0010)
    quad = bank_quad(stamp.quad(1))
    for ticket in range(255):
        assert unit.take(stamp).tickets[1] == ticket
    assert unit.outstanding(1, quad) == 255
    assert unit.take(stamp) is None
    assert unit.take(Stamp(1, 7, 7, 0b0001)) is not None
    unit.retire(1, quad)
    assert unit.take(stamp).tickets[1] == 255
    assert unit.take(stamp) is None


def test_tickets_wrap_at_256():
    unit = TicketUnit()
    stamp = Stamp(0, 0, 0, 0b0001)
    for ticket in range(300):
        assert unit.take(stamp).tickets[0] == ticket % 256
        unit.retire(0, 0)


def test_start_waits_for_own_slot_only():
    unit = TicketUnit()
    unit.take(Stamp(0, 0, 0, 0b1000, start=True))
    assert unit.take(Stamp(0, 5, 5, 0b0001, start=True)) is None
    assert unit.take(Stamp(1, 0, 0, 0b0001, start=True)) is not None
    assert unit.take(Stamp(0, 5, 5, 0b0001)) is not None
    unit.retire(3, 0)
    assert unit.take(Stamp(0, 5, 5, 0b0001, start=True)) is None
    unit.retire(0, bank_quad(quad_name(0, 5, 5, 0)))
    assert unit.take(Stamp(0, 5, 5, 0b0001, start=True)) is not None


def test_retire_without_outstanding_ticket_is_an_error():
    unit = TicketUnit()
    with pytest.raises(ProtocolError):
        unit.retire(2, 17)


# Crossbar order

def test_same_cycle_writes_count_in_port_order():
    interlock = Interlock()
    interlock.stamp(Stamp(0, 0, 0, 0b0001))
    quad = quad_name(0, 0, 0, 0)
    interlock.cycle({
        2: Write(quad, 0, last=True, addr=2),
        1: Write(quad, 0, last=False, addr=1),
    })
    interlock.settle()
    assert [write.addr for write in interlock.l2[0]] == [1, 2]


def test_ties_go_to_the_lower_port():
    interlock = Interlock()
    for x in range(4):
        interlock.stamp(Stamp(0, x, 0, 0b0100))
    interlock.hold(2)
    interlock.cycle({port: Write(quad_name(0, 0, 3 - port, 2), 0, addr=port) for port in range(4)})
    interlock.hold(2, False)
    interlock.cycle()
    assert [write.addr for write in interlock.arrivals[2]] == [0, 1, 2, 3]


def test_older_entry_beats_a_lower_port():
    interlock = Interlock()
    for x in range(3):
        interlock.stamp(Stamp(0, x, 0, 0b0010))
    interlock.hold(1)
    interlock.cycle({3: Write(quad_name(0, 0, 0, 1), 0, addr=30)})
    interlock.cycle({0: Write(quad_name(0, 0, 1, 1), 0, addr=0), 3: Write(quad_name(0, 0, 2, 1), 0, addr=31)})
    interlock.hold(1, False)
    interlock.cycle()
    assert [write.addr for write in interlock.arrivals[1]] == [30, 0, 31]


def test_port_with_a_free_entry_passes_writes_for_other_slices():
    interlock = Interlock()
    interlock.stamp(Stamp(0, 0, 0, 0b1111))
    interlock.stamp(Stamp(0, 0, 0, 0b1111))
    interlock.hold(0)
    assert interlock.cycle({0: Write(quad_name(0, 0, 0, 0), 0)}) == [0]
    assert interlock.cycle({0: Write(quad_name(0, 0, 0, 3), 0, addr=3)}) == [0]
    assert [write.addr for write in interlock.arrivals[3]] == [3]
    assert interlock.cycle({0: Write(quad_name(0, 0, 0, 0), 1)}) == [0]
    assert interlock.cycle({0: Write(quad_name(0, 0, 0, 3), 1)}) == []


# Slice ordering

def write_for(slot, x, y, position, ticket, **fields):
    return Write(quad_name(slot, y, x, position), ticket, **fields)


def test_write_is_eligible_on_arrival():
    slice_ = Slice(0)
    slice_.accept(write_for(0, 0, 0, 0, 0))
    assert slice_.entries[0].eligible


def test_waiting_write_drains_after_its_predecessor():
    slice_ = Slice(0)
    slice_.accept(write_for(0, 0, 0, 0, 1, addr=1))
    assert slice_.pick() is None
    slice_.accept(write_for(0, 0, 0, 0, 0, addr=0))
    assert [write.addr for write in slice_.drain_all()] == [0, 1]


def test_oldest_eligible_write_goes_first():
    slice_ = Slice(1)
    slice_.accept(write_for(0, 0, 0, 1, 1, addr=10))
    slice_.accept(write_for(0, 1, 0, 1, 0, addr=20))
    slice_.accept(write_for(0, 2, 0, 1, 0, addr=30))
    slice_.accept(write_for(0, 0, 0, 1, 0, addr=40))
    assert [write.addr for write in slice_.drain_all()] == [20, 30, 40, 10]


def test_woken_writes_go_in_arrival_order():
    slice_ = Slice(1)
    slice_.accept(write_for(1, 0, 0, 1, 1, last=False, addr=1))
    slice_.accept(write_for(1, 0, 0, 1, 1, last=False, addr=2))
    slice_.accept(write_for(1, 0, 0, 1, 1, addr=3))
    slice_.accept(write_for(1, 0, 0, 1, 0, addr=0))
    assert [write.addr for write in slice_.drain_all()] == [0, 1, 2, 3]


def test_several_writes_per_ticket_hold_the_next_ticket():
    slice_ = Slice(0)
    slice_.accept(write_for(0, 0, 0, 0, 0, last=False, addr=1))
    slice_.accept(write_for(0, 0, 0, 0, 1, addr=3))
    assert [write.addr for write in slice_.drain_all()] == [1]
    slice_.accept(write_for(0, 0, 0, 0, 0, addr=2))
    assert [write.addr for write in slice_.drain_all()] == [2, 3]
    assert list(slice_.retire_events) == [0, 0]


def test_release_token_ends_its_ticket_and_never_reaches_l2():
    interlock = Interlock()
    interlock.stamp(Stamp(0, 0, 0, 0b0001))
    interlock.stamp(Stamp(0, 0, 0, 0b0001))
    quad = quad_name(0, 0, 0, 0)
    interlock.cycle({0: Write(quad, 1, addr=5), 1: release_token(quad, 0)})
    interlock.settle()
    assert [write.addr for write in interlock.l2[0]] == [5]
    assert interlock.outstanding_word() == 0
    assert interlock.counters().writes_in[0] == 2


def test_one_pick_per_ticket_in_a_chain():
    slice_ = Slice(2, SMALL)
    for ticket in (3, 2, 1, 0):
        slice_.accept(write_for(0, 4, 4, 2, ticket, addr=ticket))
    picked = [slice_.pick() for _ in range(4)]
    assert [write.ticket for write in picked] == [0, 1, 2, 3]
    assert slice_.pick() is None


def test_write_with_a_stale_ticket_waits():
    slice_ = Slice(0)
    slice_.accept(write_for(0, 0, 0, 0, 0))
    slice_.drain_all()
    slice_.accept(write_for(0, 0, 0, 0, 0, last=False))
    assert slice_.drain_all() == []


# Merging

def merge_write(quad=0, addr=7, data=0, be=0xFFFF):
    return Write(quad, 0, last=False, addr=addr, data=data, be=be)


def test_newer_bytes_win_in_a_merge():
    sent = merge_stream([
        merge_write(data=0x1111, be=0x0003),
        merge_write(data=0x2200, be=0x0002),
    ])
    assert sent == [L2Write(7, 0x2211, 0x0003)]


def test_a_merge_ends_at_four_writes():
    writes = [merge_write(data=0xAA << (8 * byte), be=1 << byte) for byte in range(5)]
    sent = merge_stream(writes)
    assert [write.be for write in sent] == [0x000F, 0x0010]


def test_merge_ends_on_other_line_quad_release_or_empty_cycle():
    first = merge_write(be=0x0001)
    assert len(merge_stream([first, merge_write(addr=8, be=0x0002)])) == 2
    assert len(merge_stream([first, merge_write(quad=4, be=0x0002)])) == 2
    assert len(merge_stream([first, release_token(0, 0), merge_write(be=0x0002)])) == 2
    assert len(merge_stream([first, None, merge_write(be=0x0002)])) == 2
    assert len(merge_stream([first, merge_write(be=0x0002)])) == 1


def test_merge_disabled_sends_every_write_alone():
    assert len(merge_stream([merge_write(), merge_write()], merge_enable=False)) == 2


def test_disabled_bytes_carry_zero_and_empty_enables_pass():
    sent = merge_stream([merge_write(data=(1 << 128) - 1, be=0x8001)])
    assert sent == [L2Write(7, 0xFF << 120 | 0xFF, 0x8001)]
    assert merge_stream([merge_write(data=0x55, be=0)]) == [L2Write(7, 0, 0)]


def test_merge_counter_counts_writes_folded_in():
    merger = Merger()
    for _ in range(6):
        merger.push(merge_write())
    assert merger.merges == 4


# Reordering bound and overflow

def chain(tickets, quad=0):
    return [Write(quad, ticket, addr=ticket) for ticket in tickets]


def test_leads_count_places_to_eligibility():
    assert reorder_leads(chain([1, 0])) == [1, 0]
    assert reorder_leads(chain([2, 1, 0])) == [2, 1, 0]
    assert reorder_leads(chain([1, 2])) == [None, None]


def test_overflow_is_sticky_and_stops_the_slice():
    slice_ = Slice(0, SMALL)
    for ticket in range(1, SMALL.slice_slots + 1):
        slice_.accept(write_for(0, 0, 0, 0, ticket))
        slice_.drain_all()
    assert slice_.order_overflow
    assert not slice_.can_accept()
    with pytest.raises(ProtocolError):
        slice_.accept(write_for(0, 0, 0, 0, 0))


def test_table_full_of_eligible_writes_is_not_overflow():
    slice_ = Slice(0, SMALL)
    for x in range(SMALL.slice_slots):
        slice_.accept(write_for(0, x, 0, 0, 0))
    slice_.check_overflow()
    assert not slice_.order_overflow


def pairwise_leads(writes):
    ending = {write.ticket: place for place, write in enumerate(writes) if write.ending}
    return [max(0, ending.get(write.ticket - 1, place) - place) for place, write in enumerate(writes)]


def test_pairwise_bound_alone_does_not_prevent_overflow():
    quad = quad_name(0, 0, 0, 0)
    sequence = [
        Write(quad, 2, last=False),
        Write(quad, 2, last=False),
        Write(quad, 2, last=False),
        Write(quad, 1, last=False),
        Write(quad, 1),
        Write(quad, 2),
        Write(quad, 3),
        Write(quad, 0),
    ]
    assert max(pairwise_leads(sequence)) == SMALL.pending_entries
    assert max(reorder_leads(sequence)) == 7

    slice_ = Slice(0, SMALL)
    for write in sequence[:SMALL.slice_slots]:
        slice_.accept(write)
        slice_.drain_all()
    assert slice_.order_overflow


def test_leads_within_pending_entries_never_overflow():
    slice_ = Slice(0, SMALL)
    sequence = chain([4, 3, 2, 1, 0, 9, 8, 7, 6, 5])
    assert max(reorder_leads(sequence)) == SMALL.pending_entries
    for write in sequence:
        slice_.accept(write)
        slice_.drain_all()
        assert not slice_.order_overflow
    assert not slice_.entries


def test_status_reports_idle_and_overflow():
    interlock = Interlock(SMALL)
    assert interlock.status() == 0x1F
    interlock.stamp(Stamp(0, 0, 0, 0b0010))
    assert interlock.status() == 0x0F
    for ticket in range(1, SMALL.slice_slots + 1):
        interlock.stamp(Stamp(0, 0, 0, 0b0010))
        interlock.cycle({0: Write(quad_name(0, 0, 0, 1), ticket)})
    assert interlock.status() == 0x20D


# Tile slots

def test_tile_back_in_the_other_slot_can_overtake_its_old_writes():
    interlock = Interlock()
    old = interlock.stamp(Stamp(0, 0, 0, 0b0001, start=True))
    new = interlock.stamp(Stamp(1, 0, 0, 0b0001, start=True))
    assert old is not None and new is not None
    interlock.cycle({0: Write(quad_name(1, 0, 0, 0), new.tickets[0], addr=200)})
    interlock.cycle({0: Write(quad_name(0, 0, 0, 0), old.tickets[0], addr=100)})
    assert [write.addr for write in interlock.l2[0] + interlock.mergers[0].flush()] == [200, 100]


def test_tile_placement_keeps_a_tile_in_its_slot():
    placement = TilePlacement()
    assert placement.place("A") == (0, True)
    assert placement.place("B") == (1, True)
    assert placement.place("A") == (0, False)
    assert not placement.allowed("A", 1)
    assert placement.place("C") == (0, True)
    assert placement.allowed("A", 1)
    assert placement.place("A") == (1, True)


# L2 checker

def test_checker_accepts_any_legal_merge_and_rejects_reordering():
    quad = quad_name(0, 0, 0, 3)
    writes = [Write(quad, 0, last=False, addr=4, data=0x11, be=0x1), Write(quad, 0, addr=4, data=0x2200, be=0x2)]
    for observed, merges in (([L2Write(4, 0x2211, 0x3)], {1}), ([L2Write(4, 0x11, 0x1), L2Write(4, 0x2200, 0x2)], {0})):
        checker = L2Checker()
        checker.expect_all(writes)
        for write in observed:
            checker.observe(write)
        assert checker.finish() == merges

    checker = L2Checker()
    checker.expect_all(writes)
    with pytest.raises(ProtocolError):
        checker.observe(L2Write(4, 0x2200, 0x2))
