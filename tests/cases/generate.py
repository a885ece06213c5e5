#!/usr/bin/env python3
# Bench case generator

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.fft import bit_reverse, fft_record  # noqa: E402
from model.vireo_model import (PIPELINE_MAX, PIPELINE_MIN, POINTS, POINTS_LOG2, run_case,  # noqa: E402
                               write_hex, write_outputs)

HERE = os.path.dirname(os.path.abspath(__file__))

PERIOD = 2400
HALF = 1200
FRINGES = 64
TURN = 1 << 32
BINS = POINTS // 2
GRID_BITS = 32 - POINTS_LOG2
GRID_PER_FRINGE = POINTS // FRINGES

# bins: three steps of just over a third of a grid step overshoot the grid by 2
TIE_STEP = (1 << GRID_BITS) // 3 + 1
TIE_BIN = 56
TIE_AMPLITUDE = 256.0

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
    directory = os.path.join(HERE, name)
    os.makedirs(directory, exist_ok=True)
    words = stimulus.build() if not hasattr(stimulus, "words") else stimulus.words
    write_hex(os.path.join(directory, "samples.hex"), words, 7)
    write_hex(os.path.join(directory, "packets.hex"), packets.words, 8)
    write_hex(os.path.join(directory, "packet_times.hex"), packets.times, 8)
    control = list(control) + [0] * (8 - len(control))
    write_hex(os.path.join(directory, "case.hex"), control, 8)
    case = build_case(stimulus, packets, control)
    model = run_case(case, window, trace=True)
    write_outputs(model, directory)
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
    model = Model(build_case(stimulus, packets, control or control_words()))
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
    values = (TIE_AMPLITUDE * np.cos(2 * np.pi * TIE_BIN * time + phase)
              + TIE_AMPLITUDE * np.cos(2 * np.pi * (BINS - TIE_BIN) * time - phase))
    return np.round(values)


def stage7_corner(record):
    """Imaginary stage-7 sums of a record that lie just inside negative full scale."""
    probe = {}
    fft_record(np.array(record.inputs, dtype=np.int64), np.zeros(POINTS, dtype=np.int64), POINTS_LOG2,
               probe=probe)
    sums = probe[7][1]
    return int(((sums >= -8191) & (sums <= -8161)).sum())


def case_bins():
    stimulus = standard_stimulus(303, 10, 0.0, valid_tail=2000, targets=False)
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
    return model, stimulus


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
}


def main(names):
    for name in names or CASES:
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
