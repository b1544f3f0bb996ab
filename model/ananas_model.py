# Ananas-TRG reference model

from bisect import bisect_right
from dataclasses import dataclass, field

LAYERS = 8
BCID_COUNT = 3564
HEADER = 0xA
Z_POSITION = (-15, -13, -11, -9, 9, 11, 13, 15)
COUNTER_MAX = 0xFFFF
CANDIDATE_EDGE = 32
READ_EDGE = 11
CLEAR_EDGE = 14
QUALITY_EDGE = 31
WRITE_DELAY = 2
QUALITY_CLIP = 255

ID_BASE = 0x41545200

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_CONTROL = 0x008
ADDR_TMR_INJECT = 0x00C
ADDR_LAYER_ENABLE = 0x010
ADDR_STRIP_ENABLE = 0x014
ADDR_MIN_CHARGE = 0x018
ADDR_MIN_LAYERS = 0x01C
ADDR_IP_SCALE = 0x020
ADDR_WINDOW = 0x024
ADDR_QUALITY_MAX = 0x028
ADDR_CNT_CAND = 0x040
ADDR_CNT_MASKED = 0x044
ADDR_CNT_PARITY = 0x048
ADDR_PARITY_ADDR = 0x04C
ADDR_CNT_FEW_LAYERS = 0x050
ADDR_CNT_WINDOW = 0x054
ADDR_CNT_QUALITY = 0x058
ADDR_CNT_STRIP_DROP = 0x05C
ADDR_CNT_TMR = 0x060
ADDR_BAND_MAP = 0x800

# address: (name, mask, reset value)
CONFIG_REGISTERS = {
    ADDR_CONTROL: ("CONTROL", 0x3, 0),
    ADDR_LAYER_ENABLE: ("LAYER_ENABLE", 0xFF, 0xFF),
    ADDR_STRIP_ENABLE: ("STRIP_ENABLE", 0xFF, 0xFF),
    ADDR_MIN_CHARGE: ("MIN_CHARGE", 0x3F, 4),
    ADDR_MIN_LAYERS: ("MIN_LAYERS", 0xF, 4),
    ADDR_IP_SCALE: ("IP_SCALE", 0xFFF, 0),
    ADDR_WINDOW: ("WINDOW", 0x7F, 127),
    ADDR_QUALITY_MAX: ("QUALITY_MAX", 0xFF, 255),
}

COUNTER_REGISTERS = {
    ADDR_CNT_CAND: "CNT_CAND",
    ADDR_CNT_MASKED: "CNT_MASKED",
    ADDR_CNT_PARITY: "CNT_PARITY",
    ADDR_CNT_FEW_LAYERS: "CNT_FEW_LAYERS",
    ADDR_CNT_WINDOW: "CNT_WINDOW",
    ADDR_CNT_QUALITY: "CNT_QUALITY",
    ADDR_CNT_STRIP_DROP: "CNT_STRIP_DROP",
    ADDR_CNT_TMR: "CNT_TMR",
}

REGISTER_NAMES = {ADDR_ID: "ID", ADDR_STATUS: "STATUS", ADDR_TMR_INJECT: "TMR_INJECT",
                  ADDR_PARITY_ADDR: "PARITY_ADDR"}
REGISTER_NAMES.update({addr: entry[0] for addr, entry in CONFIG_REGISTERS.items()})
REGISTER_NAMES.update(COUNTER_REGISTERS)


def register_name(address):
    address &= 0xFFC
    if address >= ADDR_BAND_MAP:
        index = (address - ADDR_BAND_MAP) >> 3
        half = "HIGH" if address & 4 else "LOW"
        return f"BAND_MAP[{index}].{half}"
    return REGISTER_NAMES.get(address, f"0x{address:03X}")


# CRC and frames

def crc8(value, width):
    crc = 0
    for bit_index in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> bit_index)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def frame_crc(frame):
    return crc8(frame >> 8, 112)


def make_frame(pads, bcid, header=HEADER, crc_error=0):
    frame = (header & 0xF) << 116 | (pads & ((1 << 96) - 1)) << 20 | (bcid & 0xFFF) << 8
    return frame | (frame_crc(frame) ^ crc_error)


def frame_words(frame):
    return [(frame >> 80) & 0xFFFFFFFFFF, (frame >> 40) & 0xFFFFFFFFFF, frame & 0xFFFFFFFFFF]


def frame_fields(frame):
    return {
        "header": frame >> 116,
        "pads": (frame >> 20) & ((1 << 96) - 1),
        "bcid": (frame >> 8) & 0xFFF,
        "crc": frame & 0xFF,
    }


# Band map words

def parity(value, high, low):
    return bin((value >> low) & ((1 << (high - low + 1)) - 1)).count("1") & 1


def band_word(band, phi, first_groups):
    word = (band & 0xFF) << 54 | (phi & 0x3F) << 48
    for layer, first in enumerate(first_groups):
        word |= (first & 0x3F) << (6 * layer)
    return word


def band_fields(word):
    return {
        "band": (word >> 54) & 0xFF,
        "phi": (word >> 48) & 0x3F,
        "first": [(word >> (6 * layer)) & 0x3F for layer in range(LAYERS)],
    }


def band_parity_ok(word):
    return ((word >> 63) & 1) == parity(word, 61, 31) and ((word >> 62) & 1) == parity(word, 30, 0)


# Charge words

def pack_charges(charges):
    word = 0
    for index, charge in enumerate(charges):
        word |= (charge & 0x3F) << (6 * index)
    return word


def unpack_charges(word):
    return [(word >> (6 * index)) & 0x3F for index in range(4)]


# Towers

def tower_id(eta, column):
    return eta << 3 | column


def tower_rows(eta):
    rows = []
    for position in range(4):
        if position in (0, 2):
            rows.append(eta >> 1)
        elif eta == 0:
            rows.append(None)
        else:
            rows.append((eta - 1) >> 1)
    return rows


def quad_fired(pads):
    fired = set()
    for eta in range(32):
        rows = tower_rows(eta)
        for column in range(6):
            hits = 0
            for position in range(4):
                row = rows[position]
                if row is not None and (pads[position] >> (6 * row + column)) & 1:
                    hits += 1
            if hits >= 3:
                fired.add((eta, column))
    return fired


def select_tower(pivot_fired, confirm_fired):
    for eta, column in sorted(pivot_fired):
        for eta_confirm in (eta - 1, eta, eta + 1):
            for column_confirm in (column - 1, column, column + 1):
                if (eta_confirm, column_confirm) in confirm_fired:
                    return tower_id(eta, column)
    return None


# Centroid and fit

def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def centroid(strips, first_group):
    peak = 0
    for index in range(1, 12):
        if strips[index] > strips[peak]:
            peak = index
    minus = strips[peak - 1] if peak > 0 else 0
    plus = strips[peak + 1] if peak < 11 else 0
    total = minus + strips[peak] + plus
    difference = plus - minus
    offset = 0
    if total:
        offset = (8 * abs(difference)) // total
        if difference < 0:
            offset = -offset
    return peak, 64 * first_group + 8 * peak + offset


def fit_line(points):
    n = len(points)
    sum_z = sum(z for z, _ in points)
    sum_zz = sum(z * z for z, _ in points)
    sum_c = sum(c for _, c in points)
    sum_zc = sum(z * c for z, c in points)
    denominator = n * sum_zz - sum_z * sum_z
    numerator_a = sum_zz * sum_c - sum_z * sum_zc
    numerator_b = n * sum_zc - sum_z * sum_c
    position = clamp(trunc_div(numerator_a, denominator), 0, 4095)
    slope = clamp(trunc_div(16 * numerator_b, denominator), -2047, 2047)
    return position, slope


def residuals(points, position, slope):
    return [16 * c - 16 * position - slope * z for z, c in points]


def fit_quality(points, position, slope):
    total = sum(abs(residual) for residual in residuals(points, position, slope))
    return min(QUALITY_CLIP, total >> 4)


def candidate_word(bcid, band, phi, position, angle, quality):
    return ((bcid & 0xFFF) << 42 | (band & 0xFF) << 34 | (phi & 0x3F) << 28
            | (position & 0xFFF) << 16 | (angle & 0xFF) << 8 | (quality & 0xFF))


def candidate_fields(word):
    angle = (word >> 8) & 0xFF
    return {
        "bcid": (word >> 42) & 0xFFF,
        "band": (word >> 34) & 0xFF,
        "phi": (word >> 28) & 0x3F,
        "position": (word >> 16) & 0xFFF,
        "angle": angle - 256 if angle & 0x80 else angle,
        "quality": word & 0xFF,
    }


# Port values of one core cycle

@dataclass
class PortCycle:
    pad_sof: int = 0
    pad_valid: int = 0
    pad_data: list = field(default_factory=lambda: [0] * LAYERS)
    strip_valid: int = 0
    strip_group: list = field(default_factory=lambda: [0] * LAYERS)
    strip_charge: list = field(default_factory=lambda: [0] * LAYERS)
    strip_bcid: list = field(default_factory=lambda: [0] * LAYERS)


def pack_cycle(cycle):
    value = cycle.pad_sof & 1
    value = value << 8 | (cycle.pad_valid & 0xFF)
    for layer in range(LAYERS - 1, -1, -1):
        value = value << 40 | (cycle.pad_data[layer] & 0xFFFFFFFFFF)
    value = value << 8 | (cycle.strip_valid & 0xFF)
    for layer in range(LAYERS - 1, -1, -1):
        value = value << 7 | (cycle.strip_group[layer] & 0x7F)
    for layer in range(LAYERS - 1, -1, -1):
        value = value << 24 | (cycle.strip_charge[layer] & 0xFFFFFF)
    for layer in range(LAYERS - 1, -1, -1):
        value = value << 12 | (cycle.strip_bcid[layer] & 0xFFF)
    return value


def unpack_cycle(value):
    cycle = PortCycle()
    for layer in range(LAYERS):
        cycle.strip_bcid[layer] = (value >> (12 * layer)) & 0xFFF
    value >>= 96
    for layer in range(LAYERS):
        cycle.strip_charge[layer] = (value >> (24 * layer)) & 0xFFFFFF
    value >>= 192
    for layer in range(LAYERS):
        cycle.strip_group[layer] = (value >> (7 * layer)) & 0x7F
    value >>= 56
    cycle.strip_valid = value & 0xFF
    value >>= 8
    for layer in range(LAYERS):
        cycle.pad_data[layer] = (value >> (40 * layer)) & 0xFFFFFFFFFF
    value >>= 320
    cycle.pad_valid = value & 0xFF
    cycle.pad_sof = (value >> 8) & 1
    return cycle


# Per-crossing record

@dataclass
class Crossing:
    e0: int
    frames: list
    frame_valid: list
    passing: list = field(default_factory=list)
    masked: list = field(default_factory=list)
    bcid: int = None
    pads: list = field(default_factory=list)
    tower: int = None
    word: int = None
    parity_ok: bool = True
    local_bcid: int = None
    matches: bool = False
    aligns: bool = False
    strips: list = field(default_factory=lambda: [[0] * 12 for _ in range(LAYERS)])
    used: list = field(default_factory=lambda: [[False] * 3 for _ in range(LAYERS)])
    peaks: list = field(default_factory=lambda: [0] * LAYERS)
    centroids: list = field(default_factory=lambda: [0] * LAYERS)
    valid: list = field(default_factory=lambda: [False] * LAYERS)
    position: int = None
    slope: int = None
    delta: int = None
    quality: int = 0
    outcome: str = "none"
    candidate: int = None

    @property
    def has_slot(self):
        return self.local_bcid is not None

    @property
    def reads(self):
        return self.tower is not None and self.parity_ok


@dataclass
class StripEvent:
    sample_edge: int
    layer: int
    group: int
    charges: int
    bcid: int
    accepted: bool = False
    reason: str = ""


@dataclass
class Result:
    candidates: list
    registers: dict
    crossings: list
    strips: list


class Model:
    def __init__(self, revision="base"):
        if revision not in ("base", "final"):
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.config = {addr: entry[2] for addr, entry in CONFIG_REGISTERS.items()}
        self.counters = {addr: 0 for addr in COUNTER_REGISTERS}
        self.parity_addr = 0
        self.status = 1
        self.band_map = {}
        self.band_stage = 0

        # core reset clears the written bits, the SRAM keeps its contents
        self.written = [[False] * 512 for _ in range(LAYERS)]
        self.memory = [[None] * 512 for _ in range(LAYERS)]

        # core reset leaves the local BCID unlocked
        self.local_bcid = None
        self.mismatch_bcid = None
        self.mismatch_run = 0

        # QUALITY_MAX writes made during the stimulus, by the edge that loads them
        self.quality_writes = []

    # APB side

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address >= ADDR_BAND_MAP:
            index = (address - ADDR_BAND_MAP) >> 3
            if address & 4:
                word = (data & 0x3FFFFFFF) << 32 | self.band_stage
                control = self.config[ADDR_CONTROL]
                word |= (parity(word, 61, 31) ^ ((control >> 1) & 1)) << 63
                word |= (parity(word, 30, 0) ^ (control & 1)) << 62
                self.band_map[index] = word
            else:
                self.band_stage = data
        elif address in CONFIG_REGISTERS:
            self.config[address] = data & CONFIG_REGISTERS[address][1]
        elif address in COUNTER_REGISTERS:
            self.counters[address] = 0
        elif address == ADDR_STATUS:
            if data & 1:
                self.status &= ~1
        elif address == ADDR_TMR_INJECT:
            if data & 7:
                raise ValueError("TMR_INJECT is not modelled")
        elif address in (ADDR_ID, ADDR_PARITY_ADDR):
            pass
        else:
            raise ValueError(f"write to unmapped address 0x{address:03X}")

    def read(self, address):
        address &= 0xFFC
        if address >= ADDR_BAND_MAP:
            word = self.band_map.get((address - ADDR_BAND_MAP) >> 3)
            if word is None:
                raise ValueError(f"read of unloaded {register_name(address)}")
            return (word >> 32) & 0xFFFFFFFF if address & 4 else word & 0xFFFFFFFF
        if address == ADDR_ID:
            return ID_BASE | (1 if self.revision == "final" else 0)
        if address == ADDR_STATUS:
            return self.status & 1
        if address == ADDR_TMR_INJECT:
            return 0
        if address == ADDR_PARITY_ADDR:
            return self.parity_addr
        if address in CONFIG_REGISTERS:
            return self.config[address]
        if address in COUNTER_REGISTERS:
            return self.counters[address]
        raise ValueError(f"read of unmapped address 0x{address:03X}")

    def count(self, address):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + 1)

    # Pad frames, vote and towers

    def front_end(self, crossing):
        layer_enable = self.config[ADDR_LAYER_ENABLE]
        bcids = []
        for layer in range(LAYERS):
            fields = frame_fields(crossing.frames[layer])
            bcids.append(fields["bcid"])
            passing = (crossing.frame_valid[layer]
                       and fields["header"] == HEADER
                       and frame_crc(crossing.frames[layer]) == fields["crc"]
                       and fields["bcid"] < BCID_COUNT
                       and (layer_enable >> layer) & 1 == 1)
            crossing.passing.append(passing)

        # BCID vote, ties to the lowest layer
        best_score = 0
        for layer in range(LAYERS):
            if crossing.passing[layer]:
                score = sum(1 for other in range(LAYERS)
                            if crossing.passing[other] and bcids[other] == bcids[layer])
                if score > best_score:
                    best_score = score
                    crossing.bcid = bcids[layer]

        crossing.masked = [not (crossing.passing[layer] and bcids[layer] == crossing.bcid)
                           for layer in range(LAYERS)]
        if any(crossing.masked[layer] and (layer_enable >> layer) & 1 for layer in range(LAYERS)):
            self.count(ADDR_CNT_MASKED)
        if crossing.bcid is None:
            return

        crossing.pads = [0 if crossing.masked[layer] else frame_fields(crossing.frames[layer])["pads"]
                         for layer in range(LAYERS)]
        pivot = quad_fired(crossing.pads[0:4])
        confirm = quad_fired(crossing.pads[4:8])
        crossing.tower = select_tower(pivot, confirm)
        if crossing.tower is None:
            return

        word = self.band_map.get(crossing.tower)
        if word is None:
            raise ValueError(f"crossing at edge {crossing.e0} reads unloaded band map entry {crossing.tower}")
        crossing.word = word
        crossing.parity_ok = band_parity_ok(word)
        if not crossing.parity_ok:
            crossing.outcome = "parity"
            self.count(ADDR_CNT_PARITY)
            self.parity_addr = crossing.tower

    # Local BCID

    def local_bcid_check(self, crossing):
        if self.local_bcid is not None:
            self.local_bcid = (self.local_bcid + 1) % BCID_COUNT
        if self.mismatch_run:
            self.mismatch_bcid = (self.mismatch_bcid + 1) % BCID_COUNT

        # a crossing without a BCID neither matches nor breaks the run
        if crossing.bcid is None:
            pass
        elif self.local_bcid is None:
            self.local_bcid = crossing.bcid
            crossing.aligns = True
        elif crossing.bcid == self.local_bcid:
            crossing.matches = True
            self.mismatch_run = 0
        else:
            consistent = self.mismatch_run and crossing.bcid == self.mismatch_bcid
            self.mismatch_run = self.mismatch_run + 1 if consistent else 1
            self.mismatch_bcid = crossing.bcid
            if self.mismatch_run == 3:
                self.local_bcid = crossing.bcid
                self.mismatch_run = 0
                crossing.aligns = True
        crossing.local_bcid = self.local_bcid

    # Centroids, fit, window and quality

    def back_end(self, crossing):
        if not crossing.reads:
            return
        fields = band_fields(crossing.word)
        strip_enable = self.config[ADDR_STRIP_ENABLE]
        threshold = max(self.config[ADDR_MIN_CHARGE], 1)
        points = []
        for layer in range(LAYERS):
            strips = crossing.strips[layer]
            peak, value = centroid(strips, fields["first"][layer])
            crossing.peaks[layer] = peak
            crossing.centroids[layer] = value
            crossing.valid[layer] = strips[peak] >= threshold and (strip_enable >> layer) & 1 == 1
            if crossing.valid[layer]:
                points.append((Z_POSITION[layer], value))

        if len(points) < max(2, self.config[ADDR_MIN_LAYERS]):
            crossing.outcome = "few_layers"
            self.count(ADDR_CNT_FEW_LAYERS)
            return

        crossing.position, crossing.slope = fit_line(points)
        expected = (crossing.position * self.config[ADDR_IP_SCALE]) >> 12
        crossing.delta = crossing.slope - expected
        if abs(crossing.delta) > self.config[ADDR_WINDOW]:
            crossing.outcome = "window"
            self.count(ADDR_CNT_WINDOW)
            return

        if self.revision == "final":
            crossing.quality = fit_quality(points, crossing.position, crossing.slope)
            if crossing.quality > self.quality_max_at(crossing.e0 + QUALITY_EDGE):
                crossing.outcome = "quality"
                self.count(ADDR_CNT_QUALITY)
                return

        crossing.outcome = "candidate"
        crossing.candidate = candidate_word(crossing.bcid, fields["band"], fields["phi"],
                                            crossing.position, crossing.delta, crossing.quality)
        self.count(ADDR_CNT_CAND)

    # The cut at edge E31 sees a write loaded at an earlier edge
    def quality_max_at(self, edge):
        value = self.config[ADDR_QUALITY_MAX]
        for write_edge, data in self.quality_writes:
            if write_edge < edge:
                value = data
        return value

    def timed_write(self, edge, address, data):
        address &= 0xFFC
        if address != ADDR_QUALITY_MAX:
            raise ValueError(f"a write during the stimulus is modelled for QUALITY_MAX only, not {register_name(address)}")
        if self.quality_writes and edge <= self.quality_writes[-1][0]:
            raise ValueError(f"write at edge {edge} is not after the previous one")
        self.quality_writes.append((edge, data & CONFIG_REGISTERS[ADDR_QUALITY_MAX][1]))

    # Charge buffers at one edge

    def strip_window_ok(self, slot_e0, slot_crossings, edge, bcid):
        if bcid >= BCID_COUNT:
            return False, "bcid range"

        # S has R0 before the edge, C has its clear edge at or before it
        latest_read = bisect_right(slot_e0, edge - READ_EDGE - 1) - 1
        latest_clear = bisect_right(slot_e0, edge - CLEAR_EDGE) - 1
        if latest_clear < 0:
            return False, "no clear yet"
        since_read = (bcid - slot_crossings[latest_read].local_bcid) % BCID_COUNT
        since_clear = (bcid - slot_crossings[latest_clear].local_bcid) % BCID_COUNT
        if not 1 <= since_read <= 4:
            return False, "read window"
        if not 1 <= since_clear <= 4:
            return False, "clear window"
        return True, ""

    def buffer_edge(self, edge, events, pending, slot_e0, slot_crossings):
        for kind, crossing, index in events.get(edge, ()):
            if kind == "clear":
                slots = range(4) if crossing.aligns else [crossing.local_bcid & 3]
                for layer in range(LAYERS):
                    for slot in slots:
                        for group in range(128):
                            self.written[layer][slot << 7 | group] = False

        # a write at the clear edge sets its bit afterwards, so the write wins
        for strip in pending.pop(edge, ()):
            strip.accepted, strip.reason = self.strip_window_ok(slot_e0, slot_crossings, edge, strip.bcid)
            if not strip.accepted:
                self.count(ADDR_CNT_STRIP_DROP)
                continue
            address = (strip.bcid & 3) << 7 | strip.group
            self.memory[strip.layer][address] = ((strip.bcid >> 2) & 0xFF, strip.charges)
            self.written[strip.layer][address] = True

        # reads see the written bits and data as they stand after this edge
        for kind, crossing, index in events.get(edge, ()):
            if kind != "read":
                continue
            first = band_fields(crossing.word)["first"]
            for layer in range(LAYERS):
                group = 2 * first[layer] + index
                if group > 127 or not crossing.matches:
                    continue
                address = (crossing.local_bcid & 3) << 7 | group
                content = self.memory[layer][address]
                if not self.written[layer][address] or content[0] != (crossing.local_bcid >> 2) & 0xFF:
                    continue
                crossing.used[layer][index] = True
                crossing.strips[layer][4 * index:4 * index + 4] = unpack_charges(content[1])
            if index == 2:
                self.back_end(crossing)

    # Whole run

    def run(self, cycles, drain=48):
        crossings = []
        slot_crossings = []
        slot_e0 = []
        strips = []
        events = {}
        pending = {}
        word_index = None
        words = []
        valids = []

        for edge in range(len(cycles) + drain):
            self.buffer_edge(edge, events, pending, slot_e0, slot_crossings)
            if edge >= len(cycles):
                continue
            cycle = cycles[edge]

            # strips sampled now are written two edges later
            for layer in range(LAYERS):
                if (cycle.strip_valid >> layer) & 1:
                    strip = StripEvent(edge, layer, cycle.strip_group[layer] & 0x7F,
                                       cycle.strip_charge[layer] & 0xFFFFFF, cycle.strip_bcid[layer] & 0xFFF)
                    strips.append(strip)
                    pending.setdefault(edge + WRITE_DELAY, []).append(strip)

            # pad frame words, a start of frame always restarts
            if cycle.pad_sof:
                word_index = 0
                words = [list(cycle.pad_data)]
                valids = [cycle.pad_valid]
                continue
            if word_index is None:
                continue
            word_index += 1
            words.append(list(cycle.pad_data))
            valids.append(cycle.pad_valid)
            if word_index < 2:
                continue
            word_index = None

            frames = [words[0][layer] << 80 | words[1][layer] << 40 | words[2][layer] for layer in range(LAYERS)]
            frame_valid = [all((valid >> layer) & 1 for valid in valids) for layer in range(LAYERS)]
            crossing = Crossing(edge, frames, frame_valid)
            crossings.append(crossing)
            self.front_end(crossing)
            self.local_bcid_check(crossing)
            if not crossing.has_slot:
                continue

            slot_crossings.append(crossing)
            slot_e0.append(edge)
            if crossing.reads:
                for index in range(3):
                    events.setdefault(edge + READ_EDGE + index, []).append(("read", crossing, index))
            events.setdefault(edge + CLEAR_EDGE, []).append(("clear", crossing, 0))

        for _, data in self.quality_writes:
            self.config[ADDR_QUALITY_MAX] = data
        self.quality_writes = []
        candidates = [(crossing.e0 + CANDIDATE_EDGE, crossing.candidate)
                      for crossing in crossings if crossing.candidate is not None]
        registers = {address: self.read(address) for address in
                     [ADDR_ID, ADDR_STATUS, ADDR_TMR_INJECT, ADDR_PARITY_ADDR]
                     + list(CONFIG_REGISTERS) + list(COUNTER_REGISTERS)}
        return Result(candidates, dict(sorted(registers.items())), crossings, strips)


def simulate(config_writes, cycles, revision="base", drain=48, timed_writes=()):
    model = Model(revision)
    for address, data in config_writes:
        model.write(address, data)
    for edge, address, data in timed_writes:
        model.timed_write(edge, address, data)
    result = model.run(cycles, drain)
    result.model = model
    return result
