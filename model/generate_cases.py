#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import algenib_model as model

COMMAND = "python3 model/generate_cases.py"
CORE_PS = 8695
LANE_PS = 20000
RING_PS = 100000
FAST_RING_PS = 20000
FASTEST_RING_PS = 10000
FRAMING_RUN = 100

# core reset offsets of the fit sweep: a doublet's division runs about 230 to 265 core cycles after its record
# ends, in the four channels together; the bench writes FIT_MERGE_WAIT after each of those resets
FIT_FIRST = 238
FIT_LAST = 272
FIT_MERGE_WAIT = 100
RECORD_TICKS = 64 * LANE_PS / CORE_PS

# core reset offsets of the commit sweep, in core_clk cycles from the first beat of an event that the reset spares
COMMIT_FIRST = -24
COMMIT_LAST = 2

# offsets of the REVISION sweep, in ring_clk cycles from the rise of core_rst_n to the launch of the access
REVISION_FIRST = -4
REVISION_LAST = 14

EXACT, SUBSEQUENCE, OPEN, FREE = 0, 1, 2, 3

# latency variants of the timing model; an exact expectation is written only when all of them agree
VARIANTS = [
    {"commit": 6, "load": 40, "correlate": 144, "link": 30},
    {"commit": 3, "load": 36, "correlate": 144, "link": 10},
    {"commit": 12, "load": 60, "correlate": 150, "link": 80},
    {"commit": 8, "load": 50, "correlate": 146, "link": 160},
]


class ScenarioError(Exception):
    pass


class Record:
    def __init__(self, lane, tick, words, framed=64):
        self.lane = lane
        self.tick = tick
        self.words = words
        self.framed = framed


# cycle model of commit, channel processing and the merge, good to some tens of cycles
class Timing:

    def __init__(self, chip, lane_ps, variant):
        self.chip = chip
        self.lane_ps = lane_ps
        self.variant = variant

    def run(self, records, pulses_of_record):
        v = self.variant
        beams = [[] for _ in range(4)]
        lane_free = [0.0] * 4
        channel_free = [0.0] * 4
        for record in records:
            period = self.lane_ps[record.lane] / CORE_PS
            start = max(record.tick, lane_free[record.lane])
            words = 1 if record.framed >= 100 else record.framed
            lane_free[record.lane] = start + words * period
            if record.framed < 64 or record.framed >= 100:
                lane_free[record.lane] += period
            produced = pulses_of_record.get(id(record))
            if produced is None:
                continue
            commit = start + 65 * period + v["commit"]
            correlate_start = max(commit + v["load"], channel_free[record.lane])
            channel_free[record.lane] = correlate_start + v["correlate"]
            ready = channel_free[record.lane] + v["link"]
            for pulse in produced:
                beams[record.lane].append({"pulse": pulse, "commit": commit, "ready": ready})
        return self.merge(beams)

    def merge(self, beams):
        chip = self.chip
        smallest = min(chip.offsets)
        timeouts = [max(0, chip.merge_wait - (offset - smallest)) for offset in chip.offsets]
        position = [0] * 4
        link_free = [0] * 4
        releases = []
        total = sum(len(b) for b in beams)
        if total == 0:
            return releases
        tick = int(min(entry["commit"] for b in beams for entry in b))
        last_release = tick
        while len(releases) < total:
            heads = []
            pending = [False] * 4
            for beam in range(4):
                if position[beam] >= len(beams[beam]):
                    continue
                entry = beams[beam][position[beam]]
                if max(entry["ready"], link_free[beam]) <= tick:
                    heads.append((beam, entry))
                elif entry["commit"] <= tick:
                    pending[beam] = True
            if heads:
                best = None
                for beam, entry in heads:
                    if best is None or model.earlier(entry["pulse"].corrected, best[1]["pulse"].corrected):
                        best = (beam, entry)
                beam, entry = best
                held = {b for b, _ in heads}
                blocked = any(pending[b] for b in range(4) if b not in held)
                if len(heads) == 4 or (tick - entry["commit"] >= timeouts[beam] and not blocked):
                    releases.append((tick, entry["pulse"]))
                    position[beam] += 1
                    link_free[beam] = tick + 18
                    last_release = tick
            tick += 1
            if tick - last_release > 10_000_000:
                raise ScenarioError("timing model stalled")
        return releases


def resolve_releases(releases, window, merge_wait):
    resolver = model.Resolver(window)
    previous = None
    for tick, pulse in releases:
        if previous is not None and tick - previous >= merge_wait:
            resolver.idle()
        resolver.take(pulse)
        previous = tick
    resolver.idle()
    return resolver


# a waveform whose fit outcome is kind, found by a seeded search
def find_samples(kind, width_class, seed):
    parameters = model.STANDARD_CLASSES[width_class]()
    rng = random.Random(seed)
    for _ in range(100000):
        x = [0] * 32
        if kind in ("negative", "close"):
            a = rng.randrange(4, 20)
            d = rng.randrange(2, 13)
            if a + d > 31:
                continue
            x[a] += rng.randrange(1500, 8000)
            x[a + d] += rng.randrange(30000, 65000)
            if rng.random() < 0.5:
                x.reverse()
        elif kind == "many":
            for shift in (rng.randrange(0, 3), rng.randrange(6, 9), rng.randrange(12, 16)):
                for t in range(17):
                    x[shift + t] += int(rng.randrange(5000, 12000) * parameters.taps[t] / 256)
        elif kind == "none":
            x = [rng.randrange(0, 40) for _ in range(32)]
        c = model.correlate(x, parameters.taps)
        if model.fit(c, parameters)[0] == kind:
            return [min(0xFFFF, value) for value in x]
    raise ScenarioError(f"no waveform found for {kind}")


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.lines = [f"// generated by {COMMAND} (run {name}); do not edit"]
        self.chip = model.Chip()
        self.counters = self.fresh_counters()
        self.lane_ps = [LANE_PS] * 4
        self.loaded = [set() for _ in range(4)]
        self.phase = None
        self.pulse_count = 0

    @staticmethod
    def fresh_counters():
        top = {"EVENTS": 0, "ABORTS": 0, "LATE": 0, "ABORT_DROPS": 0}
        channels = [{"CRC_ERRORS": 0, "FULL_DROPS": 0, "RECORDS": 0, "PULSES": 0, "UNRESOLVED": 0} for _ in range(4)]
        return {"top": top, "channels": channels}

    def forget_counters(self):
        for name in self.counters["top"]:
            self.counters["top"][name] = None
        for channel in self.counters["channels"]:
            for name in channel:
                channel[name] = None

    def emit(self, *tokens):
        self.lines.append(" ".join(str(token) for token in tokens))

    # clocks and ring

    def ring_clock(self, ps):
        self.emit("clk", "ring", ps)

    def lane_clock(self, lane, ps):
        self.lane_ps[lane] = ps
        self.emit("clk", "lane", lane, ps)

    def write(self, hop, address, data):
        self.emit("w", hop, f"{address:x}", f"{data:x}")
        if hop == 0:
            self.chip.write_top(address, data)

    def read(self, hop, address, data):
        self.emit("r", hop, f"{address:x}", f"{data:x}")

    # a frame strobe held for len(bits) cycles, and the bits the host must receive
    def long_frame(self, bits, read_value=None):
        returned = model.ring_return(bits, read_value)
        self.emit("long", len(bits), f"{int(''.join(map(str, bits)), 2):x}", f"{int(''.join(map(str, returned)), 2):x}")

    def configure(self, merge_wait=None, window=None, offsets=None):
        if merge_wait is not None:
            self.write(0, model.TOP_REGISTERS["MERGE_WAIT"], merge_wait)
        if window is not None:
            self.write(0, model.TOP_REGISTERS["WINDOW"], window)
        if offsets is not None:
            for beam, offset in enumerate(offsets):
                self.write(0, model.TOP_REGISTERS[f"OFFSET{beam}"], offset)

    def load_class(self, width_class, channels=(0, 1, 2, 3), readback=True, tag="wt"):
        parameters = model.STANDARD_CLASSES[width_class]()
        words = parameters.store_words(width_class)
        lines = []
        for address, word in sorted(words.items()):
            for half in range(2):
                for channel in channels:
                    lines.append(f"{tag} {channel + 1} {2 * address + half:x} {(word >> (32 * half)) & 0xFFFFFFFF:x}")
        for channel in channels:
            self.chip.load_class(channel, width_class, parameters)
            self.loaded[channel].add(width_class)
        if readback:
            picks = sorted(words)
            for channel in channels:
                for address in (picks[channel], picks[-1 - channel], 64 + 16 * width_class + 6 + channel):
                    for half in range(2):
                        lines.append(f"r {channel + 1} {2 * address + half:x} {(words[address] >> (32 * half)) & 0xFFFFFFFF:x}")
        return lines

    def load(self, width_class, channels=(0, 1, 2, 3)):
        self.lines.extend(self.load_class(width_class, channels))

    def readback_class(self, width_class, picks):
        words = model.STANDARD_CLASSES[width_class]().store_words(width_class)
        for channel in range(4):
            for address in picks:
                for half in range(2):
                    self.read(channel + 1, 2 * address + half, (words[address] >> (32 * half)) & 0xFFFFFFFF)

    def check(self, kind, hop, address, value, aux=0):
        self.emit("chk", kind, hop, f"{address:x}", value, f"{aux:x}")

    def check_counters(self, top=True, channels=(0, 1, 2, 3), names=None):
        if top:
            for name, value in self.counters["top"].items():
                if value is not None and (names is None or name in names):
                    self.read(0, model.TOP_REGISTERS[name], value)
        for channel in channels:
            for name, value in self.counters["channels"][channel].items():
                if value is not None and (names is None or name in names):
                    self.read(channel + 1, model.CHANNEL_REGISTERS[name], value)
            if names is None:
                self.read(channel + 1, model.CHANNEL_REGISTERS["STATUS"], 0)

    def check_config(self):
        self.read(0, model.TOP_REGISTERS["MERGE_WAIT"], self.chip.merge_wait)
        self.read(0, model.TOP_REGISTERS["WINDOW"], self.chip.window)
        for beam in range(4):
            self.read(0, model.TOP_REGISTERS[f"OFFSET{beam}"], self.chip.offsets[beam])

    def core_reset_model(self):
        self.chip.merge_wait = model.MERGE_WAIT_RESET
        self.chip.window = model.WINDOW_RESET
        self.chip.offsets = [0, 0, 0, 0]
        self.counters = self.fresh_counters()

    # records

    def make_words(self, width_class, timestamp, shape=None, areas=None, corrupt=None, samples=None):
        if areas is None:
            areas = [self.random.randrange(0, 0x10000) for _ in range(16)]
        if samples is None:
            taps = model.STANDARD_CLASSES[width_class]().taps
            samples = model.pulse_samples(taps, shape)
        words = model.build_record(width_class, timestamp & model.TIME_MASK, samples, areas,
                                   header_reserved=self.random.randrange(0, 0x2000),
                                   time_reserved=self.random.randrange(0, 0x100),
                                   reserved=[self.random.randrange(0, 0x10000) for _ in range(11)])
        if corrupt is not None:
            index, mask = corrupt
            words[index] ^= mask
        return words

    def record(self, lane, tick, width_class, timestamp, shape=None, corrupt=None, framed=64, samples=None):
        words = self.make_words(width_class, timestamp, shape, corrupt=corrupt, samples=samples)
        entry = Record(lane, tick, words, framed)
        self.phase["records"].append(entry)
        return entry

    def glitch(self, lane, tick, rising, falling):
        words = [self.random.randrange(0, 0x10000)] + [0] * 63
        self.phase["records"].append(Record(lane, tick, words, 100 + 2 * rising + falling))

    def action(self, tick, kind, *arguments):
        self.phase["actions"].append((tick, kind) + arguments)

    def begin(self, mode=EXACT, drain=3000, limit_us=2000, keyword="phase", arguments=()):
        self.phase = {"mode": mode, "drain": drain, "limit_us": limit_us, "records": [], "actions": [],
                      "concurrent": [], "keyword": keyword, "arguments": arguments}

    def concurrent(self, lines):
        self.phase["concurrent"].extend(lines)

    # works out the phase's events, writes the phase and adds its counts
    def finish(self, expect_kinds=None, extra=None):
        phase = self.phase
        records = sorted(phase["records"], key=lambda r: (r.tick, r.lane))
        classes = [self.chip.classes(channel) for channel in range(4)]
        pulses_of_record = {}
        kinds = []
        for record in records:
            channel = self.counters["channels"][record.lane]
            if record.framed >= 100:
                continue
            if record.framed < 64 or not model.record_good(record.words):
                if channel["CRC_ERRORS"] is not None:
                    channel["CRC_ERRORS"] += 1
                continue
            width_class = record.words[0] & 7
            if width_class not in self.loaded[record.lane]:
                raise ScenarioError(f"class {width_class} is not loaded in channel {record.lane}")
            kind, produced = model.process_record(record.words, record.lane, classes[record.lane])
            kinds.append(kind)
            for pulse in produced:
                pulse.corrected = model.time_sub(pulse.time, self.chip.offsets[record.lane])
            pulses_of_record[id(record)] = produced
            for name, value in (("RECORDS", 1), ("PULSES", len(produced)),
                                ("UNRESOLVED", sum(pulse.unresolved for pulse in produced))):
                if channel[name] is not None:
                    channel[name] += value
        if expect_kinds is not None and kinds != expect_kinds:
            raise ScenarioError(f"{self.name}: fit outcomes {kinds}, expected {expect_kinds}")

        events = []
        if phase["keyword"] == "phase":
            outcomes = []
            for variant in VARIANTS:
                releases = Timing(self.chip, self.lane_ps, variant).run(records, pulses_of_record)
                resolver = resolve_releases(releases, self.chip.window, self.chip.merge_wait)
                outcomes.append(([model.event_words(blocks) for blocks in resolver.events], resolver.counters))
            if phase["mode"] == EXACT and any(outcome != outcomes[0] for outcome in outcomes[1:]):
                for found, counters in outcomes:
                    print(len(found), counters, file=sys.stderr)
                raise ScenarioError(f"{self.name}: the outcome depends on latency; make the case robust")
            events, counters = outcomes[0]
            if phase["mode"] in (OPEN, FREE):
                self.forget_counters()
            else:
                for name, value in counters.items():
                    if self.counters["top"][name] is not None:
                        self.counters["top"][name] += value
        else:
            self.forget_counters()

        produced = [(record, pulses_of_record.get(id(record), [])) for record in records]
        indices = {}
        for record in records:
            for pulse in pulses_of_record.get(id(record), []):
                indices[id(pulse)] = self.pulse_count + len(indices)
        if extra is not None:
            phase["actions"].extend(extra(produced, indices))
        self.emit(phase["keyword"], phase["mode"], phase["drain"], phase["limit_us"], *phase["arguments"])
        for record in records:
            self.emit("rec", record.lane, int(round(record.tick)), record.framed,
                      " ".join(f"{word:04x}" for word in record.words))
        for tick, kind, *arguments in phase["actions"]:
            self.emit("act", int(round(tick)), kind, *arguments)
        self.lines.extend(phase["concurrent"])
        for words in events:
            self.emit("ev", len(words), " ".join(f"{word:08x}" for word in words))
        for record in records:
            for pulse in pulses_of_record.get(id(record), []):
                self.pulse_count += 1
                self.emit("pl", pulse.beam, f"{pulse.corrected:x}", f"{pulse.time:x}",
                          int(pulse.unresolved) | int(pulse.doublet) << 1, f"{pulse.amplitude:x}",
                          " ".join(f"{area:x}" for area in pulse.areas))
        self.emit("go")
        self.phase = None
        return produced, indices

    def align(self, modulus, cycle):
        self.emit("align", modulus, cycle)

    # a full reset of every domain around a change of test_mode
    def test_mode(self, on):
        self.emit("testmode", int(on))
        self.core_reset_model()

    def end(self):
        self.emit("end")

    # written whole and renamed, so that a bench reading the old file never sees a mix of both
    def save(self, folder):
        path = os.path.join(folder, f"{self.name}.txt")
        with open(path + ".new", "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        os.replace(path + ".new", path)
        return path


# building blocks

# one singlet record per beam for each particle; beam k sees the particle offsets[k] ticks later
def particles(case, count, start, spacing, offsets, beams=(0, 1, 2, 3), width_class=0, shift=None,
              amplitude=(3000, 20000), skip=(), base_time=0x10_0000):
    for i in range(count):
        p = case.random.randrange(0, 16) if shift is None else shift
        particle_tick = start + i * spacing
        time = base_time + int(round(particle_tick))
        for beam in beams:
            if (i, beam) in skip:
                continue
            a = case.random.randrange(*amplitude)
            case.record(beam, particle_tick + offsets[beam], width_class, time + offsets[beam], [(p, a)])


def full_rate_spacing():
    return RECORD_TICKS + 0.05


# three beams arrive one after another, each earlier in time than the one before, then the last beam, earliest
# of all; each head must wait for the next beam, whose commit comes after the head is complete at the top
def timeout_chain(case, start, last, base_time, spacing=420):
    early = [(last + 1 + i) % 4 for i in range(3)]
    for i, beam in enumerate(early):
        case.record(beam, start + i * spacing, 0, base_time + 12 - 4 * i, [(4, 6000 + 100 * i + beam)])
    case.record(last, start + 3 * spacing, 0, base_time, [(4, 5000 + last)])


# the queued beam sends a record every 280 ticks for each of count particles, the next beam commits the same
# particle 1290 ticks after it for every third particle from the fifth on, and the two others send one record each
# that is later in time than all of them
def timeout_queue(case, queued, base_time, count=26):
    other = (queued + 1) % 4
    for i in range(count):
        time = base_time + 1000 * i
        case.record(queued, 100 + 280 * i, 0, time + 8, [(4, 5000 + 10 * i + queued)])
        if i >= 4 and i % 3 == 1:
            case.record(other, 1390 + 280 * i, 0, time, [(4, 6000 + 10 * i + other)])
    for n, beam in enumerate(beam for beam in range(4) if beam not in (queued, other)):
        case.record(beam, 200, 0, base_time + 1000 * count + 2 * n, [(4, 7000 + beam)])


# records for a reset sweep, in the order the bench takes them: per iteration a group of records for each
# entry of groups, one per listed lane, with equal corrected times inside a group
def sweep_records(case, count, groups, base_time, offsets):
    tick = 0
    for i in range(count):
        for g, lanes in enumerate(groups):
            time = base_time + 2000 * i + 300 * g
            for lane in lanes:
                case.record(lane, tick, 0, time + offsets[lane], [(4, 6000 + 10 * i + lane)])
                tick += 1


# runs

def run_workload():
    case = Case("workload", 1)
    case.ring_clock(RING_PS)
    for lane, ps in enumerate((20000, 19990, 20010, 20005)):
        case.lane_clock(lane, ps)
    case.load(0)
    offsets = [0, 233, 467, 700]
    case.configure(offsets=offsets)
    case.check_config()
    case.begin(EXACT, drain=3000, limit_us=400)
    particles(case, 48, 200, full_rate_spacing(), offsets)
    case.finish(expect_kinds=["singlet"] * 192)
    case.check_counters()
    case.end()
    return case


def run_throughput():
    case = Case("throughput", 2)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    fast = 12000
    for lane in range(4):
        case.lane_clock(lane, fast + 7 * lane)
    case.begin(EXACT, drain=3000, limit_us=200)
    particles(case, 12, 100, 64 * (fast + 30) / CORE_PS, [0, 0, 0, 0], shift=4)
    case.action(0, "figure", 1, 10)
    case.finish(expect_kinds=["singlet"] * 48)
    case.check_counters()
    case.end()
    return case


def run_errors():
    case = Case("errors", 3)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    offsets = [0, 20, 40, 60]
    case.configure(offsets=offsets)

    # crc and framing errors among good records, reserved fields set at random
    case.begin(EXACT, drain=3000, limit_us=300)
    spacing = full_rate_spacing()
    bad = {(2, 1): {"corrupt": (20, 0x0100)}, (4, 2): {"corrupt": (63, 0x8000)}, (5, 3): {"corrupt": (0, 0x0008)},
           (7, 0): {"framed": 40}, (9, 1): {"framed": 63}, (11, 3): {"corrupt": (2, 0x0001)},
           (12, 2): {"corrupt": (55, 0x0400)}}
    for i, beam in ((1, 0), (3, 0), (10, 0), (12, 0), (13, 0), (0, 1), (5, 1), (12, 1), (13, 1), (1, 2), (7, 2),
                    (10, 2), (13, 2), (0, 3), (3, 3), (8, 3), (13, 3)):
        bad[(i, beam)] = {"corrupt": (4 + 3 * i + beam, 1 << ((i + beam) % 16))} if (i + beam) % 3 else {"framed": 20 + i}
    for i in range(14):
        p = case.random.randrange(0, 16)
        time = 0x20_0000 + int(i * spacing)
        for beam in range(4):
            case.record(beam, 100 + i * spacing + offsets[beam], 0, time + offsets[beam],
                        [(p, case.random.randrange(2000, 30000))], **bad.get((i, beam), {}))
    # a word framed at one edge only is not framed; the record after it starts normally
    tail = 100 + 14 * spacing + 200
    case.glitch(2, tail, 1, 0)
    case.glitch(2, tail + 10, 0, 1)
    case.record(2, tail + 20, 0, 0x20_0000 + int(tail) + 20, [(3, 7000)])
    # runs of one framed word and one idle word, so that CRC_ERRORS counts past 96 in every channel
    word_ticks = 2 * LANE_PS / CORE_PS
    for beam in range(4):
        for i in range(FRAMING_RUN):
            case.record(beam, tail + 400 + i * word_ticks, 0, 0x21_0000, [(3, 7000)], framed=1)
    case.finish()
    for channel in case.counters["channels"]:
        assert channel["CRC_ERRORS"] >= 96, "the framing run must set the upper bits of CRC_ERRORS"
    case.check_counters()

    # lane 1 faster than its channel: records dropped for lack of a slot
    case.lane_clock(1, 9000)
    case.begin(SUBSEQUENCE, drain=4000, limit_us=200)
    sent = 28
    for i in range(sent):
        case.record(1, 100 + i * 64 * 9000 / CORE_PS, 0, 0x30_0000 + 200 * i, [(2 + i % 10, 4000 + 100 * i)])
    case.finish()
    channel = case.counters["channels"][1]
    records_before = channel["RECORDS"] - sent
    case.check("evp", 2, model.CHANNEL_REGISTERS["FULL_DROPS"], sent)
    case.check("ge", 2, model.CHANNEL_REGISTERS["FULL_DROPS"], 1)
    case.check("sum", 2, model.CHANNEL_REGISTERS["RECORDS"], records_before + sent, model.CHANNEL_REGISTERS["FULL_DROPS"])
    case.check("evm", 2, model.CHANNEL_REGISTERS["PULSES"], records_before)
    case.check("eq", 2, model.CHANNEL_REGISTERS["CRC_ERRORS"], channel["CRC_ERRORS"])
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.counters["top"]["EVENTS"] = None
    case.check_counters(channels=(0, 2, 3))
    case.end()
    return case


def run_doublets():
    case = Case("doublets", 4)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    offsets = [0, 5, 10, 15]
    case.configure(offsets=offsets)
    tick = 100
    kinds = []

    def group(shapes, samples=(None, None, None, None)):
        nonlocal tick
        base = 0x40_0000 + int(tick)
        for beam in range(4):
            case.record(beam, tick + offsets[beam], 0, base + offsets[beam], shapes[beam], samples=samples[beam])
        tick += 400

    case.begin(EXACT, drain=3000, limit_us=400)
    # resolved doublets on all four beams, the 17-tap doublet at shifts 7 and 15, a mixed group
    group([[(1, 9000), (9, 8000)], [(1, 7000), (9, 9000)], [(1, 8000), (8, 8000)], [(1, 12000), (8, 8000)]])
    kinds += ["doublet"] * 4
    group([[(7, 8000), (15, 5000)]] * 4)
    kinds += ["doublet"] * 4
    group([[(2, 6000), (12, 15000)], [(3, 4000)], [(2, 30000), (10, 20000)], [(2, 5000)]])
    kinds += ["doublet", "singlet", "doublet", "singlet"]
    # unresolved: no peak, three peaks, a negative amplitude, peaks closer than min_sep
    group([None] * 4, samples=[find_samples(kind, 0, 40 + n) for n, kind in enumerate(("none", "many", "negative", "close"))])
    kinds += ["none", "many", "negative", "close"]
    # an amplitude over 65535 is limited
    group([[(6, 5000)]] * 4, samples=[[0xFFFF] * 32, None, None, None])
    kinds += ["singlet"] * 4
    case.finish(expect_kinds=kinds)
    case.check_counters()

    # two cells inside one window, interleaved, then with beam 2 missing from the second cell
    case.configure(window=20)
    case.begin(EXACT, drain=3000, limit_us=300)
    tick = 100
    cell = 0x50_0000
    for missing in (None, 2):
        # beam k sees cell A at 2k-8 and cell B at 2k-4 ticks, so the merged order interleaves the cells
        for beam in range(4):
            case.record(beam, tick + offsets[beam], 0, cell + offsets[beam] + beam - 8, [(2, 6000 + beam)])
            if beam != missing:
                case.record(beam, tick + offsets[beam] + 150, 0, cell + offsets[beam] + beam - 4, [(2, 7000 + beam)])
        tick += 600
        cell += 600
        for beam in range(4):
            case.record(beam, tick + offsets[beam], 0, cell + offsets[beam], [(5, 8000)])
        tick += 600
        cell += 600
    case.finish()
    case.check_counters()
    case.end()
    return case


def run_ringload():
    case = Case("ringload", 5)
    case.ring_clock(FASTEST_RING_PS)
    case.load(0)
    offsets = [0, 100, 200, 300]
    case.configure(offsets=offsets)

    # class 1 is written while class 0 records flow; counters are read as they count
    case.begin(EXACT, drain=3000, limit_us=600)
    particles(case, 60, 100, 3.5 * RECORD_TICKS, offsets)
    lines = case.load_class(1, readback=False, tag="pt")
    for position in range(len(lines), 0, -40):
        lines.insert(position, f"pm {1 + position // 40 % 4} {model.CHANNEL_REGISTERS['RECORDS']:x} 60")
    lines.append(f"pm 0 {model.TOP_REGISTERS['EVENTS']:x} 60")
    case.concurrent(lines)
    case.finish(expect_kinds=["singlet"] * 240)
    case.check_counters()
    case.readback_class(1, (8, 12, 64 + 16 + 7, 64 + 16 + 15, 193))
    case.readback_class(0, (0, 4, 64 + 9, 192))

    # unused store words, unlisted addresses and the offset limit
    case.write(2, 2 * 200 + 0, 0x12345678)
    case.write(2, 2 * 200 + 1, 0x9ABCDEF0)
    case.read(2, 2 * 200 + 0, 0x12345678)
    case.read(2, 2 * 200 + 1, 0x9ABCDEF0)
    case.read(3, 0x0300, 0)
    case.write(3, 0x0300, 0xFFFF)
    case.read(3, 0x0300, 0)
    case.read(0, 0x0020, 0)
    case.write(0, 0x0020, 0xFFFF)
    case.read(0, 0x0020, 0)
    for value, stored in ((701, 700), (1023, 700), (700, 700), (200, 200)):
        case.write(0, model.TOP_REGISTERS["OFFSET2"], value)
        case.read(0, model.TOP_REGISTERS["OFFSET2"], stored)

    # frame strobes held past 64 cycles, with no target and as a read of hop 2; the tail from bit 64 differs
    # from every hop count that a node writes
    def frame_bits(hop, write, address, length):
        head = [int(bit) for bit in format(hop, "04b") + str(write) + format(address, "016b")] + [0] * 33
        tail = [case.random.randrange(2) for _ in range(length - 54)]
        tail[10:14] = [1, 0, 1, 0]
        return head + tail

    case.long_frame(frame_bits(7, 0, 0x0213, 80))
    case.long_frame(frame_bits(2, 0, 2 * 200, 96), read_value=0x12345678)

    # class 1 records, singlets and doublets
    case.begin(EXACT, drain=3000, limit_us=200)
    tick = 100
    for i in range(12):
        p = case.random.randrange(0, 8)
        for beam in range(4):
            shape = [(p, 9000)] if i % 3 else [(p, 9000), (p + 6, 8000)]
            case.record(beam, tick + offsets[beam], 1, 0x60_0000 + int(tick) + offsets[beam], shape)
        tick += 2 * RECORD_TICKS
    case.finish()
    case.check_counters()
    case.end()
    return case


def run_merge():
    case = Case("merge", 6)
    case.ring_clock(FAST_RING_PS)
    case.load(2)

    # unequal offsets, a quiet gap, then two cells closer than the spread
    offsets = [0, 0, 0, 575]
    case.configure(offsets=offsets)
    case.begin(EXACT, drain=3000, limit_us=300)
    tick = 100
    for gap in (2000, 3000, 2500):
        particles(case, 2, tick, 345, offsets, width_class=2, base_time=0x70_0000)
        tick += 345 + gap
    case.finish()
    case.check_counters()

    # a pulse that reaches the resolver after its event opened is late
    # (its record commits after the event left on timeout, and the next group makes four heads)
    case.configure(merge_wait=1000, offsets=[0, 0, 0, 0])
    case.begin(EXACT, drain=2000, limit_us=100)
    base = 0x71_0000
    for beam, time in ((0, 1000), (2, 1004), (3, 1008)):
        case.record(beam, time, 2, base + time, [(0, 6000)])
    case.record(1, 2300, 2, base + 990, [(0, 6000)])
    for beam in (0, 2, 3):
        case.record(beam, 1900, 2, base + 1500, [(0, 6000)])
    case.finish()
    case.check_counters()

    # a backlog in beam 0 while the head of beam 1 is old: link_pending holds the merge
    case.configure(merge_wait=200)
    case.lane_clock(0, 10000)
    case.begin(EXACT, drain=2000, limit_us=100)
    base = 0x72_0000
    for i in range(8):
        case.record(0, 100 + i * 64 * 10000 / CORE_PS, 2, base + 100 + 75 * i, [(0, 5000 + 200 * i)])
    case.record(1, 400, 2, base + 400, [(0, 7000)])
    case.finish()
    case.check_counters()
    case.lane_clock(0, LANE_PS)

    # a head of the beam with the smallest offset waits its full timeout for a later, earlier-timed pulse
    case.configure(merge_wait=1500, offsets=[0, 200, 300, 400])
    case.begin(EXACT, drain=2000, limit_us=100)
    base = 0x75_0000
    case.record(0, 100, 2, base + 108, [(0, 6000)])
    case.record(1, 800, 2, base + 100 + 200, [(0, 6500)])
    case.record(0, 3000, 2, base + 3008, [(0, 5000)])
    case.record(1, 3700, 2, base + 3000 + 200, [(0, 5500)])
    case.finish()
    case.check_counters()
    case.configure(merge_wait=1024, offsets=[0, 0, 0, 0])

    # window 46 with particles every record time and one ambiguous group
    case.configure(merge_wait=1024, window=46)
    case.begin(EXACT, drain=3000, limit_us=200)
    spacing = full_rate_spacing()
    base = 0x73_0000
    for i in range(16):
        for beam in range(4):
            time = base + int(i * spacing)
            if (i, beam) == (6, 0):
                time = base + int(5 * spacing) + 30
            case.record(beam, 100 + i * spacing, 2, time, [(3, 5000 + 100 * beam)])
    case.finish()
    case.check_counters()

    # an abort, a long idle, then a pulse inside the aborted window opens an event
    case.begin(EXACT, drain=3000, limit_us=200)
    base = 0x74_0000
    for beam in range(4):
        case.record(beam, 100, 2, base + 100, [(3, 6000)])
    case.record(0, 100 + spacing, 2, base + 130, [(3, 6100)])
    case.record(1, 100 + spacing + 2500, 2, base + 140, [(3, 6200)])
    for beam in range(4):
        case.record(beam, 100 + spacing + 4000, 2, base + 4000, [(3, 6300)])
    case.finish()
    case.check_counters()
    case.end()
    return case


def run_dark():
    case = Case("dark", 7)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    offsets = [0, 233, 467, 700]
    case.configure(merge_wait=760, offsets=offsets)
    spacing = full_rate_spacing()

    # beam 2 dark at the supported spread, full lane rate
    case.begin(EXACT, drain=3000, limit_us=200)
    particles(case, 40, 100, spacing, offsets, beams=(0, 1, 3))
    case.finish(expect_kinds=["singlet"] * 120)
    case.check_counters()

    # lane 2 clock stops after a record; the other beams carry on
    spacing = 1.5 * RECORD_TICKS
    case.begin(EXACT, drain=3000, limit_us=200)
    skip = {(i, 2) for i in range(10, 20)}
    particles(case, 20, 100, spacing, offsets, skip=skip, base_time=0x80_0000)
    case.action(100 + 10 * spacing + offsets[2] + 25, "stop", 2)
    case.finish()
    case.check_counters()

    # the clock runs again, a lane reset, then all four beams
    case.begin(EXACT, drain=3000, limit_us=200)
    case.action(0, "start", 2)
    case.action(100, "lanerst")
    particles(case, 10, 1000, spacing, offsets, base_time=0x81_0000)
    case.finish()
    case.check_counters()
    case.end()
    return case


def run_wrap():
    case = Case("wrap", 8)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    offsets = [0, 700, 350, 100]
    case.configure(offsets=offsets)
    spacing = 1.5 * RECORD_TICKS

    # corrected and raw times cross 2^40 at different particles in each beam
    case.begin(EXACT, drain=3000, limit_us=200)
    particles(case, 14, 100, spacing, offsets, base_time=(1 << 40) - 1100)
    case.finish()
    case.check_counters()

    # raw timestamps below the offset, an event across the wrap that ends exactly at E, a doublet
    case.begin(EXACT, drain=3000, limit_us=200)
    start = (1 << 40) - 12
    for beam, shift in enumerate((0, 4, 2, 1)):
        case.record(beam, 100 + offsets[beam], 0, start + offsets[beam], [(shift, 9000)])
    case.record(0, 100 + spacing, 0, start + 300, [(1, 8000), (8, 6000)])
    for beam in range(1, 4):
        case.record(beam, 100 + spacing + offsets[beam], 0, start + 300 + offsets[beam], [(1, 8000)])
    for i in range(6):
        for beam in range(4):
            case.record(beam, 100 + (2 + i) * spacing + offsets[beam], 0, 400 + 200 * i + offsets[beam], [(2, 5000)])
    case.finish()
    case.check_counters()

    # heads whose commit count has bit 13 set wait their timeout; each phase starts early in the upper half of a
    # 16384-cycle turn of the cycle counter, and the beam that comes last moves on so that every slot is tried
    case.configure(merge_wait=600, window=16, offsets=[0, 0, 0, 0])
    for turn in range(4):
        case.align(16384, 8192 + 60)
        case.begin(EXACT, drain=800, limit_us=100)
        for r in range(4):
            timeout_chain(case, 40 + 1700 * r, (r + turn) % 4, 0xD0_0000 + 0x1000 * (4 * turn + r))
        case.finish()
    case.check_counters()

    # the same with commit counts that are read long after the commit: the queued beam's heads wait for their
    # timeout, so that its channel holds records behind each of them, and from the fifth head on, an earlier pulse
    # of another beam is committed while every third head waits at the top; the two other beams hold a late head
    # throughout, so that the earlier pulse leaves as soon as it arrives
    case.configure(merge_wait=1400, window=16, offsets=[0, 0, 0, 0])
    for queued in (3, 0, 1, 2):
        case.align(16384, 8192 + 60)
        case.begin(EXACT, drain=3000, limit_us=120)
        timeout_queue(case, queued, 0xE0_0000 + 0x10_0000 * queued)
        case.finish(expect_kinds=["singlet"] * 36)
    case.check_counters()
    case.end()
    return case


def run_reset_core():
    case = Case("reset_core", 9)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    offsets = [0, 30, 60, 90]
    case.configure(window=20, offsets=offsets)
    spacing = 1.5 * RECORD_TICKS

    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 6, 100, spacing, offsets, base_time=0x90_0000)
    case.finish()
    case.check_counters()

    # core reset 41 beats into an event
    case.begin(OPEN, drain=3000, limit_us=200)
    particles(case, 12, 100, spacing, offsets, base_time=0x91_0000)
    case.action(0, "corebeat", 41)
    case.finish()
    case.core_reset_model()
    case.forget_counters()
    case.check_config()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.check("ge", 0, model.TOP_REGISTERS["EVENTS"], 4)
    case.emit("chkpulses")
    for name in ("CRC_ERRORS", "FULL_DROPS", "UNRESOLVED"):
        for channel in range(4):
            case.check("eq", channel + 1, model.CHANNEL_REGISTERS[name], 0)
    case.readback_class(0, (1, 192))

    # clean events after the reset
    case.configure(window=20, offsets=offsets)
    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 6, 100, spacing, offsets, base_time=0x92_0000)
    case.finish()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.emit("chkpulses")

    # core reset in each cycle of a ring and a lane transfer, with accesses in the first cycle after
    case.configure(window=16, offsets=[0, 0, 0, 0])
    case.begin(OPEN, drain=12000, limit_us=1200, keyword="sweep", arguments=("core", -6, 34, 1))
    sweep_records(case, 41, ((0,), (1,)), 0x93_0000, [0, 0, 0, 0])
    case.finish()
    case.core_reset_model()
    case.forget_counters()
    case.check_config()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.emit("chkpulses")
    case.readback_class(0, (3, 64 + 7))

    # core reset in each cycle of the fits of doublets, then a doublet in every channel, whose pulses must come out
    case.begin(OPEN, drain=2500, limit_us=1200, keyword="sweep", arguments=("fit", FIT_FIRST, FIT_LAST, 1))
    for i in range(FIT_LAST - FIT_FIRST + 1):
        for n in range(8):
            amplitude = 7000 + 40 * i + 500 * n
            case.record(n % 4, 8 * i + n, 0, 0x98_0000 + 2000 * i + 600 * (n // 4), [(2, amplitude), (10, 9000)])
    case.finish(expect_kinds=["doublet"] * (8 * (FIT_LAST - FIT_FIRST + 1)), extra=lambda produced, indices: [
        (0, "expect", indices[id(pulse)]) for n, (record, pulses) in enumerate(produced) if n % 8 >= 4
        for pulse in pulses])
    case.core_reset_model()
    case.chip.merge_wait = FIT_MERGE_WAIT
    case.forget_counters()
    case.check_config()
    case.configure(merge_wait=model.MERGE_WAIT_RESET)

    case.configure(window=20, offsets=offsets)
    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 4, 100, spacing, offsets, base_time=0x94_0000)
    case.finish()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.emit("chkpulses")

    # test mode without scan: tx_clk registers on core_clk and resets not synchronized; the forced clock gates
    # leave the pulse fit undefined, so events are only framed, not matched
    case.test_mode(True)
    case.configure(window=20, offsets=offsets)
    case.begin(FREE, drain=2000, limit_us=100)
    particles(case, 6, 100, spacing, offsets, base_time=0x96_0000)
    case.action(0, "corebeat", 41)
    case.finish()
    case.core_reset_model()
    case.forget_counters()
    case.emit("chklatency")
    case.test_mode(False)
    case.configure(window=20, offsets=offsets)
    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 4, 100, spacing, offsets, base_time=0x97_0000)
    case.finish()
    case.check_counters(names=("EVENTS", "RECORDS", "PULSES"))

    # core reset in each cycle around the commit of an event, then two events that must be numbered 0 and 1
    case.configure(merge_wait=FIT_MERGE_WAIT, window=16, offsets=[0, 0, 0, 0])
    iterations = COMMIT_LAST - COMMIT_FIRST + 2
    case.begin(OPEN, drain=2500, limit_us=1500, keyword="sweep", arguments=("commit", COMMIT_FIRST, COMMIT_LAST, 1))
    sweep_records(case, iterations, ((0, 1, 2, 3),) * 3, 0x9A_0000, [0, 0, 0, 0])
    case.finish(extra=lambda produced, indices: [
        (0, "expect", indices[id(pulse)]) for n, (record, pulses) in enumerate(produced) if n % 12 >= 4
        for pulse in pulses])
    case.core_reset_model()
    case.chip.merge_wait = FIT_MERGE_WAIT
    case.forget_counters()
    case.check_config()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.emit("chkpulses")

    # core reset, then the first read and the first write of REVISION that the node can carry out after it
    case.ring_clock(FASTEST_RING_PS)
    case.begin(OPEN, drain=100, limit_us=600, keyword="sweep", arguments=("revision", REVISION_FIRST, REVISION_LAST, 1))
    case.finish()
    case.ring_clock(FAST_RING_PS)
    case.core_reset_model()
    case.check_config()
    case.read(0, model.TOP_REGISTERS["REVISION"], model.REVISION)

    # 40 particles after the reset, so that the sequence number wraps, one of them ambiguous: beam 0 sends a second
    # pulse inside its window, which aborts the event and takes no number
    case.configure(window=20)
    case.begin(EXACT, drain=2000, limit_us=300)
    spacing = 2 * RECORD_TICKS
    for i in range(40):
        shift = case.random.randrange(0, 16)
        tick = 100 + i * spacing
        time = 0x9B_0000 + int(round(tick))
        for beam in range(4):
            case.record(beam, tick, 0, time, [(shift, case.random.randrange(3000, 20000))])
        if i == 20:
            case.record(0, tick + RECORD_TICKS, 0, time + 8, [(shift, case.random.randrange(3000, 20000))])
    case.finish(expect_kinds=["singlet"] * 161)
    case.check_counters()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.end()
    return case


def run_reset_lane():
    case = Case("reset_lane", 10)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    offsets = [0, 233, 467, 700]
    case.configure(offsets=offsets)
    spacing = full_rate_spacing()

    # lane reset while a beam 0 pulse waits for beam 3 with its header across the link
    case.begin(OPEN, drain=3000, limit_us=200)
    particles(case, 10, 100, 400, offsets, base_time=0xA0_0000)
    reset_tick = 100 + 4 * 400 + 900
    case.action(reset_tick, "lanerst")
    case.finish(extra=lambda produced, indices: [(0, "expect", indices[id(held_pulse(case, produced, reset_tick, 0))])])
    case.emit("chkpulses")
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    for channel in range(4):
        case.check("eq", channel + 1, model.CHANNEL_REGISTERS["CRC_ERRORS"], 0)
        case.check("eq", channel + 1, model.CHANNEL_REGISTERS["FULL_DROPS"], 0)
    case.check_config()

    # lane reset while three beams hold heads that wait for a silent fourth beam, with each beam's next pulse
    # queued behind its head: the heads on the links come out, the queued pulses never
    case.configure(merge_wait=3000, offsets=[0, 0, 0, 0])
    for silent in (3, 0):
        case.begin(OPEN, drain=9000, limit_us=200)
        base = 0xA6_0000 + 0x1000 * silent
        beams = [beam for beam in range(4) if beam != silent]
        first = [case.record(beam, 100, 0, base + 4 * beam, [(4, 6000 + beam)]) for beam in beams]
        second = [case.record(beam, 300, 0, base + 400 + 4 * beam, [(4, 7000 + beam)]) for beam in beams]
        case.action(1500, "lanerst")
        case.finish(extra=lambda produced, indices: [
            (0, "expect" if record in first else "forbid", indices[id(pulse)]) for record, pulses in produced
            for pulse in pulses])
        case.emit("chkpulses")
    case.configure(merge_wait=1024, offsets=offsets)

    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 6, 100, spacing, offsets, base_time=0xA1_0000)
    case.finish()

    # lane reset in each cycle of the commit and release crossings, with a record right after
    case.configure(offsets=[0, 0, 0, 0])
    case.ring_clock(FASTEST_RING_PS)
    for first, last, step in ((-2, 12, 1), (40, 130, 5)):
        count = (last - first) // step + 1
        for name in ("RECORDS", "CRC_ERRORS", "FULL_DROPS"):
            case.check("mark", 1, model.CHANNEL_REGISTERS[name], 0)
        case.begin(OPEN, drain=12000, limit_us=600, keyword="sweep", arguments=("lane", first, last, step))
        lanes = (0, 1, 2, 3)
        sweep_records(case, count, (lanes, lanes, lanes), 0xA2_0000 + 0x10_0000 * (first > 0), [0, 0, 0, 0])
        case.finish(extra=lambda produced, indices: [
            (0, "expect", indices[id(pulse)]) for n, (record, pulses) in enumerate(produced) if n % 12 >= 8
            for pulse in pulses])
        for name in ("RECORDS", "CRC_ERRORS", "FULL_DROPS"):
            case.check("alike", 1, model.CHANNEL_REGISTERS[name], 0)

    # lane reset first sampled from two edges before to one edge after the last word of a record on every lane;
    # a record committed just before it is discarded with the rest
    case.begin(OPEN, drain=3000, limit_us=300, keyword="sweep", arguments=("edge", -2, 1, 1))
    sweep_records(case, 4, ((0, 1, 2, 3),), 0xA5_0000, [0, 0, 0, 0])
    case.finish(extra=lambda produced, indices: [
        (0, "forbid", indices[id(pulse)]) for record, pulses in produced for pulse in pulses])
    case.ring_clock(FAST_RING_PS)
    case.emit("chkpulses")
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.check_config()

    case.configure(offsets=offsets)
    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 6, 100, spacing, offsets, base_time=0xA4_0000)
    case.finish()
    case.end()
    return case


# the beam's pulse whose header is held at the top when the lane reset starts, in every latency variant
def held_pulse(case, produced, reset_tick, beam):
    pulses_of_record = {id(record): pulses for record, pulses in produced}
    records = [record for record, _ in produced]
    found = set()
    for variant in VARIANTS:
        releases = Timing(case.chip, case.lane_ps, variant).run(records, pulses_of_record)
        waiting = [(tick, pulse) for tick, pulse in releases if pulse.beam == beam and tick > reset_tick]
        if not waiting:
            raise ScenarioError("no pulse is held at the lane reset")
        pulse = waiting[0][1]
        record = next(record for record, pulses in produced if pulse in pulses)
        ready = record.tick + 65 * case.lane_ps[beam] / CORE_PS + variant["commit"] + variant["load"] \
            + variant["correlate"] + variant["link"]
        if ready >= reset_tick:
            raise ScenarioError("the beam's next pulse is not yet at the top at the lane reset")
        found.add(id(pulse))
    if len(found) != 1:
        raise ScenarioError("the held pulse depends on latency")
    for record, pulses in produced:
        for pulse in pulses:
            if id(pulse) in found:
                return pulse
    raise ScenarioError("held pulse not found")


def run_reset_ring():
    case = Case("reset_ring", 11)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    offsets = [0, 40, 80, 120]
    case.configure(merge_wait=900, window=24, offsets=offsets)
    spacing = full_rate_spacing()

    # ring reset in mid-traffic while counters are read: events and core registers are untouched
    case.begin(EXACT, drain=2000, limit_us=200)
    particles(case, 12, 100, spacing, offsets, base_time=0xB0_0000)
    case.action(100 + 5 * spacing, "ringrst")
    case.concurrent([f"pm {1 + i % 4} {model.CHANNEL_REGISTERS['RECORDS']:x} 12" for i in range(24)])
    case.finish()
    case.check_config()
    case.check_counters()

    # ring reset in each cycle of a ring transfer at the fastest ring clock, with a frame in the first cycle after
    # and the write sent again where the reset lost it
    for hop in range(1, 5):
        case.write(hop, 2 * 201, 0x0BADF00D)
        case.write(hop, 2 * 201 + 1, 0x00C0FFEE)
    case.ring_clock(FASTEST_RING_PS)
    case.begin(OPEN, drain=100, limit_us=1500, keyword="sweep", arguments=("ring", -4, 8, 1))
    case.finish()
    case.ring_clock(FAST_RING_PS)
    case.read(0, model.TOP_REGISTERS["MERGE_WAIT"], 900)
    case.read(0, model.TOP_REGISTERS["WINDOW"], 24)
    case.read(0, model.TOP_REGISTERS["OFFSET0"], 0)
    case.read(0, model.TOP_REGISTERS["OFFSET2"], 80)
    case.read(0, model.TOP_REGISTERS["OFFSET3"], 120)
    case.emit("w", 0, f"{model.TOP_REGISTERS['OFFSET1']:x}", "28")
    for hop in range(1, 5):
        case.read(hop, 2 * 201, 0x0BADF00D)
    case.readback_class(0, (0, 5, 64 + 10, 192))
    case.check_counters(names=("EVENTS", "RECORDS", "PULSES", "ABORTS", "LATE"))

    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 6, 100, spacing, offsets, base_time=0xB1_0000)
    case.finish()
    case.check_counters(names=("EVENTS", "RECORDS", "PULSES"))
    case.end()
    return case


def run_reset_all():
    case = Case("reset_all", 12)
    case.ring_clock(FAST_RING_PS)
    case.load(0)
    case.ring_clock(RING_PS)
    offsets = [0, 100, 200, 300]
    case.configure(window=20, offsets=offsets)
    spacing = 1.5 * RECORD_TICKS

    # all resets together at their minimum lengths from a random point in traffic
    case.begin(OPEN, drain=3000, limit_us=200)
    particles(case, 16, 100, spacing, offsets, base_time=0xC0_0000)
    case.action(0, "allrst", 100, 2400)
    case.finish()
    case.core_reset_model()
    case.forget_counters()
    case.check_config()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.check("ge", 0, model.TOP_REGISTERS["EVENTS"], 1)
    case.emit("chkpulses")
    for name in ("CRC_ERRORS", "FULL_DROPS"):
        for channel in range(4):
            case.check("eq", channel + 1, model.CHANNEL_REGISTERS[name], 0)
    case.readback_class(0, (2, 64 + 6, 192))

    case.configure(window=20, offsets=offsets)
    case.begin(EXACT, drain=2000, limit_us=100)
    particles(case, 6, 100, spacing, offsets, base_time=0xC1_0000)
    case.finish()
    case.check("evs", 0, model.TOP_REGISTERS["EVENTS"], 0)
    case.emit("chkpulses")
    case.end()
    return case


RUNS = [run_workload, run_throughput, run_errors, run_doublets, run_ringload, run_merge, run_dark, run_wrap,
        run_reset_core, run_reset_lane, run_reset_ring, run_reset_all]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for run in RUNS:
        name = run.__name__[4:]
        if arguments.only and name not in arguments.only:
            continue
        case = run()
        path = case.save(arguments.out)
        events = sum(1 for line in case.lines if line.startswith("ev "))
        records = sum(1 for line in case.lines if line.startswith("rec "))
        print(f"{path}: {records} records, {events} events")
    return 0


if __name__ == "__main__":
    sys.exit(main())
