"""Hand-worked cases for the integer and half-pel search, selection and window bounds."""

import sys
import unittest
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import bru_model as model


def ramp_tile():
    # tile pixel (tx, ty) = 2 (tx + ty): integer SAD at (x, y) is 512 |x + y - 1|
    columns, rows = np.meshgrid(np.arange(64), np.arange(48))
    return (2 * (columns + rows)).astype(np.uint8)


def ramp_current():
    # equals the ramp at (3, -2) and at every other position with x + y = 1
    columns, rows = np.meshgrid(np.arange(16), np.arange(16))
    return (2 * (columns + rows + 41)).astype(np.uint8)


def eight(sad):
    return {(step_x, step_y): sad for step_y in (-1, 0, 1) for step_x in (-1, 0, 1) if (step_x, step_y) != (0, 0)}


class HalfpelSelectTest(unittest.TestCase):
    def test_lambda_zero_takes_halfpel(self):
        sads = eight(200)
        sads[(1, 0)] = 100
        self.assertEqual(model.halfpel_select(0, 0, 101, sads, (0, 0), 0), ((2, 0), 100))

    def test_lambda_full_keeps_centre(self):
        sads = eight(200)
        sads[(1, 0)] = 100
        centre_cost = model.vector_cost(101, (0, 0), (0, 0), 255)
        self.assertEqual(model.halfpel_select(0, 0, centre_cost, sads, (0, 0), 255), ((0, 0), 101))

    def test_tie_before_centre(self):
        sads = eight(80)
        sads[(-1, -1)] = 50
        self.assertEqual(model.halfpel_select(2, -1, 50, sads, (0, 0), 0), ((6, -6), 50))

    def test_tie_after_centre(self):
        sads = eight(80)
        sads[(1, 0)] = 50
        sads[(-1, 1)] = 50
        self.assertEqual(model.halfpel_select(2, -1, 50, sads, (0, 0), 0), ((8, -4), 50))

    def test_tie_between_halfpel_positions(self):
        sads = eight(80)
        sads[(-1, 0)] = 40
        sads[(0, -1)] = 40
        self.assertEqual(model.halfpel_select(2, -1, 50, sads, (0, 0), 0), ((8, -6), 40))


class InterpolationTest(unittest.TestCase):
    def setUp(self):
        self.tile = np.zeros((48, 64), dtype=np.uint8)
        self.tile[16, 24] = 10
        self.tile[16, 25] = 13
        self.tile[17, 24] = 21
        self.tile[17, 25] = 22
        self.tile[15, 23] = 8

    def test_integer_position(self):
        self.assertEqual(model.halfpel_block(self.tile, 0, 0)[0, 0], 10)

    def test_horizontal_rounds_half_up(self):
        self.assertEqual(model.halfpel_block(self.tile, 1, 0)[0, 0], 12)

    def test_vertical_rounds_half_up(self):
        self.assertEqual(model.halfpel_block(self.tile, 0, 1)[0, 0], 16)

    def test_diagonal_rounds_half_up(self):
        # (10 + 13 + 21 + 22 + 2) >> 2 = 17, where + 1 would give 16
        self.assertEqual(model.halfpel_block(self.tile, 1, 1)[0, 0], 17)

    def test_negative_positions_floor(self):
        # (-1, -1) averages ref(-1, -1), ref(0, -1), ref(-1, 0), ref(0, 0): (8 + 0 + 0 + 10 + 2) >> 2 = 5
        self.assertEqual(model.halfpel_block(self.tile, -1, -1)[0, 0], 5)
        # (-1, 0) averages ref(-1, 0) and ref(0, 0): (0 + 10 + 1) >> 1 = 5
        self.assertEqual(model.halfpel_block(self.tile, -1, 0)[0, 0], 5)


class IntegerSelectTest(unittest.TestCase):
    def test_ramp_sads(self):
        tile = ramp_tile()
        current = ramp_current()
        self.assertEqual(model.integer_sad(current, tile, 3, -2), 0)
        self.assertEqual(model.integer_sad(current, tile, 0, 0), 512)
        self.assertEqual(model.integer_sad(current, tile, 2, 1), 1024)
        self.assertEqual(model.halfpel_sad(current, tile, 7, -5), 0)
        self.assertEqual(model.halfpel_sad(current, tile, 6, -5), 256)

    def test_equal_candidates_go_to_lower_number(self):
        # C1 and C2 both hold every x + y = 1 position, raster order picks (3, -2) and C1 wins
        choice = model.integer_select(ramp_current(), ramp_tile(), ((15, 0), (0, 0), (0, 0)), (0, 0), 0)
        self.assertEqual((choice.cost, choice.candidate, choice.x, choice.y), (0, 1, 3, -2))

    def test_lower_candidate_before_raster_order(self):
        # C0 at (-2, 2) first meets x + y = 1 at (1, 0), while C1 meets it higher on the picture at (3, -2)
        choice = model.integer_select(ramp_current(), ramp_tile(), ((-2, 2), (0, 0), (0, 0)), (0, 0), 0)
        self.assertEqual((choice.cost, choice.candidate, choice.x, choice.y), (0, 0, 1, 0))

    def test_lambda_breaks_tie_to_predictor(self):
        # costs 16 (|x| + |y|) on x + y = 1: (1, 0) and (0, 1) tie, dy first picks (1, 0)
        choice = model.integer_select(ramp_current(), ramp_tile(), ((15, 0), (0, 0), (0, 0)), (0, 0), 16)
        self.assertEqual((choice.cost, choice.candidate, choice.x, choice.y), (16, 1, 1, 0))


class MacroblockSearchTest(unittest.TestCase):
    def test_ramp_lambda_zero(self):
        # half-pel (7, -5) ties the centre (6, -4) at cost 0 and comes first in raster order
        result = model.search_macroblock(ramp_current(), ramp_tile(), ((15, 0), (0, 0), (0, 0)), (0, 0), 0)
        self.assertEqual(result, model.SearchResult((14, -10), 0, 1))

    def test_ramp_lower_candidate(self):
        result = model.search_macroblock(ramp_current(), ramp_tile(), ((-2, 2), (0, 0), (0, 0)), (0, 0), 0)
        self.assertEqual(result, model.SearchResult((6, -2), 0, 0))

    def test_ramp_lambda_sixteen(self):
        # half-pel (1, 1) ties the centre (2, 0) at cost 16 but comes after it
        result = model.search_macroblock(ramp_current(), ramp_tile(), ((15, 0), (0, 0), (0, 0)), (0, 0), 16)
        self.assertEqual(result, model.SearchResult((4, 0), 16, 1))

    def test_flat_block_lambda_zero(self):
        tile = np.full((48, 64), 100, dtype=np.uint8)
        current = np.full((16, 16), 110, dtype=np.uint8)
        result = model.search_macroblock(current, tile, ((0, 0), (0, 0), (0, 0)), (0, 0), 0)
        self.assertEqual(result, model.SearchResult((-14, -14), 2560, 0))

    def test_flat_block_lambda_sixteen(self):
        tile = np.full((48, 64), 100, dtype=np.uint8)
        current = np.full((16, 16), 110, dtype=np.uint8)
        result = model.search_macroblock(current, tile, ((5, 3), (0, 0), (0, 0)), (0, 0), 16)
        self.assertEqual(result, model.SearchResult((0, 0), 2560, 1))


class WindowBoundsTest(unittest.TestCase):
    def test_reference_block_limits(self):
        tile = np.zeros((48, 64), dtype=np.uint8)
        for x, y in [(-24, -16), (24, 16), (-24, 16), (24, -16)]:
            self.assertEqual(model.reference_block(tile, x, y).shape, (16, 16))
        for x, y in [(-25, 0), (25, 0), (0, -17), (0, 17)]:
            with self.assertRaises(model.WindowError):
                model.reference_block(tile, x, y)

    def test_halfpel_limits(self):
        tile = np.zeros((48, 64), dtype=np.uint8)
        for half_x, half_y in [(-47, -31), (47, 31), (-47, 31), (47, -31)]:
            model.halfpel_block(tile, half_x, half_y)
        for half_x, half_y in [(49, 0), (-49, 0), (0, 33), (0, -33)]:
            with self.assertRaises(model.WindowError):
                model.halfpel_block(tile, half_x, half_y)

    def test_clamped_corners_read_inside_tile(self):
        tile = np.random.RandomState(7).randint(0, 256, (48, 64)).astype(np.uint8)
        reads = []
        original = model.reference_block

        def recording_block(window, x, y):
            reads.append((x, y))
            return original(window, x, y)

        for sign_x in (-1, 1):
            for sign_y in (-1, 1):
                centre = model.search_centre((sign_x * 32767, sign_y * 32767))
                self.assertEqual(centre, (sign_x * 20, sign_y * 12))
                corner_x = centre[0] + 3 * sign_x
                corner_y = centre[1] + 3 * sign_y
                current = original(tile, corner_x, corner_y).astype(np.uint8)
                with mock.patch.object(model, "reference_block", recording_block):
                    result = model.search_macroblock(current, tile, (centre, centre, centre), (0, 0), 0)
                self.assertEqual(result, model.SearchResult((4 * corner_x, 4 * corner_y), 0, 0))

        columns = [x for x, _ in reads]
        rows = [y for _, y in reads]
        self.assertEqual((min(columns), max(columns) + 15), (-24, 39))
        self.assertEqual((min(rows), max(rows) + 15), (-16, 31))


if __name__ == "__main__":
    unittest.main()
