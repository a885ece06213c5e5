#!/usr/bin/env python3
# ECO 1 bench case generator

import argparse
import os
import shutil
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
OUTPUT = os.path.join(HERE, "eco1")

RELEASE_CASES = ("workload", "stalls", "bins", "corrections", "fft_stalls", "runbit", "phase_step",
                 "short_sweep", "reset", "reset_min", "tables", "report_full")
INPUTS = ("samples.hex", "packets.hex", "packet_times.hex", "case.hex")

PERIOD = 2400
HALF = 1200
POINTS_LOG2 = 8
POINTS = 1 << POINTS_LOG2
BINS = POINTS // 2

# designed runs: a crossing on every fourth sample at fraction 0, so point j is four times sample 1 + 4j
QUARTER_STEP = 1 << 22
LAST_CROSSING = 1 + 4 * (POINTS - 1)
FLAT_WINDOW = 0xFFFF
LEAD = 1000
TAIL = 600

# directed cases as the bench names them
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


def load_model(source):
    """Import the patched model first, so that generate.py finds it under the same package name."""
    source = os.path.abspath(source)
    sys.path.insert(0, source)
    import model
    from model import backend, vireo_model
    if not os.path.abspath(model.__file__).startswith(source + os.sep):
        sys.exit(f"generate_eco1: the model was loaded from {model.__file__}, not from {source}")
    if not hasattr(backend, "peak_overflow"):
        sys.exit(f"generate_eco1: the model in {source} has no peak overflow; run make eco1_source first")
    sys.path.insert(1, HERE)
    import generate
    if generate.run_case is not vireo_model.run_case:
        sys.exit("generate_eco1: generate.py loaded another model")
    return backend, vireo_model, generate


# release cases

def release_case(name, vireo_model):
    source = os.path.join(HERE, name)
    directory = os.path.join(OUTPUT, name)
    os.makedirs(directory, exist_ok=True)
    for file_name in INPUTS:
        shutil.copyfile(os.path.join(source, file_name), os.path.join(directory, file_name))
    counts = vireo_model.read_hex(os.path.join(source, "counts.hex"))
    model = vireo_model.run_case(vireo_model.read_case(directory), (counts[3], counts[4]))
    vireo_model.write_outputs(model, directory)
    vireo_model.write_hex(os.path.join(directory, "directed.hex"), [], 8)

    # only bits 47 and 46 of status words may differ from the release
    release = vireo_model.read_hex(os.path.join(source, "reports.hex"))
    if len(release) != len(model.reports):
        sys.exit(f"{name}: {len(model.reports)} report words, the release case has {len(release)}")
    changed = [(index, word) for index, (old, word) in enumerate(zip(release, model.reports)) if old != word]
    for index, word in changed:
        if (release[index] ^ word) & ~(3 << 46) or word >> 62 != 2:
            sys.exit(f"{name}: report word {index} differs from the release outside bits 47:46")
    for file_name in ("readbacks.hex", "counts.hex"):
        if vireo_model.read_hex(os.path.join(source, file_name)) != vireo_model.read_hex(
                os.path.join(directory, file_name)):
            sys.exit(f"{name}: {file_name} differs from the release")
    bits = [f"{index}:{(word >> 46) & 3:02b}" for index, word in changed]
    print(f"{name}: {len(model.reports)} report words, {len(changed)} status words with overflow bits "
          f"{' '.join(bits)}")


# designed records

def designed_warp():
    """Quarter steps up to the 256th crossing of each half, then no step."""
    last_word = LAST_CROSSING // 5
    half = [QUARTER_STEP if word <= last_word else 0 for word in range(HALF // 5)]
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

    def lead(self, cycles):
        self.words += [1 << 24] * cycles

    def idle(self, cycles):
        self.words += [0] * cycles

    def sweep(self, forward=None, reverse=None, length=PERIOD):
        start = len(self.words)
        signal = np.zeros(length, dtype=np.int64)
        for design, offset in ((forward, 0), (reverse, HALF)):
            if design is None:
                continue
            for index, value in enumerate(design):
                if offset + 1 + 4 * index < length:
                    signal[offset + 1 + 4 * index] = value
        words = (signal & 0xFFF) | (1 << 24)
        words[0] |= 1 << 25
        self.words += [int(word) for word in words]
        self.designs[start] = (forward, reverse)
        return start

    def array(self):
        return np.array(self.words, dtype=np.int64)


# case output

class Directed:
    def __init__(self, backend, vireo_model, generate, name):
        self.backend = backend
        self.vireo_model = vireo_model
        self.generate = generate
        self.name = name
        self.entries = []

    def run(self, run, packets, control):
        self.case = self.generate.build_case(run, packets, control)
        self.case["samples"] = run.array()
        self.model = self.vireo_model.run_case(self.case)
        self.packets = packets
        self.control = control
        return self.model

    def record(self, start, half, epoch=None):
        """The reported record that opened at the sweep start cycle, in the given half."""
        found = []
        for number, entry in enumerate(self.model.datapath.epochs):
            if epoch is not None and number != epoch:
                continue
            for record in entry["records"]:
                if record.half == half and record.start_cycle == start + half * HALF:
                    found.append(record)
        if len(found) != 1 or not hasattr(found[0], "power"):
            sys.exit(f"{self.name}: no reported record opens at cycle {start} half {half}")
        return found[0]

    def peaks(self, record):
        threshold = self.model.config.value_at("threshold", record.complete[0])
        power = [int(value) for value in record.power]
        return [(k, power[k]) for k in self.backend.peak_bins(power, threshold)]

    def expect(self, record, kind, design=None):
        """Stop unless the record holds the peaks that its directed case needs."""
        if design is not None and list(record.inputs) != [4 * int(value) for value in design]:
            sys.exit(f"{self.name}: record {record.index} does not hold its designed points")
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
            sys.exit(f"{self.name}: record {record.index} (sweep {record.sweep}, half {record.half}) "
                     f"should be {kind}, its peaks are {peaks}")
        print(f"{self.name}: record {record.index} sweep {record.sweep} half {record.half} flags "
              f"{record.flags:04b}: {len(peaks)} peaks ({kind}), overflow {int(record.overflow)}")
        return peaks

    def no_group(self, sweep, epoch=0):
        if any(group["epoch"] == epoch and group["sweep"] == sweep for group in self.model.groups):
            sys.exit(f"{self.name}: sweep {sweep} gives a group")

    def status(self, case, sweep, bits, epoch=0, forward_flags=None):
        """Add the status word of a sweep to the directed list, after checking its overflow bits."""
        index = 0
        for group in self.model.groups:
            if not group.get("accepted"):
                continue
            index += len(group["targets"]) + 1
            if group["epoch"] == epoch and group["sweep"] == sweep:
                break
        else:
            sys.exit(f"{self.name}: no group of sweep {sweep} in epoch {epoch}")
        index -= 1
        word = self.model.reports[index]
        found = (word >> 46) & 3
        if word >> 62 != 2 or found != bits:
            sys.exit(f"{self.name}: status word {index} of sweep {sweep} has overflow bits {found:02b}, "
                     f"case {case} needs {bits:02b}")
        if forward_flags is not None and (word >> 42) & 15 != forward_flags:
            sys.exit(f"{self.name}: status word {index} has forward flags {(word >> 42) & 15:04b}")
        self.entries.append((case, bits, index))
        print(f"{self.name}: case {case}, status word {index} of sweep {sweep}: {word:016x}, "
              f"bits 47:46 {bits:02b}")

    def write(self):
        directory = os.path.join(OUTPUT, self.name)
        os.makedirs(directory, exist_ok=True)
        write_hex = self.vireo_model.write_hex
        control = list(self.control) + [0] * (8 - len(self.control))
        write_hex(os.path.join(directory, "samples.hex"), self.case["samples"], 7)
        write_hex(os.path.join(directory, "packets.hex"), self.packets.words, 8)
        write_hex(os.path.join(directory, "packet_times.hex"), self.packets.times, 8)
        write_hex(os.path.join(directory, "case.hex"), control, 8)
        self.vireo_model.write_outputs(self.model, directory)
        write_hex(os.path.join(directory, "directed.hex"),
                  [(case << 24) | (bits << 16) | index for case, bits, index in self.entries], 8)
        print(f"{self.name}: {len(self.case['samples'])} cycles, {len(self.packets.words)} packet words, "
              f"{len(self.model.reports)} report words, {len(self.entries)} directed status words")


def designed_packets(generate, threshold, run_time):
    packets = generate.Packets()
    packets.write(0, generate.WARP, designed_warp())
    packets.write(0, generate.WINDOW, [FLAT_WINDOW] * BINS)
    packets.registers(0, 0, threshold=threshold)
    packets.write(run_time, generate.CONTROL, [1])
    return packets


# record designs
# An on-bin tone of amplitude A gives a bin of 32A. Exactly four tones, and a fifth local maximum whose power
# is the threshold itself, so that it is no peak.
FOUR_TONES = tones((14, 120), (38, 200), (75, 100), (101, 160), (120, 12))
FOUR_REVERSE = tones((14, 110), (38, 190), (75, 120), (101, 150))
RISING_TONES = tones(*[(12 + 18 * step, 60 + 30 * step) for step in range(6)])
FALLING_TONES = tones(*[(12 + 18 * step, 210 - 30 * step) for step in range(6)])
FALLING_REVERSE = tones(*[(10 + 17 * step, 200 - 22 * step) for step in range(7)])
RISING_REVERSE = tones(*[(9 + 20 * step, 50 + 32 * step) for step in range(6)])

# 15 points of a strong tone, whose side lobes give seven peaks
CUT_REVERSE = tones((64, 2000))

# one strong peak at bin 64 from the offset, and four of one tone that come out as two exact pairs
EQUAL_TONES = twin_tones(300, 20, 400)


def threshold_of(backend):
    """Power of the weak fifth tone of FOUR_TONES, which becomes THRESHOLD."""
    power = backend.record_power(4 * FOUR_TONES, POINTS_LOG2)
    return int(power[120])


def case_overflow_peaks(backend, vireo_model, generate):
    directed = Directed(backend, vireo_model, generate, "overflow_peaks")
    threshold = threshold_of(backend)
    run = DesignedRun()
    run.lead(LEAD)
    sweeps = [
        run.sweep(FOUR_TONES, FOUR_REVERSE),
        run.sweep(RISING_TONES, RISING_REVERSE),
        run.sweep(FALLING_TONES, FALLING_REVERSE),
        run.sweep(EQUAL_TONES, FOUR_REVERSE),
        run.sweep(FOUR_REVERSE, FALLING_REVERSE),
        run.sweep(FOUR_TONES, FOUR_REVERSE),
    ]
    run.idle(TAIL)
    packets = designed_packets(generate, threshold, LEAD - 300)
    directed.run(run, packets, generate.control_words(seed=131))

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
    directed.write()


def case_overflow_pairing(backend, vireo_model, generate):
    directed = Directed(backend, vireo_model, generate, "overflow_pairing")
    threshold = threshold_of(backend)
    run = DesignedRun()
    run.lead(LEAD)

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
    alone = run.sweep(FALLING_TONES[15:], FALLING_REVERSE)

    # two forward halves of two points, whose fills hold the queue so that the third drops points
    run.sweep(length=8)
    run.sweep(length=8)
    dropped = run.sweep(RISING_TONES, FOUR_REVERSE)

    # stop after a forward half while the forward record before it is held, then restart
    held = run.sweep(FALLING_TONES, FOUR_REVERSE)
    stopped = run.sweep(FOUR_TONES, FOUR_REVERSE)
    restart = run.sweep(FOUR_TONES, RISING_REVERSE)

    # reset while a forward record with overflow is held and was the last one searched
    before_reset = run.sweep(FALLING_TONES, FOUR_REVERSE)
    reset_sweep = run.sweep(FOUR_TONES, FOUR_REVERSE)
    after_reset = run.sweep(FOUR_TONES, FOUR_REVERSE)
    run.sweep(FOUR_TONES, FOUR_REVERSE)
    run.idle(TAIL)

    packets = designed_packets(generate, threshold, LEAD - 300)
    packets.write(stopped + HALF // 2, generate.CONTROL, [0])
    packets.write(stopped + HALF + HALF // 2, generate.CONTROL, [1])
    reset_cycle = reset_sweep + HALF // 2
    packets.registers(reset_cycle + 3, 0, threshold=threshold)
    packets.write(reset_sweep + HALF + HALF // 2, generate.CONTROL, [1])
    control = generate.control_words(seed=141, reset_cycle=reset_cycle, reset_length=8)
    model = directed.run(run, packets, control)
    ignored = model.events.get("ignored_boundary")
    print(f"overflow_pairing: boundaries ignored at {[cycle for cycle, _, _ in ignored]}")
    if [cycle for cycle, _, _ in ignored] != [alone]:
        sys.exit("overflow_pairing: the fourth short marker is not the only boundary ignored")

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
        sys.exit("overflow_pairing: the record after the cut reverse record does not follow at full rate")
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
        sys.exit("overflow_pairing: the extended and the dropping records must be flagged invalid")
    if len(model.events.get("stop")) != 1 or len(model.datapath.epochs) != 2:
        sys.exit("overflow_pairing: the case needs one stop and one reset")
    directed.no_group(record(replaced, 0).sweep)
    directed.no_group(record(held, 0).sweep)
    directed.no_group(record(before_reset, 0).sweep)

    sweep_of = {start: record(start, 0).sweep for start in (later, dropped, restart)}
    directed.status(REPLACED, sweep_of[later], 0b01, forward_flags=0)
    directed.status(FULL_RATE, record(cut, 1).sweep, 0b01)
    directed.status(WITHOUT_FORWARD, record(alone, 1).sweep, 0b01, forward_flags=8)
    directed.status(INVALID, sweep_of[dropped], 0b10)
    directed.status(RESTART, sweep_of[restart], 0b01)
    directed.status(RESET, 0, 0b00, epoch=1)
    directed.write()


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the ECO 1 bench cases from the patched model")
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "eco1", "source"),
                        help="patched copy whose model writes the expected outputs (default: %(default)s)")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(arguments)
    backend, vireo_model, generate = load_model(arguments.source)
    directed = {"overflow_peaks": case_overflow_peaks, "overflow_pairing": case_overflow_pairing}
    names = arguments.cases or list(RELEASE_CASES) + list(directed)
    for name in names:
        if name in directed:
            directed[name](backend, vireo_model, generate)
        elif name in RELEASE_CASES:
            release_case(name, vireo_model)
        else:
            sys.exit(f"generate_eco1: no case {name}")


if __name__ == "__main__":
    main()
