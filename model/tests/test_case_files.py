"""Reads the committed case files back, holds them to the case list and replays them through the model."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import bru_model as model


CASES_FOLDER = Path(__file__).resolve().parents[2] / "tests" / "cases"
FRAME_TOKENS = 10


def tokens(path, digits):
    lines = path.read_text().splitlines()
    for line in lines:
        if len(line) != digits:
            raise ValueError(f"{path}: token {line!r} is not {digits} hex digits")
    return [int(line, 16) for line in lines]


def read_case(name):
    folder = CASES_FOLDER / name
    counts = tokens(folder / "count.hex", 8)
    frame_tokens = tokens(folder / "frames.hex", 8)
    frames = [frame_tokens[index:index + FRAME_TOKENS] for index in range(0, len(frame_tokens), FRAME_TOKENS)]
    vector_stream = []
    for value in tokens(folder / "mv.hex", 17):
        if value >> 66:
            raise ValueError(f"{name}: vector beat {value:x} has bits above 65")
        vector_stream.append(model.Beat(value & ((1 << 64) - 1), (value >> 64) & 1, (value >> 65) & 1))
    pixel_stream = []
    for value in tokens(folder / "px.hex", 33):
        if value >> 131:
            raise ValueError(f"{name}: pixel beat {value:x} has bits above 130")
        pixel_stream.append(model.Beat(value & ((1 << 128) - 1), (value >> 128) & 1, (value >> 129) & 3))
    words = tokens(folder / "res.hex", 16)
    return counts, frames, vector_stream, pixel_stream, words


class CaseFileTest(unittest.TestCase):
    def replay(self, name):
        counts, frames, vector_stream, pixel_stream, words = read_case(name)
        self.assertEqual(counts, [len(frames), len(vector_stream), len(pixel_stream), len(words)])
        configs = [model.FrameConfig(*frame[:7]) for frame in frames]
        outcomes = model.run_streams(configs, vector_stream, pixel_stream)
        expected = []
        for frame, outcome in zip(frames, outcomes):
            expected_words, kind, count = frame[7], frame[8], frame[9]
            self.assertEqual(outcome.error, kind == 1)
            self.assertEqual(expected_words, len(outcome.words))
            if kind != 1:
                self.assertEqual(expected_words, frame[1] * frame[2])
                self.assertEqual(count, outcome.motion_count)
            else:
                self.assertEqual(count, 0)
            expected.extend(outcome.words)
        # back-to-back frames differ in MOTION_LEVEL, so a level that applied at once would show
        levels = [frame[6] for frame in frames]
        self.assertTrue(all(first != second for first, second in zip(levels, levels[1:])))
        self.assertEqual(words, expected)
        return frames

    def shapes(self, frames):
        return [(frame[1], frame[2]) for frame in frames]

    def kinds(self, frames):
        return [frame[8] for frame in frames]

    def test_workload(self):
        frames = self.replay("workload")
        self.assertEqual([frame[:7] for frame in frames], [[0, 80, 2, 0x5555, 0x5555, 16, 400]])
        self.assertEqual(frames[0][9], 81)

    def test_edges(self):
        frames = self.replay("edges")
        self.assertEqual(self.shapes(frames), [(1, 3), (2, 3), (3, 2), (5, 1), (1, 3)])

    def test_b2b(self):
        frames = self.replay("b2b")
        self.assertEqual(self.shapes(frames), [(4, 2)] * 3)
        for column in (0, 3, 4, 5):
            self.assertEqual(len({frame[column] for frame in frames}), 3)
        self.assertEqual([frame[5] for frame in frames[:2]], [0, 255])
        self.assertEqual([frame[3] for frame in frames[:2]], [0x5555, 0x4000])

    def test_stalls(self):
        self.assertEqual(self.shapes(self.replay("stalls")), [(6, 2)])

    def test_framing(self):
        frames = self.replay("framing")
        self.assertEqual(self.shapes(frames), [(3, 2)] * 19)
        self.assertEqual(self.kinds(frames), [0] + [1, 0] * 9)
        self.assertEqual([frame[7] for frame in frames if frame[8] == 1], [2, 3, 4, 1, 5, 1, 5, 3, 3])

    def test_abort(self):
        frames = self.replay("abort")
        self.assertEqual(self.shapes(frames), [(4, 2)] * 6 + [(2, 1)] * 6)
        self.assertEqual(self.kinds(frames), [2, 0, 2, 0, 2, 0, 2, 2, 0, 2, 2, 0])

    def test_reset(self):
        frames = self.replay("reset")
        self.assertEqual(self.shapes(frames), [(3, 2)] * 8)
        self.assertEqual(self.kinds(frames), [2, 0, 2, 0, 2, 0, 2, 0])

    def test_regs(self):
        self.assertEqual(self.shapes(self.replay("regs")), [(2, 1)])

    def test_motion(self):
        frames = self.replay("motion")
        self.assertEqual(self.shapes(frames), [(4, 2)] * 4 + [(3, 2)] * 2 + [(2, 1)] * 3)
        self.assertEqual(self.kinds(frames), [0, 0, 0, 0, 2, 1, 0, 0, 0])
        self.assertEqual([frame[6] for frame in frames][:2], [0, model.MOTION_LEVEL_RESET])
        self.assertEqual(frames[8][6], model.MOTION_LEVEL_RESET)
        self.assertEqual([frame[9] for frame in frames], [4, 0, 4, 5, 6, 0, 2, 1, 0])
        _, _, _, _, words = read_case("motion")
        costs = [model.unpack_result_word(word)["cost"] for word in words]
        # level 0 leaves the macroblocks of cost 0 out, and a level equal to a cost leaves that macroblock out
        self.assertEqual(costs[:8].count(0), 4)
        self.assertIn(frames[2][6], costs[16:24])
        self.assertIn(frames[3][6] + 1, costs[24:32])
        self.assertNotEqual(frames[6][9], frames[7][9])

    def test_ratio(self):
        frames = self.replay("ratio")
        self.assertEqual(self.shapes(frames), [(3, 2)] * 6)
        ratios = {frame[3] for frame in frames} | {frame[4] for frame in frames}
        self.assertEqual(ratios, {0, 0x8000, 0xFFFF})
        self.assertEqual({frame[5] for frame in frames}, {0, 255})
        _, _, vector_stream, _, _ = read_case("ratio")
        components = set()
        for beat in vector_stream:
            for half in range(2):
                components.update(model.unpack_vector((beat.data >> (32 * half)) & 0xFFFFFFFF))
        self.assertTrue({-32768, 32767, -6, -2, 2, 6} <= components)

    def test_clamp(self):
        frames = self.replay("clamp")
        self.assertEqual(self.shapes(frames), [(4, 3)] * 2)
        _, _, _, _, words = read_case("clamp")
        clamped = []
        for number, frame in enumerate(frames):
            cols, rows = frame[1], frame[2]
            fields = [model.unpack_result_word(word) for word in words[12 * number:12 * (number + 1)]]
            finals = {(field["row"], field["column"]): (field["x"], field["y"]) for field in fields}
            for row in range(rows):
                for column in range(cols):
                    predictor = model.component_median(model.neighbours(finals, row, column, cols))
                    pel = [model.round_to_pel(component) for component in predictor]
                    if abs(pel[0]) > model.CENTRE_LIMIT_X and abs(pel[1]) > model.CENTRE_LIMIT_Y:
                        clamped.append((number, pel[0] > 0, pel[1] > 0))
        # C1's centre clamps on both axes, in each direction
        self.assertEqual(sorted(set(clamped)), [(0, True, True), (1, False, False)])

    def test_window_y(self):
        frames = self.replay("window_y")
        self.assertEqual(self.shapes(frames), [(4, 1)])
        self.assertEqual(frames[0][4], 0x1555)
        _, _, _, _, words = read_case("window_y")
        fields = [model.unpack_result_word(word) for word in words[:2]]
        # the true offsets at -8 and +8 pel, found by C0
        self.assertEqual([(field["x"], field["y"], field["candidate"]) for field in fields], [(0, -32, 0), (0, 32, 0)])

    def test_fabric(self):
        frames = self.replay("fabric")
        self.assertEqual(self.shapes(frames), [(2, 1)] * 2)
        self.assertEqual(self.kinds(frames), [2, 0])
        for column in (0, 3, 4, 5):
            self.assertNotEqual(frames[0][column], frames[1][column])
        _, _, _, _, words = read_case("fabric")
        self.assertNotEqual(words[:2], words[2:])


if __name__ == "__main__":
    unittest.main()
