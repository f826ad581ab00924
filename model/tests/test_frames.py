"""Hand-worked frames at the ports: narrow frames, stream layout, framing errors and frame context."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import bru_model as model


def frame_config(cols, rows, channel=0, lambda_weight=0):
    return model.FrameConfig(channel, cols, rows, 0xFFFF, 0xFFFF, lambda_weight)


def frame_streams(config, motions, first_candidates, seed=1, spare_halves=None):
    # random texture, so each macroblock matches its tile exactly at its motion and nowhere else
    height = 16 * config.rows + 32
    width = 16 * config.cols + 48
    background = np.random.RandomState(seed).randint(0, 256, (height, width)).astype(np.uint8)
    tiles = []
    currents = []
    vectors = [[None] * config.vectors_per_row for _ in range(config.vector_rows)]
    for index in range(config.macroblocks):
        row, column = divmod(index, config.cols)
        motion_x, motion_y = motions[index]
        tiles.append(background[16 * row:16 * row + 48, 16 * column:16 * column + 64])
        top = 16 * row + 16 + motion_y
        left = 16 * column + 24 + motion_x
        currents.append(background[top:top + 16, left:left + 16])
        # ratio 0xFFFF keeps these small vectors as they are
        centre_x, centre_y = first_candidates[index]
        for vector_row in range(3 * row, 3 * row + 3):
            for vector_column in range(3 * column, 3 * column + 3):
                vectors[vector_row][vector_column] = (4 * centre_x, 4 * centre_y)
    vector_stream = model.vector_beats(config, vectors, spare_halves)
    pixel_stream = model.pixel_beats(config, tiles, currents)
    return vector_stream, pixel_stream


def summary(words):
    fields = [model.unpack_result_word(word) for word in words]
    return [(field["x"], field["y"], field["candidate"], field["cost"]) for field in fields]


def three_by_two(seed=3):
    config = frame_config(3, 2, channel=4)
    motions = [(2, 1), (-3, 2), (5, -4), (0, 3), (-6, -2), (4, 4)]
    return config, frame_streams(config, motions, motions, seed)


def with_beat(stream, index, last=None, user=None):
    changed = list(stream)
    beat = changed[index]
    changed[index] = model.Beat(beat.data,
                                beat.last if last is None else last,
                                beat.user if user is None else user)
    return changed


class NarrowFrameTest(unittest.TestCase):
    def test_two_columns(self):
        # (1, 0) finds (9, 5) only through C1 = round(median(0, top (32, 16), top-right (48, 32)))
        # (1, 1) finds (11, 7) only through C1 = round(median(left (36, 20), top (48, 32), 0))
        config = frame_config(2, 2, channel=2)
        motions = [(8, 4), (12, 8), (9, 5), (11, 7)]
        first_candidates = [(8, 4), (12, 8), (-16, -10), (-16, -10)]
        vector_stream, pixel_stream = frame_streams(config, motions, first_candidates)
        outcome = model.run_streams([config], vector_stream, pixel_stream)[0]
        self.assertFalse(outcome.error)
        self.assertEqual(summary(outcome.words), [(32, 16, 0, 0), (48, 32, 0, 0), (36, 20, 1, 0), (44, 28, 1, 0)])
        self.assertEqual(outcome.words[0], 0x0240000000004020)

    def test_one_column(self):
        # left and top-right lie outside, so C1 is the zero vector on every row
        config = frame_config(1, 3)
        motions = [(8, 4), (2, 1), (-1, 2)]
        first_candidates = [(8, 4), (-16, -10), (-16, -10)]
        vector_stream, pixel_stream = frame_streams(config, motions, first_candidates)
        outcome = model.run_streams([config], vector_stream, pixel_stream)[0]
        self.assertEqual(summary(outcome.words), [(32, 16, 0, 0), (8, 4, 1, 0), (-4, 8, 1, 0)])

    def test_positions_and_flags(self):
        config, (vector_stream, pixel_stream) = three_by_two()
        outcome = model.run_streams([config], vector_stream, pixel_stream)[0]
        fields = [model.unpack_result_word(word) for word in outcome.words]
        self.assertEqual([(field["row"], field["column"]) for field in fields],
                         [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)])
        self.assertEqual([field["first"] for field in fields], [1, 0, 0, 0, 0, 0])
        self.assertEqual([field["last"] for field in fields], [0, 0, 0, 0, 0, 1])
        self.assertEqual({field["channel"] for field in fields}, {4})
        self.assertEqual({field["error"] for field in fields}, {0})
        self.assertEqual(summary(outcome.words)[0], (8, 4, 0, 0))


class PortTest(unittest.TestCase):
    def test_ramp_frame_word(self):
        columns, rows = np.meshgrid(np.arange(64), np.arange(48))
        tile = (2 * (columns + rows)).astype(np.uint8)
        current = (2 * (columns[:16, :16] + rows[:16, :16] + 41)).astype(np.uint8)
        config = frame_config(1, 1)
        vectors = [[(60, 0)] * 3 for _ in range(3)]
        vector_stream = model.vector_beats(config, vectors)
        pixel_stream = model.pixel_beats(config, [tile], [current])
        outcome = model.run_streams([config], vector_stream, pixel_stream)[0]
        self.assertEqual(outcome.words, [0x06000040000FD80E])

    def test_layout_sizes(self):
        config = frame_config(3, 2)
        layout = model.vector_layout(config)
        self.assertEqual(len(layout), 30)
        self.assertEqual([index for index, (_, last) in enumerate(layout) if last], [4, 9, 14, 19, 24, 29])
        self.assertEqual([index for index, (user, _) in enumerate(layout) if user], [0])
        pixels = model.pixel_layout(config)
        self.assertEqual(len(pixels), 1248)
        self.assertEqual(pixels[0], (1, 0))
        self.assertEqual(pixels[191], (0, 1))
        self.assertEqual(pixels[192], (2, 0))
        self.assertEqual(pixels[207], (2, 1))
        self.assertEqual(pixels[208], (0, 0))

    def test_vector_packing(self):
        config = frame_config(1, 1)
        vectors = [[(-1, 2), (3, -32768), (32767, -4)]] * 3
        beats = model.vector_beats(config, vectors, [0xDEADBEEF] * 3)
        self.assertEqual((beats[0].last, beats[0].user), (0, 1))
        self.assertEqual(beats[0].data, 0x80000003_0002FFFF)
        self.assertEqual(beats[1].data, 0xDEADBEEF_FFFC7FFF)
        self.assertEqual((beats[1].last, beats[1].user, beats[2].user), (1, 0, 0))

    def test_vector_ingest(self):
        config = model.FrameConfig(0, 1, 1, 0xFFFF, 0x8000, 0)
        vectors = [[(-1, 2), (3, -32768), (32767, -4)],
                   [(5, 6), (-7, 8), (9, -10)],
                   [(-80, 48), (81, -49), (0, 1)]]
        beats = model.vector_beats(config, vectors, [0x7FFF7FFF] * 3)
        ingested = model.ingest_vectors(config, beats, len(beats))
        self.assertEqual(ingested, [[(-1, 1), (3, -48), (80, -2)],
                                    [(5, 3), (-7, 4), (9, -5)],
                                    [(-80, 24), (80, -25), (0, 1)]])

    def test_spare_half_ignored(self):
        config, _ = three_by_two()
        motions = [(2, 1), (-3, 2), (5, -4), (0, 3), (-6, -2), (4, 4)]
        plain = frame_streams(config, motions, motions, 3)
        spare = frame_streams(config, motions, motions, 3, [0xFFFFFFFF, 0x80008000, 0x12345678, 1, 2, 3])
        self.assertNotEqual(plain[0], spare[0])
        self.assertEqual(model.ingest_vectors(config, plain[0], 30), model.ingest_vectors(config, spare[0], 30))
        plain_words = model.run_streams([config], *plain)[0].words
        spare_words = model.run_streams([config], *spare)[0].words
        self.assertEqual(plain_words, spare_words)

    def test_beats_before_marker_dropped(self):
        config, (vector_stream, pixel_stream) = three_by_two()
        clean = model.run_streams([config], vector_stream, pixel_stream)[0]
        junk_vectors = [model.Beat(5, 1, 0)] * 3 + vector_stream
        junk_pixels = [model.Beat(7, 0, 2), model.Beat(9, 1, 0)] + pixel_stream
        outcome = model.run_streams([config], junk_vectors, junk_pixels)[0]
        self.assertFalse(outcome.error)
        self.assertEqual(outcome.words, clean.words)

    def test_beats_after_frame_dropped(self):
        config, (vector_stream, pixel_stream) = three_by_two()
        outcomes = model.run_streams([config, config],
                                     vector_stream + [model.Beat(1, 1, 0)] + vector_stream,
                                     pixel_stream + [model.Beat(1, 1, 3)] + pixel_stream)
        self.assertEqual([outcome.error for outcome in outcomes], [False, False])
        self.assertEqual(outcomes[0].words, outcomes[1].words)

    def test_stream_ends_inside_frame(self):
        config, (vector_stream, pixel_stream) = three_by_two()
        with self.assertRaises(model.StreamError):
            model.run_streams([config], vector_stream, pixel_stream[:-1])

    def test_marker_count_must_match(self):
        config, (vector_stream, pixel_stream) = three_by_two()
        with self.assertRaises(model.StreamError):
            model.run_streams([config, config], vector_stream + vector_stream, pixel_stream)
        with self.assertRaises(model.StreamError):
            model.run_streams([config], vector_stream + vector_stream, pixel_stream)
        with self.assertRaises(model.StreamError):
            model.run_streams([config], vector_stream, pixel_stream + pixel_stream)


class FramingTest(unittest.TestCase):
    def setUp(self):
        self.config, (self.vector_stream, self.pixel_stream) = three_by_two()
        self.next_config = frame_config(3, 2, channel=9, lambda_weight=40)
        motions = [(1, 1), (2, 2), (3, 3), (-1, -1), (-2, -2), (-3, -3)]
        self.next_vectors, self.next_pixels = frame_streams(self.next_config, motions, motions, 11)
        self.clean = model.run_streams([self.config, self.next_config],
                                       self.vector_stream + self.next_vectors,
                                       self.pixel_stream + self.next_pixels)

    def run_fault(self, vector_stream, pixel_stream):
        outcomes = model.run_streams([self.config, self.next_config],
                                     vector_stream + self.next_vectors,
                                     pixel_stream + self.next_pixels)
        self.assertTrue(outcomes[0].error)
        self.assertEqual(outcomes[0].words, self.clean[0].words[:len(outcomes[0].words)])
        self.assertFalse(outcomes[1].error)
        self.assertEqual(outcomes[1].words, self.clean[1].words)
        return outcomes[0]

    def test_clean_pair(self):
        self.assertEqual([len(outcome.words) for outcome in self.clean], [6, 6])
        self.assertEqual([outcome.error for outcome in self.clean], [False, False])

    def test_early_pixel_last(self):
        pixels = with_beat(self.pixel_stream, 2 * 208 + 100, last=1)
        outcome = self.run_fault(self.vector_stream, pixels)
        self.assertEqual((len(outcome.words), outcome.pixel_error[0], outcome.vector_error), (2, 516, None))

    def test_missing_pixel_last(self):
        pixels = with_beat(self.pixel_stream, 3 * 208 + 191, last=0)
        pixels = with_beat(pixels, 3 * 208 + 192, last=1)
        outcome = self.run_fault(self.vector_stream, pixels)
        self.assertEqual((len(outcome.words), outcome.pixel_error[0]), (3, 815))

    def test_pixel_user_three(self):
        pixels = with_beat(self.pixel_stream, 4 * 208 + 197, user=3)
        outcome = self.run_fault(self.vector_stream, pixels)
        self.assertEqual(len(outcome.words), 4)

    def test_current_user_in_tile(self):
        pixels = with_beat(self.pixel_stream, 208 + 0, user=2)
        self.assertEqual(len(self.run_fault(self.vector_stream, pixels).words), 1)

    def test_tile_user_in_current(self):
        pixels = with_beat(self.pixel_stream, 207, user=0)
        self.assertEqual(len(self.run_fault(self.vector_stream, pixels).words), 0)

    def test_last_pixel_beat_of_frame(self):
        pixels = with_beat(self.pixel_stream, 1247, last=0)
        self.assertEqual(len(self.run_fault(self.vector_stream, pixels).words), 5)

    def test_early_vector_last(self):
        # (0, 0) needs beats 0 and 1 of rows 0 to 2, and (0, 1) also needs beat 2 of row 2, the faulty beat 12
        vectors = with_beat(self.vector_stream, 2 * 5 + 2, last=1)
        outcome = self.run_fault(vectors, self.pixel_stream)
        self.assertEqual((len(outcome.words), outcome.vector_error[0], outcome.pixel_error), (1, 12, None))

    def test_early_vector_last_second_row(self):
        # (0, 0) needs rows 1 and 2 as well as row 0, so an error in row 1 leaves no word
        vectors = with_beat(self.vector_stream, 5 + 1, last=1)
        self.assertEqual(len(self.run_fault(vectors, self.pixel_stream).words), 0)

    def test_missing_vector_last(self):
        vectors = with_beat(self.vector_stream, 2 * 5 + 4, last=0)
        self.assertEqual(len(self.run_fault(vectors, self.pixel_stream).words), 2)

    def test_missing_vector_last_of_frame(self):
        # (1, 0) and (1, 1) end at beats 26 and 27, but (1, 2) needs beat 29, the faulty one
        vectors = with_beat(self.vector_stream, 29, last=0)
        self.assertEqual(len(self.run_fault(vectors, self.pixel_stream).words), 5)

    def test_both_streams_take_the_lower_count(self):
        vectors = with_beat(self.vector_stream, 29, last=0)
        pixels = with_beat(self.pixel_stream, 3 * 208 + 10, last=1)
        self.assertEqual(len(self.run_fault(vectors, pixels).words), 3)

    def test_marker_inside_frame_is_not_consumed(self):
        # the stray marker opens the next frame, whose layout then fails at the tile's last beat
        pixels = with_beat(self.pixel_stream, 5 * 208 + 10, user=1)
        outcomes = model.run_streams([self.config, self.config, self.next_config],
                                     self.vector_stream + self.vector_stream + self.next_vectors,
                                     pixels + self.next_pixels)
        self.assertEqual([outcome.error for outcome in outcomes], [True, True, False])
        self.assertEqual([len(outcome.words) for outcome in outcomes], [5, 0, 6])
        self.assertEqual(outcomes[0].pixel_error[0], 1050)
        self.assertEqual(outcomes[1].pixel_error[0], 181)
        self.assertEqual(outcomes[2].words, self.clean[1].words)

    def test_macroblocks_before_error(self):
        self.assertEqual([model.pixel_macroblocks_before(self.config, index) for index in (0, 207, 208, 1247, 1248)],
                         [0, 0, 1, 5, 6])
        self.assertEqual([model.vector_macroblocks_before(self.config, index) for index in (11, 12, 13, 14, 15)],
                         [0, 1, 2, 2, 3])
        self.assertEqual([model.vector_macroblocks_before(self.config, index) for index in (26, 27, 28, 29, 30)],
                         [3, 4, 5, 5, 6])


class FrameContextTest(unittest.TestCase):
    def test_each_frame_keeps_its_settings(self):
        # flat blocks: cost is lambda x distance, so LAMBDA 0 then 255 changes the vector, not only the cost
        first = model.FrameConfig(3, 1, 1, 0xFFFF, 0xFFFF, 0)
        second = model.FrameConfig(12, 1, 1, 0xFFFF, 0xFFFF, 255)
        tile = np.full((48, 64), 100, dtype=np.uint8)
        current = np.full((16, 16), 101, dtype=np.uint8)
        vectors = [[(24, -24)] * 3 for _ in range(3)]
        vector_stream = model.vector_beats(first, vectors) + model.vector_beats(second, vectors)
        pixel_stream = model.pixel_beats(first, [tile], [current]) * 2
        outcomes = model.run_streams([first, second], vector_stream, pixel_stream)
        words = [model.unpack_result_word(outcome.words[0]) for outcome in outcomes]
        # LAMBDA 0: C0 (6, -6), first raster position (3, -9), half-pel (5, -19) at 256
        self.assertEqual((words[0]["x"], words[0]["y"], words[0]["cost"], words[0]["channel"]), (10, -38, 256, 3))
        # LAMBDA 255: the zero vector of C1 costs 256 and wins
        self.assertEqual((words[1]["x"], words[1]["y"], words[1]["cost"], words[1]["channel"]), (0, 0, 256, 12))
        self.assertEqual((words[1]["candidate"], words[1]["first"], words[1]["last"]), (1, 1, 1))


if __name__ == "__main__":
    unittest.main()
