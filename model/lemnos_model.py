import math
import sys
from dataclasses import dataclass, field

# SIZES
AXIAL_LAYERS = 5
STEREO_LAYERS = 3
PAIRED_AXIAL_LAYER = (0, 2, 4)      # axial layer of each stereo layer
CLUSTERS_PER_LAYER = 256            # per layer, per event
CANDIDATES_PER_LAYER = 8
COMBINATION_CAP = 64
PATTERNS = 1024
MACRO_WORDS = 512
CHI2_FIELD_MAX = (1 << 23) - 1
COUNT_MAX = 0xFFFF

# RING TARGETS AND REGISTERS
TARGET_PATTERN = 1
TARGET_K0, TARGET_K1, TARGET_K2 = 2, 3, 4

ID, CONTROL, STATUS, ERROR, CHI2_CUT = 0x00, 0x01, 0x02, 0x03, 0x04
WINDOW = (0x05, 0x06, 0x07)

RESET_VALUES = {
    ID: 0x4C544631,
    CONTROL: 0,
    STATUS: 0,
    ERROR: 0,
    CHI2_CUT: 0xFFFFFFFF,
    WINDOW[0]: 0x0040FFC0,
    WINDOW[1]: 0x0040FFC0,
    WINDOW[2]: 0x0040FFC0,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def superstrip(position):
    return position >> 10


# WORD FORMATS
def cluster_word(layer, position, filler=0):
    return (layer & 7) << 28 | (filler & 0x3FFF) << 14 | (position & 0x3FFF)


def cluster_marker(event, filler=0):
    return 1 << 31 | (filler & 0x7FFFFF) << 8 | (event & 0xFF)


def road_word(pattern, filler=0):
    return (filler & 0x1F) << 10 | (pattern & 0x3FF)


def road_marker(event, filler=0):
    return 1 << 15 | (filler & 0x7F) << 8 | (event & 0xFF)


def is_cluster_marker(word):
    return word >> 31 & 1 == 1


def is_road_marker(word):
    return word >> 15 & 1 == 1


def pattern_word(superstrips, sector, filler=0):
    word = (filler & ((1 << 38) - 1)) << 26
    for layer, strip in enumerate(superstrips):
        word |= (strip & 15) << (4 * layer)
    return word | (sector & 63) << 20


def window_word(low, high):
    return (high & 0xFFFF) << 16 | (low & 0xFFFF)


def constant_writes(sector, coefficients, offsets):
    """Ring writes (target, address, data) that load one sector's constants."""
    words = []
    for w in range(4):
        value = 0
        for j in range(8):
            for t in range(2):
                f = 2 * j + t
                value |= (coefficients[j][2 * w + t] & 0xFFF) << (12 * f)
        words.append(value)
    value = 0
    for j in range(8):
        value |= (offsets[j] & 0xFFFFFF) << (24 * j)
    words.append(value)

    writes = []
    for w, value in enumerate(words):
        for macro, target in enumerate((TARGET_K0, TARGET_K1, TARGET_K2)):
            data = value >> (64 * macro) & ((1 << 64) - 1)
            writes.append((target, 8 * sector + w, data))
    return writes


# SETTINGS
@dataclass
class Settings:
    chi2_cut: int = RESET_VALUES[CHI2_CUT]
    windows: list = field(default_factory=lambda: [(-64, 64)] * STEREO_LAYERS)

    @classmethod
    def from_writes(cls, writes):
        """Core settings after ring register writes from their reset values.

        Only CHI2_CUT and the windows change the tracks, so other addresses
        are passed over here.
        """
        registers = dict(RESET_VALUES)
        for address, data in writes:
            if address == CHI2_CUT or address in WINDOW:
                registers[address] = data & 0xFFFFFFFF
        windows = [(signed(registers[a], 16), signed(registers[a] >> 16, 16)) for a in WINDOW]
        return cls(registers[CHI2_CUT], windows)


# MEMORIES
class Memory:
    """Pattern memory and constant macros. None marks a word never written."""

    def __init__(self, fill=None):
        self.patterns = [fill] * PATTERNS
        self.macros = {target: [fill] * MACRO_WORDS for target in (TARGET_K0, TARGET_K1, TARGET_K2)}

    def write(self, target, address, data):
        if target == TARGET_PATTERN:
            self.patterns[address & 0x3FF] = data
        elif target in self.macros:
            self.macros[target][address & 0x1FF] = data
        else:
            raise ValueError(f"no memory behind target {target}")

    def pattern(self, number):
        word = self.patterns[number]
        if word is None:
            raise LookupError(f"pattern {number} read before it was written")
        superstrips = [word >> (4 * layer) & 15 for layer in range(AXIAL_LAYERS)]
        return superstrips, word >> 20 & 63

    def constants(self, sector):
        words = []
        for w in range(5):
            value = 0
            for macro, target in enumerate((TARGET_K0, TARGET_K1, TARGET_K2)):
                part = self.macros[target][8 * sector + w]
                if part is None:
                    raise LookupError(f"sector {sector} word {w} read before it was written")
                value |= part << (64 * macro)
            words.append(value)
        coefficients = [[0] * 8 for _ in range(8)]
        for w in range(4):
            for j in range(8):
                for t in range(2):
                    f = 2 * j + t
                    coefficients[j][2 * w + t] = signed(words[w] >> (12 * f), 12)
        offsets = [signed(words[4] >> (24 * j), 24) for j in range(8)]
        return coefficients, offsets


# ALIGNMENT AFTER A CORE RESET
def _next_marker(words, start, is_marker):
    for index in range(start, len(words)):
        if is_marker(words[index]):
            return index
    return None


def _behind(event, latest):
    return 0 < (latest - event) % 256 < 128


def align(axial, stereo, road):
    """Drop what precedes the first event that all three streams send.

    Returns the three streams from that event on, or None while some stream
    has not yet reached the common event.
    """
    streams = [axial, stereo, road]
    markers = [is_cluster_marker, is_cluster_marker, is_road_marker]
    starts, upcoming = [], []
    for words, is_marker in zip(streams, markers):
        index = _next_marker(words, 0, is_marker)
        if index is None:
            return None
        starts.append(index + 1)
        upcoming.append((words[index] + 1) & 0xFF)

    ahead = [event for event in upcoming if not any(_behind(event, other) for other in upcoming)]
    latest = ahead[0] if ahead else None
    if latest is None or any(event != latest and not _behind(event, latest) for event in upcoming):
        raise ValueError(f"next events {upcoming} do not lie within half the event range")

    # A discarded marker can move a stream past the latest one, which the others then
    # follow, until all three agree.
    while any(event != latest for event in upcoming):
        for stream in range(3):
            if _behind(upcoming[stream], latest):
                index = _next_marker(streams[stream], starts[stream], markers[stream])
                if index is None:
                    return None
                starts[stream] = index + 1
                upcoming[stream] = (streams[stream][index] + 1) & 0xFF
        ahead = [event for event in upcoming if not any(_behind(event, other) for other in upcoming)]
        if not ahead or any(event != ahead[0] and not _behind(event, ahead[0]) for event in upcoming):
            raise ValueError(f"next events {upcoming} do not lie within half the event range")
        latest = ahead[0]

    return [words[start:] for words, start in zip(streams, starts)]


def split_events(words, is_marker):
    """Cut a stream into (body, marker) pairs. A trailing body has marker None."""
    events, body = [], []
    for word in words:
        if is_marker(word):
            events.append((body, word))
            body = []
        else:
            body.append(word)
    if body:
        events.append((body, None))
    return events


# HIT BUFFERS
class Bank:
    """One event of clusters in one hit-buffer bank, after the cluster error rules."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.axial = [[] for _ in range(AXIAL_LAYERS)]
        self.stereo = [[] for _ in range(STEREO_LAYERS)]
        self.ended = {"axial": None, "stereo": None}        # marker event number
        self.errors = {"order": False, "overflow": False, "bad_layer": False}
        self.drops = []                                     # (stream, layer, position, rule)

    def full(self):
        return None not in self.ended.values()

    def write(self, stream, body, marker):
        if self.ended[stream] is not None:
            raise RuntimeError(f"{stream} stream entered a bank that holds an event")
        layers = self.axial if stream == "axial" else self.stereo
        # The order rule goes before the overflow rule, and only stored
        # clusters count towards the 256, because the specification leaves
        # both open. The cases never need either choice.
        for word in body:
            layer, position = word >> 28 & 7, word & 0x3FFF
            if layer >= len(layers):
                rule = "bad_layer"
            elif layers[layer] and position < layers[layer][-1]:
                rule = "order"
            elif len(layers[layer]) == CLUSTERS_PER_LAYER:
                rule = "overflow"
            else:
                layers[layer].append(position)
                continue
            self.errors[rule] = True
            self.drops.append((stream, layer, position, rule))
        if marker is not None:
            self.ended[stream] = marker & 0xFF


# CANDIDATES AND COMBINATIONS
def candidates(bank, superstrips, settings):
    """Candidates per axial layer as (axial position, stereo position or None)."""
    layers, truncated = [], False
    for layer in range(AXIAL_LAYERS):
        # A paired layer keeps 8 axial clusters before forming space points,
        # one reading of an open point that the cases never depend on.
        axial = [a for a in bank.axial[layer] if superstrip(a) == superstrips[layer]]
        truncated |= len(axial) > CANDIDATES_PER_LAYER
        axial = axial[:CANDIDATES_PER_LAYER]

        if layer in PAIRED_AXIAL_LAYER:
            s = PAIRED_AXIAL_LAYER.index(layer)
            low, high = settings.windows[s]
            points = [(a, p) for p in bank.stereo[s] for a in axial if a + low <= p <= a + high]
            truncated |= len(points) > CANDIDATES_PER_LAYER
            layers.append(points[:CANDIDATES_PER_LAYER])
        else:
            layers.append([(a, None) for a in axial])
    return layers, truncated


def combinations(layers):
    """Yield (k, chosen candidate per layer) with layer 0 varying fastest."""
    sizes = [len(layer) for layer in layers]
    for k in range(min(math.prod(sizes), COMBINATION_CAP)):
        rest, chosen = k, []
        for layer, size in zip(layers, sizes):
            chosen.append(layer[rest % size])
            rest //= size
        yield k, chosen


def coordinates(chosen):
    axial = [a for a, _ in chosen]
    stereo = [chosen[layer][1] for layer in PAIRED_AXIAL_LAYER]
    return axial + stereo


# FIT
def fit(x, coefficients, offsets):
    """Return (parameters 0 to 4, chi-square) of one combination."""
    results = []
    for j in range(8):
        accumulator = sum(x[i] * coefficients[j][i] for i in range(8)) + 256 * offsets[j]
        results.append(signed((accumulator & 0xFFFFFFFF) >> 16, 16))
    chi2 = sum(v * v for v in results[5:])
    return results[:5], chi2


# RECORDS
def track_record(pattern, sector, k, truncated, capped, parameters, chi2):
    beat0 = (int(truncated) << 62 | int(capped) << 61 | pattern << 51 | sector << 45 | k << 39
             | min(chi2, CHI2_FIELD_MAX) << 16 | parameters[4] & 0xFFFF)
    beat1 = 0
    for index in range(4):
        beat1 |= (parameters[index] & 0xFFFF) << (16 * index)
    return [(0, beat0), (1, beat1)]


def end_of_event_record(bank, road_event, truncated, capped, roads, tracks, fitted):
    mismatch = bank.ended["axial"] != road_event or bank.ended["stereo"] != road_event
    beat0 = (1 << 63 | int(truncated) << 62 | int(capped) << 61
             | int(bank.errors["order"]) << 60 | int(bank.errors["overflow"]) << 59
             | int(bank.errors["bad_layer"]) << 58 | int(mismatch) << 57
             | road_event << 48 | bank.ended["axial"] << 40 | bank.ended["stereo"] << 32
             | min(roads, COUNT_MAX) << 16 | min(tracks, COUNT_MAX))
    return [(0, beat0), (1, fitted & 0xFFFFFFFF)]


# BLOCK
def road_tracks(bank, pattern, settings, memory):
    """Track beats of one road, and a summary of the road."""
    superstrips, sector = memory.pattern(pattern)
    layers, truncated = candidates(bank, superstrips, settings)
    total = math.prod(len(layer) for layer in layers)
    capped = total > COMBINATION_CAP
    beats, chi2s = [], []
    if total:
        coefficients, offsets = memory.constants(sector)
        for k, chosen in combinations(layers):
            parameters, chi2 = fit(coordinates(chosen), coefficients, offsets)
            chi2s.append(chi2)
            if chi2 <= settings.chi2_cut:
                beats += track_record(pattern, sector, k, truncated, capped, parameters, chi2)
    in_superstrip = [sum(1 for a in bank.axial[layer] if superstrip(a) == superstrips[layer])
                     for layer in range(AXIAL_LAYERS)]
    summary = {"kind": "road", "pattern": pattern, "sector": sector, "superstrips": superstrips,
               "sizes": [len(layer) for layer in layers], "total": total, "truncated": truncated,
               "capped": capped, "chi2": chi2s, "tracks": len(beats) // 2,
               "axial_in_superstrip": in_superstrip}
    return beats, summary


def run(axial, stereo, road, settings, memory, trace=None, after_reset=True):
    """Output beats (last, data) for three streams as sent after a core reset.

    With after_reset False the streams continue from an event boundary and
    are not aligned. trace, when a list, receives a summary of every road and
    event for the case generator's own checks.
    """
    aligned = align(axial, stereo, road) if after_reset else [axial, stereo, road]
    if aligned is None:
        return []
    axial_events = split_events(aligned[0], is_cluster_marker)
    stereo_events = split_events(aligned[1], is_cluster_marker)
    road_events = split_events(aligned[2], is_road_marker)
    trace = [] if trace is None else trace

    beats = []
    banks = [Bank(), Bank()]
    for number, (road_body, road_end) in enumerate(road_events):
        if number >= min(len(axial_events), len(stereo_events)):
            break
        bank = banks[number % 2]
        bank.write("axial", *axial_events[number])
        bank.write("stereo", *stereo_events[number])
        if not bank.full():
            break

        roads = []
        for word in road_body:
            road_beats, summary = road_tracks(bank, word & 0x3FF, settings, memory)
            beats += road_beats
            roads.append(summary)
            trace.append(dict(summary, event=number, bank=number % 2))
        if road_end is None:
            break

        tracks = sum(summary["tracks"] for summary in roads)
        fitted = sum(len(summary["chi2"]) for summary in roads)
        beats += end_of_event_record(bank, road_end & 0xFF, any(s["truncated"] for s in roads),
                                     any(s["capped"] for s in roads), len(roads), tracks, fitted)
        trace.append({"kind": "event", "event": number, "bank": number % 2,
                      "road_event": road_end & 0xFF, "ended": dict(bank.ended),
                      "errors": dict(bank.errors), "drops": list(bank.drops),
                      "roads": len(roads), "tracks": tracks, "fitted": fitted,
                      "axial": [len(layer) for layer in bank.axial],
                      "stereo": [len(layer) for layer in bank.stereo]})
        bank.clear()
    return beats


# READABLE BEATS
def describe(beats):
    lines = []
    for index in range(0, len(beats) - 1, 2):
        (_, first), (_, second) = beats[index], beats[index + 1]
        if first >> 63:
            lines.append(
                f"end   event {first >> 48 & 0xFF:02x} axial {first >> 40 & 0xFF:02x}"
                f" stereo {first >> 32 & 0xFF:02x} flags {first >> 57 & 0x3F:06b}"
                f" roads {first >> 16 & 0xFFFF} tracks {first & 0xFFFF} fitted {second & 0xFFFFFFFF}")
        else:
            parameters = [signed(second >> (16 * index), 16) for index in range(4)]
            parameters.append(signed(first, 16))
            lines.append(
                f"track pattern {first >> 51 & 0x3FF:3d} sector {first >> 45 & 63:2d}"
                f" k {first >> 39 & 63:2d} trunc {first >> 62 & 1} cap {first >> 61 & 1}"
                f" chi2 {first >> 16 & CHI2_FIELD_MAX:7d} parameters {parameters}")
    return lines


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            values += [int(token, 16) for token in line.split("//")[0].split()]
    return values


if __name__ == "__main__":
    for path in sys.argv[1:]:
        values = read_hex(path)
        print("\n".join(describe(list(zip(values[0::2], values[1::2])))))
