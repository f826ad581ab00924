"""MOTION_COUNT of release 1.1 and the MOTION interrupt of release 2.1: the count of a frame's macroblocks over its
level, the interrupt that a count above 0 sets, and what ends keep both."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import bru_model as model


def word_of_cost(cost, column=0):
    return model.result_word((4, -8), cost, 0, column, 0, 3, column == 0, False, False)


def flat_frame(cols, level, lambda_weight=0):
    # flat tile at 100 and current block at 101: every position costs 256 at LAMBDA 0
    config = model.FrameConfig(3, cols, 1, 0xFFFF, 0xFFFF, lambda_weight, level)
    tile = np.full((48, 64), 100, dtype=np.uint8)
    current = np.full((16, 16), 101, dtype=np.uint8)
    vectors = [[(0, 0)] * (3 * cols) for _ in range(3)]
    vector_stream = model.vector_beats(config, vectors)
    pixel_stream = model.pixel_beats(config, [tile] * cols, [current] * cols)
    return config, vector_stream, pixel_stream


class MotionCountTest(unittest.TestCase):
    def test_level_zero_leaves_out_cost_zero(self):
        words = [word_of_cost(0), word_of_cost(1), word_of_cost(85170)]
        self.assertEqual(model.motion_count(words, 0), 2)

    def test_equal_cost_is_not_counted(self):
        words = [word_of_cost(400), word_of_cost(401), word_of_cost(399)]
        self.assertEqual(model.motion_count(words, 400), 1)
        self.assertEqual(model.motion_count(words, 399), 2)
        self.assertEqual(model.motion_count(words, 398), 3)

    def test_reset_level_counts_nothing(self):
        # the largest cost is 85,170, far under 0x3FFFF
        self.assertEqual(model.MOTION_LEVEL_RESET, 0x3FFFF)
        self.assertEqual(model.motion_count([word_of_cost(85170)] * 5, model.MOTION_LEVEL_RESET), 0)
        self.assertEqual(model.motion_count([word_of_cost(0x3FFFF)], model.MOTION_LEVEL_RESET), 0)

    def test_terminating_word_not_counted(self):
        words = [word_of_cost(50), model.terminating_word(3, False)]
        self.assertEqual(model.motion_count(words, 0), 1)

    def test_full_frame_fits(self):
        # 80 x 45 macroblocks all over the level, the most a frame holds, within 12 bits
        self.assertEqual(model.motion_count([word_of_cost(1000)] * 3600, 999), 3600)
        with self.assertRaises(ValueError):
            model.motion_count([word_of_cost(1000)] * 4096, 999)

    def test_default_level(self):
        config = model.FrameConfig(0, 1, 1, 0x5555, 0x5555, 16)
        self.assertEqual(config.motion_level, 0x3FFFF)


class MotionFrameTest(unittest.TestCase):
    def test_frame_count_follows_its_level(self):
        for level, expected in ((0, 2), (255, 2), (256, 0), (model.MOTION_LEVEL_RESET, 0)):
            config, vector_stream, pixel_stream = flat_frame(2, level)
            outcome = model.run_streams([config], vector_stream, pixel_stream)[0]
            self.assertEqual([model.unpack_result_word(word)["cost"] for word in outcome.words], [256, 256])
            self.assertFalse(outcome.error)
            self.assertEqual(outcome.motion_count, expected)

    def test_each_frame_keeps_its_level(self):
        first, first_vectors, first_pixels = flat_frame(2, 0)
        second, second_vectors, second_pixels = flat_frame(2, 256)
        outcomes = model.run_streams([first, second], first_vectors + second_vectors, first_pixels + second_pixels)
        self.assertEqual([outcome.motion_count for outcome in outcomes], [2, 0])

    def test_error_frame_keeps_the_count(self):
        config, vector_stream, pixel_stream = flat_frame(2, 0)
        faulty = list(pixel_stream)
        beat = faulty[model.MACROBLOCK_BEATS + 100]
        faulty[model.MACROBLOCK_BEATS + 100] = model.Beat(beat.data, 1, beat.user)
        outcomes = model.run_streams([config, config], vector_stream + vector_stream, faulty + pixel_stream)
        self.assertEqual([outcome.error for outcome in outcomes], [True, False])
        self.assertIsNone(outcomes[0].motion_count)
        self.assertEqual(len(outcomes[0].words), 1)
        self.assertEqual(model.next_motion_count(7, outcomes[0]), 7)
        self.assertEqual(model.next_motion_count(7, outcomes[1]), 2)


class MotionInterruptTest(unittest.TestCase):
    def outcomes(self, levels):
        configs = []
        vector_stream = []
        pixel_stream = []
        for level in levels:
            config, vectors, pixels = flat_frame(2, level)
            configs.append(config)
            vector_stream += vectors
            pixel_stream += pixels
        return model.run_streams(configs, vector_stream, pixel_stream)

    def test_count_above_zero_sets(self):
        outcome = self.outcomes([255])[0]
        self.assertEqual(outcome.motion_count, 2)
        self.assertTrue(model.next_motion(False, outcome))
        self.assertTrue(model.next_motion(True, outcome))

    def test_count_zero_leaves_it(self):
        # every macroblock costs 256, which a level of 256 leaves out
        outcome = self.outcomes([256])[0]
        self.assertEqual(outcome.motion_count, 0)
        self.assertFalse(model.next_motion(False, outcome))
        self.assertTrue(model.next_motion(True, outcome))

    def test_error_frame_leaves_it(self):
        # the faulty frame's word lies over level 0, and the count is still not taken
        config, vector_stream, pixel_stream = flat_frame(2, 0)
        faulty = list(pixel_stream)
        beat = faulty[model.MACROBLOCK_BEATS + 100]
        faulty[model.MACROBLOCK_BEATS + 100] = model.Beat(beat.data, 1, beat.user)
        outcome = model.run_streams([config], vector_stream, faulty)[0]
        self.assertTrue(outcome.error)
        self.assertEqual(model.motion_count(outcome.words, 0), 1)
        self.assertFalse(model.next_motion(False, outcome))
        self.assertTrue(model.next_motion(True, outcome))

    def test_frames_in_turn(self):
        # counts 2, 0 and 2, with MOTION cleared after each frame as the driver does
        outcomes = self.outcomes([0, model.MOTION_LEVEL_RESET, 255])
        self.assertEqual([model.next_motion(False, outcome) for outcome in outcomes], [True, False, True])
        # not cleared in between: a count of 0 keeps the earlier set
        motion = False
        states = []
        for outcome in outcomes:
            motion = model.next_motion(motion, outcome)
            states.append(motion)
        self.assertEqual(states, [True, True, True])


if __name__ == "__main__":
    unittest.main()
