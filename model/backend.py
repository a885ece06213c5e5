# Power, peak finder and pairing

import numpy as np

from .fft import bit_reverse_table, fft_record

FLAG_DROP = 1
FLAG_FILL = 2
FLAG_CLAMP = 4
FLAG_INVALID = 8

# peaks the list keeps per record
PEAK_LIST = 4


def record_power(points, log2n):
    re, im = fft_record(points, np.zeros(len(points), dtype=np.int64), log2n)
    bins = 1 << (log2n - 1)
    position = bit_reverse_table(log2n)[:bins]
    return re[position] * re[position] + im[position] * im[position]


def peak_bins(power, threshold):
    power = [int(p) for p in power]
    return [k for k in range(1, len(power) - 1)
            if power[k] > power[k - 1] and power[k] >= power[k + 1] and power[k] > threshold]


def peak_overflow(power, threshold):
    """Overflow flag of a record: a peak was found while the list held four."""
    return len(peak_bins(power, threshold)) > PEAK_LIST


def find_peaks(power, threshold):
    power = [int(p) for p in power]
    candidates = peak_bins(power, threshold)
    candidates.sort(key=lambda k: (-power[k], k))
    peaks = []
    for k in candidates[:PEAK_LIST]:
        numerator = power[k + 1] - power[k - 1]
        denominator = 2 * (2 * power[k] - power[k - 1] - power[k + 1])
        scaled = numerator * 64
        delta = abs(scaled) // denominator
        if scaled < 0:
            delta = -delta
        peaks.append((64 * k + delta, power[k]))
    return peaks


def pair_peaks(forward, reverse, window):
    used = [False] * len(reverse)
    targets = []
    for f_position, f_power in forward:
        best = None
        for index, (r_position, _) in enumerate(reverse):
            distance = abs(f_position - r_position)
            if used[index] or distance > window:
                continue
            if best is None or distance < best[0]:
                best = (distance, index)
        if best is None:
            continue
        used[best[1]] = True
        r_position = reverse[best[1]][0]
        targets.append((f_position + r_position, f_position - r_position, f_power))
    return targets


def target_word(number, sweep, target):
    range_value, doppler, power = target
    return ((1 << 62) | (number << 56) | ((sweep & 0xFFFF) << 40)
            | ((range_value & 0xFFFF) << 24) | ((doppler & 0xFFFF) << 8)
            | ((power >> 20) & 0xFF))


def status_word(loss, targets, forward_count, reverse_count, forward_flags,
                reverse_flags, sweep, forward_overflow=False, reverse_overflow=False):
    return ((2 << 62) | (int(loss) << 61) | (targets << 55) | (forward_count << 52)
            | (reverse_count << 49) | (int(forward_overflow) << 47) | (int(reverse_overflow) << 46)
            | (forward_flags << 42) | (reverse_flags << 38) | ((sweep & 0xFFFF) << 16))


def readback_word(address, data):
    return (3 << 62) | ((address & 0x3FFF) << 32) | (data & 0xFFFFFFFF)


class Pairing:
    def __init__(self):
        self.held = None

    def clear(self):
        self.held = None

    def offer(self, record, peaks, window):
        """Take one record's peaks; return a group (list of words less loss) or None."""
        if record.half == 0:
            self.held = (record, peaks)
            return None
        forward = None
        if self.held is not None and self.held[0].sweep == record.sweep:
            forward = self.held
            self.held = None
        if forward is None:
            forward_flags, forward_peaks, forward_overflow = FLAG_INVALID, [], False
        else:
            forward_flags, forward_peaks = forward[0].flags, forward[1]
            forward_overflow = forward[0].overflow
        if (forward_flags | record.flags) & FLAG_INVALID:
            targets = []
        else:
            targets = pair_peaks(forward_peaks, peaks, window)
        return {
            "sweep": record.sweep,
            "targets": targets,
            "forward_count": len(forward_peaks),
            "reverse_count": len(peaks),
            "forward_flags": forward_flags,
            "reverse_flags": record.flags,
            "forward_overflow": forward_overflow,
            "reverse_overflow": record.overflow,
        }


def group_words(group, loss):
    words = [target_word(i, group["sweep"], t) for i, t in enumerate(group["targets"])]
    words.append(status_word(loss, len(group["targets"]), group["forward_count"],
                             group["reverse_count"], group["forward_flags"],
                             group["reverse_flags"], group["sweep"], group["forward_overflow"],
                             group["reverse_overflow"]))
    return words
