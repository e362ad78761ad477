# Jesi-RXB reference model

import json
import sys
import zlib
from dataclasses import dataclass, field

PORTS = 4
PRIORITIES = 8
GROUPS = 2

GROUP_SIZE = 256
QUEUE_TAILS = 16
HELD_CELLS = 4
ADMIT_LIMIT = 234
CLOSING_RESERVE = 2

CELL_BYTES = 64
BEAT_BYTES = 16
MIN_LENGTH = 64
MAX_LENGTH = 9216
SEQ_MOD = 65536
HALF_SEQ = 32768

ETHERTYPE_CONTROL = 0x8808
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV4 = 0x0800
OPCODE_PAUSE = 0x0001
OPCODE_PFC = 0x0101
CONTROL_DESTINATION = bytes.fromhex("0180c2000001")

QUANTUM_STEP = 800
QUANTUM_MODULUS = 4608

CORE_MHZ = 1125.0

# After a core reset and after a port start, every data frame whose first word
# reaches the sequence check in this many core cycles is dropped with no
# message (DR-17, rule R5 of doc/models.rst).
HOLD_OFF_CYCLES = 1024
LINE_GBPS = 100.0
CLOCK_PPM = 200

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
BLOCK_START = 0x78
BLOCK_IDLE = 0x1E
BLOCK_ORDERED_SET = 0x4B
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
BLOCK_MASK = (1 << 66) - 1

COUNTER_BITS = (40, 48, 32, 32)
GOOD, BYTES, ERRORED, DROPPED = range(4)

REG_ID = 0x0000
REG_PORT_ENABLE = 0x0001
REG_PORT_STATUS = 0x0002
REG_ERROR_STATUS = 0x0003
REG_XOFF_THRESHOLD = 0x0004
REG_XON_THRESHOLD = 0x0005
REG_PORT_CONFIG = 0x0008
REG_QUEUE_CELLS = 0x0010
REG_RETRY_STATE = 0x0030
REG_GROUP_CELLS = 0x0040
REG_COUNTER = 0x1000
ID_VALUE = 0x5258
XOFF_DEFAULT = 48
XON_DEFAULT = 32


class ReserveError(Exception):
    pass


# Frame bytes and FCS

def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def add_fcs(frame):
    return bytes(frame) + crc32(frame).to_bytes(4, "little")


def fcs_ok(data):
    return len(data) > 4 and crc32(data[:-4]) == int.from_bytes(data[-4:], "little")


def build_frame(destination, source, ethertype, payload=b"", vlan=None):
    header = bytes(destination) + bytes(source)
    if vlan is not None:
        pcp, vid = vlan
        header += ETHERTYPE_VLAN.to_bytes(2, "big")
        header += ((pcp & 7) << 13 | (vid & 0xFFF)).to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big") + bytes(payload)


def pattern(count, seed=0):
    return bytes((seed + 7 * k + (k >> 8)) & 0xFF for k in range(count))


def data_frame(length, pcp=None, ethertype=ETHERTYPE_IPV4, seed=0, good_fcs=True,
               destination=bytes.fromhex("020000000001"),
               source=bytes.fromhex("020000000002")):
    vlan = None if pcp is None else (pcp, 1)
    header = build_frame(destination, source, ethertype, vlan=vlan)
    if length <= 4:
        return pattern(length, seed)
    body = (header + pattern(max(0, length - 4 - len(header)), seed))[:length - 4]
    frame = bytearray(add_fcs(body))
    if not good_fcs:
        frame[-1] ^= 0x01
    return bytes(frame)


def control_frame(opcode, parameters, good_fcs=True,
                  source=bytes.fromhex("020000000009")):
    payload = opcode.to_bytes(2, "big") + bytes(parameters)
    payload += bytes(max(0, 46 - len(payload)))
    frame = bytearray(add_fcs(build_frame(CONTROL_DESTINATION, source, ETHERTYPE_CONTROL, payload)))
    if not good_fcs:
        frame[-1] ^= 0x01
    return bytes(frame)


def pause_frame(time, good_fcs=True):
    return control_frame(OPCODE_PAUSE, time.to_bytes(2, "big"), good_fcs)


def pfc_frame(enable, times, good_fcs=True):
    parameters = bytes([0, enable & 0xFF])
    for i in range(PRIORITIES):
        parameters += (times[i] if i < len(times) else 0).to_bytes(2, "big")
    return control_frame(OPCODE_PFC, parameters, good_fcs)


# Sizes and rate

def stored_length(length):
    if length <= 4:
        return 1
    return min(length - 4, MAX_LENGTH)


def cells_for(length):
    return -(-stored_length(length) // CELL_BYTES)


def beats_for(length):
    return -(-stored_length(length) // BEAT_BYTES)


def arrival_cycles(length):
    # Frame plus 8 bytes of preamble and 12 of gap, in core cycles.
    return (length + 20) * 8 / LINE_GBPS * CORE_MHZ / 1000.0


def slot_cycles(length):
    return 4 * cells_for(length)


def rate_margin(length):
    return arrival_cycles(length) / slot_cycles(length) - 1.0


# PCS blocks

def make_block(header, payload):
    value = header
    for k, byte in enumerate(payload):
        value |= (byte & 0xFF) << (2 + 8 * k)
    return value


def block_header(value):
    return value & 3


def block_bytes(value):
    return bytes((value >> (2 + 8 * k)) & 0xFF for k in range(8))


def data_block(eight):
    return make_block(HEADER_DATA, bytes(eight))


def control_block(kind, seven=bytes(7)):
    return make_block(HEADER_CONTROL, bytes([kind]) + bytes(seven).ljust(7, b"\0"))


def preamble(seq):
    high, low = (seq >> 8) & 0xFF, seq & 0xFF
    return bytes([high, low, high ^ 0xFF, low ^ 0xFF, 0x55, 0x55, 0xD5])


def start_block(seq, preamble_bytes=None):
    return control_block(BLOCK_START, preamble(seq) if preamble_bytes is None else preamble_bytes)


def terminate_block(tail):
    return control_block(TERMINATE_TYPES[len(tail)], tail)


def idle_block():
    return control_block(BLOCK_IDLE)


def ordered_set_block():
    return control_block(BLOCK_ORDERED_SET)


def encode_frame(data, seq, preamble_bytes=None):
    blocks = [start_block(seq, preamble_bytes)]
    full = len(data) // 8 * 8
    for offset in range(0, full, 8):
        blocks.append(data_block(data[offset:offset + 8]))
    blocks.append(terminate_block(data[full:]))
    return blocks


def pack_cycles(blocks):
    blocks = list(blocks)
    if len(blocks) % 2:
        blocks.append(idle_block())
    return [blocks[k] | blocks[k + 1] << 66 for k in range(0, len(blocks), 2)]


def unpack_cycle(word):
    return [word & BLOCK_MASK, (word >> 66) & BLOCK_MASK]


@dataclass
class ReceivedFrame:
    data: bytes
    seq: int = 0
    seq_ok: bool = True
    abort: bool = False

    @property
    def length(self):
        return len(self.data)

    @property
    def crc_ok(self):
        return not self.abort and fcs_ok(self.data)

    @property
    def len_ok(self):
        return MIN_LENGTH <= self.length <= MAX_LENGTH

    @property
    def stored(self):
        if self.length <= 4:
            return bytes(1)
        return bytes(self.data[:stored_length(self.length)])


class PcsDecoder:
    def __init__(self):
        self.open = None
        self.seq = 0
        self.seq_ok = False

    def _close(self, abort):
        frame = ReceivedFrame(bytes(self.open), self.seq, self.seq_ok, abort)
        self.open = None
        return frame

    def block(self, value):
        ended = []
        header = block_header(value)
        payload = block_bytes(value)

        # data block
        if header == HEADER_DATA:
            if self.open is not None:
                self.open += payload
            return ended

        # bad header
        if header != HEADER_CONTROL:
            if self.open is not None:
                ended.append(self._close(True))
            return ended

        kind = payload[0]
        if kind == BLOCK_START:
            if self.open is not None:
                ended.append(self._close(True))
            self.open = bytearray()
            self.seq = payload[1] << 8 | payload[2]
            self.seq_ok = payload[3] == payload[1] ^ 0xFF and payload[4] == payload[2] ^ 0xFF
        elif kind in TERMINATE_TYPES:
            if self.open is not None:
                self.open += payload[1:1 + TERMINATE_TYPES.index(kind)]
                ended.append(self._close(False))
        elif self.open is not None:
            ended.append(self._close(True))
        return ended

    def blocks(self, values, lock=True):
        if not lock:
            return self.lose_lock()
        ended = []
        for value in values:
            ended += self.block(value)
        return ended

    def lose_lock(self):
        return [self._close(True)] if self.open is not None else []

    def flush(self):
        self.open = None


def decode_blocks(values):
    return PcsDecoder().blocks(values)


# Classification

def classify(stored, default_prio):
    if len(stored) >= 14:
        ethertype = int.from_bytes(stored[12:14], "big")
        if ethertype == ETHERTYPE_CONTROL:
            return True, None
        if ethertype == ETHERTYPE_VLAN and len(stored) >= 15:
            return False, stored[14] >> 5
    return False, default_prio & 7


def sequence_class(seq, expected):
    distance = (seq - expected) % SEQ_MOD
    if distance == 0:
        return "in_order"
    if distance < HALF_SEQ:
        return "gap"
    return "duplicate"


# Messages and fabric beats

@dataclass(frozen=True)
class Message:
    nack: bool
    seq: int

    def __str__(self):
        return ("NACK " if self.nack else "ACK ") + str(self.seq)


def ACK(seq):
    return Message(False, seq % SEQ_MOD)


def NACK(seq):
    return Message(True, seq % SEQ_MOD)


@dataclass(frozen=True)
class Beat:
    data: bytes
    sop: bool
    eop: bool
    err: bool
    count: int
    prio: int


@dataclass
class FabricFrame:
    port: int
    prio: int
    seq: int
    beats: list
    closed: bool = False
    length_free: bool = False

    @property
    def err(self):
        return self.beats[-1].err

    @property
    def data(self):
        beats = self.beats[:-1] if self.err else self.beats
        return b"".join(beat.data[:beat.count] for beat in beats)


# Buffer

@dataclass
class StoredFrame:
    port: int
    prio: int
    seq: int
    payload: bytes
    planned: int
    cells: list = field(default_factory=list)
    end: str = None
    length_free: bool = False
    closing_cell: int = None

    def visible(self):
        if self.end is not None:
            return len(self.cells)
        return min(len(self.cells), self.planned - 1)


class Group:
    def __init__(self, index):
        self.index = index
        self.free = list(range(GROUP_SIZE - 1, -1, -1))
        self.tails = {}
        for port in self.ports():
            for prio in range(PRIORITIES):
                self.tails[(port, prio)] = self.free.pop()
        self.held = {port: [self.free.pop(), self.free.pop()] for port in self.ports()}
        self.counts = {key: 0 for key in self.tails}
        self.used = 0
        self.used_max = 0
        self.last_cell = None
        self.pending = []

    def ports(self):
        return (2 * self.index, 2 * self.index + 1)

    def allocate(self, port, prio):
        key = (port, prio)
        cell = self.tails[key]
        self.tails[key] = self.held[port].pop(0)
        if not self.free:
            raise ReserveError("group %d has no cell to refill writer %d" % (self.index, port))
        self.held[port].append(self.free.pop())
        self.used += 1
        self.used_max = max(self.used_max, self.used)
        self.counts[key] += 1
        self.last_cell = cell
        return cell

    def cycle(self, requests):
        # Compare with the count at the start of the cycle, plus the lower
        # port's data cell of the same cycle. Closing ends count from the next.
        start = self.used
        taken = 0
        grants = {}
        closings = []
        for port in sorted(requests):
            prio, close = requests[port]
            if close:
                closings.append((port, prio))
                grants[port] = True
                continue
            grants[port] = start + taken < ADMIT_LIMIT
            if grants[port]:
                taken += 1
                self.allocate(port, prio)
        for port, prio in closings:
            self.allocate(port, prio)
        return grants

    def release(self, port, prio, cell):
        self.pending.append((port, prio, cell))

    def step(self):
        for port, prio, cell in self.pending:
            self.free.append(cell)
            self.used -= 1
            self.counts[(port, prio)] -= 1
        changed = {(port, prio) for port, prio, _ in self.pending}
        self.pending = []
        return changed

    def balance(self):
        return len(self.free) + QUEUE_TAILS + HELD_CELLS + self.used


# Read port

class Reader:
    def __init__(self, port):
        self.port = port
        self.current = None
        self.cell = 0
        self.beats = []
        self.frames = []


# Frames in flight

@dataclass
class InFlight:
    port: int
    frame: ReceivedFrame
    kind: str
    prio: int
    planned: int = 0
    requested: int = 0
    admitted: int = 0
    refused: bool = False
    cut: bool = False
    stored: StoredFrame = None
    ended: bool = False


@dataclass
class Outcome:
    port: int
    seq: int
    kind: str
    prio: int
    message: Message = None
    stored: str = None
    counter: int = None
    closed: bool = False


class PortState:
    def __init__(self):
        self.up = True
        self.hold_off = HOLD_OFF_CYCLES
        self.synced = False
        self.waiting = False
        self.nacked = 0
        self.expected = 0
        self.timers = [0] * PRIORITIES
        self.accumulator = 0
        self.counters = [[0] * 4 for _ in range(PRIORITIES)]
        self.xoff = [False] * PRIORITIES
        self.open = []
        self.decoder = PcsDecoder()
        self.messages = []


class RxbModel:
    # settled: the hold-off after the power-on reset has already passed.
    def __init__(self, settled=True):
        self.core_reset()
        if settled:
            for state in self.ports:
                state.hold_off = 0

    # Resets

    def core_reset(self):
        self.ports = [PortState() for _ in range(PORTS)]
        self.groups = [Group(g) for g in range(GROUPS)]
        self.queues = {(p, i): [] for p in range(PORTS) for i in range(PRIORITIES)}
        self.readers = [Reader(q) for q in range(PORTS)]
        self.port_enable = 0xF
        self.error_status = 0
        self.xoff_threshold = XOFF_DEFAULT
        self.xon_threshold = XON_DEFAULT
        self.port_config = [0] * PORTS
        self.snapshot = 0
        self.cycles = 0

    def rx_reset(self, port):
        state = self.ports[port]
        outcomes = [self.receive(port, frame) for frame in state.decoder.lose_lock()]
        state.decoder.flush()
        return outcomes + self._cut_open(port)

    def _cut_open(self, port):
        outcomes = []
        for flight in list(self.ports[port].open):
            flight.cut = True
            outcomes.append(self.end(flight))
        return outcomes

    # Registers

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_PORT_ENABLE:
            return self.port_enable
        if address == REG_PORT_STATUS:
            status = 0
            for p in range(PORTS):
                status |= (1 << p) if self.ports[p].up else (1 << (4 + p))
            return status
        if address == REG_ERROR_STATUS:
            return self.error_status
        if address == REG_XOFF_THRESHOLD:
            return self.xoff_threshold
        if address == REG_XON_THRESHOLD:
            return self.xon_threshold
        if REG_PORT_CONFIG <= address < REG_PORT_CONFIG + PORTS:
            return self.port_config[address - REG_PORT_CONFIG]
        if REG_QUEUE_CELLS <= address < REG_QUEUE_CELLS + PORTS * PRIORITIES:
            port, prio = divmod(address - REG_QUEUE_CELLS, PRIORITIES)
            return self.queue_cells(port, prio) & 0x1FF
        if REG_RETRY_STATE <= address < REG_RETRY_STATE + 2 * PORTS:
            port, word = divmod(address - REG_RETRY_STATE, 2)
            state = self.ports[port]
            if word == 0:
                return int(state.synced) | int(state.waiting) << 1
            return state.expected
        if REG_GROUP_CELLS <= address < REG_GROUP_CELLS + GROUPS:
            return self.groups[address - REG_GROUP_CELLS].used & 0x1FF
        if REG_COUNTER <= address < REG_COUNTER + 0x100 * PORTS:
            offset = address - REG_COUNTER
            port, prio, kind, word = offset >> 8, (offset >> 4) & 0xF, (offset >> 2) & 3, offset & 3
            if prio >= PRIORITIES or word == 3:
                return 0
            if word == 0:
                self.snapshot = self.counter(port, prio, kind) if self.ports[port].up else 0
            return (self.snapshot >> (16 * word)) & 0xFFFF
        return 0

    def write_register(self, address, value, new_error=False):
        value &= 0xFFFF
        if address == REG_PORT_ENABLE:
            self._set_enable(value & 0xF)
        elif address == REG_ERROR_STATUS:
            if value & 1 and not new_error:
                self.error_status = 0
        elif address == REG_XOFF_THRESHOLD:
            self.xoff_threshold = value & 0x1FF
            self._update_all_xoff()
        elif address == REG_XON_THRESHOLD:
            self.xon_threshold = value & 0x1FF
            self._update_all_xoff()
        elif REG_PORT_CONFIG <= address < REG_PORT_CONFIG + PORTS:
            self.port_config[address - REG_PORT_CONFIG] = value & 7
        if new_error:
            self.error_status = 1

    def link_parity_error(self):
        self.error_status = 1

    def _set_enable(self, value):
        for port in range(PORTS):
            state = self.ports[port]
            enable = bool(value >> port & 1)
            if state.up and not enable:
                self._cut_open(port)
                state.decoder.flush()
                state.timers = [0] * PRIORITIES
                state.up = False
            elif enable and not state.up:
                state.up = True
                state.hold_off = HOLD_OFF_CYCLES
                state.synced = False
                state.waiting = False
        self.port_enable = value

    # Status

    def queue_cells(self, port, prio):
        return self.groups[port // 2].counts[(port, prio)]

    def group_cells(self, group):
        return self.groups[group].used

    def counter(self, port, prio, kind):
        return self.ports[port].counters[prio][kind]

    def holding(self, port):
        return self.ports[port].hold_off > 0

    def retry_state(self, port):
        state = self.ports[port]
        return {"synced": state.synced, "waiting": state.waiting,
                "nacked": state.nacked, "expected": state.expected}

    def xoff(self, port):
        state = self.ports[port]
        if not state.up:
            return 0
        return sum(1 << i for i in range(PRIORITIES) if state.xoff[i])

    def pause(self, port):
        state = self.ports[port]
        if not state.up:
            return 0
        return sum(1 << i for i in range(PRIORITIES) if state.timers[i])

    def _update_xoff(self, port, prio):
        count = self.queue_cells(port, prio)
        state = self.ports[port]
        if count >= self.xoff_threshold:
            state.xoff[prio] = True
        elif count <= self.xon_threshold:
            state.xoff[prio] = False

    def _update_all_xoff(self):
        for port in range(PORTS):
            for prio in range(PRIORITIES):
                self._update_xoff(port, prio)

    # Time

    def step(self):
        for group in self.groups:
            for port, prio in group.step():
                self._update_xoff(port, prio)

    def advance(self, cycles=1):
        self.step()
        self.cycles += cycles
        for state in self.ports:
            if not state.up:
                continue
            state.hold_off = max(0, state.hold_off - cycles)
            total = state.accumulator + QUANTUM_STEP * cycles
            quanta = total // QUANTUM_MODULUS
            state.accumulator = total % QUANTUM_MODULUS
            state.timers = [max(0, t - quanta) for t in state.timers]

    def wait_hold_off(self):
        self.advance(max(state.hold_off for state in self.ports))

    # Frame start

    def start(self, port, frame):
        state = self.ports[port]
        if not state.up:
            return None
        control, prio = classify(frame.stored, self.port_config[port])
        if control:
            flight = InFlight(port, frame, "control", 0)
        elif state.hold_off > 0:
            # dropped whole, even if it ends after the hold-off
            flight = InFlight(port, frame, "hold_off", prio, planned=cells_for(frame.length))
        else:
            if not state.synced and frame.seq_ok:
                state.synced = True
                state.expected = frame.seq
            if not frame.seq_ok:
                kind = "bad_check" if state.synced else "unsynced"
            else:
                kind = sequence_class(frame.seq, state.expected)
            if kind == "in_order":
                state.expected = (frame.seq + 1) % SEQ_MOD
            flight = InFlight(port, frame, kind, prio, planned=cells_for(frame.length))
        state.open.append(flight)
        return flight

    # Cell admission

    def cell(self, flight, grant=None):
        if flight.kind != "in_order" or flight.refused or flight.requested >= flight.planned:
            return False
        state = self.ports[flight.port]
        for other in state.open:
            if other is flight:
                break
            if other.kind == "in_order" and not other.refused and not other.cut \
                    and other.requested < other.planned:
                raise ValueError("cells of port %d must follow frame order" % flight.port)

        group = self.groups[flight.port // 2]
        flight.requested += 1

        # refuse frames other than N while waiting
        if state.waiting and flight.frame.seq != state.nacked:
            admitted = False
        elif grant is None:
            admitted = group.cycle({flight.port: (flight.prio, False)})[flight.port]
        else:
            admitted = bool(grant)
            if admitted:
                group.allocate(flight.port, flight.prio)

        # store the cell, or close the frame
        if admitted:
            if flight.stored is None:
                flight.stored = StoredFrame(flight.port, flight.prio, flight.frame.seq,
                                            flight.frame.stored, flight.planned,
                                            length_free=flight.frame.abort)
                self.queues[(flight.port, flight.prio)].append(flight.stored)
            flight.stored.cells.append(group.last_cell)
            flight.admitted += 1
        else:
            flight.refused = True
            self._close(flight)
        self._update_xoff(flight.port, flight.prio)
        return admitted

    def _close(self, flight):
        if flight.stored is None or flight.stored.end is not None:
            return
        group = self.groups[flight.port // 2]
        group.allocate(flight.port, flight.prio)
        flight.stored.closing_cell = group.last_cell
        flight.stored.end = "closed"
        flight.stored.planned = len(flight.stored.cells)
        self._update_xoff(flight.port, flight.prio)

    # Frame end

    def end(self, flight, grants=None):
        state = self.ports[flight.port]
        if flight.ended:
            raise ValueError("frame already ended")
        flight.ended = True
        state.open.remove(flight)
        frame = flight.frame
        outcome = Outcome(flight.port, frame.seq, flight.kind, flight.prio)

        # pause frames
        if flight.kind == "control":
            if frame.crc_ok and frame.len_ok and not flight.cut:
                self._load_pause(state, frame.stored)
            return outcome

        # remaining cells
        if flight.kind == "in_order" and not flight.cut:
            grants = list(grants or [])
            while flight.requested < flight.planned and not flight.refused:
                self.cell(flight, grants.pop(0) if grants else None)
        if flight.cut:
            self._close(flight)
            if flight.stored is not None:
                flight.stored.length_free = True

        # retry message
        message = None
        forced_error = False
        if flight.kind == "in_order":
            failed = not frame.crc_ok or frame.abort or flight.refused or flight.cut
            if not state.waiting:
                if failed:
                    message = NACK(frame.seq)
                    state.waiting = True
                    state.nacked = frame.seq
                    state.expected = frame.seq
                else:
                    message = ACK(frame.seq)
            elif frame.seq == state.nacked:
                if failed:
                    message = NACK(state.nacked)
                    state.expected = state.nacked
                else:
                    message = ACK(frame.seq)
                    state.waiting = False
            else:
                # A frame other than N can have every cell admitted ahead of
                # the NACK. End it errored, because the partner sends it again.
                forced_error = True
        elif flight.kind == "duplicate":
            if frame.crc_ok:
                message = ACK(state.expected - 1)
        elif flight.kind in ("gap", "bad_check"):
            if not state.waiting:
                message = NACK(state.expected)
                state.waiting = True
                state.nacked = state.expected

        # stored end and counters
        stored = flight.stored
        if stored is None:
            kind = DROPPED
        elif stored.end == "closed":
            kind = ERRORED
            outcome.closed = True
        else:
            good = frame.crc_ok and frame.len_ok and not flight.refused and not forced_error
            stored.end = "good" if good else "errored"
            kind = GOOD if good else ERRORED
        counters = state.counters[flight.prio]
        counters[kind] = (counters[kind] + 1) % (1 << COUNTER_BITS[kind])
        if kind == GOOD:
            counters[BYTES] = (counters[BYTES] + len(stored.payload) + 4) % (1 << COUNTER_BITS[BYTES])

        outcome.message = message
        outcome.stored = {GOOD: "good", ERRORED: "errored", DROPPED: None}[kind]
        outcome.counter = kind
        if message is not None:
            state.messages.append(message)
        return outcome

    def receive(self, port, frame, grants=None):
        flight = self.start(port, frame)
        if flight is None:
            return None
        return self.end(flight, grants)

    def pcs(self, port, blocks, lock=True):
        state = self.ports[port]
        if not state.up:
            return []
        return [self.receive(port, frame) for frame in state.decoder.blocks(blocks, lock)]

    def _load_pause(self, state, stored):
        opcode = int.from_bytes(stored[14:16], "big")
        if opcode == OPCODE_PAUSE:
            time = int.from_bytes(stored[16:18], "big")
            state.timers = [time] * PRIORITIES
        elif opcode == OPCODE_PFC:
            enable = stored[17]
            for i in range(PRIORITIES):
                if enable >> i & 1:
                    state.timers[i] = int.from_bytes(stored[18 + 2 * i:20 + 2 * i], "big")

    # Fabric read ports

    def fabric_beats(self, q, pri_en=0xFF, limit=None):
        reader = self.readers[q]
        group = self.groups[q // 2]
        out = []
        while limit is None or len(out) < limit:
            if reader.current is None:
                chosen = None
                for prio in range(PRIORITIES - 1, -1, -1):
                    queue = self.queues[(q, prio)]
                    if pri_en >> prio & 1 and queue and queue[0].visible() > 0:
                        chosen = queue.pop(0)
                        break
                if chosen is None:
                    break
                reader.current = chosen
                reader.cell = 0
            frame = reader.current

            # data cell
            if reader.cell < frame.visible():
                index = reader.cell
                last = frame.end in ("good", "errored") and index == len(frame.cells) - 1
                chunk = frame.payload[index * CELL_BYTES:(index + 1) * CELL_BYTES]
                count = -(-len(chunk) // BEAT_BYTES)
                for b in range(count):
                    piece = chunk[b * BEAT_BYTES:(b + 1) * BEAT_BYTES]
                    eop = last and b == count - 1
                    beat = Beat(piece.ljust(BEAT_BYTES, b"\0"), not reader.beats, eop,
                                eop and frame.end == "errored", len(piece), frame.prio)
                    self._emit(reader, frame, beat, out)
                group.release(frame.port, frame.prio, frame.cells[index])
                reader.cell += 1
                if last:
                    reader.current = None
                continue

            # closing end
            if frame.end == "closed" and reader.cell == len(frame.cells):
                beat = Beat(bytes(BEAT_BYTES), not reader.beats, True, True, BEAT_BYTES, frame.prio)
                self._emit(reader, frame, beat, out)
                group.release(frame.port, frame.prio, frame.closing_cell)
                reader.current = None
                continue
            break
        return out

    def _emit(self, reader, frame, beat, out):
        out.append(beat)
        reader.beats.append(beat)
        if beat.eop:
            reader.frames.append(FabricFrame(frame.port, frame.prio, frame.seq, reader.beats,
                                             frame.end == "closed", frame.length_free))
            reader.beats = []

    def fabric_frames(self, q, pri_en=0xFF):
        self.fabric_beats(q, pri_en)
        frames = self.readers[q].frames
        self.readers[q].frames = []
        return frames


# Configuration ring

def ring_command(write, hops, address, data=0):
    return ((0x8000 if write else 0) | (hops & 0xFF), address & 0xFFFF, data & 0xFFFF)


def ring_node(model, packet, core_in_reset=False):
    header, address, data = packet
    if header & 0x4000:
        return packet
    if header & 0xFF:
        return (header - 1, address, data)
    if core_in_reset:
        return (header | 0x6000, address, data)
    if header & 0x8000:
        model.write_register(address, data)
        return (header | 0x4000, address, data)
    return (header | 0x4000, address, model.read_register(address))


# Directed cases

def message_text(message):
    return "none" if message is None else str(message)


def case_frame(spec):
    length = spec.get("length", 64)
    data = data_frame(length, spec.get("pcp"), seed=spec.get("seq", 0) & 0xFF,
                      good_fcs=spec.get("fcs", "good") == "good")
    return ReceivedFrame(data, spec.get("seq", 0) % SEQ_MOD,
                         spec.get("seq_check", "pass") == "pass", spec.get("abort", False))


def case_grants(spec, planned):
    grants = [None] * planned
    refuse = spec.get("refuse")
    if refuse is not None:
        grants[refuse if refuse >= 0 else planned + refuse] = False
    return grants


def case_record(spec, outcome):
    return {
        "seq": spec.get("seq", 0),
        "role": spec.get("role", "test"),
        "message": message_text(outcome.message),
        "stored": outcome.stored or "none",
        "counter": ("good", None, "errored", "dropped")[outcome.counter],
        "closed": outcome.closed,
    }


def run_case(case):
    model = RxbModel()
    port = case.get("port", 0)
    specs = case["frames"]
    results = []
    pending = None
    for index, spec in enumerate(specs):
        frame = case_frame(spec)
        grants = case_grants(spec, cells_for(frame.length))
        flight = model.start(port, frame)

        # end the frame ahead after this one's early cells
        if pending is not None:
            early = spec.get("early_cells", 0)
            for grant in grants[:early]:
                model.cell(flight, grant)
            grants = grants[early:]
            results.append(case_record(pending[0], model.end(pending[1])))
            pending = None

        # hold the end back when the next frame overlaps
        if index + 1 < len(specs) and specs[index + 1].get("overlap"):
            for grant in grants:
                model.cell(flight, grant)
            pending = (spec, flight)
            continue
        results.append(case_record(spec, model.end(flight, grants)))
    return {"name": case.get("name", ""), "frames": results, "state": model.retry_state(port)}


def main(argv):
    if not argv:
        model = RxbModel()
        for seq in (1000, 1001, 1002):
            frame = ReceivedFrame(data_frame(64 + seq % 3, pcp=seq % 8), seq)
            print("frame %d: %s" % (seq, message_text(model.receive(0, frame).message)))
        for fabric in model.fabric_frames(0):
            print("fabric: prio %d, %d beats, err %d" % (fabric.prio, len(fabric.beats), fabric.err))
        return 0
    for path in argv:
        with open(path) as handle:
            document = json.load(handle)
        for case in document["cases"]:
            result = run_case(case)
            print(json.dumps(result))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
