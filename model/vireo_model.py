# Vireo-RPU reference model

import argparse
import os
import sys

import numpy as np

from .backend import Pairing, find_peaks, group_words, peak_overflow, readback_word, record_power
from .datapath import RECORD_ENTRIES, Datapath
from .fft import bit_reverse

# record length of the base, and the lengths that the model runs
POINTS_LOG2 = 8
POINTS = 1 << POINTS_LOG2
BINS = POINTS // 2
LENGTHS_LOG2 = (8, 9)

# word addresses and sizes of the tables
WARP_WORDS = 512
WINDOW_BASE = 0x200
SPECTRUM_BASE = 0x400

# FFT pipeline depth beyond the delay lines, bounds the model accepts
PIPELINE_MIN = 4
PIPELINE_MAX = 48

# pipeline depth of the specification, used only for the peak finder budget figure
PIPELINE_DEPTH = 17

# completion of a record to its group offered at the report queue
PEAK_CYCLES = 1200

# a start this close to a completion or a group in flight could find it either way
START_MARGIN = 8

# completion of a record to its spectrum_ready
HAND_OVER = 3

# rst_n low to internal reset, and internal reset release to packet_ready
RESET_ASSERT = 3
READY_AFTER_RESET = 2

# a table word may be read this many cycles before or after the sample that uses it
TABLE_READ_SPAN = 40

DECODE_CYCLES = 4
DECODE_SLACK = 64
CONTROL_ADDRESS = 0x1000
REPORT_DRAIN = 16

# readback cycles a word with report_ready high, with margin over about 2 and 5
REGISTER_READ_CYCLES = 3
TABLE_READ_CYCLES = 8

# a spectrum read may first wait for a whole peak search, one read a bin and the neighbour reads
PEAK_READ_MARGIN = 192

# random report_ready is high about two cycles in three, with stalls of up to 256 cycles
RANDOM_READY_FACTOR = 4
RANDOM_READY_STALL = 512

REGISTER_RESET = {"run": 0, "kp": 6, "ki": 12, "threshold": 0x10000, "pair": 0x200,
                  "ref_phase": 0}

LOOP_REGISTERS = ("kp", "ki", "ref_phase")

COUNTER_NAMES = {
    0x1008: "clamp_low",
    0x1009: "clamp_high",
    0x100A: "drop_excess",
    0x100B: "drop_queue",
    0x100C: "fill",
    0x100D: "invalid",
    0x100E: "report_loss",
    0x100F: "framing",
}


class TimingError(Exception):
    """The expected output depends on a latency that is left open."""


class Events:
    def __init__(self):
        self.items = {}

    def add(self, name, cycle, extra=None, high=None):
        self.items.setdefault(name, []).append((cycle, cycle if high is None else high, extra))

    def get(self, name):
        return self.items.get(name, [])


# case files

def read_hex(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [int(line.strip(), 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def read_case(directory):
    samples = np.array(read_hex(os.path.join(directory, "samples.hex")), dtype=np.int64)
    control = read_hex(os.path.join(directory, "case.hex"))
    control += [0] * (8 - len(control))
    resets = []
    if control[5]:
        resets.append(control[5])
    resets += [value for value in control[7:] if value]
    resets = [(start, control[6]) for start in sorted(set(resets))]
    return {
        "samples": samples,
        "packets": read_hex(os.path.join(directory, "packets.hex")),
        "packet_times": read_hex(os.path.join(directory, "packet_times.hex")),
        "ready_mode": control[0],
        "ready_low": (control[1], control[2]),
        "packet_mode": control[3],
        "seed": control[4],
        "resets": resets,
    }


# packet schedule

def is_spectrum(address, bins):
    return SPECTRUM_BASE <= address < SPECTRUM_BASE + 2 * bins


def is_window(address, bins):
    return WINDOW_BASE <= address < WINDOW_BASE + bins


class Operation:
    def __init__(self, kind, address, data, nominal, low, high, index):
        self.kind = kind
        self.address = address
        self.data = data
        self.nominal = nominal
        self.low = low
        self.high = high
        self.index = index
        self.harmless = False
        self.exact = False
        self.value = None
        self.deferred = None


def packet_of_words(words):
    """Index of the first word of the packet that each word belongs to, as sent."""
    owner = []
    remaining = 0
    start = 0
    for index, word in enumerate(words):
        if remaining:
            owner.append(start)
            remaining -= 1
            continue
        start = index
        owner.append(start)
        if word >> 30 == 1:
            remaining = word & 0xFFFF
    return owner


def schedule_packets(case, end, bins=BINS):
    words = case["packets"]
    times = case["packet_times"]
    resets = case["resets"]
    gap = 2 if case["packet_mode"] == 1 else 1
    ready_low = case["ready_low"] if case["ready_mode"] == 2 else None
    owner = packet_of_words(words)
    cut_packets = set()
    operations = []
    offered = -1
    latest = -1
    read_end = -1
    exact_header = None
    header = None
    remaining = 0
    address = 0
    for index, (word, time) in enumerate(zip(words, times)):
        nominal = max(time, offered + 1)
        latest = max(time, latest + gap)

        # words near a reset may be taken before it, lost, or taken after it
        for start, length in resets:
            if nominal < start + RESET_ASSERT and latest + DECODE_SLACK >= start:
                cut_packets.add(owner[index])
            if start <= nominal < start + length + RESET_ASSERT + READY_AFTER_RESET:
                nominal = start + length + RESET_ASSERT + READY_AFTER_RESET
                latest = max(latest, nominal)
        for start, length in resets:
            if offered < start <= nominal:
                header = None
                remaining = 0
        offered = nominal
        low = nominal
        high = latest + DECODE_SLACK
        effect = nominal + DECODE_CYCLES

        if header is None:
            opcode = word >> 30
            address = (word >> 16) & 0x3FFF
            count = word & 0xFFFF
            if opcode == 1 and count:
                header = "write"
                remaining = count
                operation = Operation("header", address, count, effect, low, high, index)

                # A one-word CONTROL write offered to an idle decoder in the order of the packet times reaches
                # the run bit at a known edge (Vireo-RPU interface, Where requests meet).
                settled = max((item.high for item in operations), default=-1)
                if (address == CONTROL_ADDRESS and count == 1 and case["packet_mode"] == 0
                        and nominal == time and nominal > settled
                        and not any(start - DECODE_SLACK <= nominal <= start + length + DECODE_SLACK
                                    for start, length in resets)):
                    exact_header = nominal
            elif opcode == 2:
                # responses hold the decoder one after another, a new backlog may first wait
                start = max(high, read_end)
                if low > read_end:
                    start += RANDOM_READY_STALL if case["ready_mode"] == 1 else 0
                    if any(is_spectrum((address + i) & 0x3FFF, bins) for i in range(count)):
                        start += bins + PEAK_READ_MARGIN
                factor = RANDOM_READY_FACTOR if case["ready_mode"] == 1 else 1
                elapsed = 0
                for i in range(count):
                    word_address = (address + i) & 0x3FFF
                    if word_address < SPECTRUM_BASE + 2 * bins:
                        elapsed += factor * TABLE_READ_CYCLES
                    else:
                        elapsed += factor * REGISTER_READ_CYCLES
                    operation = Operation("read", word_address, 0, effect + i,
                                          low + i, start + elapsed, index)
                    operations.append(operation)
                if count:
                    read_end = start + elapsed
                    latest = max(latest, read_end - DECODE_SLACK)
                if ready_low and count and read_end >= ready_low[0] and low <= ready_low[1]:
                    extra = ready_low[1] - max(low, ready_low[0])
                    for operation in operations[-count:]:
                        operation.high += extra
                    read_end += extra
                    latest += extra
                operation = Operation("header", address, count, effect, low, high, index)
            elif opcode == 3:
                operation = Operation("framing", 0, 0, effect, low, high, index)
            else:
                operation = Operation("noop", 0, 0, effect, low, high, index)
            operations.append(operation)
            continue

        operation = Operation("write", address, word, effect, low, high, index)
        if exact_header is not None and nominal == exact_header + 1:
            # samples from the edge after the one that transfers the data word see the new run bit
            operation.nominal = operation.low = operation.high = nominal + 1
            operation.exact = True
            operations[-1].high = nominal + 1
        exact_header = None
        operations.append(operation)
        address = (address + 1) & 0x3FFF
        remaining -= 1
        if remaining == 0:
            header = None

    # a packet cut by a reset must not matter however far it got
    for operation in operations:
        if owner[operation.index] not in cut_packets:
            continue
        operation.harmless = True
        first = words[owner[operation.index]]
        if first >> 30 != 1 or (first >> 16) & 0x3FFF >= 0x300:
            raise TimingError(f"packet at word {owner[operation.index]} meets a reset")
        if operation.index != owner[operation.index] and words[operation.index] >> 30:
            raise TimingError(f"word {operation.index} of a cut packet reads as a header")
        if operation.kind == "read":
            raise TimingError(f"read at {operation.low} meets a reset")
    for operation in operations:
        if operation.kind != "read":
            continue
        for start, _ in resets:
            if operation.low <= start + RESET_ASSERT and operation.high + REPORT_DRAIN >= start:
                raise TimingError(f"read of {operation.address:#x} at {operation.low} meets a reset")
        if operation.high + REPORT_DRAIN >= end:
            raise TimingError(f"read of {operation.address:#x} at {operation.low} may end after the case")
    return [operation for operation in operations if operation.kind != "header"]


class Config:
    def __init__(self):
        self.reset()
        self.history = {name: [(-1, value)] for name, value in REGISTER_RESET.items()}

    def reset(self):
        for name, value in REGISTER_RESET.items():
            setattr(self, name, value)

    def set(self, name, value, cycle, low, high, exact=False):
        if getattr(self, name) != value:
            self.history[name].append((cycle, value, low, high) + (("exact",) if exact else ()))
        setattr(self, name, value)

    def changes(self, name, low, high):
        for change in self.history[name][1:]:
            if change[3] >= low and change[2] <= high:
                return True
        return False

    def value_at(self, name, cycle):
        value = REGISTER_RESET[name]
        for change in self.history[name]:
            if change[0] <= cycle:
                value = change[1]
        return value


# whole-case simulation

class Model:
    def __init__(self, case, trace=False, points_log2=POINTS_LOG2):
        if points_log2 not in LENGTHS_LOG2:
            raise ValueError(f"record length 2**{points_log2} is not one the model runs")
        self.log2n = points_log2
        self.points = 1 << points_log2
        self.bins = self.points // 2
        self.case = case
        self.end = len(case["samples"])
        self.events = Events()
        self.trace = [] if trace else None
        self.datapath = Datapath(self.events, points_log2, self.trace)
        self.config = Config()
        self.warp = [0] * WARP_WORDS
        self.window = [0] * self.bins
        self.operations = schedule_packets(case, self.end, self.bins)
        self.reset_cycles = []
        self.groups = []
        self.reports = []
        self.readbacks = []

    def write(self, operation, cycle):
        address = operation.address
        data = operation.data
        if address < WINDOW_BASE:
            if operation.harmless and self.warp[address] != data:
                raise TimingError(f"cut packet changes warp word {address}")
            if self.warp[address] != data:
                self.events.add("warp_write", cycle, address, operation.high)
            self.warp[address] = data
        elif is_window(address, self.bins):
            word = data & 0xFFFF
            offset = address - WINDOW_BASE
            if operation.harmless and self.window[offset] != word:
                raise TimingError(f"cut packet changes window word {offset}")
            if self.window[offset] != word:
                self.events.add("window_write", cycle, offset, operation.high)
            self.window[offset] = word
        elif operation.harmless:
            raise TimingError(f"cut packet writes register {address:#x}")
        elif address == 0x1000:
            self.config.set("run", data & 1, cycle, operation.low, operation.high, operation.exact)
        elif address == 0x1001:
            self.config.set("kp", data & 15, cycle, operation.low, operation.high)
            self.config.set("ki", (data >> 4) & 15, cycle, operation.low, operation.high)
        elif address == 0x1002:
            self.config.set("threshold", data & 0xFFFFFFF, cycle, operation.low, operation.high)
        elif address == 0x1003:
            self.config.set("pair", data & 0xFFFF, cycle, operation.low, operation.high)
        elif address == 0x1006:
            self.config.set("ref_phase", data & 0xFFF, cycle, operation.low, operation.high)
        elif address in COUNTER_NAMES:
            self.events.add("clear_" + COUNTER_NAMES[address], operation.low, operation.index,
                            operation.high)

    def read(self, operation, cycle):
        address = operation.address
        config = self.config
        if address < WINDOW_BASE:
            operation.value = self.warp[address]
        elif is_window(address, self.bins):
            operation.value = self.window[address - WINDOW_BASE]
        elif is_spectrum(address, self.bins) or address in (0x1004, 0x1005) or address in COUNTER_NAMES:
            operation.deferred = True
        elif address == 0x1000:
            operation.value = config.run
        elif address == 0x1001:
            operation.value = config.kp | (config.ki << 4)
        elif address == 0x1002:
            operation.value = config.threshold
        elif address == 0x1003:
            operation.value = config.pair
        elif address == 0x1006:
            operation.value = config.ref_phase
        else:
            operation.value = 0

    def simulate(self):
        samples = self.case["samples"]
        reset_start = {start + RESET_ASSERT: length for start, length in self.case["resets"]}
        in_reset_until = -1
        pending = 0
        operations = self.operations
        datapath = self.datapath
        for cycle in range(self.end):
            if cycle in reset_start:
                length = reset_start[cycle]
                self.reset_cycles.append((cycle - RESET_ASSERT, cycle + length))
                in_reset_until = cycle + length
                self.config.reset()
                for name, value in REGISTER_RESET.items():
                    if self.config.value_at(name, cycle) != value:
                        self.config.history[name].append((cycle, value, cycle - RESET_ASSERT, cycle,
                                                          "reset"))
                datapath.reset_state(cycle)
                self.events.add("reset", cycle - RESET_ASSERT, None, cycle)
            while pending < len(operations) and operations[pending].nominal <= cycle:
                operation = operations[pending]
                pending += 1
                if operation.kind == "write":
                    self.write(operation, cycle)
                elif operation.kind == "read":
                    self.read(operation, cycle)
                elif operation.kind == "framing":
                    self.events.add("framing", operation.low, None, operation.high)
            if cycle < in_reset_until:
                continue
            datapath.fft_step(cycle)
            word = int(samples[cycle])
            if word & (1 << 24):
                datapath.sample(cycle, word & 0xFFFFFF, (word >> 25) & 1, self.config.run,
                                self.config.kp, self.config.ki, self.config.ref_phase,
                                self.warp, self.window)
            datapath.arrive(cycle)
        if pending < len(operations):
            raise TimingError(f"packet word {operations[pending].index} takes effect after the end")
        datapath.close_flags()
        ambiguous = datapath.ambiguous_boundaries()
        for cycle, limit in ambiguous:
            if limit == RECORD_ENTRIES:
                raise TimingError(f"start marker at {cycle} meets a record done with four records waiting")
            raise TimingError(f"boundary at {cycle} meets a record done with three records waiting")
        self.check_table_timing()
        self.check_register_timing()

    # a start, stop or loop setting that depends on the decode latency
    def check_register_timing(self):
        decisions = [cycle for cycle, _, _ in self.events.get("run_decision")]
        for change in self.config.history["run"][1:]:
            _, value, low, high = change[:4]
            if len(change) > 4:
                continue
            for cycle in decisions:
                if low <= cycle <= high + 1:
                    raise TimingError(f"run set to {value} in {low}..{high} meets a sweep boundary at {cycle}")
        intervals = self.running_intervals()
        for name in LOOP_REGISTERS:
            for change in self.config.history[name][1:]:
                if len(change) > 4:
                    continue
                low, high = change[2:4]
                for first, last in intervals:
                    if low <= last and high >= first:
                        raise TimingError(f"{name} changes in {low}..{high} while the datapath runs")

    def running_intervals(self):
        changes = [(cycle, 1) for cycle, _, _ in self.events.get("start")]
        changes += [(cycle, 0) for cycle, _, _ in self.events.get("stop")]
        changes += [(cycle, 0) for cycle, _, _ in self.events.get("reset")]
        intervals = []
        first = None
        for cycle, value in sorted(changes):
            if value and first is None:
                first = cycle
            elif not value and first is not None:
                intervals.append((first, cycle))
                first = None
        if first is not None:
            intervals.append((first, self.end))
        return intervals

    # a table word written while the datapath uses it
    def check_table_timing(self):
        for kind, read in (("warp", "warp_read"), ("window", "window_read")):
            writes = self.events.get(kind + "_write")
            if not writes:
                continue
            reads = {}
            for cycle, _, address in self.events.get(read):
                reads.setdefault(address, []).append(cycle)
            for low, high, address in writes:
                for cycle in reads.get(address, ()):
                    if low - TABLE_READ_SPAN <= cycle <= high + TABLE_READ_SPAN:
                        raise TimingError(f"{kind} word {address} written near its use at {cycle}")

    # record completions and reports

    def completion_cycle(self, epoch, index, pipeline):
        step = self.points * index + 2 * self.points - 2 + pipeline
        steps = epoch["steps"]
        if step < 0 or step >= len(steps):
            return None
        return steps[step]

    # cycles from the last bin write of a record to the next write of its bank
    def bank_reuse_cycles(self, epoch, index, pipeline=PIPELINE_DEPTH):
        points = self.points
        last_bin = points * index + points - 2 + points - 1 + pipeline
        next_write = points * (index + 2) + points - 1 + pipeline
        steps = epoch["steps"]
        if last_bin < 0 or next_write >= len(steps):
            return None
        return steps[next_write] - steps[last_bin]

    # The pulse of a start marks every record of the run before it that has not completed. A marked record, and one
    # that completes in the pulse's cycle, is discarded and swaps no bank. One that completes in the three cycles
    # before the pulse swaps the banks but is never searched, and a search under way at the pulse is abandoned.
    def start_fate(self, record, early, late, pulse):
        """Whether the record is handed to the peak finder for every pipeline depth, and whether it swaps the
        banks (None where that depends on the depth)."""
        if pulse is None:
            return True, True
        if early >= pulse:
            return False, False
        swap = True if late < pulse else None
        kept = late + HAND_OVER < pulse
        if record.half == 1:
            start = pulse - 1
            sent = late + PEAK_CYCLES + REPORT_DRAIN < start

            # the search reads every bin once before its group can be offered
            abandoned = start + START_MARGIN < early + HAND_OVER + self.bins
            if not sent and not abandoned:
                raise TimingError(f"start at {start} meets the group of sweep {record.sweep} "
                                  f"in {early}..{late + PEAK_CYCLES}")
        return kept, swap

    def epoch_end(self, number):
        if number + 1 < len(self.datapath.epochs):
            return self.datapath.epochs[number + 1]["start"] - RESET_ASSERT
        return self.end

    def outputs(self):
        pairing = Pairing()
        ready_mode = self.case["ready_mode"]
        ready_low = self.case["ready_low"]
        for number, epoch in enumerate(self.datapath.epochs):
            end = self.epoch_end(number)
            pairing.clear()
            records = {record.index: record for record in epoch["records"]}
            completions = []
            for index in range(-2, len(epoch["records"])):
                early = self.completion_cycle(epoch, index, PIPELINE_MIN)
                late = self.completion_cycle(epoch, index, PIPELINE_MAX)
                if early is None:
                    continue
                if late is None:
                    # a forward record cut off by a reset or the end is never paired
                    if index < 0 or records[index].half == 0:
                        continue
                    raise TimingError(f"record {index} of epoch {number} completes only for a short pipeline")
                completions.append((index, early, late))

            # Every record of a run is marked by the pulse of the next start, and its fate is taken over every
            # pipeline depth, so the outcome must not rest on where a completion falls against the pulse.
            pulses = [start + 1 for start in epoch["starts"]]
            epoch["reported"] = []
            epoch["swaps"] = []
            last_run = None
            for index, early, late in completions:
                record = records.get(index)
                if record is None:
                    continue
                pulse = pulses[record.run + 1] if record.run + 1 < len(pulses) else None
                kept, swap = self.start_fate(record, early, late, pulse)
                if swap is not False:
                    epoch["swaps"].append((index, early, late, swap, pulse))
                if not kept:
                    continue
                epoch["reported"].append(index)
                record.complete = (early, late)
                if record.run != last_run:
                    pairing.clear()
                    last_run = record.run

                # a search that the pulse abandons gives no group
                if record.half == 1 and pulse is not None and pulse - 1 <= late + PEAK_CYCLES + REPORT_DRAIN:
                    continue
                if (late + PEAK_CYCLES < end
                        and self.config.changes("threshold", early, late + PEAK_CYCLES)):
                    raise TimingError(f"threshold changes while record {index} is searched")
                threshold = self.config.value_at("threshold", early)
                record.power = record_power(np.array(record.inputs, dtype=np.int64), self.log2n)
                record.peaks = find_peaks(record.power, threshold)
                record.overflow = peak_overflow(record.power, threshold)
                window = self.config.value_at("pair", late + PEAK_CYCLES)
                if (late + PEAK_CYCLES < end
                        and self.config.changes("pair", early, late + PEAK_CYCLES)):
                    raise TimingError(f"pair window changes while record {index} is paired")
                group = pairing.offer(record, record.peaks, window)
                if group is None:
                    continue
                group["low"] = early
                group["high"] = late + PEAK_CYCLES
                group["epoch"] = number
                if group["high"] + REPORT_DRAIN >= end:
                    raise TimingError(f"group of sweep {group['sweep']} meets the end or a reset at {end}")
                self.groups.append(group)

        # report queue at group level
        # While report_ready is low the empty output register still takes the
        # first word, so the queue then holds eight words behind it.
        used = 0
        output_full = False
        loss = False
        current_epoch = 0
        for group in self.groups:
            if group["epoch"] != current_epoch:
                used = 0
                output_full = False
                loss = False
                current_epoch = group["epoch"]
            size = len(group["targets"]) + 1
            accepted = True
            draining = True
            if ready_mode == 2:
                first, last = ready_low
                if group["high"] + REPORT_DRAIN < first or group["low"] > last + 8 + REPORT_DRAIN:
                    used = 0
                    output_full = False
                elif group["low"] > first and group["high"] < last:
                    draining = False
                    if used + size > 8:
                        accepted = False
                else:
                    raise TimingError(f"group of sweep {group['sweep']} meets a report_ready edge")
            group["accepted"] = accepted
            if accepted:
                if draining:
                    used = 0
                elif output_full:
                    used += size
                else:
                    used += size - 1
                    output_full = True
                self.reports += group_words(group, loss)
                loss = False
            else:
                loss = True
                self.events.add("report_loss", group["low"], None, group["high"])

        # readbacks
        for operation in self.operations:
            if operation.kind != "read":
                continue
            if operation.deferred:
                operation.value = self.resolve(operation)
            self.readbacks.append(readback_word(operation.address, operation.value))

    # readbacks of values that move while the datapath runs

    def epoch_at(self, cycle):
        number = 0
        for index, epoch in enumerate(self.datapath.epochs):
            if epoch["start"] <= cycle:
                number = index
        return number

    def resolve(self, operation):
        address = operation.address
        low, high = operation.low, operation.high
        number = self.epoch_at(low)
        if number != self.epoch_at(high):
            raise TimingError(f"read of {address:#x} meets a reset")
        epoch = self.datapath.epochs[number]
        if address in COUNTER_NAMES:
            return self.counter(COUNTER_NAMES[address], low, high, epoch["start"], operation.index)
        if address == 0x1004:
            running = self.running_at(epoch, low)
            if running != self.running_at(epoch, high):
                raise TimingError(f"STATUS read at {low} meets a start or stop")
            if self.case["ready_mode"] == 2:
                first, last = self.case["ready_low"]
                if high >= first and low <= last + REPORT_DRAIN:
                    raise TimingError("STATUS read while report_ready is held low")
            return int(running) | (self.read_bank(epoch, low, high) << 2)
        if address == 0x1005:
            value = self.sweep_at(low)
            if value != self.sweep_at(high):
                raise TimingError(f"SWEEP read at {low} meets a sweep start")
            return value
        return self.spectrum(number, address - SPECTRUM_BASE, low, high)

    # STATUS bit 2, the bank that the writer is not in, 1 from reset and changed at every bank swap
    def read_bank(self, epoch, low, high):
        bank = 1
        for index, early, late, swap, pulse in epoch["swaps"]:
            if early - START_MARGIN > high:
                break
            if swap is None:
                raise TimingError(f"STATUS read at {low} follows a completion that swaps the banks only for some "
                                  f"pipeline depths, before the start pulse at {pulse}")
            if late + START_MARGIN >= low:
                raise TimingError(f"STATUS read at {low} meets the completion of record {index}")
            bank ^= 1
        return bank

    def running_at(self, epoch, cycle):
        running = False
        changes = [(c, True) for c, _, _ in self.events.get("start") if c >= epoch["start"]]
        changes += [(c, False) for c, _, _ in self.events.get("stop") if c >= epoch["start"]]
        for change, value in sorted(changes):
            if change <= cycle:
                running = value
        return running

    def sweep_at(self, cycle):
        epoch = self.datapath.epochs[self.epoch_at(cycle)]
        value = 0
        for record in epoch["records"]:
            if record.start_cycle <= cycle:
                value = record.sweep
        return value

    def counter(self, name, low, high, epoch_start, order):
        # clears earlier in the packet stream act first, whatever their latency
        base = epoch_start
        clear = None
        for clear_low, clear_high, index in self.events.get("clear_" + name):
            if index < order and clear_low >= epoch_start:
                clear = (clear_low, clear_high)
        if clear is not None:
            base = clear[1]
            for cycle, cycle_high, _ in self.events.get(name):
                if cycle_high >= clear[0] and cycle <= clear[1]:
                    raise TimingError(f"{name} event at {cycle} meets a clear")
        value = 0
        for cycle, cycle_high, _ in self.events.get(name):
            if cycle_high >= low and cycle <= high:
                raise TimingError(f"{name} event at {cycle} meets a read at {low}..{high}")
            if base < cycle and cycle_high < low:
                value += 1
        return min(value, 0xFFFF)

    # A word returns the power written to it last before the read. Record x writes output position p at enabled
    # step points*x + points - 1 + P + p, so a read that may meet that write for some depth P is refused.
    def spectrum(self, number, offset, low, high):
        epoch = self.datapath.epochs[number]
        steps = epoch["steps"]
        bank, bin_number = offset // self.bins, offset % self.bins
        position = bit_reverse(bin_number, self.log2n)
        last = None
        for index in range(-2, len(epoch["records"])):
            first_step = self.points * index + self.points - 1 + PIPELINE_MIN + position
            last_step = first_step + PIPELINE_MAX - PIPELINE_MIN
            if last_step < 0:
                continue
            if first_step >= len(steps) or steps[max(first_step, 0)] > high + 8:
                break
            if self.bank_of(epoch, index) != bank:
                continue
            if last_step >= len(steps) or steps[last_step] >= low - 8:
                raise TimingError(f"spectrum word {offset:#x} read in {low}..{high} meets its write by "
                                  f"record {index}")
            last = index
        if last is None:
            raise TimingError(f"spectrum word {offset:#x} was not written in this epoch")
        record = {record.index: record for record in epoch["records"]}.get(last)
        if record is None:
            raise TimingError(f"spectrum word {offset:#x} holds data from before the start")
        if not hasattr(record, "power"):
            record.power = record_power(np.array(record.inputs, dtype=np.int64), self.log2n)
        return int(record.power[bin_number])

    def bank_of(self, epoch, index):
        """Bank that a record is written to, which every earlier swap has changed."""
        bank = 0
        for swapped, _, _, swap, pulse in epoch["swaps"]:
            if swapped >= index:
                break
            if swap is None:
                raise TimingError(f"the bank of record {index} rests on a swap before the start pulse at {pulse}")
            bank ^= 1
        return bank

    def window_records(self, first, last):
        count = 0
        starts = {}
        for epoch in self.datapath.epochs:
            for record in epoch["records"]:
                if record.half == 0:
                    starts.setdefault((record.epoch, record.sweep), record.start_cycle)
        for group in self.groups:
            if not group.get("accepted"):
                continue
            cycle = starts.get((group["epoch"], group["sweep"]))
            if cycle is None or not first <= cycle < last:
                continue
            count += int(group["forward_flags"] == 0) + int(group["reverse_flags"] == 0)
        return count


def run_case(case, window=(0, 0), trace=False, points_log2=POINTS_LOG2):
    model = Model(case, trace, points_log2)
    model.simulate()
    model.outputs()
    model.counts = [len(model.reports), len(model.readbacks), model.end, window[0], window[1],
                    model.window_records(*window) if window[1] > window[0] else 0]
    return model


def write_outputs(model, directory):
    write_hex(os.path.join(directory, "reports.hex"), model.reports, 16)
    write_hex(os.path.join(directory, "readbacks.hex"), model.readbacks, 16)
    write_hex(os.path.join(directory, "counts.hex"), model.counts, 8)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Vireo-RPU reference model")
    parser.add_argument("--case", required=True, help="case folder with samples, packets and case.hex")
    parser.add_argument("--points", type=int, default=POINTS, choices=[1 << n for n in LENGTHS_LOG2],
                        help=f"record length (default {POINTS})")
    parser.add_argument("--window", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="record_cycles window in sample cycles (default: kept from counts.hex)")
    arguments = parser.parse_args(argv)
    window = (0, 0)
    if arguments.window:
        window = tuple(arguments.window)
    else:
        previous = read_hex(os.path.join(arguments.case, "counts.hex"))
        if len(previous) >= 5:
            window = (previous[3], previous[4])
    case = read_case(arguments.case)
    print(f"model: {arguments.case}: {arguments.points} points, {len(case['samples'])} cycles, "
          f"{len(case['packets'])} packet words")
    model = run_case(case, window, points_log2=arguments.points.bit_length() - 1)
    write_outputs(model, arguments.case)
    print(f"model: {len(model.reports)} report words, {len(model.readbacks)} readback words, "
          f"window records {model.counts[5]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
