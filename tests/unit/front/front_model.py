#!/usr/bin/env python3
"""Front-end reference model and unit test vectors"""

import bisect
import math
import random
import sys
from pathlib import Path

SWEEP_SAMPLES = 2400
HALF_SAMPLES = 1200
QUEUE_POINTS = 64
RECORDS_WAITING = 3
RECORD_ENTRIES = 4
POINT_LATENCY = 36
STREAM_LATENCY = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def farrow(y0, y1, y2, y3, fraction):
    h3 = -y0 + 3 * y1 - 3 * y2 + y3
    h2 = round_half_even(h3 * fraction, 14) + 3 * y0 - 6 * y1 + 3 * y2
    h1 = round_half_even(h2 * fraction, 14) - 2 * y0 - 3 * y1 + 6 * y2 - y3
    h0 = round_half_even(h1 * fraction, 14) + 6 * y1
    return saturate(round_half_even(h0 * 10923, 14), 14)


class Front:
    """Tracker and resampler of one case, advanced one cycle at a time."""

    def __init__(self, points_log2, kp, ki, warp, window, reference_phase=0):
        self.points_log2 = points_log2
        self.reference_phase = reference_phase
        self.points = 1 << points_log2
        self.grid_bits = 32 - points_log2
        self.kp = kp
        self.ki = ki
        self.warp = warp
        self.window = window

        # tracker
        self.running = False
        self.count = 0
        self.half = 0
        self.sweep_number = 0
        self.sweep_started = False
        self.phase = 0
        self.integral = 0
        self.correction_cycles = []
        self.correction_values = []
        self.stream = {}
        self.stream_log = []
        self.clamp_events = []
        self.stop_cycle = None
        self.start_pulses = []
        self.starts_refused = 0

        # resampler input
        self.history = [0, 0, 0]
        self.pending = None
        self.position_count = 0
        self.record_open = False
        self.record = None
        self.closed_count = 0
        self.closed_change = {}
        self.arrivals = {}
        self.excess_events = []

        # queue
        self.queue = []
        self.markers = []
        self.newest_points = 0
        self.newest_invalid = False
        self.info = []
        self.given = 0
        self.open_fill = False
        self.step_next = False
        self.arrival_log = []
        self.fft_log = []
        self.record_log = []

    # tracker --------------------------------------------------------------

    def port_cycle(self, cycle, valid, sweep, data, run):
        """Sample of port-register cycle `cycle`."""
        if not valid:
            return
        start = False
        if not self.running:
            if not (run and sweep):
                return
            if not self.start_space(cycle):
                self.starts_refused += 1
                return
            start = True
            self.start_pulses.append(cycle + 1)
            count = 0
        else:
            count = 0 if (sweep or self.count == SWEEP_SAMPLES - 1) else self.count + 1
        boundary = count in (0, HALF_SAMPLES)
        half = 1 if count >= HALF_SAMPLES else 0
        signal = signed(data, 12)
        entry = dict(signal=signal, crossing=0, residue=0, step=0, boundary=int(boundary),
                     half=half, sweep=self.sweep_number, start=int(start), stop=0,
                     clamp=0, low=0, high=0, phase=None, used=0)
        if self.running and boundary and not run:
            self.running = False
            self.stop_cycle = cycle
            entry['stop'] = 1
            self.stream[cycle + STREAM_LATENCY] = entry
            self.stream_log.append((cycle + STREAM_LATENCY, entry))
            return

        if start:
            self.running = True
            self.integral = 0
            # writes of the previous run still in flight are dropped
            while self.correction_cycles and self.correction_cycles[-1] >= cycle:
                self.correction_cycles.pop()
                self.correction_values.pop()
            self.correction_cycles.append(cycle)
            self.correction_values.append(0)
            used = 0
        else:
            used = self.correction_at(cycle)
        if count == 0:
            if self.sweep_started:
                self.sweep_number = (self.sweep_number + 1) & 0xFFFF
            self.sweep_started = True
        entry['sweep'] = self.sweep_number
        self.count = count
        self.half = half

        # step and clamps
        increment = signed(self.warp[count // 5], 32)
        total = increment + used
        step_max = (1 << self.grid_bits) - 1
        low = total < 0
        high = total > step_max
        step = 0 if low else (step_max if high else total)

        # phase
        previous = (1 << (self.grid_bits - 1)) if boundary else self.phase
        crossing = (previous % (1 << self.grid_bits)) + step >= (1 << self.grid_bits)
        self.phase = (previous + step) % (1 << 32)
        residue = self.phase % (1 << self.grid_bits)

        # detector, reference phase added forward and subtracted in reverse
        phi = (self.phase - (1 << (self.grid_bits - 1))) % (1 << 32)
        theta = (phi >> 14) & 0xFFF
        theta = (theta - self.reference_phase if half else theta + self.reference_phase) & 0xFFF
        x = theta & 0x7FF
        magnitude = min((x * (2048 - x)) >> 9, 2047)
        sine = -magnitude if theta >> 11 else magnitude
        error = signed(data >> 12, 12) * sine

        # loop
        self.integral = saturate(self.integral + (error >> self.ki), 24)
        corrected = saturate(-((error >> self.kp) + self.integral), 24)
        self.correction_cycles.append(cycle + 5)
        self.correction_values.append(corrected)

        entry.update(crossing=int(crossing), residue=residue, step=step, used=used,
                     clamp=int(low or high), low=int(low), high=int(high), phase=self.phase)
        self.stream[cycle + STREAM_LATENCY] = entry
        self.stream_log.append((cycle + STREAM_LATENCY, entry))

    def start_space(self, cycle):
        """Whether a start in port-register cycle `cycle` finds a record entry free."""
        # The stop's record enters the count three cycles after the stop sample, so the two cycles between count it
        # here.
        waiting = self.closed_count
        if self.stop_cycle is not None and cycle - self.stop_cycle <= 2:
            waiting += 1
        return waiting < RECORD_ENTRIES

    def correction_at(self, cycle):
        """Correction register value during `cycle` (written at the end of an earlier one)."""
        index = bisect.bisect_left(self.correction_cycles, cycle)
        return self.correction_values[index - 1] if index else 0

    # resampler input ------------------------------------------------------

    def stream_cycle(self, cycle):
        entry = self.stream.pop(cycle, None)
        self.closed_count += self.closed_change.pop(cycle, 0)
        if entry is None:
            return
        boundary = entry['boundary']
        closing = boundary and not entry['start'] and self.record_open
        ignored = closing and not entry['stop'] and self.closed_count >= RECORDS_WAITING
        close = closing and not ignored
        opening = boundary and not entry['stop'] and not ignored
        position = 0 if opening else self.position_count
        excess = entry['crossing'] and position >= self.points
        keep = entry['crossing'] and not excess
        arrival = cycle + POINT_LATENCY - STREAM_LATENCY

        if self.pending is not None:
            residue, step, pending_position = self.pending
            fraction = (residue << 14) // step
            value = farrow(entry['signal'], self.history[0], self.history[1], self.history[2], fraction)
            index = pending_position if pending_position < self.points // 2 else self.points - 1 - pending_position
            point = saturate(round_half_even(value * self.window[index], 16), 14)
            self.arrivals.setdefault(arrival, {})['point'] = point
        if close:
            self.info.append(dict(self.record, closed=cycle))
            self.closed_change[cycle + 1] = self.closed_change.get(cycle + 1, 0) + 1
            self.arrivals.setdefault(arrival, {})['marker'] = True
        if excess:
            self.excess_events.append(cycle + 1)

        self.position_count = position + (1 if keep else 0)
        self.pending = (entry['residue'], entry['step'], position) if keep else None
        if opening:
            self.record_open = True
            self.record = dict(sweep=entry['sweep'], half=entry['half'], drop=False,
                               clamp=bool(entry['clamp']), invalid=False)
        else:
            if entry['stop']:
                self.record_open = False
            if self.record is not None:
                self.record['drop'] |= bool(excess)
                self.record['clamp'] |= bool(entry['clamp'])
                self.record['invalid'] |= bool(ignored)
        if entry['start']:
            self.history = [entry['signal'], 0, 0]
        else:
            self.history = [entry['signal'], self.history[0], self.history[1]]

    # point queue ----------------------------------------------------------

    def queue_cycle(self, cycle):
        arrival = self.arrivals.pop(cycle, {})

        # take
        if self.step_next:
            open_points = self.markers[0]['points'] if self.markers else self.newest_points
            if open_points:
                value = self.queue.pop(0)
                if self.markers:
                    self.markers[0]['points'] -= 1
                else:
                    self.newest_points -= 1
                self.fft_log.append((cycle, 0, value))
            else:
                self.open_fill = True
                self.fft_log.append((cycle, 1, 0))
            self.given += 1

        # arrive
        if 'point' in arrival:
            accepted = len(self.queue) < QUEUE_POINTS
            if accepted:
                self.queue.append(arrival['point'])
                self.newest_points += 1
            else:
                self.newest_invalid = True
            self.arrival_log.append((cycle, int(accepted), arrival['point']))
        if arrival.get('marker'):
            self.markers.append(dict(points=self.newest_points, invalid=self.newest_invalid))
            self.newest_points = 0
            self.newest_invalid = False

        # close
        if self.given == self.points and self.markers:
            marker = self.markers.pop(0)
            info = self.info.pop(0)
            flags = (int(info['drop'])
                     | int(self.open_fill) << 1
                     | int(info['clamp']) << 2
                     | int(marker['invalid'] or info['invalid']) << 3)
            word = info['sweep'] << 5 | info['half'] << 4 | flags

            # Mark a record that a start pulse found closed and not yet done
            stale = any(info['closed'] <= pulse < cycle for pulse in self.start_pulses)
            self.record_log.append((cycle, int(stale) << 21 | word))
            self.closed_change[cycle] = self.closed_change.get(cycle, 0) - 1
            self.given = 0
            self.open_fill = False

        self.step_next = bool(self.queue) or bool(self.markers)


def run_case(front, lines):
    """Run every cycle; `lines` holds (run, sweep, valid, data) per cycle."""
    cycles = len(lines)
    for cycle in range(cycles + POINT_LATENCY + 1200):
        # the closed-record count seen by the input side lags one cycle behind
        # the queue, so the queue runs first, and the tracker tests the count
        # of the same cycle, so it runs last
        front.queue_cycle(cycle)
        front.stream_cycle(cycle)
        # the port register holds line cycle - 1 during cycle
        if 1 <= cycle <= cycles:
            run, sweep, valid, data = lines[cycle - 1]
            front.port_cycle(cycle, valid, sweep, data, run)


# stimulus -----------------------------------------------------------------

def sine_sweep_warp(total_phase=1 << 32):
    """Increments of a resonant sweep, one word per five samples."""
    def phase(sample):
        return total_phase * (1 - math.cos(math.pi * sample / HALF_SAMPLES)) / 2
    words = []
    for index in range(HALF_SAMPLES // 5):
        words.append(round((phase(5 * index + 5) - phase(5 * index)) / 5))
    words = words + words
    return [word & 0xFFFFFFFF for word in words] + [0] * (512 - len(words))


def hann_window(points):
    return [min(65535, round(65536 * math.sin(math.pi * (index + 0.5) / points) ** 2))
            for index in range(points // 2)]


class Stimulus:
    """Samples of a sinusoidal sweep with a reference at 64 fringes per half."""

    def __init__(self, seed, beat=40.0, fringe_offset=0.02, noise=8):
        self.random = random.Random(seed)
        self.beat = beat
        self.fringe_offset = fringe_offset
        self.noise = noise
        self.lines = []
        self.count = 0
        self.run = 1
        self.reference_lost = False
        self.reference_gain = 1800
        self.constant = None

    def position(self, count):
        """Fraction of the current half sweep covered at sample `count`."""
        local = count % HALF_SAMPLES
        return (1 - math.cos(math.pi * local / HALF_SAMPLES)) / 2

    def sample(self, marker=False):
        if marker:
            self.count = 0
        u = self.position(self.count)
        reverse = self.count >= HALF_SAMPLES

        # The optical frequency falls in the reverse half while the NCO phase rises
        frequency = 1 - u if reverse else u
        fringe = 2 * math.pi * (64 * frequency + self.fringe_offset)
        reference = 0 if self.reference_lost else round(self.reference_gain * math.cos(fringe))
        reference += self.random.randint(-self.noise, self.noise)
        signal = round(1400 * math.cos(2 * math.pi * self.beat * u) + 300 * math.cos(2 * math.pi * 97.3 * u))
        signal += self.random.randint(-self.noise, self.noise)
        if self.constant is not None:
            signal = self.constant
        reference = max(-2048, min(2047, reference))
        signal = max(-2048, min(2047, signal))
        data = (reference & 0xFFF) << 12 | (signal & 0xFFF)
        self.lines.append((self.run, int(marker), 1, data))
        self.count = (self.count + 1) % SWEEP_SAMPLES

    def gap(self, cycles=1):
        for _ in range(cycles):
            self.lines.append((self.run, self.random.randint(0, 1), 0, self.random.getrandbits(24)))

    def samples(self, number, gap_chance=0.0, first_marker=False):
        for index in range(number):
            while gap_chance and self.random.random() < gap_chance:
                self.gap()
            self.sample(marker=first_marker and index == 0)


def case_sweep(seed):
    stimulus = Stimulus(seed)
    stimulus.run = 0
    stimulus.samples(100)
    stimulus.run = 1
    stimulus.samples(100)
    # a forward half and a short reverse half with valid gaps
    stimulus.samples(HALF_SAMPLES + 200, gap_chance=0.15, first_marker=True)
    stimulus.samples(600, gap_chance=0.15, first_marker=True)
    # stop at the next boundary, then start again at a marker
    stimulus.run = 0
    stimulus.samples(700)
    stimulus.run = 1
    stimulus.samples(200)
    stimulus.samples(300, first_marker=True)
    stimulus.samples(10, first_marker=True)
    return stimulus.lines


def case_short(seed):
    stimulus = Stimulus(seed, beat=55.0)
    # a reverse half of about a quarter record ended by an early marker
    stimulus.samples(HALF_SAMPLES + 666, first_marker=True)
    # a forward half of a few points, then a lost reference
    stimulus.samples(150, first_marker=True)
    stimulus.samples(700, first_marker=True)
    stimulus.reference_lost = True
    stimulus.samples(600)
    stimulus.reference_lost = False
    stimulus.samples(HALF_SAMPLES + 100, first_marker=True)
    return stimulus.lines


def case_clamp(seed):
    stimulus = Stimulus(seed, fringe_offset=0.4)
    stimulus.reference_gain = 2047
    stimulus.samples(SWEEP_SAMPLES, first_marker=True)
    stimulus.samples(100, first_marker=True)
    return stimulus.lines


def case_overrun(seed):
    stimulus = Stimulus(seed, beat=23.0)
    stimulus.samples(HALF_SAMPLES + 100, first_marker=True)
    stimulus.samples(100, first_marker=True)
    stimulus.samples(130, first_marker=True)
    # markers closer than a record lasts in the FFT
    for _ in range(8):
        stimulus.samples(40, first_marker=True)
    stimulus.samples(HALF_SAMPLES + 20, first_marker=True)
    # stop on a marker and start again on the very next one
    stimulus.run = 0
    stimulus.sample(marker=True)
    stimulus.run = 1
    stimulus.samples(300, first_marker=True)
    stimulus.samples(10, first_marker=True)
    return stimulus.lines


def case_restart(seed):
    stimulus = Stimulus(seed, beat=29.0)
    stimulus.samples(HALF_SAMPLES + 100, first_marker=True)
    # early markers until three records wait
    for _ in range(8):
        stimulus.samples(40, first_marker=True)
    # stop on a marker, so that four records wait, and send markers at once
    # The first two find three records waiting besides the stop's, and the third finds four.
    stimulus.run = 0
    stimulus.sample(marker=True)
    stimulus.run = 1
    for _ in range(3):
        stimulus.sample(marker=True)
    # markers every 60 samples, the first to find an entry free starting again
    for _ in range(8):
        stimulus.samples(60, first_marker=True)
    stimulus.samples(HALF_SAMPLES + 20, first_marker=True)
    stimulus.samples(10, first_marker=True)
    return stimulus.lines


def case_rounding(seed):
    stimulus = Stimulus(seed, beat=170.0, noise=600)
    stimulus.samples(HALF_SAMPLES, first_marker=True)
    # a constant signal of 512 gives a resampled 2048, so every window
    # weight of 16 modulo 32 meets a rounding tie
    stimulus.constant = 512
    stimulus.samples(HALF_SAMPLES + 100, first_marker=True)
    return stimulus.lines


def case_length(seed):
    stimulus = Stimulus(seed, beat=70.0)
    stimulus.samples(HALF_SAMPLES + 100, first_marker=True)
    return stimulus.lines


# Reference phases in units of 1/4096 fringe; 82 matches the fringe offset of 0.02
CASES = {
    'sweep': dict(builder=case_sweep, seed=11, kp=6, ki=12, warp=None, reference_phase=82),
    'short': dict(builder=case_short, seed=12, kp=6, ki=12, warp=None, reference_phase=0),
    'clamp': dict(builder=case_clamp, seed=13, kp=15, ki=0, warp='fast', reference_phase=0),
    'overrun': dict(builder=case_overrun, seed=14, kp=6, ki=12, warp='constant', window='random',
                    reference_phase=4000),
    'restart': dict(builder=case_restart, seed=17, kp=6, ki=12, warp='constant', window='random',
                    reference_phase=1234),
    'rounding': dict(builder=case_rounding, seed=15, kp=5, ki=10, warp='random', window='random',
                     reference_phase=2345),
    'length': dict(builder=case_length, seed=16, kp=6, ki=12, warp=None, reference_phase=82),
}


# files --------------------------------------------------------------------

HEADER = '// Generated by tests/unit/front/front_model.py\n'


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        handle.write(HEADER)
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def cycle_steps(cycles):
    """Cycle distances from the previous item, the first from cycle 0."""
    steps = []
    previous = 0
    for cycle in cycles:
        assert 0 <= cycle - previous < 1 << 12
        steps.append(cycle - previous)
        previous = cycle
    return steps


def generate(name, points_log2, folder):
    settings = CASES[name]
    lines = settings['builder'](settings['seed'])
    if settings['warp'] == 'constant':
        step = round(0.9 * (1 << (32 - points_log2)))
        warp = [step] * 480 + [0] * 32
    elif settings['warp'] == 'random':
        generator = random.Random(settings['seed'])
        grid = 1 << (32 - points_log2)
        warp = [generator.randint(grid // 4, grid - grid // 16) for _ in range(480)] + [0] * 32
    elif settings['warp'] == 'fast':
        # The fastest step is 0.9 of a grid step, so a large correction clamps at either end
        grid = 1 << (32 - points_log2)
        warp = sine_sweep_warp(round(0.9 * grid * HALF_SAMPLES * 2 / math.pi))
    else:
        warp = sine_sweep_warp()
    if settings.get('window') == 'random':
        generator = random.Random(settings['seed'] + 1)
        window = [generator.randint(0, 65535) for _ in range(1 << (points_log2 - 1))]
    else:
        window = hann_window(1 << points_log2)
    front = Front(points_log2, settings['kp'], settings['ki'], warp, window, settings['reference_phase'])
    run_case(front, lines)

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / 'warp.hex', warp, 8)
    write_hex(folder / 'window.hex', window, 4)
    write_hex(folder / 'samples.hex',
              [run << 26 | sweep << 25 | valid << 24 | data for run, sweep, valid, data in lines], 7)
    # Stream entries: the phase only where a crossing or boundary makes it checkable,
    # and the correction register only where a clamp hides it from the step
    # Fields that are not given are 0 and are written without leading zeros.
    stream_words = []
    steps = cycle_steps([cycle for cycle, _ in front.stream_log])
    for step, (cycle, entry) in zip(steps, front.stream_log):
        checked = entry['phase'] is not None and (entry['crossing'] or entry['boundary'])
        flags = (entry['crossing'] << 9 | entry['boundary'] << 8 | entry['half'] << 7
                 | entry['start'] << 6 | entry['stop'] << 5 | entry['clamp'] << 4
                 | entry['low'] << 3 | entry['high'] << 2 | int(entry['phase'] is not None) << 1
                 | int(checked))
        phase = entry['phase'] if checked else 0
        used = (entry['used'] & 0xFFFFFF) | 1 << 24 if entry['clamp'] and not entry['start'] else 0
        stream_words.append(used << 108 | phase << 76 | entry['step'] << 52 | entry['sweep'] << 36
                            | (entry['signal'] & 0xFFF) << 24 | step << 12 | flags)
    write_hex(folder / 'stream.hex', stream_words, 1)
    steps = cycle_steps([cycle for cycle, _, _ in front.arrival_log])
    write_hex(folder / 'arrivals.hex',
              [step << 20 | accepted << 16 | (value & 0x3FFF)
               for step, (_, accepted, value) in zip(steps, front.arrival_log)], 8)
    steps = cycle_steps([cycle for cycle, _, _ in front.fft_log])
    write_hex(folder / 'fft.hex',
              [step << 20 | fill << 16 | (value & 0x3FFF)
               for step, (_, fill, value) in zip(steps, front.fft_log)], 6)
    write_hex(folder / 'records.hex', [cycle << 24 | word for cycle, word in front.record_log], 14)
    write_hex(folder / 'excess.hex', front.excess_events, 8)

    drops = sum(1 for _, accepted, _ in front.arrival_log if not accepted)
    fills = sum(fill for _, fill, _ in front.fft_log)
    invalid = sum(1 for _, word in front.record_log if word & 8)
    stale = sum(1 for _, word in front.record_log if word >> 21 & 1)
    low = sum(entry['low'] for _, entry in front.stream_log)
    high = sum(entry['high'] for _, entry in front.stream_log)
    summary = [len(lines), len(front.stream_log), len(front.arrival_log), len(front.fft_log),
               len(front.record_log), len(front.excess_events), drops, fills, invalid, low, high,
               settings['kp'], settings['ki'], len(lines) + POINT_LATENCY + 1200,
               settings['reference_phase'], points_log2]
    write_hex(folder / 'counts.hex', summary, 8)
    print(f'{folder.name:11s} points_log2={points_log2} cycles={len(lines)} stream={len(front.stream_log)} '
          f'arrivals={len(front.arrival_log)} drops={drops} fft={len(front.fft_log)} fills={fills} '
          f'records={len(front.record_log)} invalid={invalid} stale={stale} excess={len(front.excess_events)} '
          f'clamp_low={low} clamp_high={high} starts={len(front.start_pulses)} refused={front.starts_refused}')


def main():
    root = Path(__file__).resolve().parents[2] / 'cases' / 'unit' / 'front'
    selected = sys.argv[1:] or ['sweep', 'short', 'clamp', 'overrun', 'restart', 'rounding', 'length@9',
                               'length@10']
    for item in selected:
        name, _, size = item.partition('@')
        points_log2 = int(size) if size else 8
        folder = root / (name if points_log2 == 8 else f'{name}_{points_log2}')
        generate(name, points_log2, folder)


if __name__ == '__main__':
    main()
