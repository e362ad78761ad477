# Jesi-RXB reference model tests

import json
import random
import sys
import zlib
from collections import deque
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.rxb_model import (  # noqa: E402
    ACK, ADMIT_LIMIT, CLOCK_PPM, HOLD_OFF_CYCLES, CLOSING_RESERVE, BLOCK_IDLE, BLOCK_START, BYTES, DROPPED, ERRORED, GOOD, Group, HEADER_CONTROL,
    HEADER_DATA, MAX_LENGTH, NACK, PcsDecoder, QUEUE_TAILS, HELD_CELLS, GROUP_SIZE, REG_COUNTER,
    REG_ERROR_STATUS, REG_GROUP_CELLS, REG_ID, REG_PORT_CONFIG, REG_PORT_ENABLE, REG_PORT_STATUS,
    REG_QUEUE_CELLS, REG_RETRY_STATE, REG_XOFF_THRESHOLD, REG_XON_THRESHOLD, ReceivedFrame,
    ReserveError, RxbModel, TERMINATE_TYPES, add_fcs, arrival_cycles, block_bytes, block_header,
    build_frame, cells_for, beats_for, classify, control_frame, data_block, data_frame,
    decode_blocks, encode_frame, fcs_ok, idle_block, make_block, ordered_set_block, pack_cycles,
    pause_frame, pfc_frame, preamble, rate_margin, ring_command, ring_node, run_case,
    sequence_class, slot_cycles, start_block, terminate_block, unpack_cycle, CONTROL_DESTINATION,
)

CASES = ROOT / "tests" / "cases"
STANDARD_PREAMBLE = bytes([0x55] * 6 + [0xD5])


def frame(seq, length=64, pcp=None, good_fcs=True, seq_ok=True, abort=False):
    return ReceivedFrame(data_frame(length, pcp, seed=seq & 0xFF, good_fcs=good_fcs), seq,
                         seq_ok, abort)


def synced(model, port=0, seq=100, pcp=None):
    outcome = model.receive(port, frame(seq, pcp=pcp))
    assert outcome.message == ACK(seq)
    return model


def counter_word(port, prio, kind, word):
    return REG_COUNTER + 0x100 * port + 0x10 * prio + 4 * kind + word


# Retry table

def load_cases():
    with open(CASES / "retry_table.json") as handle:
        return json.load(handle)["cases"]


@pytest.mark.parametrize("case", load_cases(), ids=lambda case: case["name"])
def test_retry_table_row(case):
    result = run_case(case)
    assert len(result["frames"]) == len(case["frames"])
    for spec, got in zip(case["frames"], result["frames"]):
        expect = spec["expect"]
        assert got["message"] == expect["message"], spec
        assert got["stored"] == expect["stored"], spec
        assert got["counter"] == expect["counter"], spec
        assert got["closed"] == expect.get("closed", False), spec
    for key, value in case["state"].items():
        assert result["state"][key] == value, key


def test_retry_table_covers_every_row():
    names = " | ".join(case["name"] for case in load_cases())
    for row in ("in order, good, legal", "length 60", "FCS error", "refused", "abort",
                "duplicate, good", "duplicate, FCS error", "gap", "failed sequence check"):
        assert row in names
    assert "waiting, N" in names and "waiting, other" in names


def test_sequence_distance():
    assert sequence_class(10, 10) == "in_order"
    assert sequence_class(11, 10) == "gap"
    assert sequence_class(10 + 32767, 10) == "gap"
    assert sequence_class(10 + 32768, 10) == "duplicate"
    assert sequence_class(9, 10) == "duplicate"
    assert sequence_class(0, 65535) == "gap"
    assert sequence_class(32767, 65535) == "duplicate"
    assert sequence_class(65535, 0) == "duplicate"


def test_sequence_wraps_at_65535():
    model = synced(RxbModel(), seq=65534)
    assert model.receive(0, frame(65535)).message == ACK(65535)
    assert model.receive(0, frame(0)).message == ACK(0)
    assert model.read_register(REG_RETRY_STATE + 1) == 1


def test_failed_check_before_sync_is_dropped_silently():
    model = RxbModel()
    outcome = model.receive(0, frame(7, seq_ok=False))
    assert outcome.message is None and outcome.counter == DROPPED
    assert model.read_register(REG_RETRY_STATE) == 0
    assert model.receive(0, frame(9)).message == ACK(9)


def test_lost_ack_duplicate_is_acked_again():
    model = RxbModel()
    for seq in (100, 101, 102):
        assert model.receive(0, frame(seq)).message == ACK(seq)

    # replay after the lost ACK of 102
    for seq in (102, 100, 101, 102):
        outcome = model.receive(0, frame(seq))
        assert outcome.message == ACK(102)
        assert outcome.stored is None
    assert model.receive(0, frame(103)).message == ACK(103)
    assert [f.seq for f in model.fabric_frames(0)] == [100, 101, 102, 103]


def test_refused_last_cell_with_frame_behind():
    model = synced(RxbModel())
    first = model.start(0, frame(101, length=200))
    model.cell(first)
    model.cell(first)
    model.cell(first)

    # frame 102 passes the check as in order ahead of 101's end
    behind = model.start(0, frame(102))
    assert behind.kind == "in_order"
    assert not model.cell(first, grant=False)
    assert model.end(first).message == NACK(101)
    assert model.read_register(REG_RETRY_STATE + 1) == 101

    outcome = model.end(behind)
    assert outcome.message is None and outcome.stored is None and outcome.counter == DROPPED

    # replay from 101
    assert model.receive(0, frame(101, length=200)).message == ACK(101)
    assert model.receive(0, frame(102)).message == ACK(102)
    frames = model.fabric_frames(0)
    assert [(f.seq, f.err, f.closed) for f in frames] == [
        (100, False, False), (101, True, True), (101, False, False), (102, False, False)]
    assert frames[1].beats[-1].eop and frames[1].beats[-1].err
    assert len(frames[1].beats) == 3 * 4 + 1


def test_one_cell_frame_admitted_before_the_nack_ends_errored():
    model = synced(RxbModel())
    first = model.start(0, frame(101, good_fcs=False))
    model.cell(first)
    behind = model.start(0, frame(102))
    assert model.cell(behind)
    assert model.end(first).message == NACK(101)
    outcome = model.end(behind)
    assert outcome.message is None and outcome.stored == "errored"
    assert [f.err for f in model.fabric_frames(0)] == [False, True, True]


def test_flipped_sequence_bit():
    for bit in range(32):
        model = RxbModel()
        good = data_frame(100, seed=1)
        assert model.pcs(0, encode_frame(data_frame(64), 100))[0].message == ACK(100)

        # flip one bit of bytes 1 to 4
        bad_preamble = bytearray(preamble(101))
        bad_preamble[bit // 8] ^= 1 << (bit % 8)
        outcome = model.pcs(0, encode_frame(good, 101, bytes(bad_preamble)))[0]
        assert outcome.kind == "bad_check"
        assert outcome.message == NACK(101)
        assert outcome.stored is None
        assert [f.seq for f in model.fabric_frames(0)] == [100]

        # replay
        assert model.pcs(0, encode_frame(good, 101))[0].message == ACK(101)
        delivered = model.fabric_frames(0)
        assert len(delivered) == 1 and delivered[0].data == good[:-4]


@pytest.mark.parametrize("partner", [1000, 40000])
def test_core_reset_resync(partner):
    model = RxbModel()
    for seq in range(partner - 5, partner):
        assert model.receive(1, frame(seq)).message == ACK(seq)
    model.receive(1, frame(partner - 3, good_fcs=False))
    model.core_reset()
    assert model.read_register(REG_RETRY_STATE + 2) == 0
    assert model.read_register(REG_RETRY_STATE + 3) == 0

    # partner replays from its oldest unacknowledged frame after the hold-off
    model.wait_hold_off()
    assert model.receive(1, frame(partner)).message == ACK(partner)
    assert model.receive(1, frame(partner + 1)).message == ACK(partner + 1)
    assert model.read_register(REG_RETRY_STATE + 2) == 1
    assert model.read_register(REG_RETRY_STATE + 3) == partner + 2
    assert [f.seq for f in model.fabric_frames(1)] == [partner, partner + 1]


def test_illegal_length_good_fcs_is_acked():
    model = synced(RxbModel())
    frames = model.fabric_frames(0)
    for seq, length in ((101, 60), (102, 9217), (103, 9400)):
        model.step()
        outcome = model.receive(0, frame(seq, length))
        assert outcome.message == ACK(seq)
        assert outcome.stored == "errored"
        frames += model.fabric_frames(0)
    assert not model.ports[0].waiting
    assert [f.err for f in frames] == [False, True, True, True]
    assert [len(f.beats) for f in frames[1:]] == [4, 576, 576]
    assert model.counter(0, 0, ERRORED) == 3


# Frame bytes, CRC and lengths

def test_fcs_matches_zlib():
    body = build_frame(bytes(range(6)), bytes(range(6, 12)), 0x0800, b"payload" * 8)
    framed = add_fcs(body)
    assert framed[-4:] == (zlib.crc32(body) & 0xFFFFFFFF).to_bytes(4, "little")
    assert zlib.crc32(framed) & 0xFFFFFFFF == 0x2144DF1C
    assert fcs_ok(framed)
    corrupt = bytearray(framed)
    corrupt[20] ^= 0x10
    assert not fcs_ok(bytes(corrupt))
    assert not fcs_ok(b"\x00\x00\x00\x00")


def test_build_frame_fields():
    tagged = build_frame(b"\x01" * 6, b"\x02" * 6, 0x86DD, b"\xAA", vlan=(5, 0x123))
    assert tagged[12:14] == b"\x81\x00"
    assert tagged[14] >> 5 == 5
    assert int.from_bytes(tagged[14:16], "big") & 0xFFF == 0x123
    assert tagged[16:18] == b"\x86\xDD"
    assert tagged[18:] == b"\xAA"
    for length in (0, 4, 5, 17, 64, 1500, 9217):
        assert len(data_frame(length)) == length


@pytest.mark.parametrize("length, cells, beats, last_bytes, stored, message", [
    (64, 1, 4, 12, "good", "ACK"),
    (65, 1, 4, 13, "good", "ACK"),
    (68, 1, 4, 16, "good", "ACK"),
    (69, 2, 5, 1, "good", "ACK"),
    (9216, 144, 576, 12, "good", "ACK"),
    (9217, 144, 576, None, "errored", "ACK"),
    (60, 1, 4, None, "errored", "ACK"),
    (4, 1, 1, None, "errored", "NACK"),
    (3, 1, 1, None, "errored", "NACK"),
    (0, 1, 1, None, "errored", "NACK"),
])
def test_frame_length(length, cells, beats, last_bytes, stored, message):
    model = synced(RxbModel())
    model.fabric_frames(0)
    model.step()
    data = data_frame(length, seed=3)
    outcome = model.receive(0, ReceivedFrame(data, 101))
    assert str(outcome.message) == "%s 101" % message
    assert outcome.stored == stored
    assert cells_for(length) == cells
    assert beats_for(length) == beats
    assert model.queue_cells(0, 0) == cells

    fabric = model.fabric_frames(0)
    assert len(fabric) == 1 and len(fabric[0].beats) == beats
    assert fabric[0].beats[0].sop
    assert all(not beat.eop for beat in fabric[0].beats[:-1])
    assert fabric[0].beats[-1].eop
    assert fabric[0].err == (stored == "errored")
    if last_bytes is not None:
        assert fabric[0].beats[-1].count == last_bytes
        assert fabric[0].data == data[:-4]
    assert all(beat.count == 16 for beat in fabric[0].beats[:-1])

    model.step()
    assert model.queue_cells(0, 0) == 0


def test_over_length_frame_checks_fcs_over_whole_frame():
    model = synced(RxbModel())
    outcome = model.receive(0, frame(101, 9300, good_fcs=False))
    assert outcome.message == NACK(101)
    assert cells_for(9300) == 144


# Rate by frame length

def test_cells_per_frame():
    for length in range(5, MAX_LENGTH + 1):
        assert cells_for(length) == -(-(length - 4) // 64)


def test_rate_by_frame_length():
    for length in range(64, 69):
        assert slot_cycles(length) == 4
    assert arrival_cycles(64) == pytest.approx(7.56)
    assert arrival_cycles(68) == pytest.approx(7.92)
    assert slot_cycles(69) == 8
    assert arrival_cycles(69) == pytest.approx(8.01)

    # 69 bytes is the tightest length and still beats the clock offset
    margins = {length: rate_margin(length) for length in range(64, MAX_LENGTH + 1)}
    assert min(margins, key=margins.get) == 69
    assert margins[69] >= 0.001
    assert margins[69] > CLOCK_PPM * 1e-6
    assert all(margin > CLOCK_PPM * 1e-6 for margin in margins.values())


# Classification

def test_priority_from_pcp_and_default():
    model = RxbModel()
    model.write_register(REG_PORT_CONFIG + 2, 6)
    assert model.receive(2, frame(1)).prio == 6
    assert model.receive(2, frame(2, pcp=3)).prio == 3
    assert model.receive(2, frame(3, pcp=0)).prio == 0
    assert model.receive(3, frame(1)).prio == 0
    assert [f.prio for f in model.fabric_frames(2)] == [6, 3, 0]


def test_classify_fields():
    untagged = data_frame(64)[:-4]
    assert classify(untagged, 5) == (False, 5)
    assert classify(data_frame(64, pcp=7)[:-4], 1) == (False, 7)
    assert classify(pause_frame(3)[:-4], 1) == (True, None)
    assert classify(b"\x00" * 12 + b"\x88", 4) == (False, 4)
    assert classify(b"\x00" * 12 + b"\x81\x00", 4) == (False, 4)


def test_mac_control_is_not_stored_acked_or_counted():
    model = RxbModel()
    for control in (pause_frame(10), pfc_frame(0x01, [5]), control_frame(0x0002, b"\x00\x01")):
        outcome = model.receive(0, ReceivedFrame(control, 0x5555, seq_ok=False))
        assert outcome.kind == "control" and outcome.message is None
    assert model.retry_state(0)["synced"] is False
    assert model.group_cells(0) == 0
    assert all(model.counter(0, i, k) == 0 for i in range(8) for k in range(4))
    assert model.fabric_frames(0) == []


def test_vlan_tagged_control_ethertype_is_data():
    model = RxbModel()
    body = build_frame(CONTROL_DESTINATION, b"\x02" * 6, 0x8808, b"\x00\x01\x00\x10" + bytes(38),
                       vlan=(4, 1))
    outcome = model.receive(0, ReceivedFrame(add_fcs(body), 20))
    assert outcome.kind == "in_order" and outcome.message == ACK(20) and outcome.prio == 4
    assert model.pause(0) == 0


def test_control_opcodes_and_checks():
    model = RxbModel()
    model.receive(0, ReceivedFrame(control_frame(0x0002, b"\x00\x10"), 0))
    model.receive(0, ReceivedFrame(pause_frame(10, good_fcs=False), 0))
    model.receive(0, ReceivedFrame(pause_frame(10)[:60], 0))
    model.receive(0, ReceivedFrame(pause_frame(10), 0, abort=True))
    assert model.pause(0) == 0
    model.receive(0, ReceivedFrame(pause_frame(10), 0))
    assert model.pause(0) == 0xFF


# PCS blocks

def test_start_block_layout():
    block = start_block(0x1234)
    assert block_header(block) == HEADER_CONTROL
    assert block_bytes(block) == bytes([0x78, 0x12, 0x34, 0xED, 0xCB, 0x55, 0x55, 0xD5])
    assert (block >> 2) & 0xFF == BLOCK_START
    assert (block >> 10) & 0xFF == 0x12
    assert block_header(data_block(bytes(8))) == HEADER_DATA
    assert block_bytes(idle_block())[0] == BLOCK_IDLE


def test_terminate_types():
    for count in range(8):
        data = data_frame(64 + count)
        blocks = encode_frame(data, 1)
        assert len(blocks) == 1 + 8 + 1
        assert block_bytes(blocks[-1])[0] == TERMINATE_TYPES[count]
        assert block_bytes(blocks[-1])[1:1 + count] == data[64:]


def test_encode_decode_round_trip():
    for length in list(range(0, 80)) + [1500, 9216, 9217]:
        data = data_frame(length, seed=length)
        decoded = decode_blocks(encode_frame(data, length * 7 % 65536))
        assert len(decoded) == 1
        assert decoded[0].data == data
        assert decoded[0].seq == length * 7 % 65536 and decoded[0].seq_ok
        assert not decoded[0].abort


def test_cycle_packing():
    blocks = encode_frame(data_frame(70), 9)
    words = pack_cycles(blocks)
    assert len(words) == (len(blocks) + 1) // 2
    assert all(word < 1 << 132 for word in words)
    unpacked = [block for word in words for block in unpack_cycle(word)]
    assert unpacked[:len(blocks)] == blocks
    assert decode_blocks(unpacked)[0].data == data_frame(70)


@pytest.mark.parametrize("breaker", [
    idle_block(), ordered_set_block(), make_block(0b00, bytes(8)), make_block(0b11, bytes(8)),
    make_block(HEADER_CONTROL, bytes([0x33]) + bytes(7)),
])
def test_abort_inside_frame(breaker):
    data = data_frame(100)
    blocks = encode_frame(data, 5)
    decoded = decode_blocks(blocks[:4] + [breaker] + blocks)
    assert [(f.abort, len(f.data)) for f in decoded] == [(True, 24), (False, 100)]


def test_second_start_aborts_and_begins_new_frame():
    data = data_frame(80)
    blocks = encode_frame(data, 6)
    decoded = decode_blocks(blocks[:3] + blocks)
    assert [(f.abort, f.seq) for f in decoded] == [(True, 6), (False, 6)]
    assert decoded[1].data == data


def test_blocks_outside_frame_are_ignored():
    data = data_frame(64)
    noise = [data_block(b"\xAB" * 8), idle_block(), ordered_set_block(), make_block(0, bytes(8)),
             terminate_block(b"\x01\x02"), make_block(HEADER_CONTROL, bytes([0x2D]) + bytes(7))]
    decoded = decode_blocks(noise + encode_frame(data, 3) + noise)
    assert len(decoded) == 1 and decoded[0].data == data and not decoded[0].abort


def test_lock_loss_aborts_frame():
    decoder = PcsDecoder()
    blocks = encode_frame(data_frame(90), 8)
    assert decoder.blocks(blocks[:5]) == []
    ended = decoder.blocks(blocks[5:], lock=False)
    assert len(ended) == 1 and ended[0].abort and len(ended[0].data) == 32
    assert decoder.blocks(blocks[5:]) == []


def test_complement_check():
    bad = bytearray(preamble(0x00FF))
    bad[3] ^= 0x80
    decoded = decode_blocks(encode_frame(data_frame(64), 0x00FF, bytes(bad)))
    assert decoded[0].seq == 0x00FF and not decoded[0].seq_ok
    other = decode_blocks(encode_frame(data_frame(64), 0, STANDARD_PREAMBLE))
    assert not other[0].seq_ok
    assert decode_blocks(encode_frame(data_frame(64), 0, preamble(0)[:4] + b"\x00\x00\x00"))[0].seq_ok


def test_pcs_abort_is_nacked_through_model():
    model = synced(RxbModel())
    blocks = encode_frame(data_frame(300), 101)
    outcomes = model.pcs(0, blocks[:10] + [idle_block()])
    assert outcomes[0].message == NACK(101) and outcomes[0].stored == "errored"
    frames = model.fabric_frames(0)
    assert frames[-1].err and frames[-1].length_free


# Admission and the reserve

def fill(group, port, count, prio=0):
    for _ in range(count):
        group.allocate(port, prio)


def test_same_cycle_lower_port_first():
    group = Group(1)
    fill(group, 2, ADMIT_LIMIT - 1)
    assert group.cycle({3: (0, False), 2: (0, False)}) == {2: True, 3: False}
    assert group.used == ADMIT_LIMIT

    group = Group(0)
    fill(group, 0, ADMIT_LIMIT - 2)
    assert group.cycle({0: (1, False), 1: (1, False)}) == {0: True, 1: True}
    assert group.counts[(0, 1)] == 1 and group.counts[(1, 1)] == 1


def test_frees_count_from_next_step():
    group = Group(0)
    fill(group, 0, ADMIT_LIMIT)
    group.release(0, 0, 0)
    assert group.cycle({1: (0, False)}) == {1: False}
    group.step()
    assert group.used == ADMIT_LIMIT - 1
    assert group.cycle({1: (0, False)}) == {1: True}


def test_allocation_and_free_in_one_cycle():
    group = Group(0)
    fill(group, 0, 10, prio=2)
    group.release(0, 2, 0)
    group.cycle({0: (2, False)})
    group.step()
    assert group.counts[(0, 2)] == 10 and group.used == 10


def test_closing_end_at_any_count():
    model = RxbModel()
    group = model.groups[0]
    fill(group, 1, ADMIT_LIMIT - 1)
    flight = model.start(0, frame(5, length=300))
    assert model.cell(flight)
    assert group.used == ADMIT_LIMIT
    outcome = model.end(flight)
    assert outcome.message == NACK(5) and outcome.closed
    assert group.used == ADMIT_LIMIT + 1

    # new frame only below the limit
    outcome = model.receive(0, frame(5))
    assert outcome.message == NACK(5) and outcome.stored is None
    assert group.used == ADMIT_LIMIT + 1
    assert model.queue_cells(0, 0) == 2


def test_at_most_one_closing_end_per_frame():
    model = synced(RxbModel())
    model.fabric_frames(0)
    model.step()
    flight = model.start(0, frame(101, length=300))
    model.cell(flight)
    assert not model.cell(flight, grant=False)
    assert model.group_cells(0) == 2
    assert not model.cell(flight)
    outcomes = model.rx_reset(0)
    assert [o.message for o in outcomes] == [NACK(101)]
    assert model.group_cells(0) == 2
    assert flight.ended


def test_reserve_invariant_random():
    rng = random.Random(7)
    group = Group(0)
    frames = {0: None, 1: None}
    stored = {0: deque(), 1: deque()}
    reading = True
    for cycle in range(30000):
        if cycle % 500 == 0:
            reading = rng.random() < 0.5

        # requests of this cycle
        requests = {}
        for port in (0, 1):
            if frames[port] is None and rng.random() < 0.6:
                frames[port] = {"left": rng.randint(1, 12), "admitted": 0, "prio": rng.randrange(8)}
            current = frames[port]
            if current is None:
                continue
            if current["admitted"] and rng.random() < 0.02:
                requests[port] = (current["prio"], True)
            else:
                requests[port] = (current["prio"], False)
        waiting = {port for port, request in requests.items()
                   if not request[1] and rng.random() < 0.03}
        asked = {port: request for port, request in requests.items() if port not in waiting}
        before = dict(group.tails)
        grants = group.cycle(asked)

        # record cells, close refused frames that stored cells
        for port, (prio, close) in requests.items():
            current = frames[port]
            if port in asked and grants[port] and not close:
                stored[port].append((prio, before[(port, prio)]))
                current["admitted"] += 1
                current["left"] -= 1
                if current["left"] == 0:
                    frames[port] = None
                continue
            if close:
                stored[port].append((prio, before[(port, prio)]))
            elif current["admitted"]:
                stored[port].append((prio, group.tails[(port, prio)]))
                group.allocate(port, prio)
            frames[port] = None

        # readers free one cell each at most
        for port in (0, 1):
            if reading and stored[port] and rng.random() < 0.7:
                prio, cell = stored[port].popleft()
                group.release(port, prio, cell)
        group.step()

        assert group.used <= ADMIT_LIMIT + CLOSING_RESERVE
        assert group.balance() == GROUP_SIZE
        assert all(len(held) == 2 for held in group.held.values())
    assert group.used_max == ADMIT_LIMIT + CLOSING_RESERVE


def test_reserve_invariant_through_model():
    rng = random.Random(11)
    model = RxbModel()
    seq = {0: 0, 1: 0}
    delivered = {0: [], 1: []}
    for round_index in range(1500):
        for port in (0, 1):
            length = rng.choice((64, 69, 300, 1500))
            flight = model.start(port, frame(seq[port], length))
            grants = [None if rng.random() < 0.97 else False for _ in range(cells_for(length))]
            outcome = model.end(flight, grants)
            if outcome.message == ACK(seq[port]):
                seq[port] = (seq[port] + 1) % 65536
            assert model.group_cells(0) <= ADMIT_LIMIT + CLOSING_RESERVE
        if round_index % 40 < 25:
            for port in (0, 1):
                model.fabric_beats(port, limit=rng.randint(0, 200))
                delivered[port] += model.fabric_frames(port, pri_en=0)
        model.step()
        assert model.groups[0].balance() == GROUP_SIZE
    assert model.groups[0].used_max > ADMIT_LIMIT

    # every good frame once, in order, with its own bytes
    for port in (0, 1):
        good = [f for f in delivered[port] if not f.err]
        assert [f.seq for f in good] == list(range(len(good)))
        assert all(f.data == data_frame(len(f.data) + 4, seed=f.seq & 0xFF)[:-4] for f in good)
        assert len(good) > 500


def test_forced_grant_past_reserve_raises():
    group = Group(0)
    with pytest.raises(ReserveError):
        fill(group, 0, GROUP_SIZE - QUEUE_TAILS - HELD_CELLS + 1)


# Flow control

def test_xoff_xon_hysteresis():
    model = RxbModel()
    for seq in range(47):
        model.receive(0, frame(seq, pcp=3))
    assert model.xoff(0) == 0
    model.receive(0, frame(47, pcp=3))
    assert model.xoff(0) == 0x08
    assert model.read_register(REG_QUEUE_CELLS + 3) == 48

    # read down to the XON threshold
    for count in range(47, 31, -1):
        model.fabric_beats(0, limit=4)
        model.step()
        assert model.queue_cells(0, 3) == count
        assert model.xoff(0) == (0x08 if count > 32 else 0)
    assert model.xoff(1) == 0


def test_xoff_threshold_registers():
    model = RxbModel()
    model.write_register(REG_XOFF_THRESHOLD, 4)
    model.write_register(REG_XON_THRESHOLD, 1)
    for seq in range(4):
        model.receive(2, frame(seq, pcp=6))
    assert model.xoff(2) == 0x40
    for count in (3, 2):
        model.fabric_beats(2, limit=4)
        model.step()
        assert model.xoff(2) == 0x40
    model.fabric_beats(2, limit=4)
    model.step()
    assert model.xoff(2) == 0


def test_closing_end_counts_toward_xoff():
    model = RxbModel()
    model.write_register(REG_XOFF_THRESHOLD, 3)
    flight = model.start(1, frame(1, length=300, pcp=2))
    model.cell(flight)
    model.cell(flight)
    assert model.xoff(1) == 0
    model.cell(flight, grant=False)
    assert model.queue_cells(1, 2) == 3
    assert model.xoff(1) == 0x04


# Pause

def test_pause_loads_every_timer():
    model = RxbModel()
    model.receive(0, ReceivedFrame(pause_frame(100), 0))
    assert model.pause(0) == 0xFF
    assert model.ports[0].timers == [100] * 8
    model.advance(5)
    assert model.ports[0].timers[0] == 100
    model.advance(1)
    assert model.ports[0].timers[0] == 99
    model.advance(569)
    assert model.ports[0].timers[0] == 1
    model.advance(1)
    assert model.pause(0) == 0


def test_quantum_accumulator():
    model = RxbModel()
    model.receive(1, ReceivedFrame(pause_frame(0xFFFF), 0))
    for _ in range(4608):
        model.advance(1)
    assert model.ports[1].timers[0] == 0xFFFF - 800
    assert model.ports[1].accumulator == 0


def test_pfc_loads_enabled_classes():
    model = RxbModel()
    model.receive(3, ReceivedFrame(pause_frame(50), 0))
    model.receive(3, ReceivedFrame(pfc_frame(0b10100101, [7, 9, 11, 13, 15, 0, 19, 21]), 0))
    assert model.ports[3].timers == [7, 50, 11, 50, 50, 0, 50, 21]
    assert model.pause(3) == 0b11011111
    model.receive(3, ReceivedFrame(pfc_frame(0xFF, [0] * 8), 0))
    assert model.pause(3) == 0


def test_pause_and_pfc_inside_replay_window():
    model = synced(RxbModel())
    assert model.receive(0, frame(101, good_fcs=False)).message == NACK(101)
    before = model.retry_state(0)

    # standard preamble through the PCS, then a direct PFC
    blocks = encode_frame(pfc_frame(0x10, [0, 0, 0, 0, 30]), 0, STANDARD_PREAMBLE)
    outcomes = model.pcs(0, blocks)
    assert outcomes[0].kind == "control" and outcomes[0].message is None
    assert model.pause(0) == 0x10
    outcomes = model.pcs(0, encode_frame(pause_frame(9), 0, STANDARD_PREAMBLE))
    assert outcomes[0].message is None
    assert model.pause(0) == 0xFF
    assert model.retry_state(0) == before
    assert model.ports[0].messages == [ACK(100), NACK(101)]
    assert model.receive(0, frame(101)).message == ACK(101)


# Fabric read ports

def test_strict_priority_and_admission_order():
    model = RxbModel()
    for seq, pcp in enumerate((1, 5, 3, 5, 0)):
        model.receive(0, frame(seq, pcp=pcp))
    frames = model.fabric_frames(0, pri_en=0b11011111)
    assert [(f.prio, f.seq) for f in frames] == [(3, 2), (1, 0), (0, 4)]
    frames = model.fabric_frames(0)
    assert [(f.prio, f.seq) for f in frames] == [(5, 1), (5, 3)]
    assert all(beat.prio == frame_.prio for frame_ in frames for beat in frame_.beats)


def test_frame_finishes_whatever_pri_en_does():
    model = RxbModel()
    flight = model.start(1, frame(1, length=260, pcp=2))
    model.cell(flight)
    model.cell(flight)
    beats = model.fabric_beats(1)
    assert len(beats) == 8 and beats[0].sop and not any(b.eop for b in beats)

    # the last cell waits for the frame's end
    model.cell(flight)
    model.cell(flight)
    assert len(model.fabric_beats(1)) == 4
    model.end(flight)
    model.receive(1, frame(2, pcp=7))
    rest = model.fabric_beats(1, pri_en=0)
    assert len(rest) == 4 and rest[-1].eop and not rest[-1].err
    assert [f.seq for f in model.fabric_frames(1, pri_en=0)] == [1]
    assert [f.seq for f in model.fabric_frames(1)] == [2]


def test_cut_through_gaps():
    model = RxbModel()
    flight = model.start(0, frame(1, length=200))
    model.cell(flight)
    assert len(model.fabric_beats(0)) == 4
    assert model.fabric_beats(0) == []
    model.cell(flight)
    model.cell(flight)
    assert len(model.fabric_beats(0)) == 8
    model.end(flight)
    tail = model.fabric_beats(0)
    assert len(tail) == 1 and tail[0].eop and tail[0].count == 4
    assert model.fabric_frames(0)[0].data == data_frame(200, seed=1)[:-4]


def test_errored_and_closed_frames_on_fabric():
    model = synced(RxbModel(), port=3)
    model.receive(3, frame(101, length=200, good_fcs=False))
    model.receive(3, frame(101, length=200), grants=[True, True, False])
    frames = model.fabric_frames(3)
    errored, closed = frames[1], frames[2]
    assert len(errored.beats) == 13 and errored.err and not errored.closed
    assert len(closed.beats) == 9 and closed.err and closed.closed
    assert [b.eop for b in closed.beats].count(True) == 1
    assert closed.data == data_frame(200, seed=101)[:128]


def test_reads_free_cells():
    model = RxbModel()
    model.receive(0, frame(1, length=1500))
    model.receive(1, frame(1, length=300))
    assert model.group_cells(0) == 24 + 5
    model.fabric_frames(0)
    assert model.group_cells(0) == 29
    model.step()
    assert model.group_cells(0) == 5
    assert model.read_register(REG_GROUP_CELLS) == 5
    model.fabric_frames(1)
    model.step()
    assert model.group_cells(0) == 0


# Counters and registers

def test_counters_per_port_and_priority():
    model = RxbModel()
    for seq in range(3):
        model.receive(2, frame(seq, length=100, pcp=4))
    model.receive(2, frame(3, pcp=4, good_fcs=False))
    model.receive(2, frame(9, pcp=4))
    model.receive(2, frame(3, pcp=1))
    assert [model.counter(2, 4, k) for k in range(4)] == [3, 300, 1, 1]
    assert [model.counter(2, 1, k) for k in range(4)] == [1, 64, 0, 0]
    assert all(model.counter(3, 4, k) == 0 for k in range(4))


def test_counter_snapshot():
    model = RxbModel()
    model.ports[1].counters[5][BYTES] = 0x123456789ABC
    assert model.read_register(counter_word(1, 5, BYTES, 0)) == 0x9ABC
    model.ports[1].counters[5][BYTES] = 0
    assert model.read_register(counter_word(1, 5, BYTES, 1)) == 0x5678
    assert model.read_register(counter_word(1, 5, BYTES, 2)) == 0x1234
    assert model.read_register(counter_word(0, 0, GOOD, 2)) == 0x1234
    assert model.read_register(counter_word(1, 5, BYTES, 3)) == 0
    assert model.read_register(counter_word(1, 5, BYTES, 0)) == 0
    assert model.read_register(counter_word(1, 5, BYTES, 2)) == 0


def test_counters_wrap():
    model = RxbModel()
    model.ports[0].counters[0] = [(1 << 40) - 1, (1 << 48) - 10, (1 << 32) - 1, (1 << 32) - 1]
    model.receive(0, frame(1))
    model.receive(0, frame(2, good_fcs=False))
    model.receive(0, frame(1))
    assert model.ports[0].counters[0] == [0, 54, 0, 0]


def test_register_reset_values():
    model = RxbModel()
    expected = {REG_ID: 0x5258, REG_PORT_ENABLE: 0xF, REG_PORT_STATUS: 0xF, REG_ERROR_STATUS: 0,
                REG_XOFF_THRESHOLD: 48, REG_XON_THRESHOLD: 32}
    for address, value in expected.items():
        assert model.read_register(address) == value
    for address in list(range(0x08, 0x0C)) + list(range(0x10, 0x38)) + [0x40, 0x41]:
        assert model.read_register(address) == 0
    for address in (0x0006, 0x000C, 0x0042, 0x0FFF, 0x1400, 0x108C, 0xFFFF):
        assert model.read_register(address) == 0


def test_register_writes():
    model = RxbModel()
    model.write_register(REG_ID, 0)
    model.write_register(REG_PORT_STATUS, 0)
    model.write_register(0x0006, 0x1234)
    model.write_register(REG_GROUP_CELLS, 7)
    assert model.read_register(REG_ID) == 0x5258
    assert model.read_register(REG_PORT_STATUS) == 0xF
    assert model.read_register(0x0006) == 0
    assert model.read_register(REG_GROUP_CELLS) == 0
    model.write_register(REG_XOFF_THRESHOLD, 0xFFFF)
    model.write_register(REG_XON_THRESHOLD, 0x0221)
    model.write_register(REG_PORT_CONFIG + 3, 0xFF)
    assert model.read_register(REG_XOFF_THRESHOLD) == 0x1FF
    assert model.read_register(REG_XON_THRESHOLD) == 0x021
    assert model.read_register(REG_PORT_CONFIG + 3) == 7


def test_error_status_w1c():
    model = RxbModel()
    model.link_parity_error()
    assert model.read_register(REG_ERROR_STATUS) == 1
    model.write_register(REG_ERROR_STATUS, 0)
    assert model.read_register(REG_ERROR_STATUS) == 1
    model.write_register(REG_ERROR_STATUS, 1)
    assert model.read_register(REG_ERROR_STATUS) == 0
    model.write_register(REG_ERROR_STATUS, 1, new_error=True)
    assert model.read_register(REG_ERROR_STATUS) == 1


def test_ring_node():
    model = RxbModel()
    assert ring_node(model, ring_command(False, 3, REG_ID)) == (2, REG_ID, 0)
    assert ring_node(model, ring_command(False, 0, REG_ID)) == (0x4000, REG_ID, 0x5258)
    assert ring_node(model, ring_command(True, 0, REG_XOFF_THRESHOLD, 60)) == (0xC000, 4, 60)
    assert model.read_register(REG_XOFF_THRESHOLD) == 60
    response = (0x4005, 1, 2)
    assert ring_node(model, response) == response
    assert ring_node(model, ring_command(True, 0, REG_XOFF_THRESHOLD, 9), True) == (0xE000, 4, 9)
    assert model.read_register(REG_XOFF_THRESHOLD) == 60


# Resets, stop and start

def test_core_reset_clears_everything():
    model = synced(RxbModel(), pcp=2)
    model.receive(0, frame(101, good_fcs=False))
    model.receive(0, ReceivedFrame(pause_frame(500), 0))
    model.write_register(REG_XOFF_THRESHOLD, 3)
    model.write_register(REG_PORT_CONFIG, 5)
    model.link_parity_error()
    model.fabric_beats(0, limit=2)
    model.core_reset()
    assert model.read_register(REG_XOFF_THRESHOLD) == 48
    assert model.read_register(REG_PORT_CONFIG) == 0
    assert model.read_register(REG_ERROR_STATUS) == 0
    assert model.read_register(REG_RETRY_STATE) == 0
    assert model.group_cells(0) == 0 and model.pause(0) == 0
    assert model.counter(0, 2, GOOD) == 0
    assert model.fabric_frames(0) == []


def test_rx_reset_aborts_open_frame_and_keeps_retry_state():
    model = synced(RxbModel())
    blocks = encode_frame(data_frame(200), 101)
    assert model.pcs(0, blocks[:8]) == []
    outcomes = model.rx_reset(0)
    assert [o.message for o in outcomes] == [NACK(101)]
    assert model.retry_state(0) == {"synced": True, "waiting": True, "nacked": 101, "expected": 101}

    # reception restarts at the next start block
    outcomes = model.pcs(0, blocks[8:] + encode_frame(data_frame(200), 101))
    assert [o.message for o in outcomes] == [ACK(101)]


def test_rx_reset_cuts_frame_open_at_core_side():
    model = synced(RxbModel())
    flight = model.start(0, frame(101, length=300))
    model.cell(flight)
    outcomes = model.rx_reset(0)
    assert outcomes[0].message == NACK(101) and outcomes[0].closed
    assert model.fabric_frames(0)[-1].closed


def test_port_stop_and_start():
    model = RxbModel()
    for seq in (10, 11):
        model.receive(1, frame(seq))
    open_frame = model.start(1, frame(12))
    model.write_register(REG_PORT_ENABLE, 0xD)
    assert open_frame.ended
    assert model.read_register(REG_PORT_STATUS) == 0x2D
    assert model.receive(1, frame(12)) is None
    assert model.read_register(counter_word(1, 0, GOOD, 0)) == 0
    assert [f.seq for f in model.fabric_frames(1)] == [10, 11]

    # restart clears synced and starts the hold-off
    model.write_register(REG_PORT_ENABLE, 0xF)
    assert model.read_register(REG_PORT_STATUS) == 0xF
    assert model.read_register(REG_RETRY_STATE + 2) == 0
    assert model.holding(1) and not model.holding(0)
    model.wait_hold_off()
    assert model.receive(1, frame(5000)).message == ACK(5000)
    assert model.read_register(counter_word(1, 0, GOOD, 0)) == 3


# Hold-off after a core reset or a port start (DR-17)

def messages(model, port=0):
    return list(model.ports[port].messages)


@pytest.mark.parametrize("copy_fcs_good", [False, True], ids=["crc_error", "good"])
def test_core_reset_stale_frame(copy_fcs_good):
    # tests/cases/model_core_reset_stale_frame.txt
    model = RxbModel()
    assert model.receive(0, frame(0x0010)).message == ACK(0x0010)
    model.core_reset()

    # the partner's timeout copy of 0x0010 arrives in the first cycles after the reset
    model.advance(3)
    outcome = model.receive(0, frame(0x0010, good_fcs=copy_fcs_good))
    assert outcome.kind == "hold_off"
    assert outcome.message is None and outcome.stored is None and outcome.counter == DROPPED
    assert model.retry_state(0)["synced"] is False
    assert messages(model) == []

    # the partner's next frames after the hold-off
    model.wait_hold_off()
    assert model.receive(0, frame(0x0011)).message == ACK(0x0011)
    assert model.receive(0, frame(0x0012)).message == ACK(0x0012)
    assert messages(model) == [ACK(0x0011), ACK(0x0012)]
    assert NACK(0x0010) not in messages(model)
    frames = model.fabric_frames(0)
    assert [(f.seq, f.err) for f in frames] == [(0x0011, False), (0x0012, False)]
    assert model.counter(0, 0, DROPPED) == 1 and model.counter(0, 0, GOOD) == 2


def test_stale_frame_without_hold_off_is_the_fault():
    # The model without the hold-off shows the case's failure: the copy loads E.
    model = RxbModel()
    assert model.receive(0, frame(0x0010)).message == ACK(0x0010)
    model.core_reset()
    model.ports[0].hold_off = 0
    assert model.receive(0, frame(0x0010, good_fcs=False)).message == NACK(0x0010)


def test_hold_off_length():
    model = RxbModel(settled=False)
    assert all(model.holding(p) for p in range(4))
    model.advance(HOLD_OFF_CYCLES - 1)
    assert model.receive(0, frame(5)).kind == "hold_off"
    model.advance(1)
    assert not model.holding(0)
    assert model.receive(0, frame(6)).message == ACK(6)


def test_hold_off_drops_every_data_frame_kind():
    model = RxbModel(settled=False)
    outcomes = [model.receive(2, frame(9, pcp=4)),
                model.receive(2, frame(9, pcp=4, good_fcs=False)),
                model.receive(2, frame(9, pcp=4, seq_ok=False)),
                model.receive(2, frame(9, pcp=4, abort=True)),
                model.receive(2, frame(9, length=9300, pcp=4))]
    assert all(o.message is None and o.stored is None and o.counter == DROPPED for o in outcomes)
    assert model.counter(2, 4, DROPPED) == 5
    assert model.group_cells(1) == 0 and model.fabric_frames(2) == []
    assert messages(model, 2) == []
    assert model.retry_state(2)["synced"] is False


def test_frame_started_in_hold_off_is_dropped_whole():
    model = RxbModel(settled=False)
    model.advance(HOLD_OFF_CYCLES - 10)
    flight = model.start(0, frame(7, length=1500))
    assert not model.cell(flight)
    model.advance(200)
    assert not model.holding(0)
    outcome = model.end(flight)
    assert outcome.message is None and outcome.stored is None and outcome.counter == DROPPED
    assert model.group_cells(0) == 0

    # the first frame after the hold-off loads E, whatever its number
    assert model.receive(0, frame(8)).message == ACK(8)
    assert model.retry_state(0) == {"synced": True, "waiting": False, "nacked": 0, "expected": 9}


def test_failed_check_after_hold_off_still_silent():
    model = RxbModel(settled=False)
    model.wait_hold_off()
    outcome = model.receive(0, frame(3, seq_ok=False))
    assert outcome.kind == "unsynced" and outcome.message is None
    assert model.receive(0, frame(4)).message == ACK(4)


def test_control_frames_act_in_hold_off():
    model = RxbModel(settled=False)
    outcome = model.receive(1, ReceivedFrame(pause_frame(40), 0))
    assert outcome.kind == "control"
    assert model.pause(1) == 0xFF
    assert model.counter(1, 0, DROPPED) == 0


def test_port_start_hold_off_only_on_that_port():
    model = RxbModel()
    for seq in (20, 21):
        assert model.receive(3, frame(seq)).message == ACK(seq)
    model.write_register(REG_PORT_ENABLE, 0x7)
    model.advance(5000)
    model.write_register(REG_PORT_ENABLE, 0xF)
    assert model.holding(3) and not model.holding(2)
    assert model.receive(2, frame(1)).message == ACK(1)

    # the partner's copy of 21 crossed the stop, the start drops it
    outcome = model.receive(3, frame(21))
    assert outcome.kind == "hold_off" and outcome.message is None
    model.advance(HOLD_OFF_CYCLES // 2)
    assert model.receive(3, frame(22)).kind == "hold_off"
    model.advance(HOLD_OFF_CYCLES // 2)
    assert model.receive(3, frame(22)).message == ACK(22)
    assert [f.seq for f in model.fabric_frames(3)] == [20, 21, 22]


def test_hold_off_waits_while_port_is_down():
    model = RxbModel(settled=False)
    model.write_register(REG_PORT_ENABLE, 0xE)
    model.advance(2 * HOLD_OFF_CYCLES)
    model.write_register(REG_PORT_ENABLE, 0xF)
    assert model.holding(0) and not model.holding(1)
    assert model.ports[0].hold_off == HOLD_OFF_CYCLES


def test_rx_reset_keeps_no_hold_off():
    model = synced(RxbModel())
    model.rx_reset(0)
    assert not model.holding(0)
    assert model.receive(0, frame(101)).message == ACK(101)
