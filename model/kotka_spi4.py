#!/usr/bin/env python3
# kotka-spi4 reference model

import argparse
import random
import sys

CHANNELS = 32
BLOCKS = 512 // CHANNELS
BLOCK_WORDS = 8
MAX_BURST_WORDS = 32
ERROR_GROUP_WORDS = 7
PORT_WORDS = 3
ALIGN_PERIOD = 1024
SLOTS = 128
FRAME_BYTES = 33

K28_0 = 0x1C
K28_2 = 0x5C
K28_4 = 0x9C
K28_5 = 0xBC

STARVING = 0
HUNGRY = 1
SATISFIED = 2
FRAMING = 3

IDLE_CONTROL = 0x000F


# 8b/10b tables, each entry is (RD- form, RD+ form) written abcdei and fghj
def _complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


_CODE_6B_MINUS = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]

CODE_6B = []
for _six in _CODE_6B_MINUS:
    if _six.count("1") != 3 or _six == "111000":
        CODE_6B.append((_six, _complement(_six)))
    else:
        CODE_6B.append((_six, _six))
K28_6B = ("001111", "110000")

CODE_4B = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
ALTERNATE_4B = ("0111", "1000")
K_4B = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

VALID_K = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}


def bits_to_code(bits):
    """Symbol as an integer with bit a in bit 0, as on a lane field."""
    return sum(1 << index for index, bit in enumerate(bits) if bit == "1")


def code_to_bits(code):
    return "".join("1" if (code >> index) & 1 else "0" for index in range(10))


def encode_symbol(byte, k, rd):
    """Return (code, rd_out) for a byte at running disparity rd (-1 or +1)."""
    x = byte & 31
    y = byte >> 5
    if k and byte not in VALID_K:
        raise ValueError("no K code for 0x%02X" % byte)
    column = 0 if rd < 0 else 1
    if k and x == 28:
        six = K28_6B[column]
    else:
        six = CODE_6B[x][column]
    if six.count("1") != 3:
        rd = -rd
    column = 0 if rd < 0 else 1
    if k:
        four = K_4B[y][column]
    elif y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = ALTERNATE_4B[column]
    else:
        four = CODE_4B[y][column]
    if four.count("1") != 2:
        rd = -rd
    return bits_to_code(six + four), rd


def _build_decode_table():
    table = {}
    for k in (False, True):
        for byte in range(256):
            if k and byte not in VALID_K:
                continue
            for rd in (-1, 1):
                code, rd_out = encode_symbol(byte, k, rd)
                table.setdefault(code, {})[rd] = (byte, k, rd_out)
    return table


DECODE = _build_decode_table()


def decode_symbol(code, rd):
    """Return (byte, k, code_error, disparity_error, rd_out)."""
    entry = DECODE.get(code)
    if entry is None:
        ones = bin(code).count("1")
        if ones > 5:
            rd = 1
        elif ones < 5:
            rd = -1
        return 0, False, True, False, rd
    if rd in entry:
        byte, k, rd_out = entry[rd]
        return byte, k, False, False, rd_out
    byte, k, rd_out = entry[-rd]
    return byte, k, False, True, rd_out


# Parity
def rotate_left(value):
    return ((value << 1) | (value >> 15)) & 0xFFFF


def dip4_from_acc(acc):
    result = 0
    for bit in range(4):
        parity = (acc >> bit) ^ (acc >> (bit + 4)) ^ (acc >> (bit + 8)) ^ (acc >> (bit + 12))
        result |= (parity & 1) << bit
    return result


def dip4(words):
    """DIP-4 over covered words, the last being the control word with dip4 = 1111."""
    acc = 0
    for word in words:
        acc = rotate_left(acc) ^ word
    return dip4_from_acc(acc)


def dip4_accumulated(acc, control):
    """DIP-4 of a control word, given the accumulator over the payload before it."""
    return dip4_from_acc(rotate_left(acc) ^ (control | 0xF))


def control_word(payload_control, eops, sop, channel, payload):
    word = (payload_control << 15) | (eops << 13) | (sop << 12) | ((channel & 0xFF) << 4) | 0xF
    return (word & 0xFFF0) | dip4(list(payload) + [word])


def dip2(slots):
    acc = 0
    for value in slots:
        acc = (((acc & 1) << 1) | (acc >> 1)) ^ value
    return acc


def status_frame(slots):
    assert len(slots) == SLOTS and all(0 <= value <= 2 for value in slots)
    values = [FRAMING] * 3 + list(slots) + [dip2(slots)]
    return [(values[4 * index] << 6) | (values[4 * index + 1] << 4)
            | (values[4 * index + 2] << 2) | values[4 * index + 3]
            for index in range(FRAME_BYTES)]


def frame_start(byte):
    return (byte >> 2) == 0x3F and (byte & 3) != 3


# Register map
REGISTERS = {
    "ID": (0x0000, "R", 0x4B530000 + CHANNELS),
    "CONTROL": (0x0001, "RW", 0x00000001),
    "MAXBURST": (0x0002, "RW", 0x00000048),
    "LOOPMAX": (0x0003, "RW", 0x00000100),
    "SYNC": (0x0004, "RW", 0x00000424),
    "STATE": (0x0005, "R", 0),
    "CODE_ERRORS": (0x0010, "RC", 0),
    "DISP_ERRORS": (0x0011, "RC", 0),
    "DIP4_ERRORS": (0x0012, "RC", 0),
    "SPACING_ERRORS": (0x0013, "RC", 0),
    "RX_BAD_CHANNEL": (0x0014, "RC", 0),
    "RX_REGION_FULL": (0x0015, "RC", 0),
    "RX_MISSING_SOP": (0x0016, "RC", 0),
    "RX_MISSING_EOP": (0x0017, "RC", 0),
    "DIP2_ERRORS": (0x0018, "RC", 0),
    "SYNC_LOSSES": (0x0019, "RC", 0),
    "LOCK_LOSSES": (0x001A, "RC", 0),
    "TX_BAD_CHANNEL": (0x001B, "RC", 0),
}
COUNTERS = [name for name, (_, access, _) in REGISTERS.items() if access == "RC"]
RX_CALENDAR = 0x0100
TX_CALENDAR = 0x0180

RING_DONE = 0
RING_IN_RESET = 1
RING_NO_REGISTER = 2


def ring_request(write, address, data=0, node=0):
    return [(0x80 if write else 0) | node, address >> 8, address & 0xFF,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


def ring_response(request, status, data):
    return [request[0] | 0x40 | (status << 4)] + request[1:3] + [
        (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


class RegisterFile:
    """Register side of the ring node, with the data domains either running or in reset."""

    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.values = {address: reset for address, _, reset in REGISTERS.values()}
        self.values[0x0000] = 0x4B530000 + channels
        for slot in range(SLOTS):
            self.values[RX_CALENDAR + slot] = slot % channels
            self.values[TX_CALENDAR + slot] = slot % channels
        self.masks = {0x0001: 0x1, 0x0002: 0xFF, 0x0003: 0xFFF, 0x0004: 0xFFF}
        self.counters = {REGISTERS[name][0] for name in COUNTERS}

    def access(self, request, in_reset=False):
        write = request[0] >> 7
        address = (request[1] << 8) | request[2]
        data = int.from_bytes(bytes(request[3:7]), "big")
        if in_reset:
            return ring_response(request, RING_IN_RESET, data if write else 0)
        if address not in self.values:
            return ring_response(request, RING_NO_REGISTER, data if write else 0)
        if write:
            if address in self.counters:
                self.values[address] = 0
            elif address in self.masks:
                self.values[address] = data & self.masks[address]
            elif address >= RX_CALENDAR:
                self.values[address] = data & 0xFF
            return ring_response(request, RING_DONE, data)
        return ring_response(request, RING_DONE, self.values[address])

    def count(self, name, events=1):
        address = REGISTERS[name][0]
        self.values[address] = min(0xFFFF, self.values[address] + events)


# Receive status rule
class StatusRule:
    """Decides the slots of the frames that a block sends, from its receive regions.

    Times are lane cycles from reset. Each channel counts the new grant of the
    frame being formed, the standing grant of the last complete frame that
    decided it, and the grants that later frames replaced, in four
    generations. Blocks reported by arrive() are taken off, oldest count
    first, at the channel's next decision or at the next replacement, cut or
    drop, whichever comes first."""

    GENERATIONS = 4

    def __init__(self, maxburst1=8, maxburst2=4, loopmax=REGISTERS["LOOPMAX"][2], channels=CHANNELS):
        self.maxburst1 = maxburst1
        self.maxburst2 = maxburst2
        self.loopmax = loopmax
        self.channels = channels
        region = 512 // channels
        self.new = [0] * channels
        self.standing = [region] * channels
        self.replaced = [[0] * self.GENERATIONS for _ in range(channels)]
        self.ends = [None] * self.GENERATIONS
        self.head = 0
        self.arrived = [0] * channels
        self.decided = set()

    @property
    def retire(self):
        """Lane cycles from a replacement to the drop of its generation, in whole clk_qtr cycles."""
        return 4 * -(-(self.loopmax + 52) // 4) + 4 * self.maxburst1

    def arrive(self, channel, blocks=1):
        if channel < self.channels:
            self.arrived[channel] += blocks

    def outstanding(self, channel):
        return self.new[channel] + self.standing[channel] + sum(self.replaced[channel])

    def _take_off(self, channel):
        rest = self.arrived[channel]
        counts = self.replaced[channel]
        for step in range(1, self.GENERATIONS + 1):
            index = (self.head + step) % self.GENERATIONS
            taken = min(rest, counts[index])
            counts[index] -= taken
            rest -= taken
        taken = min(rest, self.standing[channel])
        self.standing[channel] -= taken
        rest -= taken
        self.new[channel] -= min(rest, self.new[channel])
        self.arrived[channel] = 0

    def _drop(self, ending):
        if not ending:
            return
        for channel in range(self.channels):
            self._take_off(channel)
            for index in ending:
                self.replaced[channel][index] = 0
        for index in ending:
            self.ends[index] = None

    def advance(self, now):
        """Drop every generation whose time ends at or before now."""
        self._drop([index for index, end in enumerate(self.ends) if end is not None and end <= now])

    def replace(self, now):
        """The frame's last byte is taken for sending at now, so its grants replace the standing ones.

        A generation that ends at now still counts as running here, as in the
        design. When the next one runs, the newest takes the replaced grants
        and its time starts again."""
        following = (self.head + 1) % self.GENERATIONS
        fresh = self.ends[following] is None or self.ends[following] < now
        target = following if fresh else self.head
        self._drop([index for index, end in enumerate(self.ends)
                    if end is not None and (end < now or (end == now and index != target))])
        for channel in range(self.channels):
            self._take_off(channel)
        for channel in self.decided:
            self.replaced[channel][target] += self.standing[channel]
            self.standing[channel] = self.new[channel]
            self.new[channel] = 0
        self.ends[target] = now + self.retire
        self.head = target
        self.decided = set()

    def cut(self, now):
        """Framing only is sent before the frame's last byte, so the far end never applies its grants."""
        self.advance(now)
        for channel in self.decided:
            self._take_off(channel)
            self.new[channel] = 0
        self.decided = set()

    def decide(self, channel, free, now):
        if channel >= self.channels:
            return SATISFIED
        self.advance(now)
        self._take_off(channel)
        self.decided.add(channel)
        outstanding = self.outstanding(channel)
        if free >= outstanding + self.maxburst1:
            grant, status = self.maxburst1, STARVING
        elif free >= outstanding + self.maxburst2:
            grant, status = self.maxburst2, HUNGRY
        else:
            return SATISFIED
        self.new[channel] += grant
        return status

    def frame(self, calendar, free, times, end=None):
        """Slots of one complete frame; free by channel, times by byte of the frame.

        The frame replaces the standing grants at end, by default one byte
        after its last byte."""
        decided = {}
        slots = []
        for slot, channel in enumerate(calendar):
            if channel >= self.channels:
                slots.append(SATISFIED)
                continue
            if channel not in decided:
                decided[channel] = self.decide(channel, free[channel], times[(slot + 3) // 4])
            slots.append(decided[channel])
        self.replace(times[-1] + 4 if end is None else end)
        return slots


# Transmit credits
class StatusReceiver:
    """Frames the received status bytes and keeps the transmit credits."""

    def __init__(self, maxburst1=8, maxburst2=4, lose=4, regain=2, channels=CHANNELS):
        self.maxburst = {STARVING: maxburst1, HUNGRY: maxburst2, SATISFIED: 0}
        self.lose = lose
        self.regain = regain
        self.channels = channels
        self.calendar = [slot % channels for slot in range(SLOTS)]
        self.credit = [0] * channels
        self.sync = False
        self.hold = True
        self.bad_run = 0
        self.good_run = 0
        self.frame = None
        self.expect_start = False
        self.dip2_errors = 0
        self.sync_losses = 0
        self.frames_applied = 0

    def _zero(self):
        self.credit = [0] * self.channels
        self.hold = True

    def _bad(self, framing_only):
        self._zero()
        self.good_run = 0
        if framing_only:
            return
        self.bad_run += 1
        self.dip2_errors += 1
        if self.sync and self.bad_run >= self.lose:
            self.sync = False
            self.sync_losses += 1

    def _good(self, values):
        self.bad_run = 0
        self.good_run += 1
        if not self.sync and self.good_run >= self.regain:
            self.sync = True
        if self.sync:
            self.hold = False
            refreshed = set()
            for slot, value in enumerate(values[3:3 + SLOTS]):
                channel = self.calendar[slot]
                if channel < self.channels and channel not in refreshed:
                    refreshed.add(channel)
                    self.credit[channel] = self.maxburst[value]
            self.frames_applied += 1

    def lock_lost(self):
        self._zero()
        self.frame = None
        self.expect_start = False

    def byte(self, value):
        if value == 0xFF:
            self.frame = None
            self.expect_start = False
            self._bad(framing_only=True)
            return

        # A lost frame start fails one frame, then the receiver hunts without counting
        if self.frame is None:
            if frame_start(value):
                self.frame = [value]
            elif self.expect_start:
                self._bad(framing_only=False)
            self.expect_start = False
            return
        if frame_start(value):
            self._bad(framing_only=False)
            self.frame = [value]
            return
        self.frame.append(value)
        if len(self.frame) == FRAME_BYTES:
            values = []
            for item in self.frame:
                values += [(item >> shift) & 3 for shift in (6, 4, 2, 0)]
            slots = values[3:3 + SLOTS]
            if FRAMING not in slots and dip2(slots) == values[-1]:
                self._good(values)
            else:
                self._bad(framing_only=False)
            self.frame = None
            self.expect_start = True

    def debit(self, channel, blocks):
        assert blocks <= self.credit[channel]
        self.credit[channel] -= blocks


# Line sender
class Word:
    __slots__ = ("high", "high_k", "low", "low_k", "kind", "inject")

    def __init__(self, high, high_k, low, low_k, kind, inject=None):
        self.high = high
        self.high_k = high_k
        self.low = low
        self.low_k = low_k
        self.kind = kind
        self.inject = inject or {}

    def value(self):
        return (self.high << 8) | self.low


def rule_a_pads(count):
    """Pads after a burst of count payload words that rule A asks before the next pair."""
    return max(0, 4 * ((count + 3) // 4) - 2 - count)


class LineWriter:
    """Builds a legal lane-cycle stream; every freedom of the line format is a parameter."""

    def __init__(self, seed=1, align_phase=0):
        self.random = random.Random(seed)
        self.cycles = []
        self.partial = []
        self.align_phase = align_phase
        self.ready = 1
        self.flags = 0
        self.status_queue = []
        self.last_status_cycle = -1000
        self.covered = []
        self.pending_eops = 0
        self.pad_due = 0
        self.words = 0
        self.pair_positions = []
        self.start_rd = [-1, -1, -1, -1]

    # cycle bookkeeping
    def next_cycle(self):
        """Index of the cycle that the next word lands in."""
        index = len(self.cycles)
        if not self.partial and (index - self.align_phase) % ALIGN_PERIOD == 0:
            index += 1
        return index

    def word_position(self):
        return len(self.partial)

    def _close_cycle(self):
        self.cycles.append(("data", self.partial, self.ready, self.flags))
        self.flags = 0
        self.partial = []

    def _emit(self, word):
        if not self.partial and (len(self.cycles) - self.align_phase) % ALIGN_PERIOD == 0:
            self.cycles.append(("align", None, self.ready, self.flags))
            self.flags = 0
        self.partial.append(word)
        self.words += 1
        if len(self.partial) == 2:
            self._close_cycle()

    def mark(self, flag):
        self.flags |= flag

    # words
    def pad(self, count=1):
        for _ in range(count):
            self._emit(Word(K28_0, True, K28_0, True, "pad"))

    def _flush_pads(self, extra=0):
        self.pad(self.pad_due + extra)
        self.pad_due = 0

    def pair(self, payload_control, sop=0, channel=0, status=True, extra_pads=0,
             corrupt=None, force_status=False):
        self._flush_pads(extra_pads)
        cycle = self.next_cycle()
        self.pair_positions.append((cycle, self.word_position()))
        use_status = status and self.status_queue and (
            force_status or cycle - self.last_status_cycle >= 4)
        if use_status:
            byte = self.status_queue.pop(0)
            self.last_status_cycle = cycle
            self._emit(Word(K28_2, True, byte, False, "marker"))
        else:
            self._emit(Word(K28_4, True, 0x00, False, "marker"))
        word = control_word(payload_control, self.pending_eops, sop, channel, self.covered)
        if corrupt is not None:
            word = corrupt(word)
        self._emit(Word(word >> 8, False, word & 0xFF, False, "control"))
        self.covered = []
        self.pending_eops = 0

    def payload(self, data, inject=None):
        """Payload words of a burst, data as bytes, two per word."""
        assert len(data) % 2 == 0
        inject = inject or {}
        for index in range(len(data) // 2):
            word = Word(data[2 * index], False, data[2 * index + 1], False, "payload",
                        inject.get(index))
            self.covered.append(word.value())
            self._emit(word)

    def burst(self, channel, sop, data, end=False, abort=False, status=True, extra_pads=0,
              corrupt=None, inject=None, rule_a=True, force_status=False):
        """One burst: payload control pair, payload and the pads that rule A asks for."""
        count = (len(data) + 1) // 2
        body = bytes(data) + (b"\x00" if len(data) % 2 else b"")
        self.pair(1, sop, channel, status, extra_pads, corrupt, force_status)
        self.payload(body, inject)
        if rule_a:
            self.pad_due = rule_a_pads(count)
        if abort:
            self.pending_eops = 1
        elif end:
            self.pending_eops = 2 if len(data) % 2 == 0 else 3
        else:
            self.pending_eops = 0

    def idle(self, count=1, status=True):
        for _ in range(count):
            self.pair(0, 0, 0, status)

    def idle_until(self, cycle, status=True):
        while self.next_cycle() < cycle:
            self.idle(1, status)

    def finish(self, tail=64):
        """Close the stream on a cycle boundary after idle pairs."""
        self._flush_pads(1 if (self.words + self.pad_due) % 2 else 0)
        self.idle(tail)
        assert not self.partial

    # symbols
    def symbols(self):
        """Encode every cycle: returns a list of (four codes, ready, flags)."""
        rd = list(self.start_rd)
        result = []
        for kind, words, ready, flags in self.cycles:
            codes = []
            if kind == "align":
                for lane in range(4):
                    code, rd[lane] = encode_symbol(K28_5, True, rd[lane])
                    codes.append(code)
            else:
                for index, word in enumerate(words):
                    for half in range(2):
                        lane = 2 * index + half
                        byte = word.high if half == 0 else word.low
                        k = word.high_k if half == 0 else word.low_k
                        injection = word.inject.get(half) if word.inject else None
                        if injection == "code":
                            # A D.21 sub-block with a 4b part that no table has, so that no
                            # decoder can take it for a K symbol
                            code = bits_to_code("1010101111" if rd[lane] < 0 else "1010100000")
                            rd[lane] = -rd[lane]
                        elif injection == "disparity":
                            code, _ = encode_symbol(0x20, False, -rd[lane])
                        else:
                            code, rd[lane] = encode_symbol(byte, k, rd[lane])
                        codes.append(code)
            result.append((codes, ready, flags))
        return result


def check_commas(symbol_cycles):
    """Commas may appear only on symbol boundaries, or comma alignment would slip."""
    commas = ("0011111", "1100000")
    for lane in range(4):
        stream = "".join(code_to_bits(codes[lane]) for codes, _, _ in symbol_cycles)
        for pattern in commas:
            start = stream.find(pattern)
            while start >= 0:
                if start % 10 != 0:
                    raise AssertionError("comma off the boundary on lane %d at bit %d"
                                         % (lane, start))
                start = stream.find(pattern, start + 1)


# Line receiver
def parse_symbols(symbol_cycles, start_rd=(-1, -1, -1, -1)):
    """Decode an aligned, deskewed stream into words, deleting alignment cycles."""
    rd = list(start_rd)
    words = []
    for cycle, (codes, _, _) in enumerate(symbol_cycles):
        decoded = []
        for lane in range(4):
            byte, k, code_error, disparity_error, rd[lane] = decode_symbol(codes[lane], rd[lane])
            decoded.append((byte, k, code_error, disparity_error))
        if all(k and byte == K28_5 for byte, k, _, _ in decoded):
            continue
        for index in range(2):
            high, low = decoded[2 * index], decoded[2 * index + 1]
            words.append({
                "cycle": cycle,
                "high": high[0], "high_k": high[1], "low": low[0], "low_k": low[1],
                "code_errors": int(high[2]) + int(low[2]),
                "disparity_errors": int(high[3]) + int(low[3]),
            })
    return words


class RxWord:
    __slots__ = ("channel", "sop", "eop", "vbytes", "err", "data", "check_data",
                 "check_vbytes", "error_word", "merge", "optional", "block_end", "read")

    def __init__(self, channel, sop, data):
        self.channel = channel
        self.sop = sop
        self.eop = 0
        self.vbytes = 0
        self.err = 0
        self.data = data
        self.check_data = True
        self.check_vbytes = False
        self.error_word = False
        self.merge = False
        self.optional = False
        self.block_end = False
        self.read = False

    def header(self):
        return (self.channel << 6) | (self.sop << 5) | (self.eop << 4) | (self.vbytes << 1) | self.err


class Receiver:
    """Receive word layer and buffer, per the line format and the Errors table.

    With drain set, the client takes words as fast as they are released, so
    a region never fills. Without it nothing leaves, but the client RX port
    reads the first PORT_WORDS words released after the client held off into
    its output stage, and the blocks that they end are free again."""

    def __init__(self, channels=CHANNELS, dip4_limit=4):
        self.channels = channels
        self.dip4_limit = dip4_limit
        self.counters = {name: 0 for name in COUNTERS}
        self.output = []
        self.status_bytes = []
        self.open = [False] * 256
        self.sticky = [False] * 256
        self.packet_words = [0] * 256
        self.last_word = [None] * 256
        self.used_blocks = [0] * 256
        self.error_groups = [0] * 256
        self.group_words = [0] * 256
        self.block_after_group = [False] * 256
        self.drain = True
        self.port_words = 0
        self.burst = None
        self.acc = 0
        self.tainted = False
        self.expect_control = False
        self.index = 0
        self.previous_pair = None
        self.last_status_cycle = None
        self.dip4_run = 0

    def set_drain(self, drain):
        if drain and not self.drain:
            self.used_blocks = [0] * 256
            self.error_groups = [0] * 256
            self.group_words = [0] * 256
        if self.drain and not drain:
            self.port_words = 0
        self.drain = drain

    # buffer side
    def _deliver(self, word):
        word.read = self.drain or self.port_words < PORT_WORDS
        if not self.drain and word.read:
            self.port_words += 1
            # A block stored while the client took words was never counted
            if word.block_end and self.used_blocks[word.channel] > 0:
                self.used_blocks[word.channel] -= 1
        self.output.append(word)
        self.packet_words[word.channel] += 1
        self.last_word[word.channel] = word

    def _finish_packet(self, channel):
        self.open[channel] = False
        self.sticky[channel] = False
        self.packet_words[channel] = 0
        self.last_word[channel] = None

    def _error_end(self, channel, burst):
        """End the open packet of a channel with err on its last stored word, or by an error word
        once that word has been read for the port. While the client takes words, the word may or
        may not have been read, so both ends are expected."""
        last = self.last_word[channel]
        if burst is not None and burst["channel"] == channel and burst["held"] is not None:
            word = burst["held"]
            burst["held"] = None
            word.eop = 1
            word.err = 1
            word.check_vbytes = False
            word.merge = True
            word.block_end = True
            self._deliver(word)
        elif last is not None and not last.read:
            last.eop = 1
            last.err = 1
            last.vbytes = 0
            last.check_vbytes = True
        else:
            if not self._join_group(channel):
                self._finish_packet(channel)
                return
            word = RxWord(channel, 1 if self.packet_words[channel] == 0 else 0, 0)
            word.eop = 1
            word.err = 1
            word.error_word = True
            word.check_vbytes = True
            if self.last_word[channel] is not None:
                self.last_word[channel].merge = True
            self._deliver(word)
        self._finish_packet(channel)

    def _join_group(self, channel):
        """Place a waiting error word in its channel's groups; False if it shows nothing."""
        if self.drain:
            return True
        if self.error_groups[channel] == 0 or self.block_after_group[channel]:
            self.error_groups[channel] += 1
            self.group_words[channel] = 1
            self.block_after_group[channel] = False
            return True
        if self.group_words[channel] >= ERROR_GROUP_WORDS and self.packet_words[channel] == 0:
            return False
        self.group_words[channel] += 1
        return True

    def _store(self, burst, data, byte_count, known):
        if burst["cut"]:
            return
        channel = burst["channel"]
        if burst["stored"] % 2 == 0 and not self.drain:
            if self.used_blocks[channel] >= BLOCKS or self.error_groups[channel] >= 2:
                burst["cut"] = True
                self.sticky[channel] = True
                self.counters["RX_REGION_FULL"] += 1
                return
            self.used_blocks[channel] += 1
            self.block_after_group[channel] = True
        first = burst["sop"] and burst["stored"] == 0
        word = RxWord(channel, 1 if first else 0, data)
        word.vbytes = byte_count & 7
        word.check_data = known and byte_count == 8
        if burst["held"] is not None:
            burst["held"].block_end = burst["stored"] % 2 == 0
            self._deliver(burst["held"])
        burst["held"] = word
        burst["stored"] += 1

    def _flush_bytes(self, burst):
        if burst["bytes"]:
            count = len(burst["bytes"])
            data = int.from_bytes(bytes(burst["bytes"] + [0] * (8 - count)), "big")
            self._store(burst, data, count, not burst["unknown"])
            burst["bytes"] = []
            burst["unknown"] = False

    def _pack(self, burst, value, unknown):
        burst["payload"] += 1
        if burst["payload"] > MAX_BURST_WORDS:
            if not burst["long"]:
                burst["long"] = True
                self.counters["SPACING_ERRORS"] += 1
                self.sticky[burst["channel"]] = True
            return
        burst["bytes"] += [value >> 8, value & 0xFF]
        burst["unknown"] = burst["unknown"] or unknown
        if len(burst["bytes"]) == 8:
            self._flush_bytes(burst)

    def _close(self, eops, failed):
        burst = self.burst
        self.burst = None
        if burst is None or burst["dropped"]:
            return
        channel = burst["channel"]
        self._flush_bytes(burst)
        if failed or eops == 1:
            self._error_end(channel, burst)
        elif eops in (2, 3):
            word = burst["held"]
            if word is None:
                self._error_end(channel, burst)
                return
            burst["held"] = None
            if burst["cut"]:
                self.sticky[channel] = True
            word.block_end = True
            word.eop = 1
            word.err = 1 if self.sticky[channel] else 0
            if word.err:
                word.check_vbytes = False
                word.merge = True
            else:
                if eops == 3:
                    word.vbytes = (word.vbytes - 1) & 7
                word.check_vbytes = True
                word.check_data = not burst["unknown_any"]
            self._deliver(word)
            self._finish_packet(channel)
        else:
            if burst["payload"] % BLOCK_WORDS and not burst["long"]:
                self.counters["SPACING_ERRORS"] += 1
                self.sticky[channel] = True
            if burst["held"] is not None:
                burst["held"].block_end = True
                self._deliver(burst["held"])

    def _open(self, channel, sop):
        burst = {"channel": channel, "sop": sop, "dropped": False, "cut": False, "long": False,
                 "bytes": [], "unknown": False, "unknown_any": False, "payload": 0,
                 "stored": 0, "held": None, "ended": False}
        if channel >= self.channels:
            self.counters["RX_BAD_CHANNEL"] += 1
            burst["dropped"] = True
        elif sop and self.open[channel]:
            self.counters["RX_MISSING_EOP"] += 1
            self._error_end(channel, None)
            self.open[channel] = True
        elif not sop and not self.open[channel]:
            self.counters["RX_MISSING_SOP"] += 1
            burst["dropped"] = True
        else:
            self.open[channel] = True
        self.burst = burst

    # word layer
    def word(self, word):
        code_errors = word.get("code_errors", 0)
        disparity_errors = word.get("disparity_errors", 0)
        self.counters["CODE_ERRORS"] += code_errors
        self.counters["DISP_ERRORS"] += disparity_errors
        unknown = bool(code_errors or disparity_errors)
        if unknown:
            self.tainted = True
        value = (word["high"] << 8) | word["low"]
        index = self.index
        self.index += 1
        if self.expect_control:
            self.expect_control = False
            self._control(value)
            return
        if word["high_k"] and word["high"] in (K28_2, K28_4):
            self._marker(word, index)
            return
        if word["high_k"] and word["high"] == K28_0:
            if self.burst is not None:
                self.burst["ended"] = True
            return
        self.acc = rotate_left(self.acc) ^ value
        burst = self.burst
        if burst is not None and burst.get("pending") and not burst["ended"]:
            self._open(burst["channel"], burst["sop"])
            if self.previous_pair is not None and self.previous_pair[1] is burst:
                self.previous_pair = (self.previous_pair[0], self.burst)
            burst = self.burst
        if burst is not None and not burst["dropped"] and not burst["ended"]:
            burst["unknown_any"] = burst["unknown_any"] or unknown
            self._pack(burst, value, unknown)

    def _marker(self, word, index):
        if self.previous_pair is not None:
            start, burst = self.previous_pair
            if burst is not None:
                need = 4 * ((burst["payload"] + 3) // 4)
                if index - start < need:
                    self.counters["SPACING_ERRORS"] += 1
        self.previous_pair = (index, None)
        if word["high"] == K28_2:
            cycle = word["cycle"]
            if self.last_status_cycle is not None and cycle - self.last_status_cycle < 4:
                self.counters["SPACING_ERRORS"] += 1
            self.last_status_cycle = cycle
            self.status_bytes.append((cycle, word["low"]))
        self.expect_control = True

    def _control(self, value):
        expected = dip4_accumulated(self.acc, value)
        failed = self.tainted or expected != (value & 0xF)
        self.acc = 0
        self.tainted = False
        eops = (value >> 13) & 3

        # Drop a zero-word burst whole, so that the close of this control word closes nothing
        if self.burst is not None and self.burst.get("pending"):
            self.counters["SPACING_ERRORS"] += 1
            self.burst = None

        if failed:
            self.counters["DIP4_ERRORS"] += 1
            self.dip4_run += 1
            burst = self.burst
            if burst is not None and not burst["dropped"] and self.open[burst["channel"]]:
                self._close(0, True)
            self.burst = None
            for channel in range(self.channels):
                if self.open[channel]:
                    self.sticky[channel] = True
            if value >> 15:
                self.burst = {"channel": None, "dropped": True, "payload": 0, "ended": False}
        else:
            self.dip4_run = 0
            self._close(eops, False)

            # Open the burst only at its first payload word
            if value >> 15:
                self.burst = {"pending": True, "channel": (value >> 4) & 0xFF, "sop": (value >> 12) & 1,
                              "dropped": False, "payload": 0, "ended": False}
        if self.previous_pair is not None:
            self.previous_pair = (self.previous_pair[0], self.burst)

    def run(self, words):
        for word in words:
            self.word(word)
        return self


# Random stream for the self-test
def random_packets(generator, count, channels=CHANNELS):
    packets = []
    for _ in range(count):
        length = generator.choice([1, 2, 3, 9, 16, 17, 41, 63, 64, 65, 128, 200])
        packets.append((generator.randrange(channels),
                        bytes(generator.randrange(256) for _ in range(length))))
    return packets


def write_packets(writer, packets, generator):
    """Send packets as legal bursts, using every freedom that the rules give."""
    for channel, data in packets:
        offset = 0
        while True:
            remaining = len(data) - offset
            if remaining > 64:
                size = generator.choice([16, 32, 48, 64])
            else:
                size = remaining
            end = offset + size >= len(data)
            writer.burst(channel, 1 if offset == 0 else 0, data[offset:offset + size], end=end,
                         extra_pads=generator.choice([0, 0, 0, 1, 2, 3]))
            offset += size
            if generator.random() < 0.2:
                writer.idle(generator.randrange(1, 4))
            if end:
                break


def expected_words(channel, data):
    words = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        word = RxWord(channel, 1 if start == 0 else 0,
                      int.from_bytes(chunk + bytes(8 - len(chunk)), "big"))
        if start + 8 >= len(data):
            word.eop = 1
            word.vbytes = len(chunk) & 7
        words.append(word)
    return words


def same_word(got, want):
    if (got.channel, got.sop, got.eop, got.err) != (want.channel, want.sop, want.eop, want.err):
        return False
    if got.eop and not got.err:
        count = got.vbytes or 8
        mask = ((1 << (8 * count)) - 1) << (8 * (8 - count))
        return got.vbytes == want.vbytes and (got.data & mask) == (want.data & mask)
    return got.data == want.data


# Self-tests
def self_test():
    print("self-test: 8b/10b codes")
    known = [
        (0xBC, True, -1, "0011111010"), (0xBC, True, 1, "1100000101"),
        (0x1C, True, -1, "0011110100"), (0x5C, True, -1, "0011110101"),
        (0x9C, True, -1, "0011110010"), (0xFC, True, -1, "0011111000"),
        (0x00, False, -1, "1001110100"), (0x00, False, 1, "0110001011"),
        (0xB5, False, -1, "1010101010"), (0x4A, False, -1, "0101010101"),
        (0xF1, False, -1, "1000110111"), (0xF1, False, 1, "1000110001"),
        (0xEB, False, 1, "1101001000"), (0x07, False, -1, "1110001011"),
        (0xF7, True, -1, "1110101000"), (0x3C, True, -1, "0011111001"),
    ]
    for byte, k, rd, bits in known:
        code, _ = encode_symbol(byte, k, rd)
        assert code_to_bits(code) == bits, (hex(byte), k, rd, code_to_bits(code), bits)
    count = 0
    for code, entry in DECODE.items():
        bits = code_to_bits(code)
        ones = bits.count("1")
        assert ones in (4, 5, 6), bits
        assert "000000" not in bits and "111111" not in bits, bits
        for rd, (byte, k, rd_out) in entry.items():
            assert decode_symbol(code, rd)[:4] == (byte, k, False, False)
            assert rd_out == (rd if ones == 5 else -rd)
            count += 1
    assert count == 2 * (256 + len(VALID_K)), count
    code, rd = encode_symbol(0x20, False, 1)
    assert decode_symbol(code, -1)[3] and rd == -1
    assert decode_symbol(bits_to_code("1010101111"), -1)[2]
    assert decode_symbol(bits_to_code("1010100000"), 1)[2]

    # 0x905F: nibbles 9 ^ 0 ^ 5 ^ F = 3, so the SOP control word for channel 5 is 0x9053.
    # 0x1234, 0xABCD, then 0x400F: acc = 0x1234, 0x2468 ^ 0xABCD = 0x8FA5,
    # 0x1F4B ^ 0x400F = 0x5F44, and 5 ^ F ^ 4 ^ 4 = A, so the closing word is 0x400A.
    print("self-test: DIP-4")
    assert control_word(0, 0, 0, 0, []) == 0x000F
    assert control_word(1, 0, 1, 5, []) == 0x9053
    assert control_word(0, 2, 0, 0, [0x1234, 0xABCD]) == 0x400A
    assert dip4([0x1234, 0xABCD, 0x400F]) == 0xA

    # All STARVING gives 0. Slot 0 at 01 alone is swapped 127 times, so 10.
    # All SATISFIED runs 10, 11, 01, 00 and repeats every four slots, so 00.
    # Slot 127 at 10 alone is applied last, so 10.
    print("self-test: DIP-2 and status frames")
    assert dip2([0] * SLOTS) == 0
    assert dip2([1] + [0] * 127) == 2
    assert dip2([2] * SLOTS) == 0
    assert dip2([1] * SLOTS) == 0
    assert dip2([0] * 127 + [2]) == 2
    frame = status_frame([0] * SLOTS)
    assert frame[0] == 0xFC and frame[-1] == 0x00 and len(frame) == FRAME_BYTES
    frame = status_frame([1] + [0] * 127)
    assert frame[0] == 0xFD and frame[-1] == 0x02
    assert frame_start(0xFC) and frame_start(0xFE) and not frame_start(0xFF)

    print("self-test: receive status rule")
    rule = StatusRule()
    assert rule.retire == 340
    assert StatusRule(loopmax=2000).retire == 2084 and StatusRule(loopmax=30).retire == 116

    # The reset count stands until the first frame is replaced and drops a retirement time later,
    # while a channel that the frame did not decide keeps it
    assert rule.decide(3, BLOCKS, 0) == SATISFIED
    rule.replace(132)
    rule.advance(132 + 339)
    assert rule.outstanding(3) == BLOCKS and rule.outstanding(4) == BLOCKS
    rule.advance(132 + 340)
    assert rule.outstanding(3) == 0 and rule.outstanding(4) == BLOCKS
    assert rule.decide(3, BLOCKS, 500) == STARVING and rule.outstanding(3) == 8

    # Blocks of the reset count that arrive free its space at once
    rule = StatusRule()
    rule.arrive(4, 10)
    rule.arrive(5, 6)
    assert rule.decide(4, BLOCKS, 100) == STARVING and rule.outstanding(4) == 14
    assert rule.decide(5, BLOCKS, 100) == HUNGRY and rule.outstanding(5) == 14
    assert rule.decide(200, BLOCKS, 100) == SATISFIED

    # Arrivals come off the oldest generation first, then the standing grant, then the new grant.
    # With generation 0 the newest, generation 1 is the oldest.
    rule.replaced[6] = [4, 3, 0, 8]
    rule.standing[6] = 2
    rule.new[6] = 5
    rule.arrive(6, 9)
    assert rule.decide(6, 4, 300) == SATISFIED and rule.replaced[6] == [4, 0, 0, 2]
    rule.arrive(6, 7)
    assert rule.decide(6, 4, 301) == SATISFIED and rule.replaced[6] == [0, 0, 0, 0]
    assert rule.standing[6] == 1 and rule.new[6] == 5
    rule.arrive(6, 20)
    assert rule.decide(6, 4, 302) == HUNGRY and rule.outstanding(6) == 4

    # A grant stands until the next frame that decides the channel is replaced, and its
    # remainder drops a retirement time later. A cut frame drops its new grant at once.
    rule = StatusRule()
    rule.standing[7] = 0
    assert rule.decide(7, 12, 1000) == STARVING
    rule.replace(1132)
    assert rule.decide(7, 12, 1140) == HUNGRY and rule.outstanding(7) == 12
    rule.arrive(7, 2)
    rule.replace(1264)
    assert rule.replaced[7][rule.head] == 6 and rule.standing[7] == 4
    rule.advance(1264 + 339)
    assert rule.outstanding(7) == 10
    rule.advance(1264 + 340)
    assert rule.outstanding(7) == 4
    rule.advance(9000)
    assert rule.outstanding(7) == 4
    assert rule.decide(7, 12, 9000) == STARVING and rule.outstanding(7) == 12
    rule.cut(9010)
    assert rule.outstanding(7) == 4 and rule.standing[7] == 4

    # A fifth replacement while four generations run joins the newest and starts its time again,
    # and the older generations keep their time
    rule = StatusRule(loopmax=2000)
    first_free = {8: 0, 9: 2, 10: 3}
    for channel in first_free:
        rule.standing[channel] = 0
    for frame in range(5):
        start = 132 * frame
        decisions = [rule.decide(channel, 8 if frame >= first else 0, start + 20)
                     for channel, first in first_free.items()]
        assert decisions == [
            [STARVING, SATISFIED, SATISFIED],
            [SATISFIED, SATISFIED, SATISFIED],
            [SATISFIED, STARVING, SATISFIED],
            [SATISFIED, SATISFIED, STARVING],
            [SATISFIED, SATISFIED, SATISFIED],
        ][frame], (frame, decisions)
        rule.replace(start + 132)
    assert rule.ends.count(None) == 0 and rule.ends[rule.head] == 660 + 2084
    rule.advance(264 + 2083)
    assert [rule.outstanding(channel) for channel in (8, 9, 10)] == [8, 8, 8]
    rule.advance(264 + 2084)
    assert [rule.outstanding(channel) for channel in (8, 9, 10)] == [0, 8, 8]
    rule.advance(660 + 2083)
    assert [rule.outstanding(channel) for channel in (8, 9, 10)] == [0, 8, 8]
    rule.advance(660 + 2084)
    assert [rule.outstanding(channel) for channel in (8, 9, 10)] == [0, 0, 0]

    # A LOOPMAX write takes effect at the next replacement
    rule = StatusRule(loopmax=2000)
    rule.standing[11] = 0
    rule.standing[12] = 0
    assert rule.decide(11, 8, 10) == STARVING
    rule.replace(132)
    assert rule.decide(11, 8, 140) == SATISFIED and rule.decide(12, 8, 140) == STARVING
    rule.replace(264)
    rule.loopmax = 0
    assert rule.decide(12, 8, 270) == SATISFIED
    rule.replace(396)
    rule.advance(396 + 83)
    assert rule.outstanding(11) == 8 and rule.outstanding(12) == 8
    rule.advance(396 + 84)
    assert rule.outstanding(11) == 8 and rule.outstanding(12) == 0
    rule.advance(264 + 2083)
    assert rule.outstanding(11) == 8
    rule.advance(264 + 2084)
    assert rule.outstanding(11) == 0

    # Four slots of a channel in a frame grant once, so the second granted frame is HUNGRY then SATISFIED
    rule = StatusRule()
    calendar = [slot % CHANNELS for slot in range(SLOTS)]
    times = [4 * index for index in range(FRAME_BYTES)]
    free = [BLOCKS] * CHANNELS
    free[5] = 6
    slots = rule.frame(calendar, free, times)
    assert slots == [SATISFIED] * SLOTS
    slots = rule.frame(calendar, free, [484 + time for time in times])
    assert slots[0] == STARVING and slots[5] == HUNGRY
    assert all(slots[slot] == slots[slot % CHANNELS] for slot in range(SLOTS))
    assert rule.outstanding(0) == 8 and rule.outstanding(5) == 4
    slots = rule.frame(calendar, free, [616 + time for time in times])
    assert slots[0] == STARVING and slots[5] == SATISFIED and rule.outstanding(0) == 16
    calendar[7] = 200
    slots = rule.frame(calendar, free, [748 + time for time in times])
    assert slots[7] == SATISFIED and slots[39] == SATISFIED and slots[0] == SATISFIED

    print("self-test: transmit credits")
    receiver = StatusReceiver()
    # The first slot of a channel decides, so slots 0 to 31 give the credits and the rest are ignored.
    slots = [(STARVING, HUNGRY, SATISFIED)[slot % 3] for slot in range(CHANNELS)]
    slots += [SATISFIED] * (SLOTS - CHANNELS)
    good = status_frame(slots)
    bad = list(good)
    bad[-1] ^= 1
    for value in good:
        receiver.byte(value)
    assert receiver.credit[0] == 0 and not receiver.sync
    for value in good:
        receiver.byte(value)
    assert receiver.sync and receiver.credit[:4] == [8, 4, 0, 8] and receiver.credit[31] == 4
    for _ in range(3):
        for value in bad:
            receiver.byte(value)
    assert receiver.sync and receiver.credit[0] == 0 and receiver.dip2_errors == 3
    for value in good:
        receiver.byte(value)
    assert receiver.credit[0] == 8
    receiver.byte(0xFF)
    assert receiver.credit[0] == 0 and receiver.dip2_errors == 3 and receiver.good_run == 0
    for value in good:
        receiver.byte(value)
    assert receiver.credit[0] == 8

    # A lost frame start after a frame is one bad frame, and the hunt after it counts nothing
    for value in [0x00, 0x12, 0x00]:
        receiver.byte(value)
    assert receiver.credit[0] == 0 and receiver.dip2_errors == 4 and receiver.sync
    for value in good:
        receiver.byte(value)
    assert receiver.credit[0] == 8 and receiver.dip2_errors == 4
    for _ in range(4):
        for value in bad:
            receiver.byte(value)
    assert not receiver.sync and receiver.sync_losses == 1
    for value in good:
        receiver.byte(value)
    assert receiver.credit[0] == 0
    for value in good:
        receiver.byte(value)
    assert receiver.sync and receiver.credit[0] == 8

    # A lost byte inside a frame fails that frame alone, since the next start byte restarts
    applied = receiver.frames_applied
    errors = receiver.dip2_errors
    for lost in (1, 17, FRAME_BYTES - 1):
        for value in good[:lost] + good[lost + 1:]:
            receiver.byte(value)
        assert receiver.credit[0] == 8 and receiver.dip2_errors == errors
        receiver.byte(good[0])
        assert receiver.credit[0] == 0 and receiver.dip2_errors == errors + 1
        errors += 1
        for value in good[1:]:
            receiver.byte(value)
        assert receiver.credit[:4] == [8, 4, 0, 8] and receiver.dip2_errors == errors
    assert receiver.sync and receiver.frames_applied == applied + 3

    print("self-test: register ring")
    registers = RegisterFile()
    response = registers.access(ring_request(False, 0x0000))
    assert response == [0x40, 0, 0, 0x4B, 0x53, 0x00, 0x20]
    assert registers.access(ring_request(True, 0x0002, 0x1234))[3:] == [0, 0, 0x12, 0x34]
    assert registers.access(ring_request(False, 0x0002))[3:] == [0, 0, 0, 0x34]
    assert registers.access(ring_request(False, 0x0003))[3:] == [0, 0, 0x01, 0x00]
    assert registers.access(ring_request(False, 0x0006))[0] == 0x60
    assert registers.access(ring_request(False, 0x0001), in_reset=True)[0] == 0x50
    assert registers.access(ring_request(False, 0x0185))[6] == 5

    print("self-test: random legal streams through encode, decode and receive")
    generator = random.Random(7)
    for seed in range(6):
        writer = LineWriter(seed=seed, align_phase=generator.randrange(ALIGN_PERIOD))
        for frame_index in range(8):
            writer.status_queue += status_frame([generator.randrange(3) for _ in range(SLOTS)])
        writer.idle(8)
        packets = random_packets(generator, 60)
        write_packets(writer, packets, generator)
        writer.finish()
        symbols = writer.symbols()
        check_commas(symbols)
        receiver = Receiver().run(parse_symbols(symbols))
        assert all(value == 0 for value in receiver.counters.values()), receiver.counters
        want = {}
        for channel, data in packets:
            want.setdefault(channel, []).extend(expected_words(channel, data))
        got = {}
        for word in receiver.output:
            got.setdefault(word.channel, []).append(word)
        for channel in want:
            assert len(got.get(channel, [])) == len(want[channel]), channel
            for got_word, want_word in zip(got[channel], want[channel]):
                assert same_word(got_word, want_word), (channel, hex(got_word.data))
        status = StatusReceiver()
        for _, value in receiver.status_bytes:
            status.byte(value)
        frames = len(receiver.status_bytes) // FRAME_BYTES
        assert status.dip2_errors == 0 and status.frames_applied == frames - 1 >= 1

    print("self-test: errors table")
    writer = LineWriter(seed=3)
    writer.idle(4)
    writer.burst(5, 1, bytes(range(64)))
    writer.burst(9, 1, bytes(range(64)))
    writer.burst(5, 0, bytes(range(64)), corrupt=lambda word: word ^ 0x0020)
    writer.burst(9, 0, bytes(range(10)), end=True)
    writer.burst(5, 0, bytes(range(20)), end=True)
    writer.burst(70, 1, bytes(range(8)), end=True)
    writer.burst(12, 1, bytes(range(16)))
    writer.burst(12, 1, bytes(range(8)), end=True)
    writer.finish()
    receiver = Receiver().run(parse_symbols(writer.symbols()))
    counters = receiver.counters
    assert counters["DIP4_ERRORS"] == 1 and counters["RX_MISSING_SOP"] == 1, counters
    assert counters["RX_BAD_CHANNEL"] == 1 and counters["RX_MISSING_EOP"] == 1, counters
    channel9 = [word for word in receiver.output if word.channel == 9]
    assert len(channel9) == 8 and channel9[-1].eop and channel9[-1].err
    channel5 = [word for word in receiver.output if word.channel == 5]
    assert len(channel5) == 11 and channel5[-1].err and channel5[-1].vbytes == 4
    channel12 = [word for word in receiver.output if word.channel == 12]
    assert [word.error_word for word in channel12] == [False, False, True, False]
    print("self-test: zero-word bursts")
    writer = LineWriter(seed=4)
    writer.idle(4)
    writer.burst(20, 1, bytes(range(64)))
    # one with sop on a closed channel, so that the packet's later bursts lack sop
    writer.burst(7, 1, b"")
    writer.burst(7, 0, bytes(range(16)))
    writer.burst(7, 0, bytes(range(10)), end=True)
    # one without sop inside its own open packet, followed by pads
    writer.burst(8, 1, bytes(range(16)))
    writer.burst(8, 0, b"")
    writer.pad(2)
    writer.burst(8, 0, bytes(range(6)), end=True)
    # one whose ending control word states the eop of its open packet
    writer.burst(9, 1, bytes(range(16)))
    writer.burst(9, 0, b"", end=True)
    writer.idle(2)
    # six back to back with sop, on a bad channel, without sop, and on an open packet's channel
    for channel in (1, 2, 3, 200, 11, 20):
        writer.burst(channel, 1 if channel != 11 else 0, b"")
    # one ended by a failing control word, which marks the packets still open
    writer.burst(4, 1, b"")
    writer.pair(0, corrupt=lambda word: word ^ 0x0001)
    writer.burst(20, 0, bytes(range(8)), end=True)
    writer.burst(9, 1, bytes(range(8)), end=True)
    writer.burst(8, 1, bytes(range(8)), end=True)
    writer.finish()
    receiver = Receiver().run(parse_symbols(writer.symbols()))
    counters = {name: value for name, value in receiver.counters.items() if value}
    assert counters == {"SPACING_ERRORS": 10, "RX_MISSING_SOP": 2, "RX_MISSING_EOP": 1, "DIP4_ERRORS": 1}, counters
    ends = {}
    for word in receiver.output:
        ends.setdefault(word.channel, []).append((word.sop, word.eop, word.err))
    assert sorted(ends) == [8, 9, 20], ends
    assert ends[8] == [(1, 0, 0), (0, 0, 0), (0, 1, 0), (1, 1, 0)], ends[8]
    assert ends[9] == [(1, 0, 0), (0, 0, 0), (0, 1, 1), (1, 1, 0)], ends[9]
    assert ends[20] == [(1, 0, 0)] + [(0, 0, 0)] * 7 + [(0, 1, 1)], ends[20]
    assert [word.error_word for word in receiver.output if word.channel == 9] == [False, False, True, False]
    print("self-test: passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="kotka-spi4 reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
