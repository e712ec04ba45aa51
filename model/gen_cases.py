import argparse
import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import tc_model as tc

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# the testbench reads LANE_STATUS during the last crossings of a case, because
# every lane loses lock once the lanes go to zero
STATUS_HOLD = 64


@dataclass
class Lane:
    slip: int = 0
    late: int = 0
    drift_at: int = None
    drift_late: int = None
    silent: object = range(0)

    def lateness(self, crossing):
        if self.drift_at is not None and crossing >= self.drift_at:
            return self.drift_late
        return self.late


@dataclass
class Case:
    name: str
    crossings: int
    offset: int
    content: dict
    lanes: list
    gains: list = field(default_factory=lambda: [tc.UNITY_GAIN] * tc.CELLS)
    thresholds: list = field(default_factory=lambda: [0] * tc.CELLS)


# lane words

def transmitted(case, lane, crossing):
    codes = case.content.get(crossing, [0] * tc.CELLS)
    word = 0b10 << 30 | (crossing % 4) << 28
    for row in range(tc.ROWS):
        word |= codes[tc.ROWS * lane + row] << (7 * row)
    return word


def received(case, lane, crossing):
    plan = case.lanes[lane]
    if crossing in plan.silent:
        return 0
    source = crossing - plan.lateness(crossing)
    word = transmitted(case, lane, source)
    slip = plan.slip
    if slip == 0:
        return word
    earlier = transmitted(case, lane, source - 1)
    return ((earlier & ((1 << slip) - 1)) << (32 - slip)) | (word >> slip)


# occupancy

def realistic_code(rng):
    roll = rng.random()
    if roll < 0.35:
        return 0
    if roll < 0.85:
        exponent = rng.randrange(0, 4)
    elif roll < 0.97:
        exponent = rng.randrange(4, 9)
    else:
        exponent = rng.randrange(9, 16)
    return exponent << 3 | rng.randrange(8)


def realistic_event(rng):
    roll = rng.random()
    if roll < 0.05:
        return [0] * tc.CELLS
    if roll < 0.10:
        codes = [0] * tc.CELLS
        for address in rng.sample(range(tc.CELLS), rng.randrange(1, 5)):
            codes[address] = rng.randrange(1, 128)
        return codes
    return [realistic_code(rng) for _ in range(tc.CELLS)]


def sparse_event(rng):
    codes = [0] * tc.CELLS
    if rng.random() < 0.4:
        return codes
    for address in rng.sample(range(tc.CELLS), rng.randrange(1, 6)):
        codes[address] = rng.randrange(1, 3) << 3 | rng.randrange(8)
    return codes


def dense_event(rng, cells):
    codes = [0] * tc.CELLS
    for address in rng.sample(range(tc.CELLS), cells):
        codes[address] = rng.randrange(2, 16) << 3 | rng.randrange(8)
    return codes


def random_slips(rng):
    return [rng.randrange(tc.SLIPS) for _ in range(tc.LANES)]


# cases

def workload_case():
    rng = random.Random(101)
    crossings = 440
    content = {crossing: realistic_event(rng) for crossing in range(-4, crossings)}
    gains = [rng.randrange(0xC0, 0x180) for _ in range(tc.CELLS)]
    for address in rng.sample(range(tc.CELLS), 3):
        gains[address] = 0x3FF
    gains[rng.randrange(tc.CELLS)] = 0
    thresholds = [rng.randrange(0, 0x30) for _ in range(tc.CELLS)]
    lanes = [Lane() for _ in range(tc.LANES)]

    # lane 0 misses two headers right after it locks in crossing 4, which
    # must not lose lock
    lanes[0].silent = range(4, 6)
    return Case("workload", crossings, 0, content, lanes, gains, thresholds)


def slips_case(name, seed, slips):
    rng = random.Random(seed)
    crossings = 112
    content = {crossing: [rng.randrange(128) for _ in range(tc.CELLS)]
               for crossing in range(-4, crossings)}
    order = list(slips)
    rng.shuffle(order)
    lanes = [Lane(slip=slip) for slip in order]
    return Case(name, crossings, 0, content, lanes)


def skew_case():
    rng = random.Random(303)
    crossings = 160
    content = {crossing: realistic_event(rng) for crossing in range(-4, crossings)}
    slips = random_slips(rng)
    lanes = [Lane(slip=slips[lane], late=1 if lane < 6 else 0) for lane in range(tc.LANES)]
    return Case("skew", crossings, 1, content, lanes)


def fold_case():
    rng = random.Random(404)
    crossings = 200
    content = {}
    for crossing in range(-4, crossings):
        kind = rng.choices(["dense", "empty", "slice", "seventeen"], [55, 15, 15, 15])[0]
        if kind == "dense":
            codes = dense_event(rng, rng.randrange(17, tc.CELLS + 1))
        elif kind == "empty":
            codes = [0] * tc.CELLS
        elif kind == "slice":
            codes = [0] * tc.CELLS
            full = rng.randrange(tc.SLICES)
            for address in range(tc.SLICE_CELLS * full, tc.SLICE_CELLS * (full + 1)):
                codes[address] = rng.randrange(2, 16) << 3 | rng.randrange(8)
            for address in rng.sample(range(tc.CELLS), 6):
                if codes[address] == 0:
                    codes[address] = rng.randrange(1, 128)
        else:
            codes = dense_event(rng, 17)
        content[crossing] = codes
    gains = [rng.randrange(0x100, 0x400) for _ in range(tc.CELLS)]
    thresholds = [0] * tc.CELLS
    for address in rng.sample(range(tc.CELLS), 6):
        thresholds[address] = rng.randrange(0x40, 0x100)
    lanes = [Lane(slip=slip) for slip in random_slips(rng)]
    return Case("fold", crossings, 0, content, lanes, gains, thresholds)


def maximum_case():
    rng = random.Random(505)
    crossings = 140
    full = [0x7F] * tc.CELLS
    content = {}
    for crossing in range(-4, crossings):
        if 60 <= crossing < 90 and crossing % 2:
            content[crossing] = [0] * tc.CELLS
        else:
            content[crossing] = full
    gains = [tc.UNITY_GAIN if address % 4 < 2 else 0x3FF for address in range(tc.CELLS)]
    lanes = [Lane(slip=slip) for slip in random_slips(rng)]
    return Case("maximum", crossings, 0, content, lanes, gains)


def lock_case():
    rng = random.Random(606)
    crossings = 240
    content = {crossing: realistic_event(rng) for crossing in range(-4, crossings)}
    slips = random_slips(rng)
    lanes = [Lane(slip=slip) for slip in slips]

    # lane 4 goes silent and hunts again
    lanes[4].silent = range(70, 76)
    # every other lane first misses three headers, which must not lose lock,
    # and later four, which must
    for lane in range(tc.LANES):
        if lane != 4:
            lanes[lane].silent = list(range(56, 59)) + list(range(96, 100))

    # lane 9 starts at the late edge of the window and slips one more crossing
    lanes[9].late = 1
    lanes[9].drift_at = 110
    lanes[9].drift_late = 2
    return Case("lock", crossings, 1, content, lanes)


def orbit_case():
    rng = random.Random(707)
    crossings = 3600
    content = {}
    for crossing in range(-4, crossings):
        if 200 <= crossing < 216 or 3550 <= crossing < 3574:
            content[crossing] = dense_event(rng, rng.randrange(20, tc.CELLS + 1))
        else:
            content[crossing] = sparse_event(rng)
    slips = random_slips(rng)
    lanes = [Lane(slip=slips[lane], late=rng.randrange(4)) for lane in range(tc.LANES)]
    return Case("orbit", crossings, 3, content, lanes)


def all_cases():
    cases = [workload_case()]
    cases.append(slips_case("slips_a", 201, range(0, 12)))
    cases.append(slips_case("slips_b", 202, range(12, 24)))
    cases.append(slips_case("slips_c", 203, list(range(24, 32)) + [0, 5, 17, 31]))
    cases.append(skew_case())
    cases.append(fold_case())
    cases.append(maximum_case())
    cases.append(lock_case())
    cases.append(orbit_case())
    return cases


# run and check

def configuration(case):
    writes = [(tc.CONTROL, case.offset)]
    for address, gain in enumerate(case.gains):
        if gain != tc.UNITY_GAIN:
            writes.append((tc.GAIN_BASE + 4 * address, gain))
    for address, threshold in enumerate(case.thresholds):
        if threshold:
            writes.append((tc.THRESHOLD_BASE + 4 * address, threshold))
    return writes


def run(case, top_k):
    model = tc.Concentrator(top_k)
    writes = configuration(case)
    for address, data in writes:
        model.write(address, data)

    lane_lines = []
    statuses = []
    locks = [[] for _ in range(tc.LANES)]
    for crossing in range(case.crossings):
        words = [received(case, lane, crossing) for lane in range(tc.LANES)]
        was_locked = [aligner.locked for aligner in model.aligners]
        model.step(words)
        for lane, aligner in enumerate(model.aligners):
            if aligner.locked and not was_locked[lane]:
                locks[lane].append((crossing, aligner.slip))
        value = 0
        for lane, word in enumerate(words):
            value |= word << (32 * lane)
        lane_lines.append(f"{value:096x}")
        statuses.append(tuple(model.lane_status(slice_index) for slice_index in range(tc.SLICES)))

    # every lane locks at its own slip and stays still to the end
    for lane, plan in enumerate(case.lanes):
        if not locks[lane]:
            raise AssertionError(f"{case.name}: lane {lane} never locks")
        for crossing, slip in locks[lane]:
            if slip != plan.slip:
                raise AssertionError(f"{case.name}: lane {lane} locks at slip {slip}, "
                                     f"not {plan.slip}, in crossing {crossing}")
    if len(set(statuses[-STATUS_HOLD:])) != 1:
        raise AssertionError(f"{case.name}: lane status moves in the last {STATUS_HOLD} crossings")

    # the decoder reads back every complete frame
    words = model.stream()
    decoded = tc.decode_stream(words)
    expected = [frame.fields() for frame in model.frames]
    if [frame.fields() for frame in decoded] != expected[:len(decoded)]:
        raise AssertionError(f"{case.name}: decoded frames differ from the model")
    if len(decoded) < len(expected) - 1:
        raise AssertionError(f"{case.name}: decoder stops early")

    files = {
        "info.hex": f"{case.crossings:x}\n{len(words):x}\n{case.offset:x}\n{len(writes):x}\n",
        "config.hex": "".join(f"{address:03x} {data:08x}\n" for address, data in writes),
        "lanes.hex": "".join(line + "\n" for line in lane_lines),
        "stream.hex": "".join(f"{word:032x}\n" for word in words),
        "status.hex": "".join(f"{value:08x}\n" for value in statuses[-1]),
    }
    return files, model, locks


def summary(case, model, locks):
    frames = model.frames
    offsets = Counter(frame.offset for frame in frames)
    loaded = Counter(frame.offset for frame in frames if frame.folded)
    counts = Counter(frame.count for frame in frames)
    lines = [f"{case.name}: {case.crossings} crossings, {len(frames)} frames, "
             f"{2 * len(frames)} words, OFFSET {case.offset}"]
    lines.append("  offsets " + " ".join(f"{offset}:{number}"
                                         for offset, number in offsets.most_common(8)))
    lines.append("  offsets of folded frames " + " ".join(
        f"{offset}:{number}" for offset, number in loaded.most_common(6)))
    lines.append("  N " + " ".join(f"{count}:{counts[count]}" for count in sorted(counts)))
    lines.append(f"  folded {sum(frame.folded for frame in frames)}, "
                 f"lane_fault {sum(frame.lane_fault for frame in frames)}, "
                 f"resync {sum(frame.resync for frame in frames)}, "
                 f"events 0 and 1 of an orbit {sum(frame.event < 2 for frame in frames)}")
    lines.append(f"  largest coarse sum {max(max(frame.coarse_sums) for frame in frames)}")
    first = [locks[lane][0][0] for lane in range(tc.LANES)]
    slips = [aligner.slip for aligner in model.aligners]
    delays = [aligner.delay for aligner in model.aligners]
    errors = [lane for lane, aligner in enumerate(model.aligners) if aligner.delay_error]
    relocks = [lane for lane in range(tc.LANES) if len(locks[lane]) > 1]
    lines.append(f"  slips {slips}")
    lines.append(f"  delays {delays}, first lock in crossing {min(first)} to {max(first)}, "
                 f"locked again {relocks}, delay error {errors}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of tests/cases.")
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--top-k", type=int, default=None)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    arguments = parser.parse_args()

    top_k = tc.package_parameter("TOP_K") if arguments.top_k is None else arguments.top_k
    print(f"TOP_K {top_k}")
    different = []
    for case in all_cases():
        files, model, locks = run(case, top_k)
        print(summary(case, model, locks))
        folder = arguments.output / case.name
        if arguments.check:
            for name, text in files.items():
                path = folder / name
                if not path.exists() or path.read_text() != text:
                    different.append(str(path))
            continue
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (folder / name).write_text(text)

    if different:
        print("differ from the generator: " + " ".join(different))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
