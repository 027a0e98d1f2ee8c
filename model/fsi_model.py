import argparse
import math
import sys
from dataclasses import dataclass, field

import numpy as np

# SIZES
TARGETS = 32
TARGETS_PER_FIBER = 16
POINTS = 1024
BINS_PER_TARGET = 4
LANES = 6
SLOTS = 16
SEGMENT_WORDS = 111
SAMPLE_MIN = -8192
SAMPLE_MAX = 8191

# TIMING
# Time is counted in units of 1/8 clk_core cycle, so that a clk_adc cycle
# (25 ns) is exactly 15 units and a clk_core cycle (13.333 ns) is 8.
ADC_UNITS = 15
CORE_UNITS = 8
RUN_GAP = 40                 # clk_adc cycles of adc_frame low on each side of a RUN change
LANE_CYCLES_MIN = 45100      # clk_core cycles per pair in the lanes
LANE_CYCLES_MAX = 45760
TRIGGER_GUARD = 2000         # clk_core cycles kept between a trigger and a set release
CROSSING_GUARD = 16          # samples kept free of crossings around a trigger or a stretch end

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)


class SceneError(Exception):
    pass


class ModelError(Exception):
    pass


# TABLES

def rounded(value):
    nearest = math.floor(value + 0.5)
    if abs(abs(value - math.floor(value)) - 0.5) < 1e-6:
        raise ModelError(f"table value {value} is too close to a rounding tie")
    return nearest


def sine_table():
    return [rounded(2047 * math.sin(2 * math.pi * k / 4096)) for k in range(4096)]


def quarter_table():
    return [rounded(2047 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]


def lane_sine(k, quarter):
    q = (k >> 8) & 3
    a = k & 255
    if q == 0:
        return quarter[a]
    if q == 1:
        return quarter[255 - a]
    if q == 2:
        return -quarter[a]
    return -quarter[255 - a]


SINE = sine_table()
QUARTER = quarter_table()
LANE_SINE = np.array([lane_sine(k, QUARTER) for k in range(1024)], dtype=np.int64)
LANE_COSINE = np.array([lane_sine((k + 256) % 1024, QUARTER) for k in range(1024)], dtype=np.int64)


# SCENE

@dataclass
class Laser:
    w0: int
    d: int
    amp_ref: int
    dc_ref: int
    dc_fiber1: int
    dc_fiber2: int


@dataclass
class Segment:
    trigger: bool
    run_after: int           # 0 none, 1 clear RUN, 2 set RUN
    n_total: int
    n_active: int
    lasers: list             # laser A, laser B
    amp: list                # per target
    ratio: list              # [laser][target]
    phase: list              # [laser][target]


@dataclass
class Scene:
    targets: list            # (TARGET_A word, TARGET_B word) per target
    segments: list


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word64(value):
    return value & ((1 << 64) - 1)


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise SceneError(f"{name} = {value} outside {low} to {high}")


def check_scene(scene):
    if len(scene.targets) != TARGETS:
        raise SceneError("target table must hold 32 entries")
    for t, (word_a, word_b) in enumerate(scene.targets):
        if word_a & ~((1 << 31) | 0xFFFF) or word_b & ~0xFFFF:
            raise SceneError(f"target {t} sets bits that hold no field")
    if not scene.segments:
        raise SceneError("a scene needs at least one segment")
    for k, segment in enumerate(scene.segments):
        where = f"segment {k}"
        check_range(f"{where} RUN_AFTER", segment.run_after, 0, 2)
        check_range(f"{where} N_TOTAL", segment.n_total, 32, (1 << 24) - 1)
        check_range(f"{where} N_ACTIVE", segment.n_active, 1, segment.n_total)
        for laser in segment.lasers:
            check_range(f"{where} W0", laser.w0, 0, (1 << 32) - 1)
            check_range(f"{where} D", laser.d, -(1 << 31), (1 << 31) - 1)
            check_range(f"{where} AMP_REF", laser.amp_ref, 0, (1 << 15) - 1)
            for name in ("dc_ref", "dc_fiber1", "dc_fiber2"):
                check_range(f"{where} {name.upper()}", getattr(laser, name), SAMPLE_MIN, SAMPLE_MAX)
        for t in range(TARGETS):
            check_range(f"{where} AMP[{t}]", segment.amp[t], 0, (1 << 15) - 1)
            for laser_index in range(2):
                check_range(f"{where} RATIO[{t}]", segment.ratio[laser_index][t], 0, 0xFFFF)
                check_range(f"{where} PHASE[{t}]", segment.phase[laser_index][t], 0, 0xFFF)


def scene_words(scene):
    check_scene(scene)
    words = [len(scene.segments)]
    for word_a, word_b in scene.targets:
        words += [word_a, word_b]
    for segment in scene.segments:
        block = [int(segment.trigger) | segment.run_after << 1, segment.n_total, segment.n_active]
        for laser in segment.lasers:
            block += [laser.w0, laser.d, laser.amp_ref, laser.dc_ref, laser.dc_fiber1, laser.dc_fiber2]
        block += list(segment.amp)
        block += [segment.ratio[0][t] | segment.ratio[1][t] << 16 for t in range(TARGETS)]
        block += [segment.phase[0][t] | segment.phase[1][t] << 16 for t in range(TARGETS)]
        words += block
    return [word64(w) for w in words]


def scene_from_words(words):
    count = words[0]
    if len(words) != 1 + 2 * TARGETS + count * SEGMENT_WORDS:
        raise SceneError(f"scene has {len(words)} words, expected {1 + 2 * TARGETS + count * SEGMENT_WORDS}")
    targets = [(words[1 + 2 * t], words[2 + 2 * t]) for t in range(TARGETS)]
    segments = []
    for k in range(count):
        block = words[1 + 2 * TARGETS + k * SEGMENT_WORDS:][:SEGMENT_WORDS]
        lasers = []
        for base in (3, 9):
            w0, d, amp_ref, dc_ref, dc_fiber1, dc_fiber2 = block[base:base + 6]
            lasers.append(Laser(w0, signed(d, 32), signed(amp_ref, 64), signed(dc_ref, 64),
                                signed(dc_fiber1, 64), signed(dc_fiber2, 64)))
        segments.append(Segment(
            trigger=bool(block[0] & 1),
            run_after=(block[0] >> 1) & 3,
            n_total=block[1],
            n_active=block[2],
            lasers=lasers,
            amp=[signed(w, 64) for w in block[15:47]],
            ratio=[[w & 0xFFFF for w in block[47:79]], [(w >> 16) & 0xFFFF for w in block[47:79]]],
            phase=[[w & 0xFFF for w in block[79:111]], [(w >> 16) & 0xFFF for w in block[79:111]]]))
    scene = Scene(targets, segments)
    check_scene(scene)
    return scene


# HEX FILES

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words += [int(token, 16) for token in text.split()]
    return words


def write_hex(path, words, digits, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for w in words:
            handle.write(f"{w:0{digits}X}\n")


# STIMULUS

def segment_samples(segment):
    sine = np.array(SINE, dtype=np.int64)
    steps = min(segment.n_active, segment.n_total) - 1
    index = np.minimum(np.arange(segment.n_total), steps)
    channels = []
    for laser_index, laser in enumerate(segment.lasers):
        w = (laser.w0 + np.arange(steps, dtype=np.int64) * laser.d) % (1 << 32)
        phi = (np.concatenate(([0], np.cumsum(w))) + (1 << 30)) % (1 << 48)
        p = phi[index].astype(np.uint64)

        ref = laser.dc_ref + ((laser.amp_ref * sine[(p >> np.uint64(20)).astype(np.int64) % 4096]) >> 11)
        channels.append(ref)

        for fiber in range(2):
            total = np.full(segment.n_total, (laser.dc_fiber1, laser.dc_fiber2)[fiber], dtype=np.int64)
            for t in range(fiber * TARGETS_PER_FIBER, (fiber + 1) * TARGETS_PER_FIBER):
                if segment.amp[t] == 0:
                    continue
                turn = ((p * np.uint64(segment.ratio[laser_index][t])) >> np.uint64(36)).astype(np.int64)
                total += (segment.amp[t] * sine[(turn + segment.phase[laser_index][t]) % 4096]) >> 11
            channels.append(total)

    return [np.clip(c, SAMPLE_MIN, SAMPLE_MAX) for c in channels]


# DC REMOVAL

def dc_remove(samples, acc):
    out = []
    for x in samples:
        y = x - (acc >> 10)
        acc += y
        out.append(y)
    if out and (min(out) < -16383 or max(out) > 16383):
        raise ModelError("dc_remove output outside +/-16,383")
    if not -(1 << 24) <= acc < (1 << 24):
        raise ModelError("dc_remove accumulator outside 25 bits")
    return out, acc


# RESAMPLER

def crossing_point(r0, r1, f0, f1):
    a = abs(r0)
    b = abs(r1)
    frac = min(255, (256 * a) // (a + b))
    return frac, f0 + (((f1 - f0) * frac) >> 8)


def find_crossings(ref, fiber1, fiber2, last):
    r = [last[0]] + ref
    f1 = [last[1]] + fiber1
    f2 = [last[2]] + fiber2
    negative = np.array(r) < 0
    found = []
    for n in (np.nonzero(negative[1:] != negative[:-1])[0] + 1).tolist():
        frac, p1 = crossing_point(r[n - 1], r[n], f1[n - 1], f1[n])
        _, p2 = crossing_point(r[n - 1], r[n], f2[n - 1], f2[n])
        found.append((n - 1, frac, p1, p2))
    return found, (r[-1], f1[-1], f2[-1])


# ZOOM LANES

def zoom_bins(points, words):
    x = np.array(points, dtype=np.int64)
    n = np.arange(POINTS, dtype=np.int64)
    k = ((n[None, :] * np.array(words, dtype=np.int64)[:, None]) % 65536) >> 6
    i_acc = (LANE_COSINE[k] * x).sum(axis=1)
    q_acc = (LANE_SINE[k] * x).sum(axis=1)
    bins = []
    for i_value, q_value in zip(i_acc.tolist(), q_acc.tolist()):
        for v in (i_value, q_value):
            if not -(1 << 37) <= v < (1 << 37):
                raise ModelError("lane accumulator outside 38 bits")
        bins.append((i_value >> 14, q_value >> 14))
    return bins


# CORDIC

def cordic(i_value, q_value):
    x, y, z = i_value, q_value, 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        if not (-(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)):
            raise ModelError("CORDIC value outside 27 bits")
    return x, z % 65536


# TRACKER

def wrap16(v):
    return ((v + 0x8000) & 0xFFFF) - 0x8000


def wrap32(v):
    return ((v + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def peak(magnitudes, phases, centre):
    p = 0
    for i in range(1, BINS_PER_TARGET):
        if magnitudes[i] > magnitudes[p]:
            p = i
    m0, m1, m2, m3 = magnitudes
    num = 3 * (m3 - m0) + (m2 - m1)
    den = m0 + m1 + m2 + m3
    q = 0
    if den != 0:
        q = (32 * abs(num)) // den
        q = -q if num < 0 else q
    # Refer the peak bin's phase to the interpolated position, since a bin's
    # phase over points 0 to 1,023 turns by half a turn per bin of offset.
    phase = (phases[p] - 32768 * p + 49152 + 512 * q) % 65536
    return (centre + q) % 65536, phase, q


def unwrap(valid, ph_a, ph_b, last_a, last_b):
    if valid:
        ext_a = wrap32(last_a + wrap16(ph_a - last_a))
        ext_b = wrap32(last_b + wrap16(ph_b - last_b))
    else:
        ext_a = wrap16(ph_a)
        ext_b = ext_a + wrap16(ph_b - ext_a)
    return ext_a, ext_b, (ext_a + ext_b) >> 1


def result_word(target, seeded, seq, position, phase):
    return (target << 59) | (int(seeded) << 58) | ((seq & 0xFF) << 48) | (position << 32) | (phase & 0xFFFFFFFF)


def bin_word(centre, i):
    return (centre + 64 * i - 96) % 65536


class Tracker:

    def __init__(self, targets):
        self.enable = [bool(word_a >> 31) for word_a, _ in targets]
        self.centre = [[word_a & 0xFFFF for word_a, _ in targets], [word_b & 0xFFFF for _, word_b in targets]]
        self.valid = [False] * TARGETS
        self.history = [[[None] * SLOTS for _ in range(TARGETS)] for _ in range(2)]
        self.seq = 0
        self.results = []

    def run_pair(self, points, trace=None):
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFFFF
        slot = seq % SLOTS
        prev = (seq - 1) % SLOTS

        # lanes, with the centres as they stand at the pair start
        bins = [[None] * TARGETS for _ in range(2)]
        for laser in range(2):
            for fiber in range(2):
                first = fiber * TARGETS_PER_FIBER
                words = [bin_word(self.centre[laser][first + (b >> 2)], b & 3) for b in range(64)]
                values = zoom_bins(points[laser][fiber], words)
                for t in range(TARGETS_PER_FIBER):
                    bins[laser][first + t] = values[4 * t:4 * t + 4]

        # targets in result order
        for t in range(TARGETS):
            polar = [[cordic(i, q) for i, q in bins[laser][t]] for laser in range(2)]
            found = [peak([m for m, _ in polar[laser]], [phi for _, phi in polar[laser]], self.centre[laser][t])
                     for laser in range(2)]
            if trace is not None:
                trace.append((seq, t, self.enable[t], self.centre[0][t], self.centre[1][t], bins, polar, found))
            if not self.enable[t]:
                continue

            (pos_a, ph_a, _), (pos_b, ph_b, _) = found
            seeded = not self.valid[t]
            last_a = self.history[0][t][prev]
            last_b = self.history[1][t][prev]
            if not seeded and (last_a is None or last_b is None):
                raise ModelError(f"target {t} unwraps against a history slot never written")
            ext_a, ext_b, phase = unwrap(not seeded, ph_a, ph_b, last_a, last_b)
            position = (pos_a + pos_b) >> 1

            self.results.append(result_word(t, seeded, seq, position, phase))
            self.history[0][t][slot] = ext_a
            self.history[1][t][slot] = ext_b
            self.valid[t] = True
            self.centre[0][t] = pos_a
            self.centre[1][t] = pos_b


# SWEEP CONTROL

@dataclass
class Pair:
    number: int
    segment: int
    set_index: int
    points: list = field(default_factory=lambda: [[[], []], [[], []]])
    write_time: list = field(default_factory=lambda: [None, None])
    full_time: int = None
    release: tuple = None
    seq: int = None

    def count(self):
        return f"A {len(self.points[0][0])}, B {len(self.points[1][0])} points"


@dataclass
class Outcome:
    results: list
    drop_short: int
    drop_busy: int
    drop_stop: int
    sweep_seq: int
    pairs: list
    events: list
    samples: int
    crossings: list

    def expect_words(self):
        words = [len(self.results)] + self.results
        return words + [self.drop_short & 0xFFFF, self.drop_busy & 0xFFFF, self.drop_stop & 0xFFFF,
                        self.sweep_seq & 0xFFFF]


def cycles(units):
    return units / CORE_UNITS


class Model:

    def __init__(self, scene, trace=None):
        check_scene(scene)
        self.scene = scene
        self.trace = trace
        self.tracker = Tracker(scene.targets)
        self.acc = [0] * 6
        self.last = [(0, 0, 0), (0, 0, 0)]
        self.last_crossing = [None, None]
        self.sets = [None, None]
        self.recording = None
        self.pairs = []
        self.lanes_free = (0, 0)
        self.drop_short = 0
        self.drop_busy = 0
        self.drop_stop = 0
        self.events = []
        self.crossings = []
        self.stream = 0

    def log(self, time, text):
        self.events.append((time, text))

    def release_sets(self, time, what):
        for s in range(2):
            pair = self.sets[s]
            if pair is None or pair.release is None:
                continue
            early, late = pair.release
            if time + TRIGGER_GUARD * CORE_UNITS < early:
                continue
            if time - TRIGGER_GUARD * CORE_UNITS > late:
                self.sets[s] = None
                continue
            raise SceneError(f"{what} at {cycles(time):.0f} cycles falls within {TRIGGER_GUARD} cycles of the "
                             f"release of set {s} ({cycles(early):.0f} to {cycles(late):.0f})")

    def trigger(self, k, time):
        self.release_sets(time, f"trigger of segment {k}")
        for laser in range(2):
            if self.last_crossing[laser] is not None and self.stream - self.last_crossing[laser] <= CROSSING_GUARD:
                raise SceneError(f"laser {'AB'[laser]} crossing within {CROSSING_GUARD} samples before the "
                                 f"trigger of segment {k}")
        if self.recording is not None:
            self.drop_short += 1
            self.sets[self.recording.set_index] = None
            self.log(time, f"segment {k} trigger, pair {self.recording.number} dropped short "
                           f"({self.recording.count()})")
            self.recording = None
        free = [s for s in range(2) if self.sets[s] is None]
        if not free:
            self.drop_busy += 1
            self.log(time, f"segment {k} trigger, no free set")
            return
        pair = Pair(number=len(self.pairs), segment=k, set_index=free[0])
        self.pairs.append(pair)
        self.sets[free[0]] = pair
        self.recording = pair
        self.log(time, f"segment {k} trigger, pair {pair.number} records in set {free[0]}")

    def fill(self, pair, time):
        pair.full_time = time
        early = max(time, self.lanes_free[0]) + LANE_CYCLES_MIN * CORE_UNITS
        late = max(time, self.lanes_free[1]) + LANE_CYCLES_MAX * CORE_UNITS
        pair.release = (early, late)
        self.lanes_free = (early, late)
        pair.seq = self.tracker.seq
        self.recording = None
        self.log(time, f"pair {pair.number} full in set {pair.set_index}, seq {pair.seq}, lanes done "
                       f"{cycles(early):.0f} to {cycles(late):.0f}")
        self.tracker.run_pair(pair.points, self.trace)

    def run(self):
        segments = self.scene.segments
        run = True
        time = 0
        samples = 0
        for k, segment in enumerate(segments):
            if not run:
                if segment.trigger:
                    self.log(time, f"segment {k} trigger ignored, RUN clear")
            else:
                if segment.trigger:
                    self.trigger(k, time)
                self.take_segment(k, segment, time)
            samples += segment.n_total
            time += segment.n_total * ADC_UNITS

            if segment.run_after == 1:
                if not run:
                    raise SceneError(f"segment {k} clears RUN, which is already clear")
                time += RUN_GAP * ADC_UNITS
                if self.recording is not None:
                    self.drop_stop += 1
                    self.sets[self.recording.set_index] = None
                    self.log(time, f"RUN cleared, pair {self.recording.number} dropped ({self.recording.count()})")
                    self.recording = None
                else:
                    self.log(time, "RUN cleared")
                run = False
                time += RUN_GAP * ADC_UNITS
            elif segment.run_after == 2:
                if run:
                    raise SceneError(f"segment {k} sets RUN, which is already set")
                time += 2 * RUN_GAP * ADC_UNITS
                self.log(time, "RUN set")
                run = True

        return Outcome(results=list(self.tracker.results), drop_short=self.drop_short, drop_busy=self.drop_busy,
                       drop_stop=self.drop_stop, sweep_seq=self.tracker.seq, pairs=self.pairs, events=self.events,
                       samples=samples, crossings=self.crossings)

    def stretch_ends_after(self, k):
        segments = self.scene.segments
        return segments[k].run_after == 1 or k + 1 == len(segments) or segments[k + 1].trigger

    def take_segment(self, k, segment, start):
        channels = segment_samples(segment)
        for c in range(6):
            channels[c], self.acc[c] = dc_remove(channels[c].tolist(), self.acc[c])

        found = []
        for laser in range(2):
            base = 3 * laser
            crossings, self.last[laser] = find_crossings(channels[base], channels[base + 1], channels[base + 2],
                                                         self.last[laser])
            for s, frac, p1, p2 in crossings:
                found.append((s, laser, frac, p1, p2))
                self.crossings.append((k, s, laser, frac))
            if crossings:
                self.last_crossing[laser] = self.stream + crossings[-1][0]
        found.sort()

        if segment.trigger and found and found[0][0] < CROSSING_GUARD:
            raise SceneError(f"crossing at sample {found[0][0]} of triggered segment {k}")

        for s, laser, frac, p1, p2 in found:
            pair = self.recording
            if pair is None:
                continue
            points = pair.points[laser]
            if len(points[0]) == POINTS:
                continue
            if s + CROSSING_GUARD >= segment.n_total and self.stretch_ends_after(k):
                raise SceneError(f"recorded crossing at sample {s} of segment {k} is too close to its end")
            points[0].append(p1)
            points[1].append(p2)
            pair.write_time[laser] = start + (s + 8) * ADC_UNITS
            if all(len(pair.points[laser][0]) == POINTS for laser in range(2)):
                self.fill(pair, max(pair.write_time))

        self.stream += segment.n_total


def run_scene(scene, trace=None):
    return Model(scene, trace).run()


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="maluku-fsi reference model")
    parser.add_argument("scene", help="scene file (NAME.scene.hex)")
    parser.add_argument("--expect", help="compare with this expect file")
    parser.add_argument("--events", action="store_true", help="print sweep control events")
    parser.add_argument("--trace", action="store_true", help="print every target's bins")
    args = parser.parse_args(argv)

    trace = [] if args.trace else None
    outcome = run_scene(scene_from_words(read_hex(args.scene)), trace)

    if args.events:
        for time, text in outcome.events:
            print(f"{cycles(time):10.0f}  {text}")
    if trace is not None:
        for seq, t, enable, centre_a, centre_b, bins, polar, found in trace:
            for laser in range(2):
                print(f"seq {seq} target {t:2d} laser {'AB'[laser]} enable {int(enable)} "
                      f"centre {(centre_a, centre_b)[laser]:5d} "
                      f"iq {bins[laser][t]} m {[m for m, _ in polar[laser]]} "
                      f"phi {[phi for _, phi in polar[laser]]} pos {found[laser][0]} q {found[laser][2]} "
                      f"ph {found[laser][1]}")

    words = outcome.expect_words()
    if args.expect is None:
        for w in words:
            print(f"{w:016X}")
        return 0
    expected = read_hex(args.expect)
    if expected == words:
        print(f"match, {len(outcome.results)} results")
        return 0
    for i, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            print(f"word {i}: model {got:016X}, file {want:016X}")
            break
    if len(words) != len(expected):
        print(f"model gives {len(words)} words, file holds {len(expected)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
