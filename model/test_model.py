import random
import unittest

import gen_cases
import tc_model as tc

TOP_K = tc.package_parameter("TOP_K")


def word(crossing, codes=(0, 0, 0, 0)):
    value = 0b10 << 30 | (crossing % 4) << 28
    for row, code in enumerate(codes):
        value |= code << (7 * row)
    return value


def cut(stream, crossing, slip):
    if slip == 0:
        return stream(crossing)
    earlier = stream(crossing - 1) & ((1 << slip) - 1)
    return earlier << (32 - slip) | stream(crossing) >> slip


def run_events(events, gains=None, thresholds=None, lead=40):
    model = tc.Concentrator(TOP_K)
    for address, gain in enumerate(gains or []):
        model.write(tc.GAIN_BASE + 4 * address, gain)
    for address, threshold in enumerate(thresholds or []):
        model.write(tc.THRESHOLD_BASE + 4 * address, threshold)

    def lane_word(lane, crossing):
        index = crossing - lead
        codes = events[index] if 0 <= index < len(events) else [0] * tc.CELLS
        return word(crossing, codes[4 * lane:4 * lane + 4])

    # slip 1 locks in crossing 4, so every event after the lead is complete
    for crossing in range(lead + len(events) + 1):
        model.step([cut(lambda x: lane_word(lane, x), crossing, 1) for lane in range(tc.LANES)])
    return model, model.frames[lead:lead + len(events)]


class CodeTest(unittest.TestCase):
    def test_input_codes(self):
        self.assertEqual(tc.input_value(0x07), 7)
        self.assertEqual(tc.input_value(0x08), 8)
        self.assertEqual(tc.input_value(0x7F), 245760)

    def test_output_codes(self):
        self.assertEqual(tc.output_code(31), 31)
        self.assertEqual(tc.output_code(32), 0x20)
        self.assertEqual(tc.output_code(245760), 0x1BC)
        self.assertEqual(tc.output_code(982080), 0x1FB)
        self.assertEqual(tc.output_value(0x1FB), 966656)
        self.assertEqual(tc.coarse_value(0x1FF), 8257536)
        previous = 0
        for value in list(range(0, 4096)) + list(range(4096, 1 << 20, 97)) + [(1 << 20) - 1]:
            code = tc.output_code(value)
            decoded = tc.output_value(code)
            self.assertLessEqual(decoded, value)
            self.assertLess(value - decoded, max(1, 1 << max(0, value.bit_length() - 6)))
            self.assertGreaterEqual(code, previous)
            previous = code

    def test_regions(self):
        self.assertEqual(tc.coarse_index(0), 0)
        self.assertEqual(tc.coarse_index(3), 1)
        self.assertEqual(tc.coarse_index(8), 2)
        self.assertEqual(tc.coarse_index(47), 1)
        self.assertEqual(tc.coarse_index(44), 0)
        self.assertEqual(tc.coarse_index(43), 7)


class AlignerTest(unittest.TestCase):
    def test_lock_at_every_slip(self):
        rng = random.Random(1)
        data = {x: [rng.randrange(128) for _ in range(4)] for x in range(-2, 80)}
        for slip in range(tc.SLIPS):
            aligner = tc.LaneAligner()
            outputs = []
            for crossing in range(80):
                received = cut(lambda x: word(x, data[x]), crossing, slip)
                outputs.append((aligner.step(received, crossing, 0), aligner.locked))
            self.assertTrue(aligner.locked)
            self.assertEqual(aligner.slip, slip)
            self.assertEqual(aligner.delay, 0)
            self.assertFalse(aligner.delay_error)
            for crossing in range(60, 80):
                self.assertEqual(outputs[crossing][0], word(crossing - 1, data[crossing - 1]) & tc.DATA_MASK)

    def test_late_lanes_in_window(self):
        rng = random.Random(4)
        data = {x: [rng.randrange(128) for _ in range(4)] for x in range(-8, 84)}
        for offset in range(4):
            for late in range(offset - 3, offset + 1):
                aligner = tc.LaneAligner()
                for crossing in range(80):
                    source = crossing - late
                    output = aligner.step(word(source, data[source]), crossing, offset)
                self.assertTrue(aligner.locked)
                self.assertEqual(aligner.delay, (offset - late) % 4)
                event = 79 - 1 - offset
                self.assertEqual(output, word(event, data[event]) & tc.DATA_MASK)

    def test_hunt_passes_a_constant_header(self):
        # row 0 held at 0x20 puts a valid header with a fixed h at slip 4
        aligner = tc.LaneAligner()
        for crossing in range(300):
            aligner.step(cut(lambda x: word(x, [0x20, 0, 0, 0]), crossing, 10), crossing, 0)
        self.assertTrue(aligner.locked)
        self.assertEqual(aligner.slip, 10)

    def test_on_time_lane_locks_at_once(self):
        aligner = tc.LaneAligner()
        for crossing in range(5):
            aligner.step(word(crossing), crossing, 0)
        self.assertTrue(aligner.locked)
        self.assertEqual(aligner.slip, 0)

    def test_unlocked_lane_is_zero(self):
        aligner = tc.LaneAligner()
        for crossing in range(3):
            self.assertEqual(aligner.step(word(crossing, [5, 6, 7, 8]), crossing, 0), 0)
        self.assertFalse(aligner.locked)

    def test_loss_and_return(self):
        aligner = tc.LaneAligner()
        for crossing in range(40):
            aligner.step(word(crossing), crossing, 0)
        self.assertTrue(aligner.locked)
        for crossing in range(40, 44):
            aligner.step(0, crossing, 0)
        self.assertTrue(aligner.locked)
        aligner.step(0, 44, 0)
        self.assertFalse(aligner.locked)
        self.assertEqual(aligner.slip, 0)
        aligner.step(0, 45, 0)
        self.assertEqual(aligner.slip, 1)

    def test_drift_sets_delay_error(self):
        aligner = tc.LaneAligner()
        for crossing in range(40):
            aligner.step(word(crossing), crossing, 0)
        self.assertEqual(aligner.delay, 0)
        for crossing in range(40, 60):
            aligner.step(word(crossing - 1), crossing, 0)
        self.assertTrue(aligner.locked)
        self.assertTrue(aligner.delay_error)
        self.assertEqual(aligner.delay, 3)


class FrameTest(unittest.TestCase):
    def test_empty_events(self):
        model, frames = run_events([[0] * tc.CELLS] * 6)
        for frame in frames:
            self.assertEqual(frame.count, 0)
            self.assertEqual(frame.length, tc.FIXED_BITS)
            self.assertEqual(frame.offset, 0)
            self.assertFalse(frame.lane_fault)
            self.assertFalse(frame.folded)
            self.assertEqual(frame.coarse_codes, [0] * tc.COARSE_SUMS)

    def test_sustained_full_load(self):
        model, frames = run_events([[0x7F] * tc.CELLS] * 30)
        offsets = [frame.offset for frame in frames[-9:]]
        self.assertEqual(sorted(set(offsets)), [120, 123, 126])
        self.assertEqual({frame.count for frame in frames[-9:]}, {13, 14})
        self.assertTrue(all(frame.folded for frame in frames[-9:]))

    def test_coarse_sums_by_half(self):
        rng = random.Random(2)
        events = [[rng.randrange(128) if rng.random() < 0.7 else 0 for _ in range(tc.CELLS)]
                  for _ in range(40)]
        gains = [rng.randrange(1024) for _ in range(tc.CELLS)]
        thresholds = [rng.randrange(0x80) for _ in range(tc.CELLS)]
        model, frames = run_events(events, gains, thresholds)
        for codes, frame in zip(events, frames):
            expected = [0] * tc.COARSE_SUMS
            for address, code in enumerate(codes):
                energy = tc.input_value(code) * gains[address] >> 8
                output = tc.output_code(energy)
                if output and output >= thresholds[address]:
                    expected[tc.coarse_index(address)] += energy
            for address, output in frame.sent:
                expected[tc.coarse_index(address)] -= tc.output_value(output)
            self.assertEqual(frame.coarse_sums, expected)
            self.assertEqual(frame.coarse_codes, [tc.coarse_code(total) for total in expected])

    def test_sent_cells_are_the_top_of_the_event(self):
        rng = random.Random(3)
        events = [[rng.randrange(128) for _ in range(tc.CELLS)] for _ in range(20)]
        model, frames = run_events(events)
        for codes, frame in zip(events, frames):
            outputs = [tc.output_code(tc.input_value(code)) for code in codes]
            per_slice = []
            for slice_index in range(tc.SLICES):
                cells = range(12 * slice_index, 12 * slice_index + 12)
                per_slice += sorted(cells, key=lambda a: (-outputs[a], a))[:TOP_K]
            best = sorted(per_slice, key=lambda a: (-outputs[a], a))[:frame.count]
            self.assertEqual(frame.sent, [(a, outputs[a]) for a in sorted(best)])

    def test_header(self):
        frame = tc.Frame(index=300, event=300, offset=0, count=5, lane_fault=True,
                         folded=False, resync=True, sent=[], coarse_codes=[0] * 8)
        self.assertEqual(frame.header, 300 % 256 | 5 << 8 | 1 << 13 | 1 << 15)


class CaseTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.results = {}
        for case in gen_cases.all_cases():
            cls.results[case.name] = (case,) + gen_cases.run(case, TOP_K)

    def test_event_data_follows_the_lanes(self):
        for name in ("skew", "orbit", "lock"):
            case, files, model, locks = self.results[name]
            checked = 0
            for frame in model.frames:
                if frame.lane_fault:
                    continue
                expected = [gen_cases.transmitted(case, lane, frame.index) & tc.DATA_MASK
                            for lane in range(tc.LANES)]
                crossing = frame.index + 1 + case.offset
                if name == "lock" and crossing >= case.lanes[9].drift_at:
                    expected[9] = frame.lane_data[9]
                if name == "lock" and crossing in range(70, 80):
                    expected[4] = frame.lane_data[4]
                # a locked lane passes on the silent words of a short gap
                if name == "lock" and crossing in range(56, 64):
                    continue
                self.assertEqual(frame.lane_data, expected, f"{name} event {frame.index}")
                checked += 1
            self.assertGreater(checked, 50)

    def test_decoder_and_resync(self):
        case, files, model, locks = self.results["orbit"]
        words = model.stream()
        frames = tc.decode_stream(words)
        self.assertEqual([frame.fields() for frame in frames],
                         [frame.fields() for frame in model.frames][:len(frames)])
        start = tc.ORBIT_CROSSINGS + 2
        self.assertEqual(model.frames[start].event, 2)
        joined = tc.decode_stream(words, slot=start, offset=0)
        self.assertTrue(joined[0].resync)
        self.assertEqual([frame.fields() for frame in joined],
                         [frame.fields() for frame in frames[start:]])
        self.assertEqual(model.frames[start - 1].count, 0)
        self.assertEqual(model.frames[start - 2].offset, 120)

    def test_stream_words_from_hex(self):
        case, files, model, locks = self.results["maximum"]
        words = [int(line, 16) for line in files["stream.hex"].split()]
        self.assertEqual(len(words), int(files["info.hex"].split()[1], 16))
        frames = tc.decode_stream(words)
        self.assertGreaterEqual(len(frames), len(words) // 2 - 1)
        self.assertEqual([frame.fields() for frame in frames],
                         [frame.fields() for frame in model.frames][:len(frames)])

    def test_files_are_current(self):
        for name, (case, files, model, locks) in self.results.items():
            for file_name, text in files.items():
                path = gen_cases.CASES / name / file_name
                self.assertTrue(path.exists(), f"{path} is missing")
                self.assertEqual(path.read_text(), text, f"{path} is not what the generator writes")


if __name__ == "__main__":
    unittest.main()
