#!/usr/bin/env python3
# Reference model unit checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ananas_model as am

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def crc8_table(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def idle_frames(bcid, pads=None):
    pads = pads or [0] * am.LAYERS
    return [am.make_frame(pads[layer], bcid) for layer in range(am.LAYERS)]


def frame_cycles(frames, valid=0xFF):
    cycles = []
    for index in range(3):
        cycle = am.PortCycle(pad_sof=int(index == 0), pad_valid=valid)
        cycle.pad_data = [am.frame_words(frame)[index] for frame in frames]
        cycles.append(cycle)
    return cycles


def track_pads(eta, column):
    pads = []
    for position, row in enumerate(am.tower_rows(eta) * 2):
        pads.append(0 if row is None else 1 << (6 * row + column))
    return pads


# CRC-8 with polynomial 0x07, zero start, no reflection
check("crc8 of '123456789'", am.crc8(int.from_bytes(b"123456789", "big"), 72), 0xF4)
check("crc8 of zero", am.crc8(0, 112), 0x00)
frame = am.make_frame(1 << 95 | 1 << 40 | 1, 1234)
check("crc8 bitwise equals bytewise", am.frame_crc(frame), crc8_table((frame >> 8).to_bytes(14, "big")))
check("crc8 residue of a whole frame", am.crc8(frame, 120), 0)
check("crc8 of header-only frame", am.frame_crc(am.make_frame(0, 0)), crc8_table(bytes([0xA0]) + bytes(13)))
check("frame header field", am.frame_fields(frame)["header"], 0xA)
check("frame bcid field", am.frame_fields(frame)["bcid"], 1234)
check("pad 95 lies in word 0 bit 35", (am.frame_words(frame)[0] >> 35) & 1, 1)
check("pad 0 lies in word 2 bit 20", (am.frame_words(frame)[2] >> 20) & 1, 1)

# Towers and stagger
check("tower rows at eta 0", am.tower_rows(0), [0, None, 0, None])
check("tower rows at eta 5", am.tower_rows(5), [2, 2, 2, 2])
check("tower rows at eta 6", am.tower_rows(6), [3, 2, 3, 2])
check("eta 0 never fires", am.quad_fired([0xFFFFFFFFFFFFFFFFFFFFFFFF] * 4) >= {(0, 0)}, False)
check("three of four fire", (7, 2) in am.quad_fired(track_pads(7, 2)[0:3] + [0]), True)
check("two of four do not fire", (7, 2) in am.quad_fired(track_pads(7, 2)[0:2] + [0, 0]), False)
check("match one step away", am.select_tower({(9, 3)}, {(10, 4)}), am.tower_id(9, 3))
check("no match two steps away", am.select_tower({(9, 3)}, {(11, 3)}), None)
check("lowest tower wins", am.select_tower({(9, 3), (4, 5), (4, 1)}, {(4, 1), (4, 5), (9, 3)}),
      am.tower_id(4, 1))

# Centroid examples worked by hand
strips = [0, 0, 10, 30, 20] + [0] * 7
check("centroid toward the larger neighbour", am.centroid(strips, 5), (3, 345))
strips = [0, 0, 20, 30, 10] + [0] * 7
check("centroid toward the smaller index", am.centroid(strips, 5), (3, 343))
strips = [0, 0, 7, 30, 5] + [0] * 7
check("centroid offset truncates toward zero", am.centroid(strips, 5), (3, 344))
strips = [40, 40] + [0] * 10
check("centroid peak tie and edge strip 0", am.centroid(strips, 0), (0, 4))
strips = [0] * 10 + [5, 30]
check("centroid at edge strip 11", am.centroid(strips, 62), (11, 3968 + 88 - 1))
strips = [0] * 7 + [30, 30, 0, 0, 0]
check("centroid offset of four", am.centroid(strips, 1), (7, 64 + 56 + 4))

# Fit examples worked by hand
flat = [(z, 1000) for z in am.Z_POSITION]
check("fit of a flat line", am.fit_line(flat), (1000, 0))
sloped = [(z, 1000 + 2 * z) for z in am.Z_POSITION]
check("fit of slope two eighths", am.fit_line(sloped), (1000, 32))
check("fit truncates position", am.fit_line([(-15, 100), (15, 103)]), (101, 1))
check("fit truncates negative slope toward zero", am.fit_line([(-15, 103), (15, 100)]), (101, -1))
check("fit clamps position and slope low", am.fit_line([(9, 0), (11, 400)]), (0, 2047))
check("fit clamps position high", am.fit_line([(-15, 100), (-9, 3000)]), (4095, 2047))
check("fit clamps slope negative", am.fit_line([(9, 3000), (11, 0)]), (4095, -2047))
check("trunc of -7/2", am.trunc_div(-7, 2), -3)

# Fit quality examples worked by hand
check("fit quality of a flat line", am.fit_quality(flat, 1000, 0), 0)
check("fit quality of two points", am.fit_quality([(-15, 100), (15, 103)], 101, 1), 1)
outlier = [(z, 1000) for z in am.Z_POSITION[:7]] + [(15, 1016)]
check("fit with one outlier", am.fit_line(outlier), (1002, 3))
check("residuals about the truncated line", am.residuals(outlier, 1002, 3), [13, 7, 1, -5, -59, -65, -71, 179])
check("fit quality with one outlier", am.fit_quality(outlier, 1002, 3), 25)
check("fit quality rounds the sum down", am.fit_quality([(9, 1000)], 1000, -1), 0)
check("fit quality just below the clip", am.fit_quality([(9, 1255)], 1000, 0), 255)
check("fit quality clipped at 255", am.fit_quality([(9, 1256)], 1000, 0), 255)
check("fit quality of a far outlier clipped", am.fit_quality([(-15, 0), (15, 4088)], 0, -2047), 255)
check("fit quality after the position clamp", am.fit_quality([(9, 0), (11, 15)], 0, 120), 135)

# Band map parity over the two halves
model = am.Model()
model.write(0x800 + 8 * 10, 0x12345678)
model.write(0x804 + 8 * 10, 0x2ABCDEF0)
word = model.band_map[10]
check("band map word with parity passes", am.band_parity_ok(word), True)
check("band map high half read", model.read(0x804 + 8 * 10) & 0x3FFFFFFF, 0x2ABCDEF0)
model.write(am.ADDR_CONTROL, 1)
model.write(0x800 + 8 * 11, 0x12345678)
model.write(0x804 + 8 * 11, 0x2ABCDEF0)
check("inverted bit 62 fails", am.band_parity_ok(model.band_map[11]), False)
check("inverted bit 62 only", model.band_map[11] ^ word, 1 << 62)
model.write(am.ADDR_CONTROL, 2)
model.write(0x800 + 8 * 12, 0x12345678)
model.write(0x804 + 8 * 12, 0x2ABCDEF0)
check("inverted bit 63 only", model.band_map[12] ^ word, 1 << 63)
check("register width mask", (model.write(am.ADDR_MIN_CHARGE, 0xFF), model.read(am.ADDR_MIN_CHARGE))[1], 0x3F)

# Candidate fields
word = am.candidate_word(3563, 0xA5, 0x3C, 4095, -5, 0)
check("candidate field round trip", am.candidate_fields(word),
      {"bcid": 3563, "band": 0xA5, "phi": 0x3C, "position": 4095, "angle": -5, "quality": 0})

# Port packing
cycle = am.PortCycle(pad_sof=1, pad_valid=0x81, strip_valid=0x40)
cycle.pad_data[7] = 0xA000000001
cycle.strip_group[6] = 0x55
cycle.strip_charge[6] = 0xFC0FFF
cycle.strip_bcid[0] = 0xDEC
value = am.pack_cycle(cycle)
check("port line width", value.bit_length() <= 681, True)
check("port line sof bit", value >> 680, 1)
check("port line round trip", am.unpack_cycle(value), cycle)

# Local BCID: lock, match, mismatch runs and realignment
def local_states(bcids):
    cycles = []
    for bcid in bcids:
        if bcid is None:
            cycles += frame_cycles(idle_frames(0), valid=0)
        else:
            cycles += frame_cycles(idle_frames(bcid))
    result = am.simulate([], cycles)
    return [(crossing.local_bcid, crossing.matches, crossing.aligns) for crossing in result.crossings]


LOCKS = (False, True)
MATCHES = (True, False)
MISSES = (False, False)
check("crossing without a BCID before the lock has no slot",
      local_states([None, 300, 301]), [(None, *MISSES), (300, *LOCKS), (301, *MATCHES)])
check("next crossing matches the lock",
      local_states([300, 301, 302]), [(300, *LOCKS), (301, *MATCHES), (302, *MATCHES)])
check("local BCID wraps from 3563 to 0",
      local_states([3562, 3563, 0, 1]), [(3562, *LOCKS), (3563, *MATCHES), (0, *MATCHES), (1, *MATCHES)])
check("single mismatch changes nothing around it",
      local_states([300, 301, 350, 303]), [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MATCHES)])
check("third consistent mismatch realigns",
      local_states([300, 301, 500, 501, 502, 503]),
      [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MISSES), (502, *LOCKS), (503, *MATCHES)])
check("consistent run realigns across the orbit wrap",
      local_states([300, 301, 3562, 3563, 0, 1]),
      [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MISSES), (0, *LOCKS), (1, *MATCHES)])
check("inconsistent mismatches do not realign",
      local_states([300, 301, 500, 510, 520, 305]),
      [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MISSES), (304, *MISSES), (305, *MATCHES)])
check("inconsistent mismatch starts a run of one",
      local_states([300, 301, 500, 501, 600, 601, 306, 307, 700, 701, 702]),
      [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MISSES), (304, *MISSES), (305, *MISSES),
       (306, *MATCHES), (307, *MATCHES), (308, *MISSES), (309, *MISSES), (702, *LOCKS)])
check("match ends the run",
      local_states([300, 301, 500, 501, 304, 503, 504, 505]),
      [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MISSES), (304, *MATCHES), (305, *MISSES),
       (306, *MISSES), (505, *LOCKS)])
check("crossing without a BCID advances the local BCID",
      local_states([300, None, None, 303]), [(300, *LOCKS), (301, *MISSES), (302, *MISSES), (303, *MATCHES)])
check("crossing without a BCID keeps the run",
      local_states([300, 301, 500, None, 502, 503, 504]),
      [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MISSES), (304, *MISSES), (503, *LOCKS),
       (504, *MATCHES)])
check("gap between mismatches counts every crossing",
      local_states([300, 301, 500, None, 501, 502]),
      [(300, *LOCKS), (301, *MATCHES), (302, *MISSES), (303, *MISSES), (304, *MISSES), (305, *MISSES)])

# Small end-to-end runs through the charge buffers
eta, column = 12, 2
first = 2 * eta
pads = track_pads(eta, column)
config = [(0x800 + 8 * am.tower_id(eta, column), am.band_word(0x11, 0x22, [first] * 8) & 0xFFFFFFFF),
          (0x804 + 8 * am.tower_id(eta, column), am.band_word(0x11, 0x22, [first] * 8) >> 32)]


def run_crossings(bcids, tracked, strip_offset=0, strip_bcid_shift=0):
    cycles = []
    for bcid in bcids:
        if bcid is None:
            cycles += frame_cycles(idle_frames(0), valid=0)
        else:
            cycles += frame_cycles(idle_frames(bcid, pads if bcid in tracked else None))
    cycles += [am.PortCycle() for _ in range(12)]
    for bcid in tracked:
        e0 = 3 * bcids.index(bcid) + 2
        cycle = cycles[e0 + strip_offset]
        cycle.strip_valid = 0xFF
        for layer in range(am.LAYERS):
            cycle.strip_group[layer] = 2 * first + 1
            cycle.strip_charge[layer] = am.pack_charges([10, 40 + layer, 20, 0])
            cycle.strip_bcid[layer] = bcid + strip_bcid_shift
    return am.simulate(config, cycles)


result = run_crossings(list(range(200, 210)), [206])
check("strips inside the window give a candidate", len(result.candidates), 1)
edge, word = result.candidates[0]
check("candidate edge is E0 + 32", edge, 3 * 6 + 2 + 32)
check("candidate position", am.candidate_fields(word)["position"], 64 * first + 8 * 5 + 1)
result = run_crossings(list(range(200, 210)), [206], strip_offset=9)
check("strip at E9 is bypassed into R0 window", len(result.candidates), 1)
result = run_crossings(list(range(200, 210)), [206], strip_offset=10)
check("strip at E10 is dropped", (len(result.candidates), result.registers[am.ADDR_CNT_STRIP_DROP]), (0, 8))
result = run_crossings(list(range(200, 210)), [206], strip_offset=-1)
check("strip before E0 is dropped", result.registers[am.ADDR_CNT_STRIP_DROP], 8)
result = run_crossings(list(range(200, 210)), [202])
check("strips before the first clear are dropped", result.registers[am.ADDR_CNT_STRIP_DROP], 8)
result = run_crossings([200, 201, 202, 203, 204, 210, 211, 212, 213, 214], [213], strip_offset=7)
check("next strips before the realigning clear are dropped", result.registers[am.ADDR_CNT_STRIP_DROP], 8)
result = run_crossings([200, 201, 202, 203, 204, 210, 211, 212, 213, 214], [213], strip_offset=9)
check("next strips at the realigning clear are used", len(result.candidates), 1)
result = run_crossings([200, 201, 202, 203, 204, 210, 211, 212, 213], [210])
check("mismatching crossing reads zero", result.registers[am.ADDR_CNT_FEW_LAYERS], 1)
result = run_crossings([200, 201, 202, 203, 204, 210, 211, 212, 213], [212])
check("realigning crossing reads zero", result.registers[am.ADDR_CNT_FEW_LAYERS], 1)
result = run_crossings([200, 201, 202, 203, 204, 250, 206, 207, 208], [206])
check("crossing after a single mismatch keeps its strips", len(result.candidates), 1)
result = run_crossings([200, 201, 202, 203, 204, None, None, None, None, None, 210, 211], [210])
check("strips follow the local BCID through crossings without a BCID", len(result.candidates), 1)

# Fit quality and its cut in the final revision
def quality_run(revision, quality_max=None, timed_edge=None):
    writes = list(config) + [(am.ADDR_MIN_LAYERS, 2)]
    timed = []
    if timed_edge is not None:
        timed.append((timed_edge, am.ADDR_QUALITY_MAX, quality_max))
    elif quality_max is not None:
        writes.append((am.ADDR_QUALITY_MAX, quality_max))
    cycles = []
    for bcid in range(200, 210):
        cycles += frame_cycles(idle_frames(bcid, pads if bcid == 206 else None))
    cycles += [am.PortCycle() for _ in range(12)]
    cycle = cycles[3 * 6 + 2]
    cycle.strip_valid = 0xFF
    for layer in range(am.LAYERS):
        cycle.strip_group[layer] = 2 * first + 1
        cycle.strip_charge[layer] = am.pack_charges([10 + 3 * layer * (layer % 2), 40 + layer, 20, 0])
        cycle.strip_bcid[layer] = 206
    return am.simulate(writes, cycles, revision, timed_writes=timed)


result = quality_run("final")
quality = am.candidate_fields(result.candidates[0][1])["quality"]
check("final candidate carries a quality", quality > 0, True)
check("final candidate quality matches its fit", quality, result.crossings[6].quality)
check("ID revision bit in final", result.registers[am.ADDR_ID], 0x41545201)
result = quality_run("final", quality)
check("quality at QUALITY_MAX passes", len(result.candidates), 1)
result = quality_run("final", quality - 1)
check("quality above QUALITY_MAX is cut and counted",
      (len(result.candidates), result.registers[am.ADDR_CNT_QUALITY], result.registers[am.ADDR_CNT_CAND]), (0, 1, 0))
result = quality_run("base", 0)
check("base field is zero and nothing is cut",
      (am.candidate_fields(result.candidates[0][1])["quality"], result.registers[am.ADDR_CNT_QUALITY]), (0, 0))
check("ID revision bit in base", result.registers[am.ADDR_ID], 0x41545200)
e0 = 3 * 6 + 2
result = quality_run("final", 0, timed_edge=e0 + 30)
check("write loaded at E30 applies to the crossing", len(result.candidates), 0)
result = quality_run("final", 0, timed_edge=e0 + 31)
check("write loaded at E31 does not", len(result.candidates), 1)
check("register holds the timed write afterwards", result.registers[am.ADDR_QUALITY_MAX], 0)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
