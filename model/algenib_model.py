#!/usr/bin/env python3
import argparse
import math
import sys

TIME_MASK = (1 << 40) - 1
HALF_RANGE = 1 << 39
RECORD_WORDS = 64
SHIFTS = 16
TAPS = 32
MAX_TAPS = 17
OFFSET_LIMIT = 700

MERGE_WAIT_RESET = 1024
WINDOW_RESET = 16

TOP_REGISTERS = {
    "MERGE_WAIT": 0x0000,
    "WINDOW": 0x0001,
    "OFFSET0": 0x0002,
    "OFFSET1": 0x0003,
    "OFFSET2": 0x0004,
    "OFFSET3": 0x0005,
    "EVENTS": 0x0010,
    "ABORTS": 0x0011,
    "LATE": 0x0012,
    "ABORT_DROPS": 0x0013,
    "REVISION": 0x0015,
}

REVISION = 1

CHANNEL_REGISTERS = {
    "STATUS": 0x0200,
    "CRC_ERRORS": 0x0210,
    "FULL_DROPS": 0x0211,
    "RECORDS": 0x0212,
    "PULSES": 0x0213,
    "UNRESOLVED": 0x0214,
}


# time arithmetic

def time_add(a, b):
    return (a + b) & TIME_MASK


def time_sub(a, b):
    return (a - b) & TIME_MASK


def earlier(a, b):
    return time_sub(a, b) >= HALF_RANGE


def later(a, b):
    return earlier(b, a)


# crc

def crc16_bits(bits, crc=0xFFFF):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_bytes(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return crc16_bits(bits)


def crc16_words(words):
    bits = []
    for word in words:
        bits.extend((word >> (15 - i)) & 1 for i in range(16))
    return crc16_bits(bits)


# lane record

def build_record(width_class, timestamp, samples, areas, header_reserved=0, time_reserved=0, reserved=None):
    assert len(samples) == 32 and len(areas) == 16
    words = [0] * RECORD_WORDS
    words[0] = ((header_reserved & 0x1FFF) << 3) | (width_class & 7)
    words[1] = ((time_reserved & 0xFF) << 8) | ((timestamp >> 32) & 0xFF)
    words[2] = (timestamp >> 16) & 0xFFFF
    words[3] = timestamp & 0xFFFF
    for i, sample in enumerate(samples):
        assert 0 <= sample <= 0xFFFF
        words[4 + i] = sample
    for i, area in enumerate(areas):
        assert 0 <= area <= 0xFFFF
        words[36 + i] = area
    for i in range(11):
        words[52 + i] = reserved[i] & 0xFFFF if reserved else 0
    words[63] = crc16_words(words[:63])
    return words


def record_good(words):
    return len(words) == RECORD_WORDS and crc16_words(words) == 0


def parse_record(words):
    return {
        "width_class": words[0] & 7,
        "timestamp": ((words[1] & 0xFF) << 32) | (words[2] << 16) | words[3],
        "samples": list(words[4:36]),
        "areas": list(words[36:52]),
    }


# template store

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class ClassParameters:
    def __init__(self, taps, g0, f0, min_sep, threshold, coefficients):
        assert len(taps) == TAPS
        assert all(tap == 0 for tap in taps[MAX_TAPS:])
        assert all(-0x8000 <= tap <= 0x7FFF for tap in taps)
        assert 0 <= g0 <= 0xFFFF and 0 <= f0 <= 63 and 0 <= min_sep <= 15
        assert 0 <= threshold < (1 << 36)
        assert len(coefficients) == SHIFTS
        for g11, g12, g22, shift in coefficients:
            assert all(-0x8000 <= g <= 0x7FFF for g in (g11, g12, g22)) and 0 <= shift <= 63
        self.taps = list(taps)
        self.g0 = g0
        self.f0 = f0
        self.min_sep = min_sep
        self.threshold = threshold
        self.coefficients = list(coefficients)

    def store_words(self, width_class):
        words = {}
        for j in range(8):
            word = 0
            for k in range(4):
                word |= (self.taps[4 * j + k] & 0xFFFF) << (16 * k)
            words[8 * width_class + j] = word
        for d, (g11, g12, g22, shift) in enumerate(self.coefficients):
            words[64 + 16 * width_class + d] = ((g11 & 0xFFFF) << 48) | ((g12 & 0xFFFF) << 32) | ((g22 & 0xFFFF) << 16) | shift
        words[192 + width_class] = (self.g0 << 48) | (self.f0 << 40) | (self.min_sep << 36) | self.threshold
        return words

    @staticmethod
    def from_store(store, width_class):
        taps = []
        for j in range(8):
            word = store.get(8 * width_class + j, 0)
            taps.extend(signed16(word >> (16 * k)) for k in range(4))
        coefficients = []
        for d in range(SHIFTS):
            word = store.get(64 + 16 * width_class + d, 0)
            coefficients.append((signed16(word >> 48), signed16(word >> 32), signed16(word >> 16), word & 0x3F))
        word = store.get(192 + width_class, 0)
        parameters = ClassParameters.__new__(ClassParameters)
        parameters.taps = taps
        parameters.coefficients = coefficients
        parameters.g0 = (word >> 48) & 0xFFFF
        parameters.f0 = (word >> 40) & 0x3F
        parameters.min_sep = (word >> 36) & 0xF
        parameters.threshold = word & ((1 << 36) - 1)
        return parameters


def gaussian_taps(sigma, peak=256):
    centre = (MAX_TAPS - 1) / 2
    taps = [int(round(peak * math.exp(-((t - centre) ** 2) / (2 * sigma * sigma)))) for t in range(MAX_TAPS)]
    return taps + [0] * (TAPS - MAX_TAPS)


def gram(taps, d):
    return sum(taps[t] * taps[t + d] for t in range(TAPS - d))


# inverse-Gram coefficients for every separation, each with the largest F that keeps them in 16 bits
def fit_coefficients(taps, scale):
    g0 = gram(taps, 0)
    coefficients = []
    for d in range(SHIFTS):
        gd = gram(taps, d)
        determinant = g0 * g0 - gd * gd
        if d == 0 or determinant <= 0:
            coefficients.append((0, 0, 0, 0))
            continue
        diagonal = scale * g0 / determinant
        cross = -scale * gd / determinant
        largest = max(abs(diagonal), abs(cross))
        shift = 0
        while shift < 63 and largest * 2 ** (shift + 1) < 0x7FFF:
            shift += 1
        coefficients.append((int(round(diagonal * 2 ** shift)), int(round(cross * 2 ** shift)),
                             int(round(diagonal * 2 ** shift)), shift))
    return coefficients


def singlet_gain(taps, scale):
    g = gram(taps, 0)
    f0 = 0
    while f0 < 63 and scale / g * 2 ** (f0 + 1) < 0xFFFF:
        f0 += 1
    return int(round(scale / g * 2 ** f0)), f0


def make_class(sigma, min_sep, detect_amplitude, peak=256):
    taps = gaussian_taps(sigma, peak)
    g0, f0 = singlet_gain(taps, peak)
    threshold = detect_amplitude * gram(taps, 0) // peak
    return ClassParameters(taps, g0, f0, min_sep, threshold, fit_coefficients(taps, peak))


# the project's fixed classes: amplitude is the pulse's peak sample height
STANDARD_CLASSES = {
    0: lambda: make_class(2.0, 6, 300),
    1: lambda: make_class(1.5, 5, 300),
    2: lambda: make_class(2.0, 12, 300),
}


# waveform made of template-shaped pulses [(shift, amplitude)]
def pulse_samples(taps, pulses, peak=256, baseline=0):
    samples = [baseline] * TAPS
    for shift, amplitude in pulses:
        for t in range(TAPS):
            if 0 <= t - shift < TAPS:
                samples[t] += amplitude * taps[t - shift] / peak
    return [max(0, min(0xFFFF, int(round(value)))) for value in samples]


# pulse processing

def correlate(samples, taps):
    return [sum(samples[t + s] * taps[t] for t in range(TAPS) if t + s < TAPS) for s in range(SHIFTS)]


def find_peaks(c, threshold):
    peaks = []
    for s in range(SHIFTS):
        if c[s] < threshold:
            continue
        if s > 0 and not c[s] > c[s - 1]:
            continue
        if s < SHIFTS - 1 and not c[s] >= c[s + 1]:
            continue
        peaks.append(s)
    return peaks


class Pulse:
    def __init__(self, beam, time, amplitude, areas, width_class, unresolved=False, doublet=False, second=False):
        self.beam = beam
        self.time = time & TIME_MASK
        self.amplitude = amplitude
        self.areas = list(areas)
        self.width_class = width_class
        self.unresolved = unresolved
        self.doublet = doublet
        self.second = second
        self.corrected = None
        self.sequence = 0

    def link_beats(self, commit_count=0):
        beats = [
            (int(self.unresolved) << 15) | (int(self.doublet) << 14) | (int(self.second) << 13)
            | (self.width_class << 10) | ((self.time >> 32) & 0xFF),
            (self.time >> 16) & 0xFFFF,
            self.time & 0xFFFF,
            self.amplitude,
            commit_count & 0xFFFF,
        ]
        return beats + self.areas

    def __repr__(self):
        flags = ("U" if self.unresolved else "") + ("D" if self.doublet else "") + ("2" if self.second else "")
        return f"Pulse(beam={self.beam}, t={self.corrected}, amp={self.amplitude}, {flags})"


# (kind, [(shift, amplitude, unresolved, doublet, second)]) for one record's correlation
def fit(c, parameters):
    peaks = find_peaks(c, parameters.threshold)
    if len(peaks) == 1:
        p = peaks[0]
        amplitude = min((parameters.g0 * c[p]) >> parameters.f0, 0xFFFF)
        return "singlet", [(p, amplitude, False, False, False)], None
    if len(peaks) == 2 and peaks[1] - peaks[0] >= parameters.min_sep:
        p1, p2 = peaks
        g11, g12, g22, shift = parameters.coefficients[p2 - p1]
        a1 = (g11 * c[p1] + g12 * c[p2]) >> shift
        a2 = (g12 * c[p1] + g22 * c[p2]) >> shift
        if a1 < 0 or a2 < 0 or a1 + a2 == 0:
            return "negative", [(p1, 0, True, False, False)], None
        a1 = min(a1, 0xFFFF)
        a2 = min(a2, 0xFFFF)
        ratio = (a1 << 16) // (a1 + a2)
        return "doublet", [(p1, a1, False, True, False), (p2, a2, False, True, True)], ratio
    if not peaks:
        return "none", [(0, 0, True, False, False)], None
    kind = "close" if len(peaks) == 2 else "many"
    return kind, [(peaks[0], 0, True, False, False)], None


# pulses that a committed record gives, in link order, and the fit outcome
def process_record(words, beam, store_classes):
    record = parse_record(words)
    parameters = store_classes[record["width_class"]]
    c = correlate(record["samples"], parameters.taps)
    kind, parts, ratio = fit(c, parameters)
    pulses = []
    for index, (shift, amplitude, unresolved, doublet, second) in enumerate(parts):
        if ratio is None:
            areas = record["areas"]
        elif index == 0:
            areas = [(area * ratio) >> 16 for area in record["areas"]]
        else:
            first = [(area * ratio) >> 16 for area in record["areas"]]
            areas = [area - part for area, part in zip(record["areas"], first)]
        pulses.append(Pulse(beam, time_add(record["timestamp"], 4 * shift), amplitude, areas,
                            record["width_class"], unresolved, doublet, second))
    return kind, pulses


# time-order merge

# release order when the merge waits for every beam: a k-way merge of per-beam commit order
def merge_order(pulses):
    streams = [[pulse for pulse in pulses if pulse.beam == beam] for beam in range(4)]
    order = []
    while any(streams):
        best = None
        for beam in range(4):
            if not streams[beam]:
                continue
            head = streams[beam][0]
            if best is None or earlier(head.corrected, best.corrected):
                best = head
        streams[best.beam].pop(0)
        order.append(best)
    return order


# coincidence resolver

class Resolver:
    def __init__(self, window):
        self.window = window
        self.state = "idle"
        self.start = 0
        self.end = 0
        self.blocks = []
        self.events = []
        self.counters = {"EVENTS": 0, "ABORTS": 0, "LATE": 0, "ABORT_DROPS": 0}

    def _open(self, pulse):
        self.state = "open"
        self.start = pulse.corrected
        self.end = time_add(pulse.corrected, self.window)
        self.blocks = [pulse]

    def _commit(self):
        self.events.append(list(self.blocks))
        self.counters["EVENTS"] += 1
        self.blocks = []

    def take(self, pulse):
        t = pulse.corrected
        if self.state == "idle":
            self._open(pulse)
        elif self.state == "open":
            if earlier(t, self.start):
                self.counters["LATE"] += 1
            elif later(t, self.end):
                self._commit()
                self._open(pulse)
            elif all(block.beam != pulse.beam for block in self.blocks):
                self.blocks.append(pulse)
            else:
                self.counters["ABORTS"] += 1
                self.counters["ABORT_DROPS"] += len(self.blocks) + 1
                self.blocks = []
                self.end = time_add(t, self.window)
                self.state = "aborting"
        else:
            if later(t, self.end):
                self._open(pulse)
            else:
                self.counters["ABORT_DROPS"] += 1
                self.end = time_add(t, self.window)

    def idle(self):
        if self.state == "open":
            self._commit()
        self.state = "idle"


# events from pulses in release order; idle_after holds indices after which the merge idles
def resolve(order, window, idle_after=()):
    resolver = Resolver(window)
    idle_after = set(idle_after)
    for index, pulse in enumerate(order):
        resolver.take(pulse)
        if index in idle_after:
            resolver.idle()
    resolver.idle()
    return resolver.events, resolver.counters


# event record and output

def event_words(blocks):
    n = len(blocks)
    assert 1 <= n <= 4
    word0 = (n << 21) | ((blocks[0].corrected >> 32) & 0xFF)
    for i, block in enumerate(blocks):
        word0 |= block.beam << (30 - 2 * i)
        word0 |= int(block.unresolved) << (17 + i)
        word0 |= int(block.doublet) << (13 + i)
    amplitudes = [block.amplitude for block in blocks] + [0] * (4 - n)
    words = [word0, blocks[0].corrected & 0xFFFFFFFF,
             (amplitudes[1] << 16) | amplitudes[0], (amplitudes[3] << 16) | amplitudes[2]]
    for block in blocks:
        for j in range(8):
            words.append((block.areas[2 * j + 1] << 16) | block.areas[2 * j])
    return words


def event_beats(words):
    beats = []
    for word in words:
        beats.append(word >> 16)
        beats.append(word & 0xFFFF)
    return beats


def decode_event(words):
    word0 = words[0]
    n = (word0 >> 21) & 7
    blocks = []
    for i in range(n):
        blocks.append({
            "beam": (word0 >> (30 - 2 * i)) & 3,
            "unresolved": (word0 >> (17 + i)) & 1,
            "doublet": (word0 >> (13 + i)) & 1,
            "amplitude": (words[2 + i // 2] >> (16 * (i % 2))) & 0xFFFF,
            "areas": [(words[4 + 8 * i + j // 2] >> (16 * (j % 2))) & 0xFFFF for j in range(16)],
        })
    return {"n": n, "time": ((word0 & 0xFF) << 32) | words[1], "blocks": blocks}


# register ring

RING_NODES = 5
FRAME_BITS = 54


# bits as the host receives them for a frame of any length that the ring passes whole; the first 54 are handled
# as a frame (hop, then an answered read's data and accept) and the rest pass every node unchanged
def ring_return(bits, read_value=None):
    hop = int("".join(str(bit) for bit in bits[0:4]), 2)
    returned = list(bits)
    for i, bit in enumerate(format((hop - RING_NODES) % 16, "04b")):
        returned[i] = int(bit)
    if hop < RING_NODES and bits[4] == 0 and read_value is not None:
        for i, bit in enumerate(format(read_value, "032b")):
            returned[21 + i] = int(bit)
        returned[FRAME_BITS - 1] = 1
    return returned


# whole chip

# function of the chip for records that are all committed, in the order the merge releases them
class Chip:

    def __init__(self):
        self.store = [dict() for _ in range(4)]
        self.merge_wait = MERGE_WAIT_RESET
        self.window = WINDOW_RESET
        self.offsets = [0, 0, 0, 0]

    def write_top(self, address, data):
        if address == TOP_REGISTERS["MERGE_WAIT"]:
            self.merge_wait = data & 0xFFFF
        elif address == TOP_REGISTERS["WINDOW"]:
            self.window = data & 0xFFFF
        elif TOP_REGISTERS["OFFSET0"] <= address <= TOP_REGISTERS["OFFSET3"]:
            self.offsets[address - TOP_REGISTERS["OFFSET0"]] = min(data, OFFSET_LIMIT)

    def load_class(self, channel, width_class, parameters):
        self.store[channel].update(parameters.store_words(width_class))

    def classes(self, channel):
        return {w: ClassParameters.from_store(self.store[channel], w) for w in range(8)}

    # records: [(beam, words)] in send order per beam; returns pulses with corrected times and counts
    def pulses(self, records):
        counts = [{"RECORDS": 0, "PULSES": 0, "UNRESOLVED": 0, "CRC_ERRORS": 0} for _ in range(4)]
        pulses = []
        kinds = []
        classes = [self.classes(channel) for channel in range(4)]
        for beam, words in records:
            if not record_good(words):
                counts[beam]["CRC_ERRORS"] += 1
                continue
            kind, produced = process_record(words, beam, classes[beam])
            kinds.append(kind)
            counts[beam]["RECORDS"] += 1
            for pulse in produced:
                pulse.corrected = time_sub(pulse.time, self.offsets[beam])
                pulse.sequence = len(pulses)
                counts[beam]["PULSES"] += 1
                counts[beam]["UNRESOLVED"] += int(pulse.unresolved)
                pulses.append(pulse)
        return pulses, counts, kinds


# self-test

def selftest():
    failures = []

    def check(name, condition, detail=""):
        print(f"{'ok  ' if condition else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not condition:
            failures.append(name)

    value = crc16_bytes(b"123456789")
    check("crc check value", value == 0x29B1, f"0x{value:04X}")
    words = build_record(0, 0x123456789A, [0] * 32, list(range(16)))
    check("crc over a good record is zero", crc16_words(words) == 0)
    words[10] ^= 1
    check("crc flags a flipped bit", crc16_words(words) != 0)

    chip = Chip()
    for w, make in STANDARD_CLASSES.items():
        parameters = make()
        check(f"class {w} within 17 taps", all(tap == 0 for tap in parameters.taps[MAX_TAPS:]))
        chip.load_class(0, w, parameters)
    classes = chip.classes(0)

    taps = classes[0].taps
    areas = [1000 * (n + 1) for n in range(16)]
    samples = pulse_samples(taps, [(5, 12000)])
    kind, pulses = process_record(build_record(0, 1000, samples, areas), 0, classes)
    check("singlet", kind == "singlet" and len(pulses) == 1 and abs(pulses[0].amplitude - 12000) <= 12
          and pulses[0].time == 1020, f"{kind}, amplitude {pulses[0].amplitude}, time {pulses[0].time}")

    samples = pulse_samples(taps, [(7, 8000), (15, 5000)])
    kind, pulses = process_record(build_record(0, 5000, samples, areas), 0, classes)
    amplitudes = [pulse.amplitude for pulse in pulses]
    check("doublet at shifts 7 and 15 resolves", kind == "doublet" and abs(amplitudes[0] - 8000) <= 20
          and abs(amplitudes[1] - 5000) <= 20, f"{kind}, amplitudes {amplitudes}")
    check("doublet times", [pulse.time for pulse in pulses] == [5028, 5060])
    check("doublet areas add up", all(a + b == c for a, b, c in zip(pulses[0].areas, pulses[1].areas, areas)))
    ratio = (amplitudes[0] << 16) // sum(amplitudes)
    check("doublet split ratio", pulses[0].areas[15] == (areas[15] * ratio) >> 16)

    samples = pulse_samples(taps, [(0, 8000), (7, 8000), (14, 8000)])
    kind, pulses = process_record(build_record(0, 0, samples, areas), 0, classes)
    check("three peaks are unresolved", kind == "many" and pulses[0].unresolved and pulses[0].amplitude == 0)

    resolver_pulses = []
    for beam, t in ((0, 100), (1, 101), (0, 104), (2, 102), (1, 105), (3, 103), (2, 106), (3, 107), (0, 400)):
        pulse = Pulse(beam, t, 1, [0] * 16, 0)
        pulse.corrected = t
        resolver_pulses.append(pulse)
    events, counters = resolve(merge_order(resolver_pulses), 20)
    check("abort drops the whole ambiguous group", len(events) == 1 and counters["ABORTS"] == 1
          and counters["ABORT_DROPS"] == 8, f"{len(events)} events, {counters}")

    a = Pulse(0, TIME_MASK - 2, 1, [0] * 16, 0)
    b = Pulse(1, 5, 1, [0] * 16, 0)
    a.corrected, b.corrected = a.time, b.time
    events, counters = resolve([a, b], 16)
    check("window across the 40-bit wrap", len(events) == 1 and len(events[0]) == 2)

    words = event_words(events[0])
    check("event length", len(words) == 4 + 8 * 2 and decode_event(words)["n"] == 2)

    long_frame = [0, 1, 1, 1] + [1, 0] * 38
    returned = ring_return(long_frame)
    check("long frame keeps its tail", returned[0:4] == [0, 0, 1, 0] and returned[4:] == long_frame[4:])

    print("selftest", "FAILED" if failures else "passed")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--classes", action="store_true", help="print the standard classes' store words")
    arguments = parser.parse_args()
    if arguments.classes:
        for w, make in STANDARD_CLASSES.items():
            for address, word in sorted(make().store_words(w).items()):
                print(f"class {w} word {address:3d} {word:016x}")
        return 0
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
