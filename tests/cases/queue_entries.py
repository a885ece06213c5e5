# Queue entries, window ties and saturated sums

import numpy as np

from model.backend import record_power
from model.datapath import POINT_LATENCY, QUEUE_DEPTH
from model.fft import _factors, bit_reverse_table, cmul, rhe, sat14

NAME = "queue_entries"

# A weight of 3 * 2**13 puts every product 4*d*w of an odd design value d on a rounding tie.
TIE_WEIGHT = 0x6000

# A short forward half leaves a long fill while the next points queue. At 256 points 26 samples give 7 points
# and 249 fill zeros, and up to 63 points wait, one short of a drop. At 512 points 780 samples give 390 points
# and 122 fill zeros, and up to 61 points wait.
SHORT_SAMPLES = {256: 26, 512: 780}

# A strong tone at bin 44 and phase pi/4 drives stage-6 sums past both ends of the range in both parts.
SATURATING_BIN = 44
SATURATING_PHASE = np.pi / 4
SATURATING_AMPLITUDE = 2000
NOISE_AMPLITUDE = 40

READ_DELAY = 600
STAGE = 6
CLAMPS = {"upper": (8191, 7167), "lower": (-8192, -7168)}


def length_log2(inputs):
    return len(inputs).bit_length() - 1


def designed_record(seed, points):
    """Tone plus fixed noise, so that neighbouring points differ."""
    position = np.arange(points)
    noise = np.random.default_rng(seed).integers(-NOISE_AMPLITUDE, NOISE_AMPLITUDE + 1, points)
    values = SATURATING_AMPLITUDE * np.cos(2 * np.pi * SATURATING_BIN * position / points + SATURATING_PHASE)
    return np.clip(np.round(values) + noise, -2048, 2047).astype(np.int64)


def pushes(model, records):
    """Every point pushed into the queue, in order, with its cycle, address, record and place."""
    arrivals = sorted(cycle + POINT_LATENCY for cycle, _, _ in model.events.get("window_read"))
    points = [(record, place) for record in records for place in range(record.pushed)]
    if len(arrivals) != len(points):
        raise SystemExit(f"{NAME}: {len(arrivals)} points scheduled but {len(points)} pushed")
    return [(cycle, number % QUEUE_DEPTH, record, place)
            for number, (cycle, (record, place)) in enumerate(zip(arrivals, points))]


def stored_reads(model, pushed):
    """Points that wait in the queue and are read from their entry, not bypassed."""
    steps = model.datapath.epochs[0]["steps"]
    found = []
    for cycle, address, record, place in pushed:
        taken = steps[len(record.inputs) * record.index + place]
        if taken > cycle + 1:
            found.append((taken, address, record, place))
    return found


def pushed_entries(reached, record):
    return [address for address, found in reached.items() if any(item[0] == record.index for item in found)]


def power_changes(record, place, value):
    inputs = np.array(record.inputs, dtype=np.int64)
    inputs[place] = value
    return not np.array_equal(record_power(inputs, length_log2(inputs)), record.power)


def check_entries(model, records, read_records):
    """Every entry is read from storage in a record read back, where a lost or a stale write shows."""
    pushed = pushes(model, records)
    reached = {}
    for taken, address, record, place in stored_reads(model, pushed):
        if record not in read_records:
            continue

        # An entry never written holds its start value, and an entry written at every other push holds the
        # last point pushed elsewhere before the read.
        value = record.inputs[place]
        others = [other.inputs[number] for cycle, entry, other, number in pushed
                  if entry != address and cycle < taken - 1]
        if value in (0, -1) or not others:
            continue
        if all(power_changes(record, place, guess) for guess in (0, -1, others[-1])):
            reached.setdefault(address, []).append((record.index, place, value))

    # report the points that wait and the entries that they pass through
    for record in read_records:
        places = sorted(place for found in reached.values() for index, place, _ in found if index == record.index)
        print(f"{NAME}: record {record.index}: {len(places)} points from {places[0]} to {places[-1]} are read "
              f"from their entries, {len(pushed_entries(reached, record))} entries in all")
    missing = sorted(set(range(QUEUE_DEPTH)) - set(reached))
    print(f"{NAME}: {QUEUE_DEPTH - len(missing)} of {QUEUE_DEPTH} queue entries are read from storage in a "
          f"record read back")
    if missing:
        raise SystemExit(f"{NAME}: queue entries {missing} are never read from storage in a record read back")


def check_ties(record, design):
    """The record holds points on rounding ties that round down, and the wrong rounding shows."""
    inputs = np.array(record.inputs, dtype=np.int64)
    if list(inputs) != [rhe(4 * int(value) * TIE_WEIGHT, 16) for value in design]:
        raise SystemExit(f"{NAME}: record {record.index} does not hold its designed points")
    products = [4 * int(value) * TIE_WEIGHT for value in design]
    ties = [place for place, product in enumerate(products) if product & 0x1FFFF == 0x8000]
    raised = inputs.copy()
    raised[ties] += 1
    changed = record_power(raised, length_log2(inputs))
    bins = int(np.count_nonzero(changed != record.power))
    print(f"{NAME}: record {record.index} has {len(ties)} points on ties that round down, "
          f"rounding them up changes {bins} bins")
    if not ties or not bins:
        raise SystemExit(f"{NAME}: record {record.index} shows no window rounding tie")


def clamped_power(inputs, part, side):
    """Power of a record whose stage-6 sums clamp at a wrong value past one end, in one part."""
    log2n = length_log2(inputs)
    limit, wrong = CLAMPS[side]
    values = [np.array(inputs, dtype=np.int64), np.zeros(len(inputs), dtype=np.int64)]
    position = np.arange(len(inputs))
    for stage, (cosines, sines, _, _) in enumerate(_factors(log2n), start=1):
        span = 1 << (log2n - stage)
        index = position.reshape(-1, 2 * span)
        top = index[:, :span].ravel()
        bottom = index[:, span:].ravel()
        for number, value in enumerate(values):
            total = value[top] + value[bottom]
            difference = value[top] - value[bottom]
            if stage % 2 == 1:
                total, difference = rhe(total, 1), rhe(difference, 1)
            clamped = sat14(total)
            if stage == STAGE and number == part:
                beyond = total > limit if side == "upper" else total < limit
                clamped = np.where(beyond, wrong, clamped)
            value[top], value[bottom] = clamped, sat14(difference)
        select = (cosines != 4096) | (sines != 0)
        if select.any():
            values[0][select], values[1][select] = cmul(values[0][select], values[1][select],
                                                        cosines[select], sines[select])
    bins = bit_reverse_table(log2n)[:len(inputs) // 2]
    return values[0][bins] ** 2 + values[1][bins] ** 2


def check_clamps(record):
    """A wrong clamp value of either stage-6 sum at either end must change the record's power."""
    if not np.array_equal(clamped_power(record.inputs, None, "upper"), record.power):
        raise SystemExit(f"{NAME}: the clamp model differs from the reference model for record {record.index}")
    for part, name in enumerate(("real", "imaginary")):
        for side in CLAMPS:
            changed = clamped_power(record.inputs, part, side) != record.power
            print(f"{NAME}: record {record.index}, {name} stage-{STAGE} sums clamped wrong at the {side} end "
                  f"change bins {np.nonzero(changed)[0].tolist()}")
            if not changed.any():
                raise SystemExit(f"{NAME}: record {record.index} shows no {side} clamp of the {name} "
                                 f"stage-{STAGE} sums")


def case_queue_entries(base):
    run = base.DesignedRun()
    run.lead(base.DESIGNED_LEAD)
    design = designed_record(1717, base.POINTS)

    # a whole sweep, a short forward half and the queued record, then a stop at the next reverse boundary
    run.sweep(base.FOUR_TONES, base.FOUR_REVERSE)
    run.sweep(base.FOUR_TONES, length=SHORT_SAMPLES[base.POINTS])
    queued = run.sweep(design, base.FOUR_REVERSE)
    stopped = run.sweep(base.FOUR_TONES, base.FOUR_REVERSE)
    run.sweep()
    run.idle(base.DESIGNED_TAIL)

    # load with the tie weight in every window word
    packets = base.Packets()
    packets.write(0, base.WARP, base.designed_warp())
    packets.write(0, base.WINDOW, [TIE_WEIGHT] * base.BINS)
    packets.registers(0, 0)
    packets.write(base.DESIGNED_LEAD - 300, base.CONTROL, [1])
    packets.write(stopped + base.HALF // 2, base.CONTROL, [0])

    # read the bank of the last record handed before the stop
    probe, _ = base.dry_run(run, packets)
    probe.outputs()
    epoch = probe.datapath.epochs[0]
    last = base.handed(epoch, stopped + base.HALF)[-1]
    packets.read(stopped + base.HALF + READ_DELAY, base.SPECTRUM + base.BINS * probe.bank_of(epoch, last.index),
                 base.BINS)

    directed = base.Directed(NAME)
    model = directed.run(run, packets, base.control_words(seed=171))
    epoch = model.datapath.epochs[0]
    if len(model.datapath.epochs) != 1 or model.events.get("drop_queue"):
        raise SystemExit(f"{NAME}: the case needs one epoch and no point dropped at the queue")

    # check that the bank read holds the queued record
    record = directed.record(queued, 0)
    if [int(value) for value in record.power] != [word & 0xFFFFFFF for word in model.readbacks]:
        raise SystemExit(f"{NAME}: the bank read after the stop does not hold record {record.index}")
    print(f"{NAME}: record {record.index} (sweep {record.sweep}) is read back after the stop")

    check_ties(record, design)
    check_clamps(record)
    check_entries(model, epoch["records"], [record])
    return directed.write()


def register(cases, base):
    cases[NAME] = lambda: case_queue_entries(base)
