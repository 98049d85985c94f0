from collections import deque
from dataclasses import dataclass, field

FLIT_BYTES = 256
WORD_BYTES = 64
FLIT_WORDS = FLIT_BYTES // WORD_BYTES
HEADER_BYTES = 16
SLOT_BYTES = 16
PAYLOAD_SLOTS = 14
UNIT_BYTES = 32
FLIT_UNITS = 7
PAYLOAD_OFFSET = HEADER_BYTES
CRC_OFFSET = 240
FEC_OFFSET = 248
FEC_END = 254

SEQ_RANGE = 4096
NAK_COUNT_RANGE = 256
CREDIT_COUNT_RANGE = 65536
WINDOW = 128
ACK_RESET = SEQ_RANGE - 1
WORD_SLOTS = 4
CYCLES_PER_FLIT = 4
COUNTER_RANGE = 65536

DEFAULT_CREDIT_LIMIT = 2048
DEFAULT_REPLAY_TIMEOUT = 1024
DEFAULT_REPLAY_LIMIT = 8
MIN_REPLAY_TIMEOUT = 16

KIND_RETURN = 0
KIND_HEADER = 1


def advances(new, old, field_range):
    return 1 <= (new - old) % field_range <= field_range // 2 - 1


def partition_depth(num_vc):
    depth = 1
    while depth * num_vc < 128:
        depth *= 2
    return depth


# crc-64/xz

CRC64_POLY = 0x42F0E1EBA9EA3693
CRC64_MASK = (1 << 64) - 1


def _reflect(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


CRC64_POLY_REFLECTED = _reflect(CRC64_POLY, 64)


def _crc64_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC64_POLY_REFLECTED if crc & 1 else 0)
        table.append(crc)
    return table


CRC64_TABLE = _crc64_table()


def crc64(data):
    crc = CRC64_MASK
    for byte in data:
        crc = CRC64_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ CRC64_MASK


# gf(2^8) arithmetic

GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256


def _gf_tables():
    value = 1
    for power in range(255):
        GF_EXP[power] = value
        GF_LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= GF_POLY
    for power in range(255, 512):
        GF_EXP[power] = GF_EXP[power - 255]


_gf_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


# interleaved fec

FEC_CODES = 3


def fec_code_bytes(code):
    return list(range(code, FEC_END, FEC_CODES))


FEC_CODE_BYTES = tuple(fec_code_bytes(code) for code in range(FEC_CODES))


def fec_check_positions(code):
    length = len(FEC_CODE_BYTES[code])
    return length - 2, length - 1


def fec_syndromes(block, code):
    s0 = 0
    s1 = 0
    for position, index in enumerate(FEC_CODE_BYTES[code]):
        value = block[index]
        if value:
            s0 ^= value
            s1 ^= GF_EXP[GF_LOG[value] + position]
    return s0, s1


def fec_encode(block):
    """Return the six check bytes for bytes 248 to 253, given bytes 0 to 247."""
    check = bytearray(block[:FEC_END]) + bytearray(max(0, FEC_END - len(block)))
    for index in range(FEC_OFFSET, FEC_END):
        check[index] = 0
    for code in range(FEC_CODES):
        first, second = fec_check_positions(code)
        s0, s1 = fec_syndromes(check, code)
        # solve p + q = s0 and p*a^first + q*a^second = s1
        denominator = GF_EXP[first] ^ GF_EXP[second]
        q = gf_div(s1 ^ gf_mul(s0, GF_EXP[first]), denominator)
        p = s0 ^ q
        check[FEC_CODE_BYTES[code][first]] = p
        check[FEC_CODE_BYTES[code][second]] = q
    return bytes(check[FEC_OFFSET:FEC_END])


@dataclass
class FecError:
    code: int
    position: int
    byte: int
    value: int


class FecUncorrectable(Exception):
    pass


def fec_correct(block):
    """Correct one wrong byte per code in bytes 0 to 253; return the bytes and the errors found."""
    fixed = bytearray(block)
    errors = []
    for code in range(FEC_CODES):
        s0, s1 = fec_syndromes(fixed, code)
        if s0 == 0 and s1 == 0:
            continue
        if s0 == 0 or s1 == 0:
            raise FecUncorrectable(f"code {code}: syndromes {s0:#04x} {s1:#04x}")
        position = (GF_LOG[s1] - GF_LOG[s0]) % 255
        if position >= len(FEC_CODE_BYTES[code]):
            raise FecUncorrectable(f"code {code}: position {position} outside the code")
        index = FEC_CODE_BYTES[code][position]
        fixed[index] ^= s0
        errors.append(FecError(code, position, index, s0))
    return bytes(fixed), errors


# header

HEADER_FIELDS = (
    ("data", 0, 1),
    ("seq", 1, 12),
    ("ack", 13, 12),
    ("nak_count", 25, 8),
    ("nak_seq", 33, 12),
    ("credit0_vc", 45, 4),
    ("credit0_count", 49, 16),
    ("credit1_vc", 65, 4),
    ("credit1_count", 69, 16),
)
UNIT_FIELD_BASE = 85
UNIT_FIELD_BITS = 5
RESERVED_FIELD = (120, 8)


@dataclass
class Header:
    data: int = 0
    seq: int = 0
    ack: int = ACK_RESET
    nak_count: int = 0
    nak_seq: int = 0
    credit0_vc: int = 0
    credit0_count: int = 0
    credit1_vc: int = 1
    credit1_count: int = 0
    unit_valid: tuple = (0,) * FLIT_UNITS
    unit_vc: tuple = (0,) * FLIT_UNITS


def pack_header(header):
    value = 0
    for name, low, width in HEADER_FIELDS:
        field_value = getattr(header, name)
        if not 0 <= field_value < 1 << width:
            raise ValueError(f"{name} = {field_value} does not fit {width} bits")
        value |= field_value << low
    for unit in range(FLIT_UNITS):
        low = UNIT_FIELD_BASE + UNIT_FIELD_BITS * unit
        vc = header.unit_vc[unit]
        if not 0 <= vc < 16:
            raise ValueError(f"unit {unit} VC {vc} does not fit 4 bits")
        value |= (header.unit_valid[unit] & 1) << low
        value |= vc << (low + 1)
    return value.to_bytes(HEADER_BYTES, "little")


def unpack_header(raw):
    value = int.from_bytes(bytes(raw[:HEADER_BYTES]), "little")
    fields = {}
    for name, low, width in HEADER_FIELDS:
        fields[name] = value >> low & ((1 << width) - 1)
    valid = []
    vcs = []
    for unit in range(FLIT_UNITS):
        low = UNIT_FIELD_BASE + UNIT_FIELD_BITS * unit
        valid.append(value >> low & 1)
        vcs.append(value >> (low + 1) & 0xF)
    low, width = RESERVED_FIELD
    if value >> low & ((1 << width) - 1):
        raise ValueError("reserved header bits 127:120 are not 0")
    return Header(unit_valid=tuple(valid), unit_vc=tuple(vcs), **fields)


# flit

def build_flit(header, units):
    """units: seven entries, each 32 bytes or None for a unit not used."""
    flit = bytearray(FLIT_BYTES)
    flit[0:HEADER_BYTES] = pack_header(header)
    for unit, content in enumerate(units):
        if content is None:
            continue
        if len(content) != UNIT_BYTES:
            raise ValueError(f"unit {unit} holds {len(content)} bytes")
        start = PAYLOAD_OFFSET + UNIT_BYTES * unit
        flit[start:start + UNIT_BYTES] = content
    flit[CRC_OFFSET:FEC_OFFSET] = crc64(flit[0:CRC_OFFSET]).to_bytes(8, "little")
    flit[FEC_OFFSET:FEC_END] = fec_encode(flit[0:FEC_OFFSET])
    return bytes(flit)


def flit_words(flit):
    return [int.from_bytes(flit[WORD_BYTES * word:WORD_BYTES * (word + 1)], "little")
            for word in range(FLIT_WORDS)]


def words_to_flit(words):
    return b"".join(word.to_bytes(WORD_BYTES, "little") for word in words)


def flit_units(flit):
    return [flit[PAYLOAD_OFFSET + UNIT_BYTES * unit:PAYLOAD_OFFSET + UNIT_BYTES * (unit + 1)]
            for unit in range(FLIT_UNITS)]


def flit_crc_ok(flit):
    return int.from_bytes(flit[CRC_OFFSET:FEC_OFFSET], "little") == crc64(flit[0:CRC_OFFSET])


# status word

@dataclass
class Status:
    ack: int = 0
    nak_count: int = 0
    nak_seq: int = 0
    credit_vc: int = 0
    credit_count: int = 0
    credit_valid: int = 0
    kind: int = KIND_RETURN


STATUS_FIELDS = (
    ("ack", 0, 12),
    ("nak_count", 12, 8),
    ("nak_seq", 20, 12),
    ("credit_vc", 32, 4),
    ("credit_count", 36, 16),
    ("credit_valid", 52, 1),
    ("kind", 62, 2),
)


def pack_status(status):
    value = 0
    for name, low, width in STATUS_FIELDS:
        field_value = getattr(status, name)
        if not 0 <= field_value < 1 << width:
            raise ValueError(f"{name} = {field_value} does not fit {width} bits")
        value |= field_value << low
    return value


def unpack_status(value):
    return Status(**{name: value >> low & ((1 << width) - 1) for name, low, width in STATUS_FIELDS})


# transmitter

@dataclass
class SentFlit:
    flit: bytes
    header: Header
    replayed: bool


@dataclass
class Counters:
    dropped_words: int = 0
    ack_errors: int = 0
    nak_errors: int = 0
    nak_replays: int = 0
    timer_replays: int = 0
    data_flits: int = 0
    credit_errors: int = 0

    def bump(self, name):
        setattr(self, name, (getattr(self, name) + 1) % COUNTER_RANGE)


class ReplayOverwrite(AssertionError):
    pass


class LinkTx:
    # One next_flit call is one flit time. A flit is numbered and leaves the
    # pins in the same call, so the pipeline between them is not modelled.

    def __init__(self, num_vc=8, credit_limit=DEFAULT_CREDIT_LIMIT,
                 replay_timeout=DEFAULT_REPLAY_TIMEOUT, replay_limit=DEFAULT_REPLAY_LIMIT,
                 window=WINDOW):
        if not 4 <= num_vc <= 16:
            raise ValueError("NUM_VC must be 4 to 16")
        self.num_vc = num_vc
        self.depth = partition_depth(num_vc)
        self.window = window
        self.limit = [credit_limit] * num_vc
        self.replay_timeout = replay_timeout
        self.replay_limit = replay_limit
        self.counters = Counters()
        self.link_reset()

    # reset and configuration

    def link_reset(self):
        self.queues = [deque() for _ in range(self.num_vc)]
        self.credit = list(self.limit)
        self.round_robin = 0
        self.carry = None
        self.next_seq = 0
        self.last_ack = ACK_RESET
        self.rows = [None] * 128
        self.headers_built = 0
        self.timer = 0
        self.replays_in_row = 0
        self.link_down = False
        self.replaying = False
        self.replay_start = None
        self.replay_next = None
        self.replay_end = None
        self.seen_nak_count = 0
        self.seen_credit_count = [0] * self.num_vc
        self.header_ack = ACK_RESET
        self.header_nak_count = 0
        self.header_nak_seq = 0
        self.header_freed = [0] * self.num_vc
        for name in ("nak_replays", "timer_replays", "data_flits", "credit_errors"):
            setattr(self.counters, name, 0)

    def write_credit_limit(self, vc, value):
        value &= 0xFFF
        self.credit[vc] += value - self.limit[vc]
        self.limit[vc] = value

    def effective_timeout(self):
        return max(self.replay_timeout & 0xFFFF, MIN_REPLAY_TIMEOUT)

    def effective_replay_limit(self):
        return max(self.replay_limit & 0xF, 1)

    # fabric side

    def ready(self, vc):
        return len(self.queues[vc]) < self.depth

    def push_word(self, vc, data):
        if len(data) != WORD_BYTES:
            raise ValueError("a fabric word is 64 bytes")
        if vc >= self.num_vc:
            self.counters.bump("dropped_words")
            return True
        if not self.ready(vc):
            return False
        self.queues[vc].append(bytes(data))
        return True

    # status side

    @property
    def outstanding(self):
        return (self.next_seq - 1 - self.last_ack) % SEQ_RANGE

    def is_unacknowledged(self, seq):
        return 1 <= (seq - self.last_ack) % SEQ_RANGE <= self.outstanding

    def status(self, word):
        status = unpack_status(word)
        if status.kind == KIND_RETURN:
            self._apply_ack(status.ack)
            self._apply_nak(status.nak_count, status.nak_seq)
            self._apply_credit(status)
        elif status.kind == KIND_HEADER:
            self._store_header_values(status)

    def _apply_ack(self, ack):
        distance = (ack - self.last_ack) % SEQ_RANGE
        if distance == 0 or distance >= SEQ_RANGE // 2:
            return
        if distance > self.outstanding:
            self.counters.bump("ack_errors")
            return
        self.last_ack = ack
        self.timer = 0
        self.replays_in_row = 0

    def _apply_nak(self, nak_count, nak_seq):
        if not advances(nak_count, self.seen_nak_count, NAK_COUNT_RANGE):
            return
        self.seen_nak_count = nak_count
        if not self.is_unacknowledged(nak_seq):
            self.counters.bump("nak_errors")
            return
        if self.replaying and not self._sent_again(nak_seq):
            return
        self._start_replay(nak_seq, "nak_replays")

    def _sent_again(self, seq):
        done = (self.replay_next - self.replay_start) % SEQ_RANGE
        return (seq - self.replay_start) % SEQ_RANGE < done

    def _apply_credit(self, status):
        if not status.credit_valid or status.credit_vc >= self.num_vc:
            return
        vc = status.credit_vc
        distance = (status.credit_count - self.seen_credit_count[vc]) % CREDIT_COUNT_RANGE
        if not 1 <= distance <= CREDIT_COUNT_RANGE // 2 - 1:
            return
        self.seen_credit_count[vc] = status.credit_count
        self.credit[vc] += distance
        if self.credit[vc] > self.limit[vc]:
            self.credit[vc] = self.limit[vc]
            self.counters.bump("credit_errors")

    def _store_header_values(self, status):
        if advances(status.ack, self.header_ack, SEQ_RANGE):
            self.header_ack = status.ack
        if advances(status.nak_count, self.header_nak_count, NAK_COUNT_RANGE):
            self.header_nak_count = status.nak_count
            self.header_nak_seq = status.nak_seq
        if status.credit_valid and status.credit_vc < self.num_vc:
            vc = status.credit_vc
            if advances(status.credit_count, self.header_freed[vc], CREDIT_COUNT_RANGE):
                self.header_freed[vc] = status.credit_count

    # replay control

    def _start_replay(self, seq, counter):
        # the trigger after the last allowed replay takes the link down instead
        if self.replays_in_row >= self.effective_replay_limit():
            self.link_down = True
            return
        self.replays_in_row += 1
        self.counters.bump(counter)
        if not self.replaying:
            self.replay_end = (self.next_seq - 1) % SEQ_RANGE
        self.replaying = True
        self.replay_start = seq
        self.replay_next = seq
        self.timer = 0

    # flit building

    def _eligible(self, vc):
        return self.credit[vc] >= WORD_SLOTS and len(self.queues[vc]) > 0

    def _grant(self):
        for offset in range(self.num_vc):
            vc = (self.round_robin + offset) % self.num_vc
            if self._eligible(vc):
                self.round_robin = (vc + 1) % self.num_vc
                self.credit[vc] -= WORD_SLOTS
                return vc, self.queues[vc].popleft()
        return None

    def _has_payload(self):
        return self.carry is not None or any(self._eligible(vc) for vc in range(self.num_vc))

    def _fill_units(self):
        units = [None] * FLIT_UNITS
        vcs = [0] * FLIT_UNITS
        unit = 0
        if self.carry is not None:
            vcs[0], units[0] = self.carry
            self.carry = None
            unit = 1
        while unit < FLIT_UNITS:
            grant = self._grant()
            if grant is None:
                break
            vc, data = grant
            units[unit] = data[:UNIT_BYTES]
            vcs[unit] = vc
            if unit + 1 < FLIT_UNITS:
                units[unit + 1] = data[UNIT_BYTES:]
                vcs[unit + 1] = vc
            else:
                self.carry = (vc, data[UNIT_BYTES:])
            unit += 2
        return units, vcs

    def _credit_entries(self):
        first = (2 * self.headers_built) % self.num_vc
        second = (2 * self.headers_built + 1) % self.num_vc
        return first, second

    def _build(self):
        data = (not self.link_down and self.outstanding < self.window and self._has_payload())
        if data:
            units, vcs = self._fill_units()
        else:
            units, vcs = [None] * FLIT_UNITS, [0] * FLIT_UNITS
        first, second = self._credit_entries()
        header = Header(
            data=int(data),
            seq=self.next_seq,
            ack=self.header_ack,
            nak_count=self.header_nak_count,
            nak_seq=self.header_nak_seq,
            credit0_vc=first,
            credit0_count=self.header_freed[first],
            credit1_vc=second,
            credit1_count=self.header_freed[second],
            unit_valid=tuple(int(content is not None) for content in units),
            unit_vc=tuple(vcs),
        )
        flit = build_flit(header, units)
        self.headers_built += 1
        if data:
            row = self.next_seq % len(self.rows)
            occupant = self.rows[row]
            if occupant is not None and self.is_unacknowledged(occupant[0]):
                raise ReplayOverwrite(f"flit {self.next_seq} overwrites unacknowledged flit {occupant[0]}")
            self.rows[row] = (self.next_seq, flit, header)
            self.next_seq = (self.next_seq + 1) % SEQ_RANGE
            self.counters.bump("data_flits")
        return SentFlit(flit, header, False)

    def _replay_one(self):
        seq = self.replay_next
        stored_seq, flit, header = self.rows[seq % len(self.rows)]
        assert stored_seq == seq, f"replay row holds flit {stored_seq}, not {seq}"
        if seq == self.replay_end:
            self.replaying = False
        self.replay_next = (seq + 1) % SEQ_RANGE
        return SentFlit(flit, header, True)

    def next_flit(self):
        if self.outstanding and self.timer >= self.effective_timeout():
            self._start_replay((self.last_ack + 1) % SEQ_RANGE, "timer_replays")
            self.timer = 0
        sent = self._replay_one() if self.replaying else self._build()
        if self.outstanding:
            self.timer += CYCLES_PER_FLIT
        else:
            self.timer = 0
        return sent


# partner receiver

class PartnerRx:

    def __init__(self, num_vc=8, credit_limit=DEFAULT_CREDIT_LIMIT):
        self.num_vc = num_vc
        self.credit_limit = credit_limit
        self.expected = 0
        self.nak_count = 0
        self.nak_seq = 0
        self.waiting = False
        self.occupancy = [0] * num_vc
        self.freed = [0] * num_vc
        self.half = None
        self.delivered = [[] for _ in range(num_vc)]
        self.buffered = [deque() for _ in range(num_vc)]
        self.header_view = None
        self.rotation = 0
        self.corrected = 0
        self.rejected = 0

    def _nak(self):
        if self.waiting:
            return
        self.waiting = True
        self.nak_count = (self.nak_count + 1) % NAK_COUNT_RANGE
        self.nak_seq = self.expected

    def receive(self, flit):
        try:
            fixed, errors = fec_correct(flit[:FEC_END])
        except FecUncorrectable:
            errors = None
        if errors is None or not flit_crc_ok(fixed):
            self.rejected += 1
            self._nak()
            return
        self.corrected += len(errors)
        header = unpack_header(fixed)
        self._check_header_view(header)
        if not header.data:
            return
        ahead = (header.seq - self.expected) % SEQ_RANGE
        if ahead:
            if ahead < SEQ_RANGE // 2:
                self._nak()
            return
        self.waiting = False
        self.expected = (self.expected + 1) % SEQ_RANGE
        for unit, content in enumerate(flit_units(fixed)):
            if not header.unit_valid[unit]:
                continue
            vc = header.unit_vc[unit]
            if self.half is None:
                self.half = (vc, content)
                continue
            first_vc, first = self.half
            self.half = None
            assert first_vc == vc, "the two halves of a word carry different VCs"
            self.occupancy[vc] += WORD_SLOTS
            assert self.occupancy[vc] <= self.credit_limit, f"VC {vc} buffer overrun"
            self.buffered[vc].append(first + content)

    def _check_header_view(self, header):
        # every cumulative field must never be seen to move backward once applied
        view = self.header_view or {"ack": ACK_RESET, "nak_count": 0, "freed": {}}
        if advances(header.ack, view["ack"], SEQ_RANGE):
            view["ack"] = header.ack
        if advances(header.nak_count, view["nak_count"], NAK_COUNT_RANGE):
            view["nak_count"] = header.nak_count
        for vc, count in ((header.credit0_vc, header.credit0_count),
                          (header.credit1_vc, header.credit1_count)):
            old = view["freed"].get(vc, 0)
            if advances(count, old, CREDIT_COUNT_RANGE):
                view["freed"][vc] = count
        self.header_view = view

    def drain(self, words=None):
        for vc in range(self.num_vc):
            count = len(self.buffered[vc]) if words is None else min(words, len(self.buffered[vc]))
            for _ in range(count):
                self.delivered[vc].append(self.buffered[vc].popleft())
                self.occupancy[vc] -= WORD_SLOTS
                self.freed[vc] = (self.freed[vc] + WORD_SLOTS) % CREDIT_COUNT_RANGE

    def status_word(self):
        vc = self.rotation
        self.rotation = (self.rotation + 1) % self.num_vc
        return pack_status(Status(
            ack=(self.expected - 1) % SEQ_RANGE,
            nak_count=self.nak_count,
            nak_seq=self.nak_seq,
            credit_vc=vc,
            credit_count=self.freed[vc],
            credit_valid=1,
            kind=KIND_RETURN,
        ))


def placement_units(headers):
    """Yield (flit seq, unit, VC) for every valid unit of the data flits, in stream order."""
    for header in headers:
        if not header.data:
            continue
        for unit in range(FLIT_UNITS):
            if header.unit_valid[unit]:
                yield header.seq, unit, header.unit_vc[unit]
