# Reference model self-test

import os
import shutil
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate  # noqa: E402
from model import backend, vireo_model  # noqa: E402
from model.datapath import Record  # noqa: E402
from model.fft import bit_reverse_table, fft_record  # noqa: E402


def clean_run(targets, ref_phase=None):
    stimulus = generate.standard_stimulus(7, 5, 1.1, targets=False)
    for range_bin, doppler_bin, amplitude in targets:
        stimulus.add_target(range_bin, doppler_bin, amplitude)
    stimulus.build()
    packets = generate.Packets()
    packets.load(0, stimulus.ref_phase() if ref_phase is None else ref_phase)
    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
    case = generate.build_case(stimulus, packets, generate.control_words())
    return vireo_model.run_case(case, trace=True), stimulus


def decode_targets(words):
    found = []
    for word in words:
        if word >> 62 != 1:
            continue
        doppler = (word >> 8) & 0xFFFF
        doppler -= 0x10000 if doppler & 0x8000 else 0
        found.append((((word >> 24) & 0xFFFF) / 128.0, doppler / 128.0))
    return found


def check_targets(words, expected, tolerance=0.15):
    """Every group holds exactly the expected targets, within the tolerance in bins."""
    groups = []
    current = []
    for word in words:
        current.append(word)
        if word >> 62 == 2:
            groups.append(current)
            current = []
    assert groups, "no report group"
    for group in groups:
        found = sorted(decode_targets(group))
        wanted = sorted((range_bin, doppler) for range_bin, doppler, _ in expected)
        assert len(found) == len(wanted), f"targets {found}, expected {wanted}"
        for (range_found, doppler_found), (range_wanted, doppler_wanted) in zip(found, wanted):
            assert abs(range_found - range_wanted) < tolerance, (range_found, range_wanted)
            assert abs(doppler_found - doppler_wanted) < tolerance, (doppler_found, doppler_wanted)


TARGETS = [(20.3, 1.2, 300), (48.6, -2.4, 180), (75.2, 0.4, 120)]


@pytest.fixture(scope="module")
def clean():
    return clean_run(TARGETS)


def test_fft_against_numpy():
    random = np.random.default_rng(3)
    log2n = vireo_model.POINTS_LOG2
    points = 1 << log2n
    order = bit_reverse_table(log2n)
    for trial in range(10):
        re = random.integers(-3000, 3000, points)
        im = random.integers(-3000, 3000, points)
        out_re, out_im = fft_record(re, im)
        reference = np.fft.fft(re + 1j * im)[order] / (1 << ((log2n + 1) // 2))
        error = np.abs(out_re + 1j * out_im - reference).max()
        print(f"trial {trial}: largest error {error:.2f} LSB")
        assert error < 6


def check_lock(model, stimulus):
    count, error = generate.phase_error(model, stimulus)
    worst = generate.settled_error(count, error)
    for half in (0, 1):
        print(f"half {half}: largest phase error after 300 samples {worst[half]:.3f} grid steps")
        assert worst[half] < 0.15
    closed = [record for record in model.datapath.all_records if record.closed]
    assert closed
    assert all(record.flags == 0 for record in closed), [record.flags for record in closed]


def test_loop_locks_in_both_halves(clean):
    check_lock(*clean)


def test_wrong_ref_phase_is_caught():
    model, stimulus = clean_run(TARGETS, ref_phase=0)
    with pytest.raises(AssertionError):
        check_lock(model, stimulus)


def test_ref_phase_word():
    stimulus = generate.Stimulus(1, 10, 1.1)
    assert stimulus.ref_phase() == 717
    stimulus.phase = -0.1
    assert stimulus.ref_phase() == 4031


def test_odd_stage_saturates():
    # 8191 - (-8192) halves to 8192, one above the largest value
    re, im = fft_record([8191, -8192], [0, 0], log2n=1)
    assert list(re) == [0, 8191] and list(im) == [0, 0]


def test_control_behind_long_read_is_rejected():
    stimulus = generate.standard_stimulus(7, 5, 1.1, targets=False)
    stimulus.build()
    packets = generate.Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
    packets.read(generate.sweep_cycle(stimulus, 2), generate.WARP, 480)
    packets.write(generate.middle(stimulus, 2, 0), generate.CONTROL, [0])
    case = generate.build_case(stimulus, packets, generate.control_words())
    with pytest.raises(vireo_model.TimingError, match="run set to 0"):
        vireo_model.run_case(case)


def test_targets_at_given_bins(clean):
    model, _ = clean
    check_targets(model.reports, TARGETS)


def test_wrong_bin_is_caught(clean):
    model, _ = clean
    wrong = [(21.3, 1.2, 300)] + TARGETS[1:]
    with pytest.raises(AssertionError):
        check_targets(model.reports, wrong)


def test_command_line_reproduces_workload(tmp_path):
    source = os.path.join(ROOT, "tests", "cases", "workload")
    for name in ("samples.hex", "packets.hex", "packet_times.hex", "case.hex", "counts.hex"):
        shutil.copy(os.path.join(source, name), tmp_path / name)
    assert vireo_model.main(["--case", str(tmp_path)]) == 0
    for name in ("reports.hex", "readbacks.hex", "counts.hex"):
        with open(os.path.join(source, name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), name


def test_unmapped_words_read_zero():
    stimulus = generate.standard_stimulus(7, 3, 1.1, targets=False)
    stimulus.build()
    packets = generate.Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(300, 0x0280, [0x5A5A])
    packets.write(300, 0x0500, [0xA5A5])
    for address in (0x027F, 0x0280, 0x02FF, 0x0500, 0x05FF, 0x0200):
        packets.read(400, address, 1)
    case = generate.build_case(stimulus, packets, generate.control_words())
    model = vireo_model.run_case(case)
    values = {(word >> 32) & 0x3FFF: word & 0xFFFFFFFF for word in model.readbacks}
    window = generate.hann_window()
    print({hex(address): hex(value) for address, value in values.items()})
    assert values == {0x027F: window[127], 0x0280: 0, 0x02FF: 0, 0x0500: 0, 0x05FF: 0,
                      0x0200: window[0]}


def test_bank_reuse_in_steady_sweeps(clean):
    # without a short record no bank is rewritten within 258 cycles
    model, _ = clean
    epoch = model.datapath.epochs[0]
    cycles = [model.bank_reuse_cycles(epoch, index) for index in epoch["reported"]]
    cycles = [value for value in cycles if value is not None]
    print(f"bank rewritten after {min(cycles)} to {max(cycles)} cycles")
    assert cycles and min(cycles) > 1000
    with pytest.raises(SystemExit, match="no four-peak record"):
        generate.check_bank_reuse(model, "clean")


# Peak overflow

THRESHOLD = 1000


def spectrum(peaks, floor=10):
    power = [floor] * 128
    for k, value in peaks:
        power[k] = value
    return power


def test_overflow_needs_a_fifth_peak_above_threshold():
    power = spectrum([(10, 5000), (30, 4000), (50, 3000), (70, 2000), (127, 9000)])
    assert not backend.peak_overflow(power, THRESHOLD)

    # a local maximum at the threshold itself is no peak
    power[90] = THRESHOLD
    assert not backend.peak_overflow(power, THRESHOLD)
    power[90] = THRESHOLD + 1
    assert backend.peak_overflow(power, THRESHOLD)


def test_overflow_in_any_order():
    rising = spectrum([(10 + 20 * step, 2000 + 1000 * step) for step in range(5)])
    falling = spectrum([(10 + 20 * step, 7000 - 1000 * step) for step in range(5)])
    equal = spectrum([(10, 9000), (30, 8000), (50, 7000), (70, 5000), (90, 5000)])
    for power in (rising, falling, equal):
        assert backend.peak_overflow(power, THRESHOLD)
        assert len(backend.find_peaks(power, THRESHOLD)) == 4

    # at equal power the listed fourth peak stays ahead of the fifth
    assert [position // 64 for position, _ in backend.find_peaks(equal, THRESHOLD)] == [10, 30, 50, 70]


def test_status_word_overflow_bits():
    plain = backend.status_word(False, 0, 4, 4, 0, 0, 7)
    assert (plain >> 46) & 7 == 0
    assert backend.status_word(False, 0, 4, 4, 0, 0, 7, True, False) == plain | (1 << 47)
    assert backend.status_word(False, 0, 4, 4, 0, 0, 7, False, True) == plain | (1 << 46)


def half_record(sweep, half, overflow=False, flags=0):
    record = Record(0, 0, 0, sweep, half, 0)
    record.overflow = overflow
    record.flags = flags
    return record


PEAKS = [(640, 50000)]


def overflow_bits(group):
    return (backend.group_words(group, False)[-1] >> 46) & 3


def test_pairing_holds_the_forward_flag():
    pairing = backend.Pairing()
    assert pairing.offer(half_record(3, 0, overflow=True), PEAKS, 512) is None
    assert overflow_bits(pairing.offer(half_record(3, 1), PEAKS, 512)) == 0b10


def test_later_forward_record_replaces_the_flag():
    pairing = backend.Pairing()
    pairing.offer(half_record(3, 0, overflow=True), PEAKS, 512)
    pairing.offer(half_record(4, 0), PEAKS, 512)
    assert overflow_bits(pairing.offer(half_record(4, 1, overflow=True), PEAKS, 512)) == 0b01


def test_reverse_record_without_its_forward_record():
    pairing = backend.Pairing()
    pairing.offer(half_record(3, 0, overflow=True), PEAKS, 512)
    group = pairing.offer(half_record(4, 1, overflow=True), PEAKS, 512)
    assert group["forward_flags"] == backend.FLAG_INVALID and group["forward_count"] == 0
    assert overflow_bits(group) == 0b01

    # a start drops the held record as well
    pairing.offer(half_record(5, 0, overflow=True), PEAKS, 512)
    pairing.clear()
    assert overflow_bits(pairing.offer(half_record(5, 1), PEAKS, 512)) == 0b00


def test_invalid_record_reports_its_flag():
    pairing = backend.Pairing()
    pairing.offer(half_record(3, 0, overflow=True, flags=backend.FLAG_INVALID), PEAKS, 512)
    group = pairing.offer(half_record(3, 1, overflow=True), PEAKS, 512)
    assert not group["targets"] and overflow_bits(group) == 0b11


@pytest.mark.parametrize("name", ["fft_stalls", "corrections", "overflow_peaks", "overflow_pairing", "corners"])
def test_command_line_reproduces_overflow_cases(tmp_path, name):
    source = os.path.join(ROOT, "tests", "cases", name)
    for file_name in ("samples.hex", "packets.hex", "packet_times.hex", "case.hex", "counts.hex"):
        shutil.copy(os.path.join(source, file_name), tmp_path / file_name)
    assert vireo_model.main(["--case", str(tmp_path)]) == 0
    for file_name in ("reports.hex", "readbacks.hex", "counts.hex"):
        with open(os.path.join(source, file_name)) as committed, open(tmp_path / file_name) as fresh:
            assert committed.read() == fresh.read(), file_name


# Boundaries met with three closed records waiting

def early_marker_run(fourth):
    """A reverse half cut after 60 samples and forward halves of 60, 60 and the given samples."""
    stimulus = generate.standard_stimulus(7, 5, 1.1, valid_tail=1740, targets=False)
    stimulus.layout(early={1: 1260, 2: 60, 3: 60, 4: fourth})
    stimulus.build()
    packets = generate.Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
    case = generate.build_case(stimulus, packets, generate.control_words())
    return vireo_model.run_case(case), stimulus


def test_fourth_boundary_is_ignored():
    model, stimulus = early_marker_run(60)
    ignored = [cycle for cycle, _, _ in model.events.get("ignored_boundary")]
    assert ignored == [generate.sweep_cycle(stimulus, 5)]

    # the last short forward record runs on, and the next reverse record finds no forward record of its sweep
    start = generate.sweep_cycle(stimulus, 4)
    extended = [record for record in model.datapath.all_records if record.start_cycle == start]
    assert len(extended) == 1 and extended[0].flags & backend.FLAG_INVALID
    group = [group for group in model.groups if group["sweep"] == extended[0].sweep + 1][0]
    print(f"sweep {group['sweep']}: forward flags {group['forward_flags']:04b}, count {group['forward_count']}")
    assert group["forward_flags"] == backend.FLAG_INVALID and group["forward_count"] == 0


def test_boundary_near_a_record_done_is_rejected():
    with pytest.raises(vireo_model.TimingError, match="three records waiting"):
        early_marker_run(170)
    model, _ = early_marker_run(190)
    assert not model.events.get("ignored_boundary")


def test_start_meets_a_group_in_flight():
    # without the cut forward half, the group of the sweep before the stopped one is still searched at the start
    stimulus, packets, control, _, _ = generate.restart_early_stimulus(cut=None)
    case = generate.build_case(stimulus, packets, control)
    with pytest.raises(vireo_model.TimingError, match="meets the group of sweep"):
        vireo_model.run_case(case)


def test_quick_restart_keeps_every_label():
    stimulus, packets, control, stop, marker = generate.restart_early_stimulus()
    model = vireo_model.run_case(generate.build_case(stimulus, packets, control))
    epoch = model.datapath.epochs[0]
    stopped = max((record for record in epoch["records"] if record.run == 0), key=lambda record: record.index)
    print(f"stop at {stop}, start at {marker}, stopped record done at {stopped.done_cycle}")
    assert stopped.done_cycle > marker + 1
    assert stopped.index not in epoch["reported"] and stopped.index - 1 not in epoch["reported"]

    # the groups of the new run pair both halves of their own sweeps
    first = [number for cycle, number in model.datapath.sweep_starts if cycle == marker][0]
    after = [group for group in model.groups if group["low"] > marker]
    assert [group["sweep"] for group in after] == list(range(first, first + len(after)))
    assert len(after) >= 3
    for group in after:
        assert group["forward_flags"] == 0 and group["reverse_flags"] == 0
        assert group["forward_count"] == 3 and len(group["targets"]) == 3

    # the committed folder holds the same reports
    committed = vireo_model.read_hex(os.path.join(ROOT, "tests", "cases", "restart_early", "reports.hex"))
    assert list(committed) == list(model.reports)


# STATUS bit 2, the bank of the last spectrum handed

def status_run(read_times):
    """A run from the marker of sweep 1, with STATUS read at 0 and at the times that read_times gives."""
    stimulus = generate.standard_stimulus(7, 5, 1.1)
    stimulus.build()
    packets = generate.Packets()
    packets.read(0, generate.STATUS, 1)
    packets.load(0, stimulus.ref_phase())
    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
    for time in read_times(stimulus):
        packets.read(time, generate.STATUS, 1)
    case = generate.build_case(stimulus, packets, generate.control_words())
    return vireo_model.run_case(case), stimulus


def test_status_bank_reads_1_from_reset():
    model, _ = status_run(lambda stimulus: [])
    assert model.readbacks[0] == backend.readback_word(generate.STATUS, 4)


def test_status_bank_follows_each_handed_record():
    model, _ = status_run(lambda stimulus: [generate.middle(stimulus, sweep, half)
                                            for sweep in (1, 2, 3) for half in (0, 1)])
    epoch = model.datapath.epochs[0]
    records = {record.index: record for record in epoch["records"]}
    reads = [operation for operation in model.operations if operation.kind == "read"][1:]
    bits = []
    for operation in reads:
        handed = sum(1 for index in epoch["reported"] if records[index].complete[1] < operation.low)
        print(f"STATUS at {operation.low}: {operation.value:#x} after {handed} records handed")
        assert operation.value & 1
        assert operation.value >> 2 == 1 - handed % 2
        bits.append(operation.value >> 2)
    assert 0 in bits and 1 in bits


def test_status_read_at_a_completion_is_rejected():
    model, _ = status_run(lambda stimulus: [])
    epoch = model.datapath.epochs[0]
    record = [record for record in epoch["records"] if record.index == epoch["reported"][2]][0]
    with pytest.raises(vireo_model.TimingError, match="meets the completion"):
        status_run(lambda stimulus: [record.complete[0]])


@pytest.mark.parametrize("name", ["status_bank", "status_reset", "runbit"])
def test_command_line_reproduces_status_cases(tmp_path, name):
    source = os.path.join(ROOT, "tests", "cases", name)
    for file_name in ("samples.hex", "packets.hex", "packet_times.hex", "case.hex", "counts.hex"):
        shutil.copy(os.path.join(source, file_name), tmp_path / file_name)
    assert vireo_model.main(["--case", str(tmp_path)]) == 0
    for file_name in ("reports.hex", "readbacks.hex", "counts.hex"):
        with open(os.path.join(source, file_name)) as committed, open(tmp_path / file_name) as fresh:
            assert committed.read() == fresh.read(), file_name


# 512 points

@pytest.fixture
def points_512():
    generate.configure(9)
    yield
    generate.configure(vireo_model.POINTS_LOG2)


def test_fft_512_against_numpy():
    random = np.random.default_rng(5)
    order = bit_reverse_table(9)
    re = random.integers(-3000, 3000, 512)
    im = random.integers(-3000, 3000, 512)
    out_re, out_im = fft_record(re, im)
    reference = np.fft.fft(re + 1j * im)[order] / (1 << 5)
    error = np.abs(out_re + 1j * out_im - reference).max()
    print(f"largest error {error:.2f} LSB")
    assert error < 8


def test_length_outside_the_model_is_refused():
    case = {"samples": np.zeros(10, dtype=np.int64), "packets": [], "packet_times": [], "ready_mode": 0,
            "ready_low": (0, 0), "packet_mode": 0, "seed": 1, "resets": []}
    with pytest.raises(ValueError, match="not one the model runs"):
        vireo_model.Model(case, points_log2=10)


def running_run(points, reads):
    """A 512-point run with reads of the first handed bank at the given times after its hand-over."""
    stimulus = generate.standard_stimulus(7, 5, 1.1)
    stimulus.build()
    packets = generate.Packets()
    packets.load(0, stimulus.ref_phase())
    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
    running = generate.running_bank_reads(stimulus, packets)
    handover = running["reads"][0][0]
    for offset, bin_number, count in reads:
        packets.read(handover + offset, generate.SPECTRUM + 256 * running["bank"] + bin_number, count)
    case = generate.build_case(stimulus, packets, generate.control_words())
    return vireo_model.run_case(case, points_log2=points), running


def test_read_while_running_keeps_the_bins_not_yet_rewritten(points_512):
    model, running = running_run(9, [(0, 0, 16), (1400, 63, 2)])
    epoch = model.datapath.epochs[0]
    records = {record.index: record for record in epoch["records"]}
    handed, rewriting = records[running["handed"]], records[running["rewriting"]]
    values = [operation.value for operation in model.operations if operation.kind == "read"]
    print(f"bins 0 to 15: {values[:16]}, bins 63 and 64: {values[16:]}")
    assert values[:16] == [int(value) for value in handed.power[:16]]
    assert values[16:] == [int(handed.power[63]), int(rewriting.power[64])]


def test_read_that_meets_the_rewrite_is_refused(points_512):
    with pytest.raises(vireo_model.TimingError, match="meets its write by record"):
        running_run(9, [(1000, 0, 1)])


# CONTROL writes at a known edge, quick starts and the record entries

def run_bit_run(lead):
    """CONTROL writes whose data words are offered the given cycles before a sweep marker and a reverse boundary."""
    stimulus = generate.standard_stimulus(7, 5, 1.1)
    stimulus.build()
    packets = generate.Packets()
    packets.load(0, stimulus.ref_phase())
    marker = generate.sweep_cycle(stimulus, 1)
    boundary = generate.sweep_cycle(stimulus, 3) + generate.HALF
    packets.write(marker - lead - 1, generate.CONTROL, [1])
    packets.write(boundary - lead - 1, generate.CONTROL, [0])
    case = generate.build_case(stimulus, packets, generate.control_words())
    return vireo_model.run_case(case), marker, boundary


@pytest.mark.parametrize("lead", [0, 1])
def test_control_write_reaches_the_run_bit_at_the_next_edge(lead):
    model, marker, boundary = run_bit_run(lead)
    writes = [operation for operation in model.operations if operation.address == generate.CONTROL]
    starts = model.datapath.epochs[0]["starts"]
    stops = [cycle for cycle, _, _ in model.events.get("stop")]
    print(f"data words {lead} cycles ahead: starts {starts}, stops {stops}")
    assert all(operation.exact for operation in writes)
    if lead:
        assert starts == [marker] and stops == [boundary]
    else:
        assert starts == [marker + generate.PERIOD] and stops == [boundary + generate.HALF]


def test_control_write_behind_a_read_keeps_the_decode_allowance():
    stimulus = generate.standard_stimulus(7, 5, 1.1, targets=False)
    stimulus.build()
    packets = generate.Packets()
    packets.load(0, stimulus.ref_phase())
    packets.read(generate.middle(stimulus, 0, 1) - 10, generate.LOOP, 1)
    packets.write(generate.middle(stimulus, 0, 1), generate.CONTROL, [1])
    model = vireo_model.run_case(generate.build_case(stimulus, packets, generate.control_words()))
    writes = [operation for operation in model.operations if operation.kind == "write"
              and operation.address == generate.CONTROL]
    assert len(writes) == 1 and not writes[0].exact


def test_quick_start_loses_every_record_from_before_it():
    stimulus, packets, control, stop = generate.quick_restart_stimulus()
    model = vireo_model.run_case(generate.build_case(stimulus, packets, control))
    epoch = model.datapath.epochs[0]
    pulse = epoch["starts"][1] + 1
    last_run = [record for record in epoch["records"] if record.run == 0]
    completions = [model.completion_cycle(epoch, record.index, vireo_model.PIPELINE_MIN) for record in last_run[-3:]]
    print(f"stop at {stop}, pulse at {pulse}, the last three records complete from {completions}")

    # two completions after the pulse would not cover the stopped record
    assert min(completions) > pulse
    assert not set(record.index for record in last_run[-3:]) & set(epoch["reported"])
    numbers = [group["sweep"] for group in model.groups]
    assert numbers == [0, 3, 4, 5]


def test_start_between_a_completion_and_its_hand_over_drops_the_record():
    stimulus, packets, control, stop = generate.quick_restart_stimulus(53)
    case = generate.build_case(stimulus, packets, control)
    model = vireo_model.run_case(case)
    epoch = model.datapath.epochs[0]
    oldest = [record for record in epoch["records"] if record.run == 0][-3]
    swaps = {index: swap for index, _, _, swap, _ in epoch["swaps"]}
    print(f"record {oldest.index} swaps {swaps.get(oldest.index)}, groups {[g['sweep'] for g in model.groups]}")
    assert oldest.index not in epoch["reported"] and swaps.get(oldest.index) is None
    assert oldest.sweep not in [group["sweep"] for group in model.groups]

    # whether the banks swapped rests on the pipeline depth, so STATUS bit 2 can not be read after it
    packets.read(stop + 3000, generate.STATUS, 1)
    with pytest.raises(vireo_model.TimingError, match="only for some pipeline depths"):
        vireo_model.run_case(generate.build_case(stimulus, packets, control))


def test_marker_with_four_records_waiting_is_no_start():
    stimulus, packets, _, stop = generate.entries_full_stimulus()
    model = vireo_model.run_case(generate.build_case(stimulus, packets, generate.control_words()))
    refused = [cycle for cycle, _, _ in model.events.get("start_refused")]
    numbers = [number for cycle, number in model.datapath.sweep_starts if cycle > stop]
    print(f"stop at {stop}, refused {refused}, sweeps numbered after the stop {numbers}")
    assert refused == [stop + 8]
    assert numbers == [] and model.datapath.epochs[0]["starts"] == [generate.sweep_cycle(stimulus, 1)]
    assert not model.events.get("invalid") and not model.events.get("ignored_boundary")


def test_start_marker_near_a_record_done_is_rejected():
    stimulus, packets, _, _ = generate.entries_full_stimulus(spacing=16)
    with pytest.raises(vireo_model.TimingError, match="four records waiting"):
        vireo_model.run_case(generate.build_case(stimulus, packets, generate.control_words()))


@pytest.mark.parametrize("name", ["restart_quick", "restart_handover", "start_entries_full", "run_toggle"])
def test_command_line_reproduces_restart_cases(tmp_path, name):
    source = os.path.join(ROOT, "tests", "cases", name)
    for file_name in ("samples.hex", "packets.hex", "packet_times.hex", "case.hex", "counts.hex"):
        shutil.copy(os.path.join(source, file_name), tmp_path / file_name)
    assert vireo_model.main(["--case", str(tmp_path)]) == 0
    for file_name in ("reports.hex", "readbacks.hex", "counts.hex"):
        with open(os.path.join(source, file_name)) as committed, open(tmp_path / file_name) as fresh:
            assert committed.read() == fresh.read(), file_name
