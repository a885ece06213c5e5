#!/usr/bin/env python3
# Bench case generator

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.backend import FLAG_DROP, FLAG_FILL, FLAG_INVALID, peak_bins, record_power  # noqa: E402
from model.datapath import POINT_LATENCY, WAITING_MARGIN  # noqa: E402
from model.fft import bit_reverse, fft_record  # noqa: E402
from model.vireo_model import (HAND_OVER, LENGTHS_LOG2, PIPELINE_MAX, PIPELINE_MIN, POINTS_LOG2,  # noqa: E402
                               Model, TimingError, read_case, run_case, write_hex, write_outputs)

HERE = os.path.dirname(os.path.abspath(__file__))
BASE_LOG2 = POINTS_LOG2

PERIOD = 2400
HALF = 1200
FRINGES = 64
TURN = 1 << 32

# bins: tie tones, with the amplitude that puts a stage-7 sum just inside negative full scale at each length
TIE_BIN = 56
TIE_AMPLITUDE = {256: 256.0, 512: 331.0}

# short_sweep: a half sweep of this many points or fewer drops points of the next one (resonant profile)
QUEUE_LIMIT = {256: -1, 512: 234}

# corrections: step left once the correction holds its upper limit
SATURATION_MARGIN = 64

# phase_step: reference step and lock criterion, in radians and grid steps
PHASE_STEP = 0.2
LOCK_BOUND = 0.05
LOCK_SAMPLES = 500
LOCK_TAIL = 100
LOCK_TAIL_BOUND = 0.15

WARP = 0x0000
WINDOW = 0x0200
SPECTRUM = 0x0400
CONTROL = 0x1000
LOOP = 0x1001
THRESHOLD = 0x1002
PAIR_WINDOW = 0x1003
STATUS = 0x1004
SWEEP = 0x1005
REF_PHASE = 0x1006
COUNTERS = 0x1008


# record length

def configure(points_log2):
    """Set the record length of the cases to write, the figures that follow it and their folder."""
    global POINTS_LOG2, POINTS, BINS, GRID_BITS, GRID_PER_FRINGE, TIE_STEP, OUTPUT
    POINTS_LOG2 = points_log2
    POINTS = 1 << points_log2
    BINS = POINTS // 2
    GRID_BITS = 32 - points_log2
    GRID_PER_FRINGE = POINTS // FRINGES

    # bins: three steps of just over a third of a grid step overshoot the grid by 2
    TIE_STEP = (1 << GRID_BITS) // 3 + 1

    # the base's cases stay in this folder, every other length writes a folder of its own
    OUTPUT = HERE if points_log2 == BASE_LOG2 else os.path.join(HERE, f"p{POINTS}")
    configure_designs()


def run_model(case, window=(0, 0), trace=False):
    return run_case(case, window, trace, POINTS_LOG2)


# tables

def sweep_fraction(position):
    """Normalized optical frequency of the resonant sweep, 0 at the forward start."""
    return (1.0 - np.cos(2.0 * np.pi * np.asarray(position, dtype=np.float64) / PERIOD)) / 2.0


def warp_table():
    # make the NCO phase at sample c match the sweep at sample c
    edges = sweep_fraction(np.arange(-1, HALF, 5)) * TURN
    ideal = np.diff(edges) / 5.0
    half = np.round(ideal).astype(np.int64)

    # spread the shortfall so that each half sweep is one turn less one unit
    shortfall = (TURN - 1) // 5 - int(half.sum())
    half += shortfall // len(half)
    order = np.argsort(-(ideal - half))
    half[order[: shortfall % len(half)]] += 1
    table = np.concatenate([half, half])
    return [int(word) & 0xFFFFFFFF for word in table]


def hann_window():
    position = np.arange(BINS)
    values = 0.5 * (1.0 - np.cos(2.0 * np.pi * (position + 0.5) / POINTS))
    return [int(min(65535, round(65536 * value))) for value in values]


# physical sample stream

class Stimulus:
    """Sample stream of a resonant sweep with reference and signal channels."""

    def __init__(self, seed, cycles, phase):
        self.random = np.random.default_rng(seed)
        self.phase = phase
        self.cycles = cycles
        self.valid = np.ones(cycles, dtype=bool)
        self.reference_amplitude = 800.0
        self.reference_noise = 4.0
        self.signal_noise = 2.0
        self.jitter = 0.15
        self.targets = []
        self.sweeps = []
        self.reference_offsets = []
        self.reference_lost = []
        self.reference_bias = []
        self.reference_fixed = []
        self.signal_fixed = []

    def ref_phase(self):
        """REF_PHASE word of the reference's phase at the forward start."""
        return int(round(self.phase * 4096 / (2 * np.pi))) % 4096

    def add_target(self, range_bin, doppler_bin, amplitude, first=0, last=None):
        phase_forward = self.random.uniform(0, 2 * np.pi)
        phase_reverse = self.random.uniform(0, 2 * np.pi)
        self.targets.append((range_bin, doppler_bin, amplitude, phase_forward, phase_reverse,
                             first, last))

    def layout(self, early=None, missing=()):
        """Sweep periods in valid samples: early maps sweep index to its cut length."""
        early = early or {}
        total = int(self.valid.sum())
        sweeps = []
        sample = 0
        index = 0
        while sample < total:
            length = early.get(index, PERIOD)
            sweeps.append((sample, length, index not in missing))
            sample += length
            index += 1
        self.sweeps = sweeps

    def build(self):
        total = int(self.valid.sum())
        position = np.zeros(total)
        marker = np.zeros(total, dtype=bool)
        sweep_index = np.zeros(total, dtype=np.int64)
        for index, (first, length, marked) in enumerate(self.sweeps):
            last = min(first + length, total)
            position[first:last] = np.arange(last - first)
            sweep_index[first:last] = index
            if marked and first < total:
                marker[first] = True

        # slow timing wander of the resonant sweep
        steps = self.random.normal(0, 1, total)
        wander = np.cumsum(steps)
        wander -= np.convolve(wander, np.ones(801) / 801, mode="same")
        wander *= self.jitter / max(np.abs(wander).max(), 1e-9)
        effective = position + wander

        forward = (position % PERIOD) < HALF
        fraction = sweep_fraction(effective)
        grid = np.where(forward, fraction, 1.0 - fraction)

        # reference interferometer, continuous through both turnarounds
        fringe = 2 * np.pi * FRINGES * fraction + self.phase
        offset = np.zeros(total)
        for first, last, value in self.reference_offsets:
            offset[first:last] += value
        reference = self.reference_amplitude * np.cos(fringe + offset)
        for first, last in self.reference_lost:
            reference[first:last] = 0.0
        for first, last, value in self.reference_bias:
            reference[first:last] += value
        reference += self.random.normal(0, self.reference_noise, total)
        for first, last, value in self.reference_fixed:
            reference[first:last] = value

        # signal targets on the resampling grid
        signal = self.random.normal(0, self.signal_noise, total)
        for range_bin, doppler_bin, amplitude, phase_f, phase_r, first, last in self.targets:
            active = (sweep_index >= first) & (sweep_index < (last if last is not None else 1 << 30))
            bin_number = np.where(forward, range_bin + doppler_bin, range_bin - doppler_bin)
            phase = np.where(forward, phase_f, phase_r)
            signal += active * amplitude * np.cos(2 * np.pi * bin_number * grid + phase)
        for first, values in self.signal_fixed:
            signal[first:first + len(values)] = values

        reference = np.clip(np.round(reference), -2048, 2047).astype(np.int64)
        signal = np.clip(np.round(signal), -2048, 2047).astype(np.int64)
        data = ((reference & 0xFFF) << 12) | (signal & 0xFFF)
        words = np.zeros(self.cycles, dtype=np.int64)
        cycles = np.nonzero(self.valid)[0]
        words[cycles] = data | (1 << 24) | (marker.astype(np.int64) << 25)
        self.words = words
        self.sample_cycle = cycles
        self.marker_cycles = cycles[marker]
        self.grid = grid
        self.position = position
        return words

    def ideal_phase(self):
        return np.round(self.grid * TURN).astype(np.int64)


# packet stream

class Packets:
    def __init__(self):
        self.words = []
        self.times = []

    def add(self, time, words):
        time = max([time] + self.times[-1:])
        self.words += [int(word) & 0xFFFFFFFF for word in words]
        self.times += [time] * len(words)

    def write(self, time, address, data):
        data = list(data)
        self.add(time, [(1 << 30) | (address << 16) | len(data)] + data)

    def read(self, time, address, count=1):
        self.add(time, [(2 << 30) | (address << 16) | count])

    def noop(self, time):
        self.add(time, [0])

    def illegal(self, time):
        self.add(time, [(3 << 30) | 0x1234])

    def load(self, time, ref_phase, kp=6, ki=12, threshold=0x10000, pair=0x200):
        self.write(time, WARP, warp_table())
        self.write(time, WINDOW, hann_window())
        self.registers(time, ref_phase, kp, ki, threshold, pair)

    def registers(self, time, ref_phase, kp=6, ki=12, threshold=0x10000, pair=0x200):
        self.write(time, LOOP, [kp | (ki << 4)])
        self.write(time, THRESHOLD, [threshold])
        self.write(time, PAIR_WINDOW, [pair])
        self.write(time, REF_PHASE, [ref_phase])


def middle(stimulus, sweep, half=0):
    """Offered time of a CONTROL write near the middle of a half sweep."""
    first = stimulus.sweeps[sweep][0] + half * HALF + HALF // 2
    return int(stimulus.sample_cycle[first]) - 32


def sweep_cycle(stimulus, sweep):
    return int(stimulus.sample_cycle[stimulus.sweeps[sweep][0]])


def phase_error(model, stimulus):
    """NCO phase against the sweep, in grid steps, per processed sample."""
    trace = np.array([entry[:9] for entry in model.trace], dtype=np.int64)
    index = np.searchsorted(stimulus.sample_cycle, trace[:, 0])
    ideal = stimulus.ideal_phase()[index]
    error = ((trace[:, 4] - ideal + (1 << 31)) % TURN - (1 << 31)) / float(1 << GRID_BITS)
    return trace[:, 3], error


def half_segments(count):
    """Index ranges of the whole half sweeps in a phase error trace."""
    starts = list(np.nonzero(count % HALF == 0)[0]) + [len(count)]
    return [(first, last, int(count[first]) // HALF)
            for first, last in zip(starts[:-1], starts[1:]) if last - first == HALF]


def settled_error(count, error, settle=300):
    """Largest phase error from the given sample of each half on, forward and reverse."""
    worst = [0.0, 0.0]
    for first, last, half in half_segments(count):
        worst[half] = max(worst[half], float(np.abs(error[first + settle:last]).max()))
    return worst


def lock_profile(count, error, bound):
    """Per half: first sample with the error below the bound, largest error after it, and at the end."""
    result = []
    for first, last, half in half_segments(count):
        segment = np.abs(error[first:last])
        below = np.nonzero(segment < bound)[0]
        lock = int(below[0]) if len(below) else HALF
        result.append((half, lock, float(segment[lock:].max()) if lock < HALF else np.inf,
                       float(segment[-LOCK_TAIL:].max())))
    return result


def targets_found(group, targets, tolerance=0.25):
    """Every stimulus target is among the group's targets, within the tolerance in bins."""
    found = [(range_value / 128.0, doppler / 128.0) for range_value, doppler, _ in group["targets"]]
    for range_bin, doppler_bin, *_ in targets:
        if not any(abs(r - range_bin) < tolerance and abs(d - doppler_bin) < tolerance
                   for r, d in found):
            return False
    return True


# case output

def write_case(name, stimulus, packets, control, window=(0, 0), note=""):
    directory = os.path.join(OUTPUT, name)
    os.makedirs(directory, exist_ok=True)
    words = stimulus.build() if not hasattr(stimulus, "words") else stimulus.words
    write_hex(os.path.join(directory, "samples.hex"), words, 7)
    write_hex(os.path.join(directory, "packets.hex"), packets.words, 8)
    write_hex(os.path.join(directory, "packet_times.hex"), packets.times, 8)
    control = list(control) + [0] * (8 - len(control))
    write_hex(os.path.join(directory, "case.hex"), control, 8)
    case = build_case(stimulus, packets, control)
    model = run_model(case, window, trace=True)
    write_outputs(model, directory)
    write_hex(os.path.join(directory, "directed.hex"), [], 8)
    groups = sum(1 for group in model.groups if group.get("accepted"))
    print(f"{name}: {len(words)} cycles, {len(packets.words)} packet words, "
          f"{len(model.reports)} report words in {groups} groups, "
          f"{len(model.readbacks)} readbacks {note}")
    return model, stimulus


def control_words(ready_mode=0, ready_first=0, ready_last=0, packet_mode=0, seed=1,
                  reset_cycle=0, reset_length=0, more_resets=()):
    return [ready_mode, ready_first, ready_last, packet_mode, seed, reset_cycle,
            reset_length] + list(more_resets) + [0]


def build_case(stimulus, packets, control):
    words = stimulus.words
    control = list(control) + [0] * (8 - len(control))
    return {
        "samples": words,
        "packets": packets.words,
        "packet_times": packets.times,
        "ready_mode": control[0],
        "ready_low": (control[1], control[2]),
        "packet_mode": control[3],
        "seed": control[4],
        "resets": sorted((start, control[6]) for start in {control[5], *control[7:]} if start),
    }


def dry_run(stimulus, packets, control=None):
    """Model run used only to place resets, stalls and reads between groups."""
    from model.vireo_model import Model
    model = Model(build_case(stimulus, packets, control or control_words()), points_log2=POINTS_LOG2)
    model.simulate()
    busy = []
    for epoch in model.datapath.epochs:
        steps = epoch["steps"]
        for record in epoch["records"]:
            if record.half == 0:
                continue
            first = POINTS * record.index + 2 * POINTS - 2
            if first + 48 < len(steps):
                busy.append((steps[first], steps[first + 48] + 1200))
    return model, busy


def quiet(busy, cycle, width=0, margin=100):
    """First cycle from the given one at which no group is in flight."""
    while True:
        clash = [high for low, high in busy
                 if low - margin <= cycle + width and high + margin >= cycle]
        if not clash:
            return cycle
        cycle = max(clash) + margin + 1


# cases

def case_workload():
    cycles = 2400 + 10 * PERIOD + 600 + 300
    stimulus = Stimulus(101, cycles, phase=1.1)
    stimulus.layout()
    stimulus.valid[cycles - 300:] = False
    stimulus.layout()
    stimulus.add_target(20.3, 1.2, 300)
    stimulus.add_target(48.6, -2.4, 180)
    stimulus.add_target(75.2, 0.4, 120)

    # a forward peak with no reverse peak inside the pairing window
    stimulus.add_target(90.4, 20.0, 150)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    window = (sweep_cycle(stimulus, 3), sweep_cycle(stimulus, 9))
    model, stimulus = write_case("workload", stimulus, packets, control_words(seed=11), window)
    count, error = phase_error(model, stimulus)
    forward, reverse = settled_error(count, error)
    flagged = [record.flags for record in model.datapath.all_records if record.closed and record.flags]
    print(f"workload: phase error after 300 samples at most {forward:.3f} steps forward, "
          f"{reverse:.3f} reverse, flagged records {len(flagged)}, window {window[0]}..{window[1]} "
          f"with {model.counts[5]} records")
    if flagged or model.counts[5] * HALF != window[1] - window[0]:
        raise SystemExit("workload: ordinary jitter flags records")
    return model, stimulus


def standard_stimulus(seed, sweeps, phase, valid_tail=600, idle=300, targets=True):
    """Physical sweeps from cycle 0, samples stop part way into the last sweep."""
    cycles = sweeps * PERIOD + valid_tail + idle
    stimulus = Stimulus(seed, cycles, phase)
    stimulus.valid[cycles - idle:] = False
    stimulus.layout()
    if targets:
        stimulus.add_target(20.3, 1.2, 300)
        stimulus.add_target(48.6, -2.4, 180)
        stimulus.add_target(75.2, 0.4, 120)
    return stimulus


def case_stalls():
    stimulus = standard_stimulus(202, 9, 2.6)
    stimulus.add_target(105.5, 3.1, 90)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.illegal(900)
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])

    # readbacks while targets flow, one batch a sweep
    for sweep in range(2, 8):
        time = sweep_cycle(stimulus, sweep) + 300
        packets.read(time, WARP + 16 * sweep, 16)
        packets.read(time + 100, WINDOW + 15 * sweep, 8)
        packets.read(time + 200, CONTROL, 4)
        packets.read(time + 300, COUNTERS, 8)
        packets.read(time + 400, 0x0300 + sweep, 2)
    return write_case("stalls", stimulus, packets,
                      control_words(ready_mode=1, packet_mode=1, seed=23))


def tie_tones():
    """One half sweep of two tones at bins TIE_BIN and 128 - TIE_BIN, sampled at TIE_STEP."""
    # Point j falls half way between samples 3j and 3j + 1. With phases of
    # -pi/2 and +pi/2 the two tones put the imaginary stage-7 sum of bin TIE_BIN
    # just inside negative full scale, while the partner sum stays near 0, so
    # that the bin itself does not saturate.
    time = (np.arange(HALF) - 0.5) / (3 * POINTS)
    phase = -np.pi / 2
    amplitude = TIE_AMPLITUDE[POINTS]
    values = (amplitude * np.cos(2 * np.pi * TIE_BIN * time + phase)
              + amplitude * np.cos(2 * np.pi * (BINS - TIE_BIN) * time - phase))
    return np.round(values)


def stage7_corner(record):
    """Imaginary stage-7 sums of a record that lie just inside negative full scale."""
    probe = {}
    fft_record(np.array(record.inputs, dtype=np.int64), np.zeros(POINTS, dtype=np.int64), POINTS_LOG2,
               probe=probe)
    sums = probe[7][1]
    return int(((sums >= -8191) & (sums <= -8161)).sum())


def case_bins():
    # leave room after the samples for the last bank read, 8 cycles a word
    stimulus = standard_stimulus(303, 10, 0.0, valid_tail=2000, idle=300 + 8 * (BINS - 128), targets=False)
    # bins whose powers are written last, bin 127 only as a neighbour of 126
    stimulus.add_target(31.0, 0.0, 200)
    stimulus.add_target(63.0, 0.0, 200)
    stimulus.add_target(95.0, 0.0, 200)
    stimulus.add_target(126.3, 0.0, 200)

    # two sweeps with no reference and a noise-free signal for the second run
    for sweep in (8, 9):
        first = stimulus.sweeps[sweep][0]
        stimulus.reference_fixed.append((first, first + PERIOD, 0))
        stimulus.signal_fixed.append((first, tie_tones()))
        stimulus.signal_fixed.append((first + HALF, tie_tones()))
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    packets.write(middle(stimulus, 5, 0), CONTROL, [0])

    # spectrum after the stop: the bank of the last whole record and safe bins of the other
    model, _ = dry_run(stimulus, packets)
    epoch = model.datapath.epochs[-1]
    last = max(record.index for record in epoch["records"])
    full_bank = last & 1
    time = sweep_cycle(stimulus, 6) + 200
    packets.read(time, SPECTRUM + BINS * full_bank, BINS)
    other = [k for k in range(BINS) if bit_reverse(k, POINTS_LOG2) <= POINTS * 25 // 32]
    for k in other[:16]:
        packets.read(time + 400, SPECTRUM + BINS * (full_bank ^ 1) + k, 1)

    # second run on a constant step and a flat window, stopped at the sweep 10 marker
    # With no reference the step stays exact, and the crossing fraction sits
    # at 2**13 for about 170 points of each record, where the Farrow products
    # h1*q fall on rounding ties.
    time = sweep_cycle(stimulus, 7) + 100
    packets.write(time, WARP, [TIE_STEP] * 480)
    packets.write(time, WINDOW, [0xFFFF] * BINS)
    packets.write(middle(stimulus, 7, 1), CONTROL, [1])
    packets.write(middle(stimulus, 9, 1), CONTROL, [0])

    # read the whole bank of the reverse record of sweep 8, the last one reported
    model, _ = dry_run(stimulus, packets)
    model.outputs()
    epoch = model.datapath.epochs[-1]
    reverse_start = sweep_cycle(stimulus, 8) + HALF
    designed = [record for record in epoch["records"] if record.start_cycle == reverse_start][0]
    packets.read(sweep_cycle(stimulus, 10) + 200, SPECTRUM + BINS * model.bank_of(epoch, designed.index),
                 BINS)
    model, stimulus = write_case("bins", stimulus, packets, control_words(seed=31))

    designed = [record for record in model.datapath.epochs[-1]["records"]
                if record.start_cycle >= sweep_cycle(stimulus, 8)][:2]
    corners = [stage7_corner(record) for record in designed]
    print(f"bins: stage-7 sums just inside negative full scale in sweep 8: {corners}")
    if len(designed) < 2 or not all(corners):
        raise SystemExit("bins: the designed records miss the stage-7 corner")
    return model, stimulus


def case_corrections():
    stimulus = standard_stimulus(404, 10, 4.4, valid_tail=2000)
    for sweep in range(2, 8):
        first = stimulus.sweeps[sweep][0]
        sign = 1 if sweep % 2 else -1
        for turn in (first, first + HALF):
            stimulus.reference_bias.append((turn - 100, turn + 100, sign * 1200))

    # a full-scale reference that the stopped NCO never nulls in the forward half of sweep 10
    first = stimulus.sweeps[10][0]
    stimulus.reference_fixed.append((first, first + HALF, 2047))
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase(), kp=1, ki=8)
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])

    # oversized increments just after both turnarounds for two sweeps
    warp = warp_table()
    packets.write(middle(stimulus, 3, 1), WARP + 1, [0x00900000])
    packets.write(middle(stimulus, 3, 0), WARP + 241, [0x00900000])
    packets.write(middle(stimulus, 5, 1), WARP + 1, [warp[1]])
    packets.write(middle(stimulus, 5, 0), WARP + 241, [warp[241]])

    packets.write(middle(stimulus, 8, 0), CONTROL, [0])
    time = sweep_cycle(stimulus, 9) + 200
    packets.read(time, COUNTERS, 8)
    packets.write(time + 100, COUNTERS, [0, 0])
    packets.read(time + 200, COUNTERS, 8)

    # restart on increments just above minus the correction limit
    # The step stays clamped at 0 until the correction saturates high, and
    # from then on it is SATURATION_MARGIN, so the clamp count tells the limit.
    packets.write(time + 600, WARP, [SATURATION_MARGIN - (1 << 23) + 1] * 480)
    packets.write(middle(stimulus, 9, 1), CONTROL, [1])
    packets.write(middle(stimulus, 10, 0), CONTROL, [0])
    packets.read(sweep_cycle(stimulus, 10) + HALF + 200, COUNTERS, 2)
    model, stimulus = write_case("corrections", stimulus, packets, control_words(seed=41))
    trace = np.array([entry[:9] for entry in model.trace], dtype=np.int64)
    near = (trace[:, 3] % HALF < 150) | (trace[:, 3] % HALF > HALF - 150)
    near &= trace[:, 0] < sweep_cycle(stimulus, 9)
    print(f"corrections: near the turnarounds from {trace[near, 7].min()} to {trace[near, 7].max()}, "
          f"clamps low {len(model.events.get('clamp_low'))} high {len(model.events.get('clamp_high'))}")
    last = trace[trace[:, 0] >= sweep_cycle(stimulus, 10)]
    saturated = int((last[:, 7] == (1 << 23) - 1).sum())
    print(f"corrections: correction at the upper limit for {saturated} samples of sweep 10, "
          f"steps {last[-1, 8]} at the end")
    if saturated < 100 or last[-1, 8] != SATURATION_MARGIN:
        raise SystemExit("corrections: the correction never holds the upper limit")
    return model, stimulus


def case_fft_stalls():
    sweeps = 6
    random = np.random.default_rng(505)
    valid = []
    total = 0
    wanted = sweeps * PERIOD + 600
    while total < wanted:
        choice = random.random()
        if choice < 0.08:
            valid += [False]
        elif choice < 0.12:
            valid += [False] * int(random.integers(2, 4))
        elif choice < 0.125:
            valid += [False] * int(random.integers(20, 120))
        run = min(int(random.integers(1, 12)), wanted - total)
        valid += [True] * run
        total += run
    cycles = len(valid) + 300
    stimulus = Stimulus(505, cycles, phase=5.3)
    stimulus.valid[: len(valid)] = valid
    stimulus.valid[len(valid):] = False
    stimulus.layout()

    # six peaks of equal power, so the last two meet a full peak list
    for range_bin in (15, 30, 45, 60, 75, 90):
        stimulus.add_target(float(range_bin), 0.0, 200)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    return write_case("fft_stalls", stimulus, packets, control_words(seed=51),
                      note=f"({total} valid samples)")


def case_runbit():
    stimulus = standard_stimulus(606, 15, 3.3)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())

    # start mid-sweep, stop after a forward half, restart
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    packets.write(middle(stimulus, 4, 0), CONTROL, [0])
    packets.read(middle(stimulus, 4, 1) - 200, STATUS, 2)
    packets.write(middle(stimulus, 5, 0), CONTROL, [1])

    # stop after a reverse half, restart
    packets.write(middle(stimulus, 9, 1), CONTROL, [0])
    packets.read(middle(stimulus, 10, 1), STATUS, 2)
    packets.write(middle(stimulus, 11, 0), CONTROL, [1])
    packets.read(middle(stimulus, 13, 0), STATUS, 2)
    return write_case("runbit", stimulus, packets, control_words(seed=61))


def case_phase_step():
    stimulus = standard_stimulus(707, 8, 1.1)
    for first, length, _ in stimulus.sweeps:
        stimulus.reference_offsets.append((first, first + HALF, PHASE_STEP))
        stimulus.reference_offsets.append((first + HALF, first + PERIOD, -PHASE_STEP))
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    model, stimulus = write_case("phase_step", stimulus, packets, control_words(seed=71))

    # lock point lies the step's share of a fringe ahead of the grid in both halves
    count, error = phase_error(model, stimulus)
    error -= PHASE_STEP / (2 * np.pi) * GRID_PER_FRINGE
    profile = lock_profile(count, error, LOCK_BOUND)
    for half in (0, 1):
        rows = [row for row in profile if row[0] == half]
        print(f"phase_step: half {half}, {len(rows)} halves, error below {LOCK_BOUND} step after "
              f"{max(row[1] for row in rows)} samples at most, then at most "
              f"{max(row[2] for row in rows):.3f}, last {LOCK_TAIL} samples at most "
              f"{max(row[3] for row in rows):.3f} steps")
    missed = [row for row in profile if row[1] > LOCK_SAMPLES or row[3] > LOCK_TAIL_BOUND]
    flagged = [group["sweep"] for group in model.groups
               if group["forward_flags"] or group["reverse_flags"]]
    lost = [group["sweep"] for group in model.groups
            if not targets_found(group, stimulus.targets)]
    print(f"phase_step: {len(model.groups)} groups, flagged sweeps {flagged}, "
          f"sweeps missing a target {lost}")
    if missed or flagged or lost or len(model.groups) < 6:
        raise SystemExit("phase_step: lock criterion not met")
    return model, stimulus


def case_short_sweep():
    cycles = 11 * PERIOD + 300
    stimulus = Stimulus(808, cycles, phase=0.6)
    stimulus.layout(early={3: 666, 4: 60}, missing={7})
    stimulus.add_target(20.3, 1.2, 300)
    stimulus.add_target(48.6, -2.4, 180)

    # four peaks in the record searched while the short records run the FFT flat out
    stimulus.add_target(75.2, 0.4, 120)
    stimulus.add_target(100.7, -1.5, 150)
    for sweep in (8,):
        first = stimulus.sweeps[sweep][0]
        stimulus.reference_lost.append((first, first + PERIOD))
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    stop_sweep = len(stimulus.sweeps) - 2
    packets.write(middle(stimulus, stop_sweep, 0), CONTROL, [0])
    packets.read(middle(stimulus, stop_sweep, 1) + 200, COUNTERS, 8)
    model, stimulus = write_case("short_sweep", stimulus, packets, control_words(seed=81))
    check_bank_reuse(model, "short_sweep")
    check_queue_limit(model, "short_sweep")
    return model, stimulus


def check_queue_limit(model, name):
    """Stop unless the queue drops points exactly behind the records that the length's limit names."""
    records = model.datapath.all_records
    short = [record for record in records if record.closed and record.pushed <= QUEUE_LIMIT[POINTS]]
    expected = [records[records.index(record) + 1].index for record in short]
    invalid = [record.index for record in records if record.flags & 8]
    dropped = len(model.events.get("drop_queue"))
    for record in short:
        print(f"{name}: record {record.index} (sweep {record.sweep}, half {record.half}) closed with "
              f"{record.pushed} points")
    print(f"{name}: {dropped} points dropped at the full queue, records flagged invalid {invalid}")
    if invalid != expected or bool(dropped) != bool(expected):
        raise SystemExit(f"{name}: the queue drops points behind other records than those of "
                         f"{QUEUE_LIMIT[POINTS]} points or fewer")


def check_bank_reuse(model, name):
    """Stop unless a four-peak record has its bank rewritten after the fewest FFT steps, one a cycle."""
    shortest = 2 * POINTS - (POINTS - 2)
    found = []
    for epoch in model.datapath.epochs:
        records = {record.index: record for record in epoch["records"]}
        for index in epoch["reported"]:
            cycles = model.bank_reuse_cycles(epoch, index)
            if cycles is None:
                continue
            record = records[index]
            peaks = len(record.peaks)
            print(f"{name}: record {index} (sweep {record.sweep}, half {record.half}, "
                  f"{peaks} peaks) bank rewritten {cycles} cycles after its last bin")
            if cycles != shortest or peaks != 4:
                continue

            # the figure must not rest on the pipeline depth
            spread = {model.bank_reuse_cycles(epoch, index, pipeline)
                      for pipeline in range(PIPELINE_MIN, PIPELINE_MAX + 1)}
            print(f"{name}: record {index}: {sorted(spread)} cycles for pipeline depths "
                  f"{PIPELINE_MIN} to {PIPELINE_MAX}")
            if spread == {shortest}:
                found.append(index)
    if not found:
        raise SystemExit(f"{name}: no four-peak record meets a bank rewrite after {shortest} cycles")
    return found


CASE_RESET_LENGTH = 12


def case_reset():
    stimulus = standard_stimulus(909, 12, 2.0)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    _, busy = dry_run(stimulus, packets)

    # reset while the window table is written again and sweeps run
    first = quiet(busy, sweep_cycle(stimulus, 3) + 200, 400)
    packets.write(first, WINDOW, hann_window())
    first_reset = first + 120
    packets.registers(first_reset + 3, stimulus.ref_phase())
    packets.write(middle(stimulus, 5, 0), CONTROL, [1])
    _, busy = dry_run(stimulus, packets,
                      control_words(reset_cycle=first_reset, reset_length=CASE_RESET_LENGTH))

    # reset during sweeps, a read waits for the first cycle after it
    second_reset = quiet(busy, sweep_cycle(stimulus, 8) + 300, 50)
    packets.read(second_reset + 3, LOOP, 3)
    packets.read(second_reset + 3, WARP + 100, 8)
    packets.read(second_reset + 100, WINDOW + 100, 8)
    packets.registers(second_reset + 200, stimulus.ref_phase())
    packets.write(middle(stimulus, 9, 1), CONTROL, [1])
    return write_case("reset", stimulus, packets,
                      control_words(seed=91, reset_cycle=first_reset,
                                    reset_length=CASE_RESET_LENGTH,
                                    more_resets=[second_reset]))


def case_reset_min():
    stimulus = standard_stimulus(1010, 14, 5.9)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    resets = []
    for sweep in (3, 7, 11):
        _, busy = dry_run(stimulus, packets, control_words(
            reset_cycle=resets[0] if resets else 0, reset_length=4, more_resets=resets[1:]))
        if sweep == 7:
            cycle = quiet(busy, sweep_cycle(stimulus, sweep) + 100, 50)
        else:
            start = quiet(busy, sweep_cycle(stimulus, sweep) + 100, 300)
            packets.write(start, WINDOW, hann_window())
            cycle = start + 60 + 37 * len(resets)
        resets.append(cycle)
        packets.registers(cycle + 3, stimulus.ref_phase())
        packets.read(cycle + 3, CONTROL, 4)
        packets.write(middle(stimulus, sweep, 1), CONTROL, [1])
    return write_case("reset_min", stimulus, packets,
                      control_words(seed=101, reset_cycle=resets[0], reset_length=4,
                                    more_resets=resets[1:]))


def case_tables():
    # weak noise-free peaks on whole bins, whose neighbours come out nearly equal
    stimulus = standard_stimulus(1111, 9, 1.1, targets=False)
    stimulus.signal_noise = 0.0
    for range_bin, amplitude in ((20, 3), (45, 4), (70, 3), (100, 4)):
        stimulus.add_target(float(range_bin), 0.0, amplitude)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase(), threshold=0x200)
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    warp = warp_table()
    window = hann_window()

    # rewrite words far from the sample that reads them, read whole tables while running
    for sweep, table, size in ((2, WARP, 480), (4, WINDOW, BINS)):
        base = sweep_cycle(stimulus, sweep)
        packets.write(base + 100, WARP + 150, [warp[150] + sweep])
        packets.write(base + 100, WARP + 390, [warp[390] - sweep])
        packets.write(base + 150, WINDOW + 100, [window[100] - sweep])
        packets.read(base + 250, SWEEP, 1)
        packets.read(base + 300, table, size)
    packets.write(sweep_cycle(stimulus, 5) + 100, WARP + 150, [warp[150]])
    packets.write(sweep_cycle(stimulus, 5) + 100, WARP + 390, [warp[390]])
    packets.write(sweep_cycle(stimulus, 5) + 100, WINDOW + 100, [window[100]])

    # unmapped words, read-only words and counter clears
    packets.write(sweep_cycle(stimulus, 5) + 400, 0x0300, [0x1234])
    packets.write(sweep_cycle(stimulus, 5) + 400, SWEEP, [0x55])
    packets.read(sweep_cycle(stimulus, 5) + 500, WINDOW + BINS - 2, 2)
    packets.read(sweep_cycle(stimulus, 5) + 500, 0x0300, 2)
    packets.read(sweep_cycle(stimulus, 5) + 500, 0x1006, 2)
    packets.read(sweep_cycle(stimulus, 5) + 500, 0x1010, 1)
    packets.read(sweep_cycle(stimulus, 5) + 500, 0x3FFF, 1)
    packets.noop(sweep_cycle(stimulus, 5) + 600)
    packets.write(sweep_cycle(stimulus, 5) + 600, WARP, [])

    # rewrite the whole window unchanged while the point rate is highest
    packets.write(middle(stimulus, 5, 1) - 150, WINDOW, window)
    packets.write(middle(stimulus, 6, 0) - 150, WINDOW, window)
    packets.write(middle(stimulus, 6, 1) - 150, WINDOW, window)

    # spectrum after the stop
    packets.write(middle(stimulus, 7, 0), CONTROL, [0])
    model, _ = dry_run(stimulus, packets)
    epoch = model.datapath.epochs[-1]
    last = max(record.index for record in epoch["records"])
    time = sweep_cycle(stimulus, 8) + 300
    packets.read(time, SPECTRUM + BINS * (last & 1), BINS)
    packets.read(time + 300, STATUS, 2)

    # last mapped and first unmapped words of the window and spectrum ranges
    time += 1600
    packets.read(time, WINDOW + BINS - 1, 2)
    packets.read(time, WINDOW + 2 * BINS - 1, 1)
    packets.read(time, SPECTRUM + 2 * BINS - 1, 2)
    packets.read(time, SPECTRUM + 4 * BINS - 1, 1)

    # unmapped writes must not alias onto window word 0 or any register
    packets.write(time + 200, WINDOW + BINS, [0x5A5A])
    packets.write(time + 200, SPECTRUM + 2 * BINS, [0xA5A5])
    packets.read(time + 300, WINDOW + BINS, 1)
    packets.read(time + 300, SPECTRUM + 2 * BINS, 1)
    packets.read(time + 300, WINDOW, 1)
    return write_case("tables", stimulus, packets, control_words(seed=111))


def case_report_full():
    stimulus = standard_stimulus(1212, 12, 3.9)

    # five-word groups for sweeps 1 and 2, so that the held-back queue
    # rejects the second by one word and takes sweep 3 exactly
    stimulus.add_target(105.5, 0.0, 150, first=2, last=4)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    _, busy = dry_run(stimulus, packets)
    first = quiet(busy, sweep_cycle(stimulus, 3), 0, 50)
    last = quiet(busy, sweep_cycle(stimulus, 8), 0, 50)
    read_time = quiet(busy, last + 300, 200)
    packets.read(read_time, COUNTERS + 6, 1)
    packets.write(read_time + 50, COUNTERS + 6, [0])
    packets.read(read_time + 100, COUNTERS + 6, 1)
    return write_case("report_full", stimulus, packets,
                      control_words(ready_mode=2, ready_first=first, ready_last=last, seed=121),
                      note=f"(report_ready low {first}..{last})")


# restart_early: a stop at an early marker, and a marker 28 valid samples later starts again
RESTART_CUT_SWEEP = 3
RESTART_CUT = 600
RESTART_REVERSE = 400
RESTART_SAMPLES = 28
RESTART_GAP = 100
RESTART_SWEEPS = 4
RESTART_MARGIN = 8


def restart_early_stimulus(cut=RESTART_CUT):
    """Stop at a marker that cuts a reverse half, restart at a marker shortly after; cut=None keeps the forward half
    before the stopped sweep whole."""
    stop_sweep = RESTART_CUT_SWEEP + 1
    early = {}
    stop = stop_sweep * PERIOD + HALF + RESTART_REVERSE
    if cut is not None:
        early[RESTART_CUT_SWEEP] = cut
        stop -= PERIOD - cut
    early[stop_sweep] = HALF + RESTART_REVERSE
    early[stop_sweep + 1] = RESTART_SAMPLES
    cycles = stop + 1 + RESTART_GAP + RESTART_SAMPLES + RESTART_SWEEPS * PERIOD + 600 + 300
    stimulus = Stimulus(1313, cycles, phase=2.9)

    # hold the samples off after the stop sample, so that the run bit can be set before the marker
    stimulus.valid[stop + 1:stop + 1 + RESTART_GAP] = False
    stimulus.valid[cycles - 300:] = False
    stimulus.layout(early=early)
    stimulus.add_target(20.3, 1.2, 300)
    stimulus.add_target(48.6, -2.4, 180)
    stimulus.add_target(75.2, 0.4, 120)
    stimulus.build()
    stop_cycle = sweep_cycle(stimulus, stop_sweep + 1)
    if stop_cycle != stop:
        raise SystemExit("restart_early: the stop sample is not where the gap was placed")

    # clear run inside the cut reverse half, set it again inside the gap
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    packets.write(sweep_cycle(stimulus, stop_sweep) + HALF + 40, CONTROL, [0])
    packets.write(stop_cycle + 10, CONTROL, [1])
    return stimulus, packets, control_words(seed=131), stop_cycle, sweep_cycle(stimulus, stop_sweep + 2)


def case_restart_early():
    stimulus, packets, control, stop_cycle, marker_cycle = restart_early_stimulus()
    model, stimulus = write_case("restart_early", stimulus, packets, control)

    # the record that the stop closes must finish its fill after the start pulse
    epoch = model.datapath.epochs[0]
    starts = epoch["starts"]
    stopped = max((record for record in epoch["records"] if record.run == 0), key=lambda record: record.index)
    valid_between = int(stimulus.valid[stop_cycle + 1:marker_cycle + 1].sum())
    pulse = marker_cycle + 1
    print(f"restart_early: stop at {stop_cycle}, marker {valid_between} valid samples and "
          f"{marker_cycle - stop_cycle} cycles later, start pulse {pulse}, stopped record "
          f"(sweep {stopped.sweep}, half {stopped.half}, {stopped.pushed} points) done at "
          f"{stopped.done_cycle}")
    if (len(starts) != 2 or starts[1] != marker_cycle or stopped.half != 1
            or stopped.done_cycle is None or stopped.done_cycle < pulse + RESTART_MARGIN
            or not 20 <= valid_between <= 35):
        raise SystemExit("restart_early: the stopped record is not done after the start pulse")

    # every group of the new run pairs both halves of one sweep, numbered on from the stop
    discarded = [index for index in (stopped.index - 1, stopped.index) if index in epoch["reported"]]
    first = next(number for cycle, number in model.datapath.sweep_starts if cycle == marker_cycle)
    after = [group for group in model.groups if group["low"] > marker_cycle]
    numbers = [group["sweep"] for group in after]
    unpaired = [group["sweep"] for group in after
                if group["forward_flags"] or group["reverse_flags"] or not group["forward_count"]
                or not targets_found(group, stimulus.targets)]
    print(f"restart_early: first sweep number {first} after the start, groups {numbers}, "
          f"flagged or missing a target {unpaired}, records reported from before the stop {discarded}")
    if (discarded or unpaired or len(after) < RESTART_SWEEPS - 1
            or numbers != list(range(first, first + len(after)))):
        raise SystemExit("restart_early: a group after the start does not pair its own sweep")
    return model, stimulus

# Designed records for the peak overflow cases
# A step of 2**22 puts crossing j of a half on sample FIRST_CROSSING + SPACING*j at fraction 0, so FFT input point j is
# four times that sample. At 256 points that is sample 1 + 4j. At 512 points the step is half a grid step, the boundary
# sample itself crosses, and point j lies on sample 2j. The table's last word of steps then ends on a 513th crossing,
# which is dropped, so every designed record at 512 points carries the drop flag.

DESIGN_STEP = 1 << 22
FLAT_WINDOW = 0xFFFF
DESIGNED_LEAD = 1000
DESIGNED_TAIL = 600

# directed case numbers, as the testbench names them
FOUR = 1
RISING = 2
FALLING = 3
EQUAL = 4
REPLACED = 5
WITHOUT_FORWARD = 6
INVALID = 7
RESTART = 8
RESET = 9
FULL_RATE = 10


def configure_designs():
    """Set the designed records and the figures of the designed runs for the record length."""
    global SPACING, FIRST_CROSSING, LAST_CROSSING, DESIGNED_FLAGS, STOPPED_POINTS, FOUR_TONES, FOUR_REVERSE
    global RISING_TONES, FALLING_TONES, FALLING_REVERSE, RISING_REVERSE, CUT_REVERSE, EQUAL_TONES
    global HALF_BIN_FORWARD, HALF_BIN_REVERSE, SATURATING
    SPACING = (1 << GRID_BITS) // DESIGN_STEP
    FIRST_CROSSING = (-(SPACING // 2) - 1) % SPACING
    LAST_CROSSING = FIRST_CROSSING + SPACING * (POINTS - 1)
    crossings = (5 * (LAST_CROSSING // 5 + 1) - 1 - FIRST_CROSSING) // SPACING + 1
    DESIGNED_FLAGS = FLAG_DROP if crossings > POINTS else 0
    STOPPED_POINTS = STOPPED_SAMPLES // SPACING

    # An on-bin tone of amplitude A gives a bin of 32A. FOUR_TONES has four peaks and a fifth local maximum whose
    # power becomes THRESHOLD, so that it is no peak.
    FOUR_TONES = tones((14, 120), (38, 200), (75, 100), (101, 160), (120, 12))
    FOUR_REVERSE = tones((14, 110), (38, 190), (75, 120), (101, 150))
    RISING_TONES = tones(*[(12 + 18 * step, 60 + 30 * step) for step in range(6)])
    FALLING_TONES = tones(*[(12 + 18 * step, 210 - 30 * step) for step in range(6)])
    FALLING_REVERSE = tones(*[(10 + 17 * step, 200 - 22 * step) for step in range(7)])
    RISING_REVERSE = tones(*[(9 + 20 * step, 50 + 32 * step) for step in range(6)])

    # 15 points of a strong tone at 256 points (30 at 512), whose side lobes give seven peaks or more
    CUT_REVERSE = tones((64, 2000))

    # one strong peak at bin 64 from the offset, and four of one tone that come out as two exact pairs
    EQUAL_TONES = twin_tones(300, 20, 400)

    # Two equal tones on neighbouring bins give the lower bin a right neighbour of equal power, so its
    # interpolated offset is exactly half a bin. The amplitudes are ones at which the rounded samples keep the
    # two powers exactly equal.
    HALF_BIN_FORWARD = tones((40, 130), (41, 130))
    amplitude = 134 if POINTS == 256 else 130
    HALF_BIN_REVERSE = tones((43, amplitude), (44, amplitude))

    # a strong low tone, whose stage-4 differences fall below negative full scale in both parts
    SATURATING = tones((3, 1800))


def designed_warp():
    """Steps up to the last designed crossing of each half, then no step."""
    last_word = LAST_CROSSING // 5
    half = [DESIGN_STEP if word <= last_word else 0 for word in range(HALF // 5)]
    return half + half


def tones(*parts):
    """Sample values of on-bin tones, given as (bin, amplitude)."""
    position = np.arange(POINTS)
    values = np.zeros(POINTS)
    for bin_number, amplitude in parts:
        values += amplitude * np.cos(2 * np.pi * bin_number * position / POINTS)
    return np.round(values).astype(np.int64)


def twin_tones(offset, bin_number, amplitude):
    """Samples on every fourth point only, so that bins k and k + 64 come out exactly equal."""
    values = np.zeros(POINTS, dtype=np.int64)
    position = np.arange(POINTS // 4)
    values[::4] = np.round(offset + amplitude * np.cos(2 * np.pi * bin_number * position / (POINTS // 4)))
    return values


class DesignedRun:
    """Sample stream with a marker at every sweep start, no reference, and designed signal samples."""

    def __init__(self):
        self.words = []
        self.designs = {}
        self.reverse_starts = {}

    def lead(self, cycles):
        self.words += [1 << 24] * cycles

    def idle(self, cycles):
        self.words += [0] * cycles

    def sweep(self, forward=None, reverse=None, length=PERIOD, spacing=None, fill=None, gaps=None):
        """Add a sweep; spacing 1 puts design point j on sample j instead of FIRST_CROSSING + SPACING*j.

        fill gives samples the design leaves free a constant value, and gaps maps a sample of the sweep to the
        invalid cycles that follow it.
        """
        start = len(self.words)
        signal = np.zeros(length, dtype=np.int64)
        if fill is not None:
            signal[:] = fill
        for design, offset in ((forward, 0), (reverse, HALF)):
            if design is None:
                continue
            for index, value in enumerate(design):
                sample = offset + index if spacing == 1 else offset + FIRST_CROSSING + SPACING * index
                if sample < length:
                    signal[sample] = value
        words = [int(word) for word in (signal & 0xFFF) | (1 << 24)]
        words[0] |= 1 << 25
        for sample, cycles in sorted((gaps or {}).items(), reverse=True):
            words[sample + 1:sample + 1] = [0] * cycles
        self.words += words
        self.designs[start] = (forward, reverse)
        self.reverse_starts[start] = start + HALF + sum(cycles for sample, cycles in (gaps or {}).items()
                                                        if sample < HALF)
        return start

    def array(self):
        return np.array(self.words, dtype=np.int64)


def designed_packets(threshold, run_time):
    packets = Packets()
    packets.write(0, WARP, designed_warp())
    packets.write(0, WINDOW, [FLAT_WINDOW] * BINS)
    packets.registers(0, 0, threshold=threshold)
    packets.write(run_time, CONTROL, [1])
    return packets


def designed_threshold():
    """Power of the weak fifth tone of FOUR_TONES."""
    return int(record_power(4 * FOUR_TONES, POINTS_LOG2)[120])


# Directed overflow cases

class Directed:
    def __init__(self, name):
        self.name = name
        self.entries = []

    def run(self, run, packets, control):
        self.designed = run
        self.case = build_case(run, packets, control)
        self.case["samples"] = run.array()
        self.model = run_model(self.case)
        self.packets = packets
        self.control = control
        return self.model

    def record(self, start, half, epoch=None):
        """The reported record that opened at the sweep start cycle, in the given half."""
        found = []
        opening = self.designed.reverse_starts[start] if half else start
        for number, entry in enumerate(self.model.datapath.epochs):
            if epoch is not None and number != epoch:
                continue
            for record in entry["records"]:
                if record.half == half and record.start_cycle == opening:
                    found.append(record)
        if len(found) != 1 or not hasattr(found[0], "power"):
            raise SystemExit(f"{self.name}: no reported record opens at cycle {start} half {half}")
        return found[0]

    def peaks(self, record):
        threshold = self.model.config.value_at("threshold", record.complete[0])
        power = [int(value) for value in record.power]
        return [(k, power[k]) for k in peak_bins(power, threshold)]

    def expect(self, record, kind, design=None):
        """Stop unless the record holds the peaks that its directed case needs."""
        if design is not None and list(record.inputs) != [4 * int(value) for value in design]:
            raise SystemExit(f"{self.name}: record {record.index} does not hold its designed points")
        peaks = self.peaks(record)
        powers = [power for _, power in peaks]
        ranked = sorted(peaks, key=lambda peak: (-peak[1], peak[0]))
        if kind == "four":
            ok = len(peaks) == 4
        elif kind == "rising":
            ok = len(peaks) >= 5 and all(a < b for a, b in zip(powers, powers[1:]))
        elif kind == "falling":
            ok = len(peaks) >= 5 and all(a > b for a, b in zip(powers, powers[1:]))
        elif kind == "equal":
            # the fifth found ties with the weakest of the four listed before it
            listed = min(powers[:4])
            ok = (len(peaks) == 5 and ranked[3][1] == ranked[4][1] and ranked[3][0] < ranked[4][0]
                  and powers[4] == listed)
        elif kind == "many":
            ok = len(peaks) >= 5
        else:
            raise ValueError(kind)
        if not ok or record.overflow != (len(peaks) > 4):
            raise SystemExit(f"{self.name}: record {record.index} (sweep {record.sweep}, half {record.half}) "
                             f"should be {kind}, its peaks are {peaks}")
        print(f"{self.name}: record {record.index} sweep {record.sweep} half {record.half} flags "
              f"{record.flags:04b}: {len(peaks)} peaks ({kind}), overflow {int(record.overflow)}")
        return peaks

    def no_group(self, sweep, epoch=0):
        if any(group["epoch"] == epoch and group["sweep"] == sweep for group in self.model.groups):
            raise SystemExit(f"{self.name}: sweep {sweep} gives a group")

    def status(self, case, sweep, bits, epoch=0, forward_flags=None):
        """List the status word of a sweep for the testbench, after checking its overflow bits."""
        index = 0
        for group in self.model.groups:
            if not group.get("accepted"):
                continue
            index += len(group["targets"]) + 1
            if group["epoch"] == epoch and group["sweep"] == sweep:
                break
        else:
            raise SystemExit(f"{self.name}: no group of sweep {sweep} in epoch {epoch}")
        index -= 1
        word = self.model.reports[index]
        found = (word >> 46) & 3
        if word >> 62 != 2 or found != bits:
            raise SystemExit(f"{self.name}: status word {index} of sweep {sweep} has overflow bits {found:02b}, "
                             f"case {case} needs {bits:02b}")
        if forward_flags is not None and (word >> 42) & 15 != forward_flags:
            raise SystemExit(f"{self.name}: status word {index} has forward flags {(word >> 42) & 15:04b}")
        self.entries.append((case, bits, index))
        print(f"{self.name}: case {case}, status word {index} of sweep {sweep}: {word:016x}, "
              f"bits 47:46 {bits:02b}")

    def write(self):
        directory = os.path.join(OUTPUT, self.name)
        os.makedirs(directory, exist_ok=True)
        control = list(self.control) + [0] * (8 - len(self.control))
        write_hex(os.path.join(directory, "samples.hex"), self.case["samples"], 7)
        write_hex(os.path.join(directory, "packets.hex"), self.packets.words, 8)
        write_hex(os.path.join(directory, "packet_times.hex"), self.packets.times, 8)
        write_hex(os.path.join(directory, "case.hex"), control, 8)
        write_outputs(self.model, directory)
        write_hex(os.path.join(directory, "directed.hex"),
                  [(case << 24) | (bits << 16) | index for case, bits, index in self.entries], 8)
        print(f"{self.name}: {len(self.case['samples'])} cycles, {len(self.packets.words)} packet words, "
              f"{len(self.model.reports)} report words, {len(self.entries)} directed status words")
        return self.model


def case_overflow_peaks():
    directed = Directed("overflow_peaks")
    threshold = designed_threshold()
    run = DesignedRun()
    run.lead(DESIGNED_LEAD)
    sweeps = [
        run.sweep(FOUR_TONES, FOUR_REVERSE),
        run.sweep(RISING_TONES, RISING_REVERSE),
        run.sweep(FALLING_TONES, FALLING_REVERSE),
        run.sweep(EQUAL_TONES, FOUR_REVERSE),
        run.sweep(FOUR_REVERSE, FALLING_REVERSE),
        run.sweep(FOUR_TONES, FOUR_REVERSE),
    ]
    run.idle(DESIGNED_TAIL)
    packets = designed_packets(threshold, DESIGNED_LEAD - 300)
    directed.run(run, packets, control_words(seed=131))

    # check every designed record before listing the status words
    kinds = [("four", "four"), ("rising", "rising"), ("falling", "falling"), ("equal", "four"),
             ("four", "falling")]
    for start, (forward, reverse) in zip(sweeps, kinds):
        designs = run.designs[start]
        directed.expect(directed.record(start, 0), forward, designs[0])
        directed.expect(directed.record(start, 1), reverse, designs[1])
    directed.status(FOUR, 0, 0b00)
    directed.status(RISING, 1, 0b11)
    directed.status(FALLING, 2, 0b11)
    directed.status(EQUAL, 3, 0b10)
    directed.status(FALLING, 4, 0b01)
    return directed.write()


# Invalid cycles after the reverse boundary of a sweep that follows short records. At 512 points the fill of the
# forward record still runs there, and without the gap the queue would drop points of the reverse record.
REVERSE_GAP = {256: 0, 512: 800}


def case_overflow_pairing():
    directed = Directed("overflow_pairing")
    threshold = designed_threshold()
    run = DesignedRun()
    run.lead(DESIGNED_LEAD)

    # a forward record with overflow, closed by an early marker after its last crossing
    replaced = run.sweep(FALLING_TONES, length=HALF - 100)
    later = run.sweep(FOUR_TONES, FALLING_REVERSE)

    # A reverse half cut short and three forward halves of 60 samples. At the fourth marker three closed
    # records wait for their fill, so the last forward record goes on through the next forward half, and
    # the reverse record of that sweep finds no forward record of its own. The cut reverse record has
    # overflow, and the next record reaches the peak finder 256 cycles after it.
    cut = run.sweep(FOUR_REVERSE, CUT_REVERSE, length=HALF + 60)
    run.sweep(length=60)
    run.sweep(length=60)
    extended = run.sweep(FALLING_TONES, length=60)
    alone = run.sweep(FALLING_TONES[15:], FALLING_REVERSE, gaps={HALF: REVERSE_GAP[POINTS]})

    # two forward halves of two points, whose fills hold the queue so that the third drops points
    run.sweep(length=8)
    run.sweep(length=8)
    dropped = run.sweep(RISING_TONES, FOUR_REVERSE, gaps={HALF: REVERSE_GAP[POINTS]})

    # stop after a forward half while the forward record before it is held, then restart
    held = run.sweep(FALLING_TONES, FOUR_REVERSE)
    stopped = run.sweep(FOUR_TONES, FOUR_REVERSE)
    restart = run.sweep(FOUR_TONES, RISING_REVERSE)

    # reset while a forward record with overflow is held and was the last one searched
    before_reset = run.sweep(FALLING_TONES, FOUR_REVERSE)
    reset_sweep = run.sweep(FOUR_TONES, FOUR_REVERSE)
    after_reset = run.sweep(FOUR_TONES, FOUR_REVERSE)
    run.sweep(FOUR_TONES, FOUR_REVERSE)
    run.idle(DESIGNED_TAIL)

    packets = designed_packets(threshold, DESIGNED_LEAD - 300)
    packets.write(stopped + HALF // 2, CONTROL, [0])
    packets.write(stopped + HALF + HALF // 2, CONTROL, [1])
    reset_cycle = reset_sweep + HALF // 2
    packets.registers(reset_cycle + 3, 0, threshold=threshold)
    packets.write(reset_sweep + HALF + HALF // 2, CONTROL, [1])
    control = control_words(seed=141, reset_cycle=reset_cycle, reset_length=8)
    model = directed.run(run, packets, control)
    ignored = [cycle for cycle, _, _ in model.events.get("ignored_boundary")]
    print(f"overflow_pairing: boundaries ignored at {ignored}")
    if ignored != [alone]:
        raise SystemExit("overflow_pairing: the fourth short marker is not the only boundary ignored")

    # check every designed record before listing the status words
    record = directed.record
    expect = directed.expect
    expect(record(replaced, 0), "falling", FALLING_TONES)
    expect(record(later, 0), "four", FOUR_TONES)
    expect(record(later, 1), "falling", FALLING_REVERSE)
    expect(record(cut, 0), "four", FOUR_REVERSE)
    expect(record(cut, 1), "many")
    following = [entry for entry in model.datapath.epochs[0]["records"] if entry.index == record(cut, 1).index + 1]
    gap = following[0].complete[0] - record(cut, 1).complete[0]
    print(f"overflow_pairing: the record after the cut reverse record completes {gap} cycles after it")
    if gap > POINTS:
        raise SystemExit("overflow_pairing: the record after the cut reverse record does not follow at full rate")
    expect(record(extended, 0), "many")
    expect(record(alone, 1), "falling", FALLING_REVERSE)
    expect(record(dropped, 0), "many")
    expect(record(dropped, 1), "four", FOUR_REVERSE)
    expect(record(held, 0), "falling", FALLING_TONES)
    expect(record(restart, 0), "four", FOUR_TONES)
    expect(record(restart, 1), "rising", RISING_REVERSE)
    expect(record(before_reset, 0), "falling", FALLING_TONES)
    expect(record(after_reset, 0, epoch=1), "four", FOUR_TONES)
    expect(record(after_reset, 1, epoch=1), "four", FOUR_REVERSE)
    if not record(extended, 0).flags & 8 or not record(dropped, 0).flags & 8:
        raise SystemExit("overflow_pairing: the extended and the dropping records must be flagged invalid")
    if len(model.events.get("stop")) != 1 or len(model.datapath.epochs) != 2:
        raise SystemExit("overflow_pairing: the case needs one stop and one reset")
    directed.no_group(record(replaced, 0).sweep)
    directed.no_group(record(held, 0).sweep)
    directed.no_group(record(before_reset, 0).sweep)

    sweep_of = {start: record(start, 0).sweep for start in (later, dropped, restart)}
    directed.status(REPLACED, sweep_of[later], 0b01, forward_flags=DESIGNED_FLAGS)
    directed.status(FULL_RATE, record(cut, 1).sweep, 0b01)
    directed.status(WITHOUT_FORWARD, record(alone, 1).sweep, 0b01, forward_flags=8)
    directed.status(INVALID, sweep_of[dropped], 0b10)
    directed.status(RESTART, sweep_of[restart], 0b01)
    directed.status(RESET, 0, 0b00, epoch=1)
    return directed.write()


# Record corners

# stop, clamped restart and reset
# The clamped warp word lies above the largest step, so every step clamps.
CLAMPED_WARP = 1 << 24
STOP_FILL = 1500
STOPPED_SAMPLES = 600
STOP_GAP = 1000
STOP_LEAD_GAP = 8
CORNER_RESET_LENGTH = 8

# directed case numbers of the corners folder
NO_FORWARD_PEAKS = 11
NO_REVERSE_PEAKS = 12


def pops_before(model, cycle):
    """Flag queue pops of the first epoch before a cycle, the same for every pipeline depth, or None."""
    epoch = model.datapath.epochs[0]
    counts = set()
    for pipeline in (PIPELINE_MIN, PIPELINE_MAX):
        count = 0
        for index in range(len(epoch["records"])):
            done = model.completion_cycle(epoch, index, pipeline)
            if done is not None and done < cycle:
                count += 1
        counts.add(count)
    return counts.pop() if len(counts) == 1 else None


def case_corners():
    directed = Directed("corners")
    threshold = designed_threshold()
    run = DesignedRun()
    run.lead(DESIGNED_LEAD)

    # invalid cycles right after a boundary sample
    gapped = run.sweep(FOUR_TONES, FOUR_REVERSE, gaps={HALF: 3})

    # records without peaks, then half-bin offsets and a saturating record
    no_forward = run.sweep(None, FOUR_REVERSE)
    no_reverse = run.sweep(FOUR_TONES, None)
    half_bin = run.sweep(HALF_BIN_FORWARD, HALF_BIN_REVERSE)
    saturating = run.sweep(SATURATING, FOUR_REVERSE)
    run.sweep(FOUR_TONES, FOUR_REVERSE)

    # Stop at an early marker after 600 samples, so the stopped record of 150 points is filled. The stop
    # sample comes alone between invalid cycles, and the fill count is read before the next valid sample.
    # Every sample that is no design point is large, so the sample history at the restart would differ
    # from zero if it were kept.
    stopped = run.sweep(FOUR_TONES, None, length=STOPPED_SAMPLES, fill=STOP_FILL,
                        gaps={STOPPED_SAMPLES - 1: STOP_LEAD_GAP})
    halted = run.sweep(fill=STOP_FILL, gaps={0: STOP_GAP})

    # restart on clamped steps, where the start sample crosses and every sample after it
    clamped = run.sweep(FOUR_TONES, FOUR_REVERSE, spacing=1)
    run.sweep(FOUR_REVERSE, FOUR_TONES, spacing=1)
    last_clamped = run.sweep(FOUR_TONES, FOUR_REVERSE, spacing=1)

    # stop at the next marker, read the counters and reset, then three sweeps on the designed table
    pause = run.sweep()
    after_reset = run.sweep(FOUR_TONES, FOUR_REVERSE)
    run.sweep(FOUR_TONES, FOUR_REVERSE)
    run.sweep(FOUR_TONES, FOUR_REVERSE)
    run.idle(DESIGNED_TAIL)

    packets = designed_packets(threshold, DESIGNED_LEAD - 300)
    packets.write(stopped + STOPPED_SAMPLES // 2, CONTROL, [0])
    packets.read(halted + STOP_GAP // 2, COUNTERS + 4, 1)
    packets.write(halted + STOP_GAP // 2 + 200, WARP, [CLAMPED_WARP] * (2 * HALF // 5))
    packets.write(halted + STOP_GAP + HALF, CONTROL, [1])
    packets.write(last_clamped + HALF + HALF // 2, CONTROL, [0])
    read_time = pause + 200
    packets.read(read_time, COUNTERS, 8)

    # reset while stopped, at an odd count of flag queue pops
    probe, busy = dry_run(run, packets, control_words(seed=151))
    reset_cycle = quiet(busy, read_time + 400, 50)
    pops = pops_before(probe, reset_cycle)
    print(f"corners: reset at cycle {reset_cycle} after {pops} flag queue pops")
    if pops is None or pops % 2 != 1:
        raise SystemExit("corners: the reset must follow an odd count of flag queue pops")
    packets.write(reset_cycle + 3, WARP, designed_warp())
    packets.registers(reset_cycle + 3, 0, threshold=threshold)
    packets.write(after_reset - 300, CONTROL, [1])
    control = control_words(seed=151, reset_cycle=reset_cycle, reset_length=CORNER_RESET_LENGTH)
    model = directed.run(run, packets, control)

    # check the records before listing the status words
    record = directed.record
    expect = directed.expect
    expect(record(gapped, 0), "four", FOUR_TONES)
    expect(record(gapped, 1), "four", FOUR_REVERSE)
    if record(no_forward, 0).peaks or record(no_reverse, 1).peaks:
        raise SystemExit("corners: a record without tones holds peaks")
    for half in (0, 1):
        peaks = record(half_bin, half).peaks
        if len(peaks) != 1 or peaks[0][0] % 64 != 32:
            raise SystemExit(f"corners: the half-bin record of half {half} has peaks {peaks}")
    probe_sums = {}
    fft_record(np.array(record(saturating, 0).inputs, dtype=np.int64), np.zeros(POINTS, dtype=np.int64),
               POINTS_LOG2, probe=probe_sums)
    lowest = [int(probe_sums[4][part].min()) for part in (2, 3)]
    print(f"corners: stage-4 differences of the saturating record reach {lowest}")
    if max(lowest) >= -8192:
        raise SystemExit("corners: the saturating record does not saturate both stage-4 differences")
    for half in (0, 1):
        flags = record(clamped, half).flags
        print(f"corners: clamped record of half {half} has flags {flags:04b}")
        if flags & 5 != 5:
            raise SystemExit("corners: the clamped records must be flagged clamp and drop")
    filled = model.readbacks[0] & 0xFFFF
    print(f"corners: fill count {filled} read while no sample follows the stop")
    if model.readbacks[0] >> 32 & 0x3FFF != COUNTERS + 4 or filled != POINTS - STOPPED_POINTS:
        raise SystemExit("corners: the stopped record is not filled before the fill count is read")
    counters = [word & 0xFFFF for word in model.readbacks[-8:]]
    print(f"corners: counters after the clamped run {counters}")
    if not counters[1] or not counters[2]:
        raise SystemExit("corners: the clamped run counts no high clamp or no excess drop")
    expect(record(after_reset, 0, epoch=1), "four", FOUR_TONES)

    directed.status(NO_FORWARD_PEAKS, record(no_forward, 1).sweep, 0b00, forward_flags=DESIGNED_FLAGS)
    directed.status(NO_REVERSE_PEAKS, record(no_reverse, 0).sweep, 0b00)
    directed.status(FOUR, 0, 0b00, epoch=1)
    return directed.write()


# STATUS bit 2: the bank of the last spectrum handed to the peak finder, 1 from reset
READ_BANK = 4
STATUS_RESET_LENGTH = 4


def status_reads(model):
    """STATUS reads of a case in packet order, with their windows and values."""
    return [operation for operation in model.operations if operation.kind == "read" and operation.address == STATUS]


def handed(epoch, cycle):
    """Records of the epoch handed to the peak finder before the cycle, in order."""
    records = {record.index: record for record in epoch["records"]}
    return [records[index] for index in epoch["reported"] if records[index].complete[1] < cycle]


def discarded_after(model, epoch, start):
    """Latest cycles of the two completions that a start discards."""
    indices = [index for index in range(-2, len(epoch["records"]))
               if index not in epoch["reported"]
               and (model.completion_cycle(epoch, index, PIPELINE_MIN) or -1) > start]
    return [model.completion_cycle(epoch, index, PIPELINE_MAX) for index in indices[:2]]


def read_handed_bank(stimulus, packets, stop):
    """Read STATUS and then the whole bank of the last record handed before the stop."""
    model, _ = dry_run(stimulus, packets)
    model.outputs()
    epoch = model.datapath.epochs[-1]
    last = handed(epoch, stop)[-1]
    packets.read(stop + 600, STATUS, 1)
    packets.read(stop + 700, SPECTRUM + BINS * model.bank_of(epoch, last.index), BINS)


# Reads of the first bank handed while the datapath runs, at 512 points. The first bins are read right after the
# hand-over. Later, three pairs of neighbouring bins are read, in each of which record r + 2 has
# already written the upper bin (an early output position) and not yet the lower one.
RUNNING_FIRST_BINS = 48
RUNNING_LATER_READS = ((23, 2), (47, 2), (63, 2))
RUNNING_MARGIN = 16


def running_bank_reads(stimulus, packets):
    """Reads of the bank of the first record handed, placed by a dry run, and the record that rewrites it."""
    model, _ = dry_run(stimulus, packets)
    model.outputs()
    epoch = model.datapath.epochs[0]
    steps = epoch["steps"]
    handed = epoch["reported"][0]
    bank = model.bank_of(epoch, handed)
    rewriting = [index for index in epoch["reported"]
                 if index > handed and model.bank_of(epoch, index) == bank][0]

    # cycles in which record r + 2 may write a bin, over the pipeline depths
    def rewrite(bin_number):
        step = POINTS * rewriting + POINTS - 1 + bit_reverse(bin_number, POINTS_LOG2)
        return steps[step + PIPELINE_MIN], steps[step + PIPELINE_MAX]

    later_bins = [first + offset for first, count in RUNNING_LATER_READS for offset in range(count)]
    early = [bin_number for bin_number in later_bins if bit_reverse(bin_number, POINTS_LOG2) < POINTS // 2]
    first_read = model.completion_cycle(epoch, handed, PIPELINE_MAX) + RUNNING_MARGIN
    later_read = max(rewrite(bin_number)[1] for bin_number in early) + RUNNING_MARGIN
    reads = [(first_read, SPECTRUM + BINS * bank, RUNNING_FIRST_BINS)]
    reads += [(later_read, SPECTRUM + BINS * bank + first, count) for first, count in RUNNING_LATER_READS]
    print(f"status_bank: record {handed} handed to bank {bank} by {first_read - RUNNING_MARGIN}, rewritten by "
          f"record {rewriting} from {rewrite(0)[0]}, reads at {first_read} and {later_read}")
    return {"reads": reads, "handed": handed, "rewriting": rewriting, "bank": bank, "early": early}


def check_running_reads(model, running):
    """Stop unless each running read gives the record that the rule names, and the two records differ there."""
    epoch = model.datapath.epochs[0]
    records = {record.index: record for record in epoch["records"]}
    handed, rewriting = records[running["handed"]], records[running["rewriting"]]
    base = SPECTRUM + BINS * running["bank"]
    last = running["reads"][-1][0]
    words = [operation for operation in model.operations
             if operation.kind == "read" and base <= operation.address < base + BINS
             and operation.low <= last + RUNNING_MARGIN]
    later = []
    for operation in words:
        bin_number = operation.address - base
        record = rewriting if operation.low >= last and bin_number in running["early"] else handed
        if operation.value != int(record.power[bin_number]):
            raise SystemExit(f"status_bank: running read of bin {bin_number} is not the power of record "
                             f"{record.index}")
        if record is rewriting:
            later.append(bin_number)
    differ = [operation.address - base for operation in words
              if handed.power[operation.address - base] != rewriting.power[operation.address - base]]
    print(f"status_bank: {len(words)} running reads, record {rewriting.index} in bins {later}, the two records "
          f"differ in {len(differ)} of them")
    if len(words) != RUNNING_FIRST_BINS + 6 or len(later) != 3 or not set(later) <= set(differ):
        raise SystemExit("status_bank: the running reads do not show the rule for reads while running")


def case_status_bank():
    stimulus = standard_stimulus(1414, 9, 4.0)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])

    # read STATUS in the middle of four half sweeps while records are handed, and the handed bank at 512 points
    reads = [(middle(stimulus, sweep, half), STATUS, 1) for sweep in (2, 3) for half in (0, 1)]
    running = None
    if POINTS > 256:
        running = running_bank_reads(stimulus, packets)
        reads += running["reads"]
    for time, address, count in sorted(reads):
        packets.read(time, address, count)

    # stop at the marker of sweep 4, then read STATUS and the bank that it names
    packets.write(middle(stimulus, 3, 1) + 100, CONTROL, [0])
    stops = (sweep_cycle(stimulus, 4), sweep_cycle(stimulus, 7) + HALF)
    read_handed_bank(stimulus, packets, stops[0])

    # restart at the marker of sweep 6, read STATUS after the start, after the two completions that it discards,
    # and after the first kept one
    packets.write(middle(stimulus, 5, 0), CONTROL, [1])
    packets.read(sweep_cycle(stimulus, 6) + 100, STATUS, 1)
    packets.read(middle(stimulus, 6, 1), STATUS, 1)
    packets.read(middle(stimulus, 7, 0), STATUS, 1)

    # stop again at the reverse boundary of sweep 7
    packets.write(middle(stimulus, 7, 0) + 100, CONTROL, [0])
    read_handed_bank(stimulus, packets, stops[1])
    model, stimulus = write_case("status_bank", stimulus, packets, control_words(seed=141))
    if running:
        check_running_reads(model, running)

    # check that each read names the bank of the last record handed before it, 1 before the first
    epoch = model.datapath.epochs[-1]
    reads = status_reads(model)
    for operation in reads:
        before = handed(epoch, operation.low)
        named = model.bank_of(epoch, before[-1].index) if before else 1
        print(f"status_bank: STATUS read at {operation.low}..{operation.high} is {operation.value:#x}, "
              f"{len(before)} records handed before it")
        if operation.value & READ_BANK != READ_BANK * named:
            raise SystemExit("status_bank: STATUS bit 2 does not name the bank of the last record handed")
    running = reads[:4]
    first_stop, after_start, between, after_kept, second_stop = reads[4:]

    # check that the named bank returns the power of that record
    spectra = [operation for operation in model.operations if operation.kind == "read"
               and SPECTRUM <= operation.address < SPECTRUM + 2 * BINS and operation.low > stops[0]]
    for stop, operation, words in ((stops[0], first_stop, spectra[:BINS]), (stops[1], second_stop, spectra[BINS:])):
        last = handed(epoch, operation.low)[-1]
        bank = model.bank_of(epoch, last.index)
        banks = {(word.address - SPECTRUM) // BINS for word in words}
        print(f"status_bank: stop at {stop}, bank {bank} holds record {last.index} (sweep {last.sweep}, "
              f"half {last.half}), peaks at bins {[position // 64 for position, _ in last.peaks]}")
        if (operation.value != READ_BANK * bank or banks != {bank}
                or [word.value for word in words] != [int(value) for value in last.power]):
            raise SystemExit("status_bank: the bank that STATUS names does not hold the last record handed")

    # check that neither the start nor the two completions that it discards move the bit
    start = epoch["starts"][1]
    discarded = discarded_after(model, epoch, start)
    kept = [record for record in handed(epoch, model.end) if record.complete[0] > start][0]
    print(f"status_bank: start at {start}, discarded completions by {discarded}, first kept completion "
          f"{kept.complete[0]}..{kept.complete[1]}")
    if (len(discarded) != 2 or after_start.low <= start or between.low <= max(discarded)
            or between.high >= kept.complete[0] or after_kept.low <= kept.complete[1]):
        raise SystemExit("status_bank: the reads around the restart are not where they were placed")
    if (after_start.value & READ_BANK != first_stop.value & READ_BANK or between.value != after_start.value
            or after_kept.value & READ_BANK == between.value & READ_BANK):
        raise SystemExit("status_bank: STATUS bit 2 changes at the start or misses the first kept record")

    # the release RTL reads 0 in bit 2, so some read while running must expect 1
    if not all(operation.value & 1 for operation in running) or not any(
            operation.value & READ_BANK for operation in running):
        raise SystemExit("status_bank: no STATUS read while running expects bit 2 set")
    return model, stimulus


def case_status_reset():
    stimulus = standard_stimulus(1515, 7, 0.3)
    stimulus.build()
    packets = Packets()

    # read STATUS first of all, in the first cycles that packet_ready allows
    packets.read(0, STATUS, 1)
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])

    # reset while sweeps run, once an odd number of records has been handed
    model, busy = dry_run(stimulus, packets)
    model.outputs()
    epoch = model.datapath.epochs[0]
    reset = quiet(busy, sweep_cycle(stimulus, 3), 50)
    while len(handed(epoch, reset - 400)) % 2 == 0:
        reset = quiet(busy, reset + 200, 50)

    # read STATUS before the reset and in the first cycle after it, then after the first two records of a new run
    packets.read(reset - 400, STATUS, 1)
    packets.read(reset + 3, STATUS, 1)
    packets.registers(reset + 3, stimulus.ref_phase())
    packets.write(middle(stimulus, 4, 0), CONTROL, [1])
    packets.read(middle(stimulus, 6, 0), STATUS, 1)
    packets.read(middle(stimulus, 6, 1), STATUS, 1)
    control = control_words(seed=151, reset_cycle=reset, reset_length=STATUS_RESET_LENGTH)
    model, stimulus = write_case("status_reset", stimulus, packets, control)

    # check the values against the records handed in each epoch
    reads = status_reads(model)
    values = [operation.value for operation in reads]
    for operation in reads:
        print(f"status_reset: STATUS read at {operation.low}..{operation.high} is {operation.value:#x}")
    after = [len(handed(model.datapath.epochs[1], operation.low)) for operation in reads[3:]]
    print(f"status_reset: reset at {reset} for {STATUS_RESET_LENGTH} cycles, "
          f"{len(handed(model.datapath.epochs[0], reset))} records handed before it, "
          f"{after} handed after it before the last two reads")
    if values[:3] != [READ_BANK, 1, READ_BANK]:
        raise SystemExit("status_reset: STATUS does not read 4 from reset after an odd count of records handed")
    if after != [1, 2] or values[3:] != [1, 1 | READ_BANK]:
        raise SystemExit("status_reset: STATUS bit 2 misses the first records handed after the reset")

    # the bench plays this folder after reset_min, which must leave the writer in bank 1
    before = run_model(read_case(os.path.join(OUTPUT, "reset_min")))
    count = len(before.datapath.epochs[-1]["reported"])
    print(f"status_reset: reset_min hands {count} records after its last reset")
    if count % 2 == 0:
        raise SystemExit("status_reset: reset_min leaves the writer in bank 0")
    return model, stimulus


# Quick starts and the record entries
# Stimulus sweep 0 is the lead in which run is set, so block sweep k is stimulus sweep k + 1.
QUICK_STOP_SWEEP = 3
QUICK_GAP = 20
QUICK_SWEEPS = 4

# samples of the reverse half before the stop, none of which crosses the grid at either length
QUICK_REVERSE = {256: 30, 512: 20}

# FFT pipeline depth that the specification gives at each length
SPEC_PIPELINE = {256: 17, 512: 21}

# the start pulse follows the start sample by a cycle
PULSE_DELAY = 1


def quick_restart_stimulus(gap=QUICK_GAP):
    """Stop at an early marker just after the reverse boundary of sweep 2, and start at the next valid sample,
    a marker that many cycles after the stop sample."""
    stop = QUICK_STOP_SWEEP * PERIOD + HALF + QUICK_REVERSE[POINTS]
    cycles = stop + gap + QUICK_SWEEPS * PERIOD + 600 + 300
    stimulus = Stimulus(1616, cycles, phase=2.2)
    stimulus.valid[stop + 1:stop + gap] = False
    stimulus.valid[cycles - 300:] = False
    stimulus.layout(early={QUICK_STOP_SWEEP: HALF + QUICK_REVERSE[POINTS], QUICK_STOP_SWEEP + 1: 1})
    stimulus.add_target(20.3, 1.2, 300)
    stimulus.add_target(48.6, -2.4, 180)
    stimulus.add_target(75.2, 0.4, 120)
    stimulus.build()
    if sweep_cycle(stimulus, QUICK_STOP_SWEEP + 1) != stop:
        raise SystemExit("quick restart: the stop sample is not where the gap was placed")

    # clear run a few cycles after the reverse boundary, set it again right after the stop sample
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    packets.write(sweep_cycle(stimulus, QUICK_STOP_SWEEP) + HALF + 2, CONTROL, [0])
    packets.write(stop + 1, CONTROL, [1])
    return stimulus, packets, control_words(seed=161), stop


def check_quick_restart(name, model, stimulus, stop):
    """Stop unless the start finds three records of the last run still ahead of their completion and the groups
    after it hold records of the new run only. Return the records of the last run, oldest first."""
    epoch = model.datapath.epochs[0]
    starts = epoch["starts"]
    start = sweep_cycle(stimulus, QUICK_STOP_SWEEP + 2)
    pulse = start + PULSE_DELAY
    last_run = [record for record in epoch["records"] if record.run == 0]
    stopped = last_run[-1]
    valid_between = int(stimulus.valid[stop + 1:start].sum())
    print(f"{name}: stop at {stop}, start at {start} after {valid_between} valid samples, pulse {pulse}; stopped "
          f"record {stopped.index} (sweep {stopped.sweep}, half {stopped.half}) holds {stopped.pushed} points")
    if (len(starts) != 2 or starts[1] != start or valid_between or stopped.half != 1 or stopped.pushed
            or stopped.sweep != QUICK_STOP_SWEEP - 1):
        raise SystemExit(f"{name}: the stop does not close a reverse record of sweep 2 without points, or the next "
                         f"valid sample is no start")

    # completions of the last three records of the last run
    ahead = last_run[-3:]
    for record in ahead:
        cycles = [model.completion_cycle(epoch, record.index, depth) - stop
                  for depth in (PIPELINE_MIN, SPEC_PIPELINE[POINTS], PIPELINE_MAX)]
        print(f"{name}: record {record.index} (sweep {record.sweep}, half {record.half}) completes at S + "
              f"{cycles[1]} at depth {SPEC_PIPELINE[POINTS]}, S + {cycles[0]} to S + {cycles[2]} over depths "
              f"{PIPELINE_MIN} to {PIPELINE_MAX}")
    reported = [record.index for record in ahead if record.index in epoch["reported"]]
    numbers = [group["sweep"] for group in model.groups]
    if reported or ahead[0].sweep in numbers or stopped.sweep in numbers:
        raise SystemExit(f"{name}: a record from before the start is reported after it")

    # the groups after the start pair the halves of their own sweeps, numbered on from the start
    first = next(number for cycle, number in model.datapath.sweep_starts if cycle == start)
    after = [group for group in model.groups if group["low"] > start]
    clean = [group for group in after if not group["forward_flags"] and not group["reverse_flags"]
             and targets_found(group, stimulus.targets) and len(group["targets"]) == 3]
    print(f"{name}: groups {numbers}, after the start {[group['sweep'] for group in after]} from number {first}, "
          f"{len(clean)} of them clean with three targets")
    if [group["sweep"] for group in after] != list(range(first, first + len(after))) or len(after) < 3:
        raise SystemExit(f"{name}: the groups after the start do not follow on from it")

    # At 512 points the 511 fill zeros of the stopped record let the queue drop points of the first record of
    # the new run, which then pairs no target.
    if stopped.pushed <= QUEUE_LIMIT[POINTS]:
        flagged, rest = after[0], after[1:]
        if flagged["forward_flags"] != FLAG_INVALID | FLAG_FILL or flagged["targets"]:
            raise SystemExit(f"{name}: the first forward record of the new run keeps its points")
    else:
        rest = after
    if any(group not in clean for group in rest):
        raise SystemExit(f"{name}: a group of the new run is flagged or misses a target")
    return ahead


def case_restart_quick():
    stimulus, packets, control, stop = quick_restart_stimulus()
    model, stimulus = write_case("restart_quick", stimulus, packets, control)
    ahead = check_quick_restart("restart_quick", model, stimulus, stop)

    # discarding two completions after the start would report the stopped record in the new run
    epoch = model.datapath.epochs[0]
    pulse = epoch["starts"][1] + PULSE_DELAY
    early = [model.completion_cycle(epoch, record.index, PIPELINE_MIN) for record in ahead]
    print(f"restart_quick: the three records complete from {min(early) - pulse} cycles after the pulse")
    if min(early) <= pulse:
        raise SystemExit("restart_quick: a record of the last run completes before the start pulse")
    return model, stimulus


def case_restart_handover():
    # place the start pulse two cycles after the completion of the third last record of the last run
    gap = QUICK_GAP
    for _ in range(4):
        stimulus, packets, control, stop = quick_restart_stimulus(gap)
        model, _ = dry_run(stimulus, packets, control)
        epoch = model.datapath.epochs[0]
        oldest = [record for record in epoch["records"] if record.run == 0][-3]
        completion = model.completion_cycle(epoch, oldest.index, SPEC_PIPELINE[POINTS])
        wanted = completion + 2 - PULSE_DELAY - stop
        if wanted == gap:
            break
        gap = wanted
    model, stimulus = write_case("restart_handover", stimulus, packets, control)
    check_quick_restart("restart_handover", model, stimulus, stop)
    epoch = model.datapath.epochs[0]
    pulse = epoch["starts"][1] + PULSE_DELAY
    print(f"restart_handover: record {oldest.index} completes at S + {completion - stop} at depth "
          f"{SPEC_PIPELINE[POINTS]}, the pulse falls at S + {pulse - stop}, spectrum_ready would follow at S + "
          f"{completion + HAND_OVER - stop}")
    if not completion < pulse < completion + HAND_OVER:
        raise SystemExit("restart_handover: the start pulse misses the cycles between the completion and its "
                         "spectrum_ready")
    return model, stimulus


# start_entries_full: warp words of the clamp rate at each forward start, early markers 6 samples apart from the
# marker of sweep 2, a stop with three records waiting, and markers 8 and 14 samples after the stop sample
ENTRIES_FIRST_SWEEP = 3
ENTRIES_EARLY = 6
ENTRIES_SPACING = 8
ENTRIES_STOP_SWEEP = 6
ENTRIES_CLAMPED_WORDS = 40
ENTRIES_RESTART_SWEEP = 9
ENTRIES_CLEAN_SWEEPS = 4


def entries_full_stimulus(spacing=ENTRIES_SPACING):
    """Early markers from sweep 2 on, a stop, and the next marker the given number of samples after the stop."""
    early = {sweep: ENTRIES_EARLY for sweep in range(ENTRIES_FIRST_SWEEP, ENTRIES_STOP_SWEEP + 2)}
    early[ENTRIES_STOP_SWEEP] = spacing
    lengths = [early.get(sweep, PERIOD) for sweep in range(ENTRIES_RESTART_SWEEP + ENTRIES_CLEAN_SWEEPS)]
    cycles = sum(lengths) + 600 + 300
    stimulus = Stimulus(1818, cycles, phase=3.6)
    stimulus.valid[cycles - 300:] = False
    stimulus.layout(early=early)
    stimulus.add_target(20.3, 1.2, 300)
    stimulus.add_target(48.6, -2.4, 180)
    stimulus.add_target(75.2, 0.4, 120)
    stimulus.build()
    stop = sweep_cycle(stimulus, ENTRIES_STOP_SWEEP)

    # clear run between the last early marker and the stop, set it for the next marker, clear it for the one after
    warp = warp_table()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(0, WARP, [(1 << 24) - 1] * ENTRIES_CLAMPED_WORDS)
    packets.write(middle(stimulus, 0, 1), CONTROL, [1])
    packets.write(stop - 4, CONTROL, [0])
    packets.write(stop + 1, CONTROL, [1])
    packets.write(stop + spacing + 1, CONTROL, [0])
    return stimulus, packets, warp, stop


def case_start_entries_full():
    stimulus, packets, warp, stop = entries_full_stimulus()

    # restore the table once the waiting records are done, read the counters, then start a clean run
    model, _ = dry_run(stimulus, packets)
    epoch = model.datapath.epochs[0]
    done = max(max(record.done_cycle, record.close_cycle) for record in epoch["records"] if record.closed)
    packets.write(done + 100, WARP, warp[:ENTRIES_CLAMPED_WORDS])
    packets.read(done + 300, COUNTERS, 8)
    packets.write(middle(stimulus, ENTRIES_RESTART_SWEEP - 1, 1), CONTROL, [1])
    packets.read(middle(stimulus, ENTRIES_RESTART_SWEEP + ENTRIES_CLEAN_SWEEPS - 1, 1), COUNTERS + 5, 1)
    model, stimulus = write_case("start_entries_full", stimulus, packets, control_words(seed=181))

    epoch = model.datapath.epochs[0]
    markers = [sweep_cycle(stimulus, sweep) for sweep in range(ENTRIES_STOP_SWEEP, ENTRIES_STOP_SWEEP + 3)]
    waiting = [record for record in epoch["records"] if record.closed and record.close_cycle - POINT_LATENCY <= stop
               and max(record.done_cycle, record.close_cycle) > markers[1]]
    refused = [cycle for cycle, _, _ in model.events.get("start_refused")]
    runs = [model.config.value_at("run", cycle) for cycle in markers]
    invalid = [record.index for record in epoch["records"] if record.flags & FLAG_INVALID]
    counters = [word & 0xFFFF for word in model.readbacks[:8]]
    late_invalid = model.readbacks[8] & 0xFFFF
    print(f"start_entries_full: stop at {stop}, markers at S + {[cycle - stop for cycle in markers[1:]]} with run "
          f"{runs[1:]}, records {[record.index for record in waiting]} wait at S + {markers[1] - stop}, "
          f"starts refused at {refused}")
    print(f"start_entries_full: records flagged invalid {invalid}, INVALID_COUNT {counters[5]} and {late_invalid} "
          f"at the end, boundaries ignored {len(model.events.get('ignored_boundary'))}, starts {epoch['starts']}")
    if (len(waiting) != 4 or runs != [0, 1, 0] or refused != [markers[1]]
            or markers[1:] != [stop + 8, stop + 14]):
        raise SystemExit("start_entries_full: the marker 8 samples after the stop does not find four records "
                         "waiting with run set")
    if (invalid or counters[5] or late_invalid or model.events.get("ignored_boundary")
            or len(epoch["starts"]) != 2):
        raise SystemExit("start_entries_full: a waiting record is flagged invalid or a boundary is ignored")

    # the refused marker takes no sweep number, and the clean run's groups follow on from the stopped sweep
    start = epoch["starts"][1]
    stopped = max(record.sweep for record in epoch["records"] if record.run == 0)
    after = [group for group in model.groups if group["low"] > start]
    print(f"start_entries_full: restart at {start}, groups {[group['sweep'] for group in model.groups]}")
    if ([group["sweep"] for group in after] != list(range(stopped + 1, stopped + 1 + len(after)))
            or len(after) < ENTRIES_CLEAN_SWEEPS - 1
            or any(group["forward_flags"] or group["reverse_flags"] or len(group["targets"]) != 3
                   or not targets_found(group, stimulus.targets) for group in after)):
        raise SystemExit("start_entries_full: the clean run does not give one clean group a sweep")
    return model, stimulus


# run_toggle: markers 30 to 45 samples apart while run is written every 15 to 45 cycles, a long quiet gap with
# run cleared, then a clean run
TOGGLE_LEAD = 1500
TOGGLE_CYCLES = 3000
TOGGLE_QUIET = 30000
TOGGLE_MARKERS = (30, 45)
TOGGLE_WRITES = (15, 45)
TOGGLE_SWEEPS = 5


def run_toggle_stimulus(lengths, writes):
    toggled = sum(lengths)
    cycles = TOGGLE_LEAD + toggled + TOGGLE_QUIET + TOGGLE_SWEEPS * PERIOD + 600 + 300
    stimulus = Stimulus(1919, cycles, phase=5.0)
    stimulus.valid[:TOGGLE_LEAD] = False
    stimulus.valid[TOGGLE_LEAD + toggled:TOGGLE_LEAD + toggled + TOGGLE_QUIET] = False
    stimulus.valid[cycles - 300:] = False
    stimulus.layout(early=dict(enumerate(lengths)))
    stimulus.add_target(20.3, 1.2, 300)
    stimulus.add_target(48.6, -2.4, 180)
    stimulus.add_target(75.2, 0.4, 120)
    stimulus.build()
    packets = Packets()
    packets.load(0, stimulus.ref_phase())
    for time, value in writes:
        packets.write(time, CONTROL, [value])
    packets.write(TOGGLE_LEAD + toggled + 100, CONTROL, [0])
    packets.write(TOGGLE_LEAD + toggled + TOGGLE_QUIET - 200, CONTROL, [1])
    return stimulus, packets


def toggle_schedule(seed=1919):
    """Marker spacings and CONTROL writes (time, value), drawn from a seeded generator."""
    random = np.random.default_rng(seed)
    lengths = []
    while sum(lengths) < TOGGLE_CYCLES:
        lengths.append(int(random.integers(TOGGLE_MARKERS[0], TOGGLE_MARKERS[1] + 1)))
    writes = []
    time = TOGGLE_LEAD - 20
    while time < TOGGLE_LEAD + sum(lengths):
        writes.append((time, int(random.integers(0, 2))))
        time += int(random.integers(TOGGLE_WRITES[0], TOGGLE_WRITES[1] + 1))
    return lengths, writes


def settle_markers(lengths, writes):
    """Move each marker whose count of waiting records rests on the cycle of a record_done, within the spacing."""
    for _ in range(len(lengths)):
        stimulus, packets = run_toggle_stimulus(lengths, writes)
        model = Model(build_case(stimulus, packets, control_words(seed=191)), points_log2=POINTS_LOG2)
        try:
            model.simulate()
            return lengths
        except TimingError:
            found = model.datapath.ambiguous_boundaries()
            if not found:
                raise
        cycle = found[0][0]
        sweep = list(stimulus.marker_cycles).index(cycle)
        done = [max(record.done_cycle, record.close_cycle) for record in model.datapath.all_records
                if record.done_cycle is not None and record.close_cycle is not None]

        # shift the marker to the nearest clear cycle, spreading the shift over the spacings before it
        for shift in sorted(range(-3 * TOGGLE_MARKERS[0], 3 * TOGGLE_MARKERS[0] + 1), key=abs):
            if any(abs(cycle + shift - other) <= WAITING_MARGIN for other in done):
                continue
            spread = list(lengths)
            left = shift
            for index in range(sweep - 1, -1, -1):
                step = max(TOGGLE_MARKERS[0] - spread[index], min(TOGGLE_MARKERS[1] - spread[index], left))
                spread[index] += step
                left -= step
                if not left:
                    break
            if not left:
                lengths = spread
                break
        else:
            raise SystemExit(f"run_toggle: no spacing keeps the marker at {cycle} clear of a record_done")
    raise SystemExit("run_toggle: the markers do not settle")


def case_run_toggle():
    lengths, writes = toggle_schedule()
    lengths = settle_markers(lengths, writes)
    stimulus, packets = run_toggle_stimulus(lengths, writes)
    model, stimulus = write_case("run_toggle", stimulus, packets, control_words(seed=191))

    # every run bit change reaches the tracker at a known edge, and the toggling meets every rule of the entries
    epoch = model.datapath.epochs[0]
    controls = [operation for operation in model.operations
                if operation.kind == "write" and operation.address == CONTROL]
    quiet_start = TOGGLE_LEAD + sum(lengths)
    toggling = [record for record in epoch["records"] if record.start_cycle < quiet_start]
    starts = [cycle for cycle in epoch["starts"] if cycle < quiet_start]
    refused = model.events.get("start_refused")
    ignored = model.events.get("ignored_boundary")
    invalid = [record for record in toggling if record.flags & FLAG_INVALID]
    gaps = [b[0] - a[0] for a, b in zip(writes, writes[1:])]
    print(f"run_toggle: {len(lengths)} markers {min(lengths)} to {max(lengths)} samples apart, {len(writes)} CONTROL "
          f"writes {min(gaps)} to {max(gaps)} cycles apart, {sum(o.exact for o in controls)} of {len(controls)} "
          f"at a known edge")
    stops = [cycle for cycle, _, _ in model.events.get("stop") if cycle < quiet_start]
    print(f"run_toggle: from {TOGGLE_LEAD} to {quiet_start}, {len(starts)} starts, {len(stops)} stops, "
          f"{len(refused)} markers refused with four records waiting, {len(ignored)} boundaries ignored, "
          f"{len(toggling)} records ({len(invalid)} invalid), the last done at "
          f"{max(max(record.done_cycle, record.close_cycle) for record in toggling)}")
    if not all(operation.exact for operation in controls):
        raise SystemExit("run_toggle: a CONTROL write does not reach the run bit at a known edge")
    if (min(lengths) < TOGGLE_MARKERS[0] or max(lengths) > TOGGLE_MARKERS[1] or min(gaps) < TOGGLE_WRITES[0]
            or max(gaps) > TOGGLE_WRITES[1]):
        raise SystemExit("run_toggle: a marker or write spacing lies outside its range")
    if len(starts) < 5 or not refused or not ignored or not invalid:
        raise SystemExit("run_toggle: the toggling misses a refused start, an ignored boundary or an invalid record")

    # after the quiet gap, one clean group a sweep of the new run and nothing from before it
    start = epoch["starts"][-1]
    first = next(number for cycle, number in model.datapath.sweep_starts if cycle == start)
    numbers = [group["sweep"] for group in model.groups]
    print(f"run_toggle: clean run from {start}, sweep number {first}, groups {numbers}")
    if (any(group["low"] < start for group in model.groups) or numbers != list(range(first, first + len(numbers)))
            or len(numbers) < TOGGLE_SWEEPS - 1
            or any(group["forward_flags"] or group["reverse_flags"] or len(group["targets"]) != 3
                   or not targets_found(group, stimulus.targets) for group in model.groups)):
        raise SystemExit("run_toggle: the clean run does not give one clean group a sweep")
    return model, stimulus


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "bins": case_bins,
    "corrections": case_corrections,
    "fft_stalls": case_fft_stalls,
    "runbit": case_runbit,
    "phase_step": case_phase_step,
    "short_sweep": case_short_sweep,
    "reset": case_reset,
    "reset_min": case_reset_min,
    "tables": case_tables,
    "report_full": case_report_full,
    "restart_early": case_restart_early,
    "overflow_peaks": case_overflow_peaks,
    "overflow_pairing": case_overflow_pairing,
    "corners": case_corners,
    "status_bank": case_status_bank,
    "status_reset": case_status_reset,
    "restart_quick": case_restart_quick,
    "restart_handover": case_restart_handover,
    "start_entries_full": case_start_entries_full,
    "run_toggle": case_run_toggle,
}

# Follow-on folders written by modules of their own
import queue_entries  # noqa: E402

queue_entries.register(CASES, sys.modules[__name__])


def main(argv):
    parser = argparse.ArgumentParser(description="Write the bench cases with the reference model")
    parser.add_argument("--points", type=int, action="append", choices=[1 << n for n in LENGTHS_LOG2],
                        help="record length to write (default: every length)")
    parser.add_argument("names", nargs="*", help=f"cases to write (default: all): {' '.join(CASES)}")
    arguments = parser.parse_args(argv)
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        raise SystemExit(f"generate: no case {' '.join(unknown)}; the cases are {' '.join(CASES)}")
    for points in arguments.points or [1 << n for n in LENGTHS_LOG2]:
        configure(points.bit_length() - 1)
        print(f"generate: {points}-point cases in {os.path.relpath(OUTPUT, ROOT)}")
        os.makedirs(OUTPUT, exist_ok=True)
        for name in arguments.names or CASES:
            CASES[name]()


configure(BASE_LOG2)

if __name__ == "__main__":
    main(sys.argv[1:])
