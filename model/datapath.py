# Cycle model of tracker, resampler and point queue

from collections import deque

from .fixed import MASK32, rhe, saturate, signed

POINT_LATENCY = 36
CORRECTION_LATENCY = 6
QUEUE_DEPTH = 64
RECORDS_WAITING = 3
RECORD_ENTRIES = 4
HALF_SAMPLES = 1200
SWEEP_SAMPLES = 2400
FARROW_GAIN = 10923

# a record done this close to a boundary sample could be counted either way
WAITING_MARGIN = 8


class Record:
    """One half sweep on its way to the FFT."""

    def __init__(self, epoch, index, run, sweep, half, start_cycle):
        self.epoch = epoch
        self.index = index
        self.run = run
        self.sweep = sweep
        self.half = half
        self.start_cycle = start_cycle
        self.flags = 0
        self.overflow = False
        self.pushed = 0
        self.taken_points = 0
        self.taken = 0
        self.closed = False
        self.close_cycle = None
        self.done_cycle = None
        self.inputs = []


def farrow(y0, y1, y2, y3, fraction):
    h3 = -y0 + 3 * y1 - 3 * y2 + y3
    h2 = rhe(h3 * fraction, 14) + 3 * y0 - 6 * y1 + 3 * y2
    h1 = rhe(h2 * fraction, 14) - 2 * y0 - 3 * y1 + 6 * y2 - y3
    h0 = rhe(h1 * fraction, 14) + 6 * y1
    return saturate(rhe(h0 * FARROW_GAIN, 14), 14)


def window_point(value, position, window, points):
    half = points // 2
    address = position if position < half else points - 1 - position
    weight = window[address] & 0xFFFF
    return saturate(rhe(value * weight, 16), 14), address


def done_by(record, cycle):
    """The record has taken its last item and its closing mark has reached the queue."""
    if record.done_cycle is None or record.close_cycle is None:
        return False
    return max(record.done_cycle, record.close_cycle) <= cycle


class Datapath:
    """Per-cycle state from the sample port to the FFT input."""

    def __init__(self, events, log2n, trace=None):
        self.events = events
        self.trace = trace
        self.points = 1 << log2n

        # one grid step is 2**grid_bits of the 32-bit phase
        self.grid_bits = 32 - log2n
        self.grid_mask = (1 << self.grid_bits) - 1
        self.grid_half = 1 << (self.grid_bits - 1)
        self.epoch = -1
        self.all_records = []
        self.epochs = []
        self.reset_state(0)

    # reset clears every register and queue of the datapath
    def reset_state(self, cycle):
        self.epoch += 1
        self.epochs.append({"start": cycle, "steps": [], "records": [], "starts": []})
        self.running = False
        self.run_index = -1
        self.count = 0
        self.psi = self.grid_half
        self.integrator = 0
        self.correction = 0
        self.pending_corrections = deque()
        self.sweep = 0
        self.sweep_used = False
        self.history = [0, 0]
        self.pending_crossing = None
        self.current = None
        self.record_index = 0
        self.arrivals = {}
        self.queue = deque()
        self.open_records = deque()
        self.enable_next = False
        self.sweep_starts = []
        self.closed_inputs = []
        self.boundary_checks = []

    def fill_active(self):
        if not self.open_records:
            return False
        record = self.open_records[0]
        return (record.closed and record.taken_points == record.pushed
                and record.taken < self.points)

    # queue step 1: the FFT takes one item
    def fft_step(self, cycle):
        if not self.enable_next:
            return
        record = self.open_records[0]
        if self.fill_active():
            value = 0
            self.events.add("fill", cycle)
        else:
            owner, value = self.queue.popleft()
            assert owner is record, "queue head belongs to a later record"
            record.taken_points += 1
        record.inputs.append(value)
        record.taken += 1
        self.epochs[-1]["steps"].append(cycle)
        if record.taken == self.points:
            record.done_cycle = cycle
            self.open_records.popleft()
            if record.flags & 8 and record.closed:
                self.events.add("invalid", cycle)

    def schedule(self, cycle, item):
        self.arrivals.setdefault(cycle + POINT_LATENCY, []).append(item)

    # queue step 2: points, then boundary markers
    def arrive(self, cycle):
        items = self.arrivals.pop(cycle, ())
        for item in items:
            if item[0] != "point":
                continue
            _, record, value = item
            if len(self.queue) >= QUEUE_DEPTH:
                record.flags |= 8
                self.events.add("drop_queue", cycle)
            else:
                self.queue.append((record, value))
                record.pushed += 1
        for item in items:
            if item[0] != "marker":
                continue
            _, closing, opening = item
            if closing is not None:
                closing.closed = True
                closing.close_cycle = cycle
                if closing.done_cycle is not None and closing.flags & 8:
                    self.events.add("invalid", cycle)
            if opening is not None:
                self.open_records.append(opening)
        self.enable_next = self.fill_active() or len(self.queue) > 0

    def begin_sweep(self, cycle):
        if self.sweep_used:
            self.sweep = (self.sweep + 1) & 0xFFFF
        self.sweep_used = True
        self.sweep_starts.append((cycle, self.sweep))

    def start(self, cycle):
        self.running = True
        self.run_index += 1
        self.integrator = 0
        self.correction = 0
        self.pending_corrections.clear()
        self.history = [0, 0]
        self.pending_crossing = None
        self.current = None
        self.epochs[-1]["starts"].append(cycle)
        self.events.add("start", cycle)

    # records closed at the resampler input and not yet done
    def records_waiting(self, cycle, limit=RECORDS_WAITING):
        self.closed_inputs = [record for record in self.closed_inputs
                              if not done_by(record, cycle - WAITING_MARGIN)]
        self.boundary_checks.append((cycle, list(self.closed_inputs), limit))
        return sum(1 for record in self.closed_inputs if not done_by(record, cycle))

    def ambiguous_boundaries(self):
        """Boundary samples and start markers whose count of waiting records depends on the cycle of a
        record_done."""
        found = []
        for cycle, records, limit in self.boundary_checks:
            fewest = sum(1 for record in records if not done_by(record, cycle + WAITING_MARGIN))
            most = sum(1 for record in records if not done_by(record, cycle - WAITING_MARGIN))
            if (fewest >= limit) != (most >= limit):
                found.append((cycle, limit))
        return found

    def new_record(self, cycle, half):
        if self.current is not None:
            self.closed_inputs.append(self.current)
        record = Record(self.epoch, self.record_index, self.run_index, self.sweep, half, cycle)
        self.record_index += 1
        self.all_records.append(record)
        self.epochs[-1]["records"].append(record)
        self.schedule(cycle, ("marker", self.current, record))
        self.current = record
        self.crossings = 0

    def finish_crossing(self, cycle, newest, window):
        if self.pending_crossing is None:
            return
        record, position, fraction, y1, y2, y3 = self.pending_crossing
        self.pending_crossing = None
        value = farrow(newest, y1, y2, y3, fraction)
        point, address = window_point(value, position, window, self.points)
        self.events.add("window_read", cycle, address)
        self.schedule(cycle, ("point", record, point))

    def sample(self, cycle, data, marker, run, kp_shift, ki_shift, ref_phase, warp, window):
        signal = signed(data, 12)
        reference = signed(data >> 12, 12)

        # start, wrap, early marker and stop
        if not self.running:
            if marker:
                self.events.add("run_decision", cycle)
            if not (run and marker):
                return

            # a start opens a record, so it needs a free entry
            if self.records_waiting(cycle, RECORD_ENTRIES) >= RECORD_ENTRIES:
                self.events.add("start_refused", cycle)
                return
            self.start(cycle)
            self.count = 0
            self.begin_sweep(cycle)
        else:
            if marker or self.count + 1 == SWEEP_SAMPLES:
                self.count = 0
            else:
                self.count += 1
            boundary = self.count in (0, HALF_SAMPLES)
            if boundary:
                self.events.add("run_decision", cycle)
            if boundary and not run:
                self.finish_crossing(cycle, signal, window)
                self.schedule(cycle, ("marker", self.current, None))
                self.closed_inputs.append(self.current)
                self.current = None
                self.running = False
                self.events.add("stop", cycle)
                return
            if self.count == 0:
                self.begin_sweep(cycle)
        half = 1 if self.count >= HALF_SAMPLES else 0
        boundary = self.count in (0, HALF_SAMPLES)
        if boundary:
            # With three closed records waiting the resampler ignores the boundary. The open record goes on
            # through the next half sweep, flagged invalid, and the tracker is not affected.
            if self.current is not None and self.records_waiting(cycle) >= RECORDS_WAITING:
                self.current.flags |= 8
                self.events.add("ignored_boundary", cycle)
            else:
                self.new_record(cycle, half)
        record = self.current

        # correction register as seen in this cycle
        while self.pending_corrections and self.pending_corrections[0][0] <= cycle:
            self.correction = self.pending_corrections.popleft()[1]

        # step and clamps
        address = self.count // 5
        self.events.add("warp_read", cycle, address)
        increment = signed(warp[address], 32)
        total = increment + self.correction
        if total < 0:
            step = 0
            self.events.add("clamp_low", cycle)
            record.flags |= 4
        elif total > self.grid_mask:
            step = self.grid_mask
            self.events.add("clamp_high", cycle)
            record.flags |= 4
        else:
            step = total

        # phase accumulator
        previous = self.grid_half if boundary else self.psi
        crossing = (previous & self.grid_mask) + step > self.grid_mask
        self.psi = (previous + step) & MASK32
        residue = self.psi & self.grid_mask
        phase = (self.psi - self.grid_half) & MASK32

        # detector and loop
        theta = (phase >> 14) & 0xFFF
        if half:
            theta = (theta - ref_phase) & 0xFFF
        else:
            theta = (theta + ref_phase) & 0xFFF
        x = theta & 0x7FF
        sine = min((x * (2048 - x)) >> 9, 2047)
        if theta & 0x800:
            sine = -sine
        error = reference * sine
        self.integrator = saturate(self.integrator + (error >> ki_shift), 24)
        correction = saturate(-((error >> kp_shift) + self.integrator), 24)
        self.pending_corrections.append((cycle + CORRECTION_LATENCY, correction))
        if self.trace is not None:
            self.trace.append((cycle, self.epoch, self.run_index, self.count, phase,
                               error, self.integrator, correction, step))

        # resampler
        self.finish_crossing(cycle, signal, window)
        if crossing:
            position = self.crossings
            self.crossings += 1
            if position >= self.points:
                record.flags |= 1
                self.events.add("drop_excess", cycle)
            else:
                fraction = (residue << 14) // step
                self.pending_crossing = (record, position, fraction, signal,
                                         self.history[0], self.history[1])
        self.history = [signal, self.history[0]]

    def close_flags(self):
        for record in self.all_records:
            if record.closed and record.pushed < self.points:
                record.flags |= 2
