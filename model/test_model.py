import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lemnos_model as m

failures = []


def check(name, got, expected):
    if got == expected:
        print(f"ok   {name}")
    else:
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")
        failures.append(name)


def uniform_sector(coefficient, offset):
    return [[coefficient] * 8 for _ in range(8)], [offset] * 8


# FIT AT THE EXTREMES
# 8 * 16383 * -2048 + 256 * -2**23 = -2415902720, which wraps to 0x70004000
coefficients, offsets = uniform_sector(-2048, -(1 << 23))
parameters, chi2 = m.fit([16383] * 8, coefficients, offsets)
check("fit most negative sum wraps positive", parameters, [0x7000] * 5)
check("fit most negative chi2", chi2, 3 * 0x7000 ** 2)
check("chi-square field saturates", m.track_record(0, 0, 0, False, False, [0] * 5, chi2)[0][1] >> 16,
      (1 << 23) - 1)

# 8 * 16383 * 2047 + 256 * (2**23 - 1) = 2415771400 = 0x8FFDBF08, so [31:16] = -28675
coefficients, offsets = uniform_sector(2047, (1 << 23) - 1)
parameters, chi2 = m.fit([16383] * 8, coefficients, offsets)
check("fit most positive sum wraps negative", parameters, [-28675] * 5)
check("fit most positive chi2", chi2, 3 * 28675 ** 2)

# -2048 * 16383 = -33552384 = 0xFE000800, so the result rounds down to -512
coefficients, offsets = uniform_sector(0, 0)
coefficients[5][5] = -2048
parameters, chi2 = m.fit([0, 0, 0, 0, 0, 16383, 0, 0], coefficients, offsets)
check("fit rounds toward minus infinity", chi2, 512 ** 2)

coefficients, offsets = uniform_sector(0, -1)
check("fit offset -1 gives -1", m.fit([0] * 8, coefficients, offsets), ([-1] * 5, 3))

# constants survive the trip through the three macros
coefficients = [[(37 * j + 11 * i) % 4096 - 2048 for i in range(8)] for j in range(8)]
offsets = [(1 << 23) - 1 - 999983 * j for j in range(8)]
memory = m.Memory()
for target, address, data in m.constant_writes(45, coefficients, offsets):
    memory.write(target, address, data)
check("constant word layout", memory.constants(45), (coefficients, offsets))
# c[3][5] is field 7 of word 2, so bits 95:84 of {K2, K1, K0}
check("coefficient c[3][5] position", memory.macros[m.TARGET_K1][8 * 45 + 2] >> 20 & 0xFFF,
      coefficients[3][5] & 0xFFF)
# o[2] is bits 71:48, across K0 and K1
k0, k1 = memory.macros[m.TARGET_K0][8 * 45 + 4], memory.macros[m.TARGET_K1][8 * 45 + 4]
check("offset o[2] position", (k0 >> 48 | (k1 & 0xFF) << 16), offsets[2] & 0xFFFFFF)
check("pattern word layout", m.pattern_word([1, 2, 3, 4, 5], 6), 0x654321)

# ENUMERATION ORDER AND CAP
layers = [list(range(size)) for size in (2, 3, 1, 2, 1)]
order = list(m.combinations(layers))
check("combination count", len(order), 12)
check("combination 7", order[7], (7, [1, 0, 0, 1, 0]))
check("combination 11", order[11], (11, [1, 2, 0, 1, 0]))

layers = [list(range(size)) for size in (4, 4, 4, 1, 2)]
order = list(m.combinations(layers))
check("combination cap", len(order), 64)
check("last combination under the cap", order[-1], (63, [3, 3, 3, 0, 0]))

# SPACE POINT ORDER
# windows 570..630 and 610..670 overlap, so 615 and 625 pair with both
bank = m.Bank()
bank.write("axial", [m.cluster_word(0, 600), m.cluster_word(0, 640)] +
           [m.cluster_word(layer, 3000) for layer in (1, 2, 3, 4)], 0x80000000)
bank.write("stereo", [m.cluster_word(0, p) for p in (590, 615, 625, 650, 700)] +
           [m.cluster_word(1, 3000), m.cluster_word(2, 3000)], 0x80000000)
settings = m.Settings(windows=[(-30, 30), (0, 0), (0, 0)])
layers, truncated = m.candidates(bank, [0, 2, 2, 2, 2], settings)
check("space points by stereo, then axial", layers[0],
      [(600, 590), (600, 615), (640, 615), (600, 625), (640, 625), (640, 650)])
check("space point on zero window", layers[2], [(3000, 3000)])
check("no truncation", truncated, False)

settings = m.Settings(windows=[(-30, 30), (1, 1), (0, 0)])
layers, truncated = m.candidates(bank, [0, 2, 2, 2, 2], settings)
check("empty window gives no space point", layers[2], [])

# windows 500..660 and 540..700 give nine space points, so (640, 700) is dropped
settings = m.Settings(windows=[(-100, 60), (0, 0), (0, 0)])
layers, truncated = m.candidates(bank, [0, 2, 2, 2, 2], settings)
check("ninth space point dropped", (layers[0][-1], truncated), ((640, 650), True))

# CLUSTER ERROR RULES
# 550 and 560 are both below the last stored cluster (600)
bank = m.Bank()
body = [m.cluster_word(1, p) for p in (500, 600, 550, 560)] + [m.cluster_word(5, 700)]
body += [m.cluster_word(3, 100)] * 257
bank.write("axial", body, m.cluster_marker(9))
check("stored clusters", (bank.axial[1], len(bank.axial[3])), ([500, 600], 256))
check("cluster errors", bank.errors, {"order": True, "overflow": True, "bad_layer": True})
check("drops", [rule for _, _, _, rule in bank.drops], ["order", "order", "bad_layer", "overflow"])

bank = m.Bank()
bank.write("stereo", [m.cluster_word(3, 10), m.cluster_word(2, 10)], m.cluster_marker(9))
check("stereo layer 3 is a bad layer", (bank.stereo[2], bank.errors["bad_layer"]), ([10], True))

# ALIGNMENT AFTER A CORE RESET
memory = m.Memory()
memory.write(m.TARGET_PATTERN, 7, m.pattern_word([1, 1, 1, 1, 1], 3))
for target, address, data in m.constant_writes(3, *uniform_sector(0, 0)):
    memory.write(target, address, data)


def cluster_event(number):
    words = [m.cluster_word(layer, 1024 + number) for layer in range(5)]
    return words, [m.cluster_word(s, 1024 + number) for s in range(3)]


def road_event(number):
    return [m.road_word(7)] * (number + 1 & 3) + [m.road_marker(number)]


# next events: axial 0x00, stereo 0xFF, road 0xFE
axial = [m.cluster_word(0, 1), m.cluster_marker(0xFF)]
stereo = [m.cluster_marker(0xFE)]
road = [m.road_word(7), m.road_marker(0xFD)] + road_event(0xFE)
for number in (0xFF, 0x00, 0x01):
    if number != 0xFF:
        axial += cluster_event(number)[0] + [m.cluster_marker(number)]
    stereo += cluster_event(number)[1] + [m.cluster_marker(number)]
    road += road_event(number)
aligned = m.align(axial, stereo, road)
check("alignment finds a common event", aligned is not None, True)
aligned = aligned or [[0]] * 3
check("alignment picks the latest stream", [words[-1] & 0xFF for words in aligned], [0x01] * 3)
check("alignment discards whole events", len(m.split_events(aligned[2], m.is_road_marker)), 2)
beats = m.run(axial, stereo, road, m.Settings(), memory)
ends = [data for last, data in beats if last == 0 and data >> 63]
check("first event after alignment", [data >> 48 & 0xFF for data in ends], [0x00, 0x01])
check("roads of event 0x00", ends[0] >> 16 & 0xFFFF, 1)

# RECORD FIELDS
# offsets 256 j give v_j = j, so chi2 = 5*5 + 6*6 + 7*7 = 110
coefficients = [[0] * 8 for _ in range(8)]
offsets = [256 * j for j in range(8)]
for target, address, data in m.constant_writes(3, coefficients, offsets):
    memory.write(target, address, data)
axial = [m.cluster_marker(4)] + [m.cluster_word(layer, 1500) for layer in range(5)]
axial += [m.cluster_marker(5)]
stereo = [m.cluster_marker(4)] + [m.cluster_word(s, 1500) for s in range(3)] + [m.cluster_marker(5)]
road = [m.road_marker(4), m.road_word(7), m.road_marker(5)]
beats = m.run(axial, stereo, road, m.Settings(chi2_cut=110), memory)
check("track record", beats[:2], [(0, 0x0038_6000_006e_0004), (1, 0x0003_0002_0001_0000)])
check("end-of-event record", beats[2:], [(0, 0x8005_0505_0001_0001), (1, 1)])
beats = m.run(axial, stereo, road, m.Settings(chi2_cut=109), memory)
check("cut rejects chi2 above it", beats, [(0, 0x8005_0505_0001_0000), (1, 1)])

if failures:
    print(f"{len(failures)} check(s) failed")
    sys.exit(1)
print("all model checks passed")
