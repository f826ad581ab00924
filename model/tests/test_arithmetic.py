"""Hand-worked cases for the rescale, candidate, cost and result-word arithmetic."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import bru_model as model


def ratios(ratio_x, ratio_y):
    return model.FrameConfig(0, 1, 1, ratio_x, ratio_y, 0)


class RescaleTest(unittest.TestCase):
    def test_half_away_from_zero(self):
        self.assertEqual(model.rescale(1, 0x8000), 1)
        self.assertEqual(model.rescale(-1, 0x8000), -1)
        self.assertEqual(model.rescale(3, 0x8000), 2)
        self.assertEqual(model.rescale(-3, 0x8000), -2)

    def test_just_below_half(self):
        self.assertEqual(model.rescale(1, 0x7FFF), 0)
        self.assertEqual(model.rescale(-1, 0x7FFF), 0)

    def test_most_negative_vector(self):
        # |p| + 32768 is 2^31 here, one bit past a signed 32-bit sum
        self.assertEqual(model.rescale(-32768, 0xFFFF), -32768)
        self.assertEqual(model.rescale(32767, 0xFFFF), 32767)

    def test_ratio_zero(self):
        self.assertEqual(model.rescale(-32768, 0), 0)
        self.assertEqual(model.rescale(32767, 0), 0)
        self.assertEqual(model.rescale_vector((-200, 200), ratios(0, 0)), (0, 0))

    def test_ratio_full(self):
        self.assertEqual(model.rescale(1, 0xFFFF), 1)
        self.assertEqual(model.rescale(2, 0xFFFF), 2)
        self.assertEqual(model.rescale(-2, 0xFFFF), -2)
        self.assertEqual(model.rescale(6, 0xFFFF), 6)
        self.assertEqual(model.rescale(-6, 0xFFFF), -6)

    def test_ratio_across_frames(self):
        self.assertEqual(model.rescale(120, 0x5555), 40)
        self.assertEqual(model.rescale(120, 0x4000), 30)

    def test_clamp_per_axis(self):
        self.assertEqual(model.rescale_vector((-32768, -32768), ratios(0xFFFF, 0xFFFF)), (-80, -48))
        self.assertEqual(model.rescale_vector((32767, 32767), ratios(0xFFFF, 0xFFFF)), (80, 48))
        self.assertEqual(model.rescale_vector((81, 49), ratios(0xFFFF, 0xFFFF)), (80, 48))
        self.assertEqual(model.rescale_vector((79, -47), ratios(0xFFFF, 0xFFFF)), (79, -47))

    def test_axes_take_their_own_ratio(self):
        self.assertEqual(model.rescale_vector((120, 120), ratios(0x4000, 0x5555)), (30, 40))


class CandidateTest(unittest.TestCase):
    def test_rounding_to_pel(self):
        self.assertEqual(model.round_to_pel(2), 1)
        self.assertEqual(model.round_to_pel(-2), -1)
        self.assertEqual(model.round_to_pel(1), 0)
        self.assertEqual(model.round_to_pel(-1), 0)
        self.assertEqual(model.round_to_pel(6), 2)
        self.assertEqual(model.round_to_pel(-6), -2)
        self.assertEqual(model.round_to_pel(5), 1)
        self.assertEqual(model.round_to_pel(-7), -2)

    def test_centre_clamp(self):
        self.assertEqual(model.search_centre((200, -200)), (20, -12))
        self.assertEqual(model.search_centre((94, 62)), (20, 12))
        self.assertEqual(model.search_centre((-80, -48)), (-20, -12))
        self.assertEqual(model.search_centre((78, -46)), (20, -12))
        self.assertEqual(model.search_centre((77, 45)), (19, 11))

    def test_median_ties(self):
        self.assertEqual(model.median([5, 5, -3]), 5)
        self.assertEqual(model.median([-3, 5, -3]), -3)
        self.assertEqual(model.median([7, 3, -1, 7, 3, 7, -1, 3, 7]), 3)
        self.assertEqual(model.median([9, 9, 9, 9, 1, 1, 1, 1, 5]), 5)

    def test_median_by_component(self):
        self.assertEqual(model.component_median([(4, -8), (8, 0), (-2, 6)]), (4, 0))

    def test_predictor_before_rounding(self):
        finals = {(0, 0): (0, 0), (0, 1): (2, -6), (0, 2): (10, -2), (1, 0): (6, -10)}
        covering = [(-2, 2)] * 9
        centres, predictor = model.macroblock_candidates(covering, finals, 1, 1, 3)
        self.assertEqual(predictor, (6, -6))
        self.assertEqual(centres, ((-1, 1), (2, -2), (0, 0)))

    def test_second_candidate_clamped(self):
        finals = {(0, 0): (94, 62), (0, 1): (94, 62), (0, 2): (94, 62), (1, 0): (94, 62)}
        centres, predictor = model.macroblock_candidates([(0, 0)] * 9, finals, 1, 1, 3)
        self.assertEqual(predictor, (94, 62))
        self.assertEqual(centres[1], (20, 12))


class NeighbourTest(unittest.TestCase):
    def test_picture_edges(self):
        finals = {(0, 0): (8, 12), (0, 1): (20, -4), (0, 2): (-6, 2), (1, 0): (4, 4)}
        self.assertEqual(model.neighbours(finals, 0, 0, 3), [(0, 0), (0, 0), (0, 0)])
        self.assertEqual(model.neighbours(finals, 0, 2, 3), [(20, -4), (0, 0), (0, 0)])
        self.assertEqual(model.neighbours(finals, 1, 0, 3), [(0, 0), (8, 12), (20, -4)])
        self.assertEqual(model.neighbours(finals, 1, 1, 3), [(4, 4), (20, -4), (-6, 2)])

    def test_last_column_has_no_top_right(self):
        finals = {(0, 0): (8, 12), (0, 1): (20, -4), (0, 2): (-6, 2), (1, 0): (4, 4), (1, 1): (-2, 6)}
        self.assertEqual(model.neighbours(finals, 1, 2, 3), [(-2, 6), (-6, 2), (0, 0)])

    def test_two_columns(self):
        finals = {(0, 0): (8, 12), (0, 1): (20, -4)}
        self.assertEqual(model.neighbours(finals, 1, 0, 2), [(0, 0), (8, 12), (20, -4)])
        self.assertEqual(model.component_median(model.neighbours(finals, 1, 0, 2)), (8, 0))
        finals[(1, 0)] = (-10, 6)
        self.assertEqual(model.neighbours(finals, 1, 1, 2), [(-10, 6), (20, -4), (0, 0)])
        self.assertEqual(model.component_median(model.neighbours(finals, 1, 1, 2)), (0, 0))

    def test_one_column(self):
        finals = {(0, 0): (8, 12)}
        self.assertEqual(model.neighbours(finals, 1, 0, 1), [(0, 0), (8, 12), (0, 0)])
        self.assertEqual(model.component_median(model.neighbours(finals, 1, 0, 1)), (0, 0))


class CostTest(unittest.TestCase):
    def test_lambda_zero(self):
        self.assertEqual(model.vector_cost(100, (2, 0), (0, 0), 0), 100)
        self.assertEqual(model.vector_cost(65280, (94, 62), (-94, -62), 0), 65280)

    def test_lambda_full(self):
        self.assertEqual(model.vector_cost(100, (2, 0), (0, 0), 255), 227)
        self.assertEqual(model.vector_cost(0, (1, 0), (0, 0), 255), 63)
        self.assertEqual(model.vector_cost(65280, (94, 62), (-94, -62), 255), 85170)

    def test_shift_after_product(self):
        self.assertEqual(model.vector_cost(500, (2, 0), (0, 0), 1), 500)
        self.assertEqual(model.vector_cost(500, (4, 0), (0, 0), 1), 501)
        self.assertEqual(model.vector_cost(0, (-8, 12), (-6, 10), 16), 16)
        self.assertEqual(model.vector_cost(0, (3, -2), (0, 0), 16), 20)


class ResultWordTest(unittest.TestCase):
    def test_field_layout(self):
        word = model.result_word((-14, -10), 42, 1, 79, 44, 15, True, False, False)
        self.assertEqual(word, 0x03F64F4002AFDBF2)

    def test_flags(self):
        self.assertEqual(model.result_word((0, 0), 0, 0, 0, 0, 0, False, True, False), 1 << 58)
        self.assertEqual(model.result_word((0, 0), 0, 0, 0, 0, 0, False, False, True), 1 << 59)
        self.assertEqual(model.result_word((0, 0), 0x3FFFF, 0, 0, 0, 0, False, False, False), 0x3FFFF << 20)

    def test_terminating_word(self):
        self.assertEqual(model.terminating_word(5, True), 0x0EA000C000000000)
        self.assertEqual(model.terminating_word(5, False), 0x0CA000C000000000)

    def test_unpack(self):
        fields = model.unpack_result_word(0x03F64F4002AFDBF2)
        self.assertEqual((fields["x"], fields["y"], fields["cost"]), (-14, -10, 42))
        self.assertEqual((fields["candidate"], fields["column"], fields["row"]), (1, 79, 44))
        self.assertEqual((fields["channel"], fields["first"], fields["last"], fields["error"]), (15, 1, 0, 0))
        fields = model.unpack_result_word(0x0FFFFFEABCD7FE00)
        self.assertEqual((fields["x"], fields["y"], fields["cost"], fields["candidate"]), (-512, 511, 0x2ABCD, 3))
        self.assertEqual((fields["column"], fields["row"], fields["channel"]), (127, 63, 15))
        self.assertEqual((fields["first"], fields["last"], fields["error"], fields["spare"]), (1, 1, 1, 0))

    def test_ranges(self):
        with self.assertRaises(ValueError):
            model.result_word((0, 0), 1 << 18, 0, 0, 0, 0, False, False, False)
        with self.assertRaises(ValueError):
            model.result_word((512, 0), 0, 0, 0, 0, 0, False, False, False)
        with self.assertRaises(ValueError):
            model.result_word((0, 0), 0, 0, 128, 0, 0, False, False, False)


if __name__ == "__main__":
    unittest.main()
