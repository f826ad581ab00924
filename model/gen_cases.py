"""Writes the testbench's case files into tests/cases/ from the reference model."""

import argparse
import dataclasses
import filecmp
import random
import sys
import tempfile
import time
import zlib
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import bru_model as model


ROOT = Path(__file__).resolve().parents[1]
CASES_FOLDER = ROOT / "tests" / "cases"
CASE_FILES = ("frames.hex", "mv.hex", "px.hex", "res.hex", "count.hex")

KIND_CLEAN = 0
KIND_FRAMING = 1
KIND_ENDED_BY_RUN = 2

VECTOR_SPAN = 200
MARGIN = 40
EXTREME_VECTORS = (-32768, 32767, -12, -6, -4, -3, -2, -1, 1, 2, 3, 4, 6, 12)

# MOTION_LEVEL of the frames that name none, in turn, so that frames back to back differ
MOTION_LEVELS = (400, 0, 1000, model.MOTION_LEVEL_RESET, 600, 2000)


@dataclass
class FrameSpec:
    config: model.FrameConfig
    kind: int = KIND_CLEAN
    fault: tuple = None
    expected_words: int = None
    extreme_vectors: bool = False
    fixed_vectors: dict = field(default_factory=dict)
    tied_medians: dict = field(default_factory=dict)
    lone_medians: tuple = ()
    motion_level: int = None
    zero_costs: tuple = ()
    level_at_cost: tuple = None
    motion_count: int = None
    motion: tuple = None
    corner_ties: dict = field(default_factory=dict)
    window_edges: dict = field(default_factory=dict)
    window_edges_y: dict = field(default_factory=dict)


def config(channel, cols, rows, ratio_x=0x5555, ratio_y=0x5555, lambda_weight=16):
    return model.FrameConfig(channel, cols, rows, ratio_x, ratio_y, lambda_weight)


# case list

def workload_frames():
    # 32 macroblocks whose covering vectors tie at the median's rank on one or both axes
    tied = {}
    for number in range(32):
        axes = ("x", "y", "xy", "xy")[number // 8]
        tied[5 * number + 2] = (axes, number % 4, (number // 4) % 2)
    return [FrameSpec(config(0, 80, 2), tied_medians=tied)]


def edges_frames():
    # the last frame's third macroblock takes another C0 if any main row's last beat of the third band is lost
    return [
        FrameSpec(config(1, 1, 3)),
        FrameSpec(config(2, 2, 3, lambda_weight=40)),
        FrameSpec(config(3, 3, 2, lambda_weight=4)),
        FrameSpec(config(4, 5, 1, ratio_x=0x6000, ratio_y=0x4800)),
        FrameSpec(config(5, 1, 3), lone_medians=(2,)),
    ]


def b2b_frames():
    # x = 120 quarter-pel on every covering vector of the first macroblock of the second frame
    return [
        FrameSpec(config(3, 4, 2, ratio_x=0x5555, ratio_y=0x5555, lambda_weight=0)),
        FrameSpec(config(12, 4, 2, ratio_x=0x4000, ratio_y=0x6000, lambda_weight=255),
                  fixed_vectors={0: (120, None)}),
        FrameSpec(config(7, 4, 2, ratio_x=0x8000, ratio_y=0x4000, lambda_weight=40)),
    ]


def stalls_frames():
    return [FrameSpec(config(9, 6, 2, lambda_weight=24))]


def framing_frames():
    faults = [
        (("pixel_last_early", 2, 100), 2),
        (("pixel_last_late", 3, model.TILE_BEATS - 1), 3),
        (("pixel_user", 4, model.TILE_BEATS + 5, 3), 4),
        (("vector_last_early", 2, 2), 1),
        (("vector_last_missing", 5, 4), 5),
        (("pixel_user", 1, 40, 2), 1),
        (("pixel_user", 5, model.TILE_BEATS + 15, 0), 5),
        (("pixel_cut", 3, model.TILE_BEATS + 8), 3),
        (("vector_cut", 4, 1), 3),
    ]
    frames = [FrameSpec(config(0, 3, 2))]
    for number, (fault, expected_words) in enumerate(faults):
        frames.append(FrameSpec(config(number + 1, 3, 2, lambda_weight=8 * number),
                                kind=KIND_FRAMING, fault=fault, expected_words=expected_words))
        frames.append(FrameSpec(config((number + 8) % 16, 3, 2)))
    return frames


def abort_frames():
    frames = []
    for number in range(3):
        frames.append(FrameSpec(config(2 * number, 4, 2, lambda_weight=16 + number), kind=KIND_ENDED_BY_RUN))
        frames.append(FrameSpec(config(2 * number + 1, 4, 2, lambda_weight=32 - number)))

    # two ended frames and a clean one, twice, for aborts that meet an ingest still dropping or skipping
    for number in range(2):
        frames.append(FrameSpec(config(8 + 3 * number, 2, 1, lambda_weight=12), kind=KIND_ENDED_BY_RUN))
        frames.append(FrameSpec(config(9 + 3 * number, 2, 1, lambda_weight=20), kind=KIND_ENDED_BY_RUN))
        frames.append(FrameSpec(config(10 + 3 * number, 2, 1, ratio_x=0x6000, lambda_weight=8 + 40 * number)))
    return frames


def reset_frames():
    frames = []
    for number in range(4):
        frames.append(FrameSpec(config(number + 4, 3, 2, lambda_weight=12), kind=KIND_ENDED_BY_RUN))
        frames.append(FrameSpec(config(number + 10, 3, 2, lambda_weight=20)))
    return frames


def regs_frames():
    return [FrameSpec(config(6, 2, 1, ratio_x=0x5000, ratio_y=0x5800, lambda_weight=64))]


def ratio_frames():
    settings = [
        (0x0000, 0x0000, 0),
        (0xFFFF, 0xFFFF, 255),
        (0x8000, 0x8000, 0),
        (0xFFFF, 0x8000, 255),
        (0x8000, 0xFFFF, 0),
        (0x0000, 0xFFFF, 255),
    ]
    frames = []
    for number, (ratio_x, ratio_y, lambda_weight) in enumerate(settings):
        frames.append(FrameSpec(config(number, 3, 2, ratio_x, ratio_y, lambda_weight), extreme_vectors=True))
    return frames


def clamp_frames():
    # motion of 21 pel across and 14 pel down, then the reverse, at ratio 1: the covering vectors clamp C0 at
    # 20 and 12 pel, and from the second row on the neighbours' final vectors put mvp beyond both, so C1's
    # centre clamps too
    return [
        FrameSpec(config(2, 4, 3, ratio_x=0xFFFF, ratio_y=0xFFFF, lambda_weight=8), motion=(21, 14)),
        FrameSpec(config(9, 4, 3, ratio_x=0xFFFF, ratio_y=0xFFFF, lambda_weight=24), motion=(-21, -14)),
    ]


def motion_frames():
    # level 0 with macroblocks of cost 0, level above every cost, a level equal to a macroblock's cost and one
    # below it; a frame for ABORT, rst_n and hresetn, a faulty one, two short ones of different counts, and a short
    # one of count 0, which sets no MOTION interrupt
    return [
        FrameSpec(config(1, 4, 2, lambda_weight=0), motion_level=0, zero_costs=(1, 6), motion_count=4),
        FrameSpec(config(2, 4, 2), motion_level=model.MOTION_LEVEL_RESET, motion_count=0),
        FrameSpec(config(3, 4, 2, lambda_weight=24), level_at_cost=(7, 0), motion_count=4),
        FrameSpec(config(4, 4, 2, lambda_weight=8), level_at_cost=(7, -1), motion_count=5),
        FrameSpec(config(5, 3, 2), kind=KIND_ENDED_BY_RUN, motion_level=0, motion_count=6),
        FrameSpec(config(6, 3, 2), kind=KIND_FRAMING, fault=("pixel_last_early", 2, 100), expected_words=2,
                  motion_level=1000),
        FrameSpec(config(7, 2, 1, lambda_weight=0), motion_level=0, motion_count=2),
        FrameSpec(config(8, 2, 1), level_at_cost=(0, 0), motion_count=1),
        FrameSpec(config(9, 2, 1), motion_level=model.MOTION_LEVEL_RESET, motion_count=0),
    ]


def window_frames():
    # zero-cost corners at (-1, -3) and (+1, 0) pel from C0, so that raster order alone picks the vector among
    # tied positions; true offsets on the right and left edges of C0's window, with main-stream x components
    # whose rescale lies on a rounding boundary of the centre
    return [FrameSpec(config(5, 4, 1, lambda_weight=0), corner_ties={0: (-1, -3), 2: (1, 0)},
                      window_edges={1: 137, 3: -137})]


def window_y_frames():
    # true offsets on the lower and upper edges of C0's window, with main-stream y components whose rescale at a
    # ratio near 1/12 lies on a rounding boundary of the centre, so that the ratio's bits from 6 up move it
    return [FrameSpec(config(9, 4, 1, ratio_y=0x1555), window_edges_y={0: -211, 1: 211})]


def overlap_frames():
    # px_tuser 3 on beats 4, 8 and 12 of the third macroblock's tile: the ingest holds that tile until the first
    # macroblock's reads end, which also starts the second, so the framing error lands while both are in flight
    frames = [FrameSpec(config(0, 3, 1))]
    for number, beat in enumerate((4, 8, 12)):
        frames.append(FrameSpec(config(number + 1, 3, 1, lambda_weight=8 * number), kind=KIND_FRAMING,
                                fault=("pixel_user", 2, beat, 3), expected_words=2))
        frames.append(FrameSpec(config(number + 8, 3, 1)))
    return frames


def fabric_frames():
    # a frame that hresetn ends in its START crossing, and the next frame, whose words must be its own
    return [
        FrameSpec(config(5, 2, 1, ratio_x=0x6000, ratio_y=0x4800, lambda_weight=20), kind=KIND_ENDED_BY_RUN),
        FrameSpec(config(11, 2, 1, ratio_x=0x4000, ratio_y=0x6000, lambda_weight=48)),
    ]


CASES = {
    "workload": workload_frames,
    "edges": edges_frames,
    "b2b": b2b_frames,
    "stalls": stalls_frames,
    "framing": framing_frames,
    "abort": abort_frames,
    "reset": reset_frames,
    "regs": regs_frames,
    "ratio": ratio_frames,
    "motion": motion_frames,
    "clamp": clamp_frames,
    "window": window_frames,
    "window_y": window_y_frames,
    "overlap": overlap_frames,
    "fabric": fabric_frames,
}


# content

def random_bytes(generator, count):
    return np.frombuffer(generator.randbytes(count), dtype=np.uint8).astype(np.int32)


def smooth_background(generator, height, width):
    step = 8
    grid_height = height // step + 2
    grid_width = width // step + 2
    grid = 28 + random_bytes(generator, grid_height * grid_width).reshape(grid_height, grid_width) * 200 // 255

    rows, columns = np.mgrid[0:height, 0:width]
    grid_row = rows // step
    grid_column = columns // step
    weight_y = rows % step
    weight_x = columns % step
    smooth = ((step - weight_x) * (step - weight_y) * grid[grid_row, grid_column]
              + weight_x * (step - weight_y) * grid[grid_row, grid_column + 1]
              + (step - weight_x) * weight_y * grid[grid_row + 1, grid_column]
              + weight_x * weight_y * grid[grid_row + 1, grid_column + 1]) // (step * step)

    texture = random_bytes(generator, height * width).reshape(height, width) % 13 - 6
    return np.clip(smooth + texture, 0, 255)


def shifted_block(background, top, left, half_x, half_y):
    # bilinear round-half-up, the unit's own half-pel rule
    x0 = half_x >> 1
    y0 = half_y >> 1
    a = background[top + y0:top + y0 + 17, left + x0:left + x0 + 17]
    fraction_x = half_x & 1
    fraction_y = half_y & 1
    if fraction_x and fraction_y:
        return (a[:16, :16] + a[:16, 1:] + a[1:, :16] + a[1:, 1:] + 2) >> 2
    if fraction_x:
        return (a[:16, :16] + a[:16, 1:] + 1) >> 1
    if fraction_y:
        return (a[:16, :16] + a[1:, :16] + 1) >> 1
    return a[:16, :16]


def noisy(generator, block, amplitude):
    if amplitude == 0:
        return block
    noise = random_bytes(generator, block.size).reshape(block.shape) % (2 * amplitude + 1) - amplitude
    return np.clip(block + noise, 0, 255)


def main_stream_vector(generator, sub_quarter, ratio, spread):
    if ratio == 0:
        value = generator.randrange(-VECTOR_SPAN, VECTOR_SPAN + 1)
    else:
        value = sub_quarter * 65536 // ratio + generator.randrange(-spread, spread + 1)
    return max(-VECTOR_SPAN, min(VECTOR_SPAN, value))


def frame_content(generator, spec):
    frame = spec.config
    height = 16 * frame.rows + 32 + 2 * MARGIN
    width = 16 * frame.cols + 48 + 2 * MARGIN
    background = smooth_background(generator, height, width)
    global_x = generator.randrange(-10, 11)
    global_y = generator.randrange(-6, 7)
    # a set motion still takes both draws, so that the other frames keep their content
    if spec.motion is not None:
        global_x, global_y = spec.motion

    tiles = []
    currents = []
    motions = []
    for index in range(frame.macroblocks):
        row, column = divmod(index, frame.cols)
        tile_top = MARGIN + 16 * row
        tile_left = MARGIN + 16 * column
        tile = background[tile_top:tile_top + model.TILE_HEIGHT, tile_left:tile_left + model.TILE_WIDTH].copy()

        half_x = 2 * (global_x + generator.randrange(-2, 3))
        half_y = 2 * (global_y + generator.randrange(-2, 3))
        style = generator.randrange(100)
        if index in spec.lone_medians:
            # a block taken from the background, whose true offset alone has a small SAD
            style %= 75
        if style < 20:
            half_x += generator.choice((-1, 1))
            half_y += generator.choice((-1, 0, 1))
        block_top = tile_top + model.TILE_TOP
        block_left = tile_left + model.TILE_LEFT
        current = shifted_block(background, block_top, block_left, half_x, half_y)
        current = noisy(generator, current, generator.randrange(4))

        if 75 <= style < 83:
            level = generator.randrange(40, 200)
            tile = np.full((model.TILE_HEIGHT, model.TILE_WIDTH), level, dtype=np.int32)
            current = np.full((16, 16), level + generator.randrange(5), dtype=np.int32)
        elif 83 <= style < 90:
            base = generator.randrange(0, 30)
            columns, rows = np.meshgrid(np.arange(model.TILE_WIDTH), np.arange(model.TILE_HEIGHT))
            tile = base + 2 * (columns + rows)
            half_x = 2 * generator.randrange(-10, 11)
            half_y = 2 * generator.randrange(-6, 7)
            current = model.reference_block(tile, half_x // 2, half_y // 2)
        elif style >= 90:
            current = random_bytes(generator, 256).reshape(16, 16)

        if index in spec.zero_costs:
            # the tile's own block at the zero vector, which C2 always searches
            current = model.reference_block(tile, 0, 0)

        tiles.append(tile.astype(np.uint8))
        currents.append(current.astype(np.uint8))
        motions.append((2 * half_x, 2 * half_y))

    vectors = [[None] * frame.vectors_per_row for _ in range(frame.vector_rows)]
    for index in range(frame.macroblocks):
        row, column = divmod(index, frame.cols)
        misleading = generator.randrange(4) == 0
        target_x = generator.choice(EXTREME_VECTORS)
        target_y = generator.choice(EXTREME_VECTORS)
        for vector_row in range(3 * row, 3 * row + 3):
            for vector_column in range(3 * column, 3 * column + 3):
                if spec.extreme_vectors:
                    majority = generator.randrange(9) < 6
                    x = target_x if majority else generator.choice(EXTREME_VECTORS)
                    y = target_y if majority else generator.choice(EXTREME_VECTORS)
                elif misleading:
                    x = generator.randrange(-VECTOR_SPAN, VECTOR_SPAN + 1)
                    y = generator.randrange(-VECTOR_SPAN, VECTOR_SPAN + 1)
                else:
                    x = main_stream_vector(generator, motions[index][0], frame.ratio_x, 10)
                    y = main_stream_vector(generator, motions[index][1], frame.ratio_y, 10)
                fixed_x, fixed_y = spec.fixed_vectors.get(index, (None, None))
                if fixed_x is not None:
                    x = fixed_x
                if fixed_y is not None:
                    y = fixed_y
                vectors[vector_row][vector_column] = (x, y)

    spare_halves = [generator.getrandbits(32) for _ in range(frame.vector_rows)]
    return vectors, spare_halves, tiles, currents, motions


def tied_median_values(generator, centre, pair, upper):
    # nine values whose median sits at position 2 * pair + 1 (or 2 * pair) with an equal value at the
    # other position of the pair, so that only the position order breaks the tie at the median's rank
    low = max(-VECTOR_SPAN, centre - 60)
    high = min(VECTOR_SPAN, centre + 60)
    others = [position for position in range(9) if position not in (2 * pair, 2 * pair + 1)]
    generator.shuffle(others)
    below = 4 if upper else 3
    values = [high] * 9
    for position in others[:below]:
        values[position] = low
    values[2 * pair] = centre
    values[2 * pair + 1] = centre
    return values


def apply_tied_medians(name, spec, vectors, motions):
    # the macroblock before each tied one gets a far C0, so that a median left over from it shows
    frame = spec.config
    for index, (axes, pair, upper) in sorted(spec.tied_medians.items()):
        generator = random.Random(zlib.crc32(f"{name} tie {index}".encode()))
        row, column = divmod(index - 1, frame.cols)
        far = tuple(-150 if motion > 0 else 150 for motion in motions[index])
        for position in range(9):
            vectors[3 * row + position // 3][3 * column + position % 3] = far
        row, column = divmod(index, frame.cols)
        columns = {}
        for axis, ratio in (("x", frame.ratio_x), ("y", frame.ratio_y)):
            if axis in axes:
                centre = max(-VECTOR_SPAN, min(VECTOR_SPAN, motions[index]["xy".index(axis)] * 65536 // ratio))
                columns[axis] = tied_median_values(generator, centre, pair, upper)
                limit = model.RESCALE_LIMIT_X if axis == "x" else model.RESCALE_LIMIT_Y
                scaled = [model.clamp(model.rescale(value, ratio), limit) for value in columns[axis]]
                below = sum(value < scaled[2 * pair] for value in scaled)
                equal = sum(value == scaled[2 * pair] for value in scaled)
                if scaled[2 * pair] != scaled[2 * pair + 1] or equal != 2 or below != (4 if upper else 3):
                    raise AssertionError(f"{name} macroblock {index}: no tie at the median's rank on {axis}")
        for position in range(9):
            vector_row = 3 * row + position // 3
            vector_column = 3 * column + position % 3
            x, y = vectors[vector_row][vector_column]
            x = columns["x"][position] if "x" in columns else x
            y = columns["y"][position] if "y" in columns else y
            vectors[vector_row][vector_column] = (x, y)


def lone_median_values(generator, centre, far):
    # the true offset alone at position 2, and the other positions of a row's last beat (5 and 8 in a frame one
    # macroblock wide) among the four values on the side away from far, so that far at any of them, or any of
    # them at position 2, moves the median
    near = max(-VECTOR_SPAN, min(VECTOR_SPAN, centre - 60 if far > 0 else centre + 60))
    other = max(-VECTOR_SPAN, min(VECTOR_SPAN, centre + 60 if far > 0 else centre - 60))
    free = [0, 1, 3, 4, 6, 7]
    generator.shuffle(free)
    values = [other] * 9
    for position in [5, 8] + free[:2]:
        values[position] = near
    values[2] = centre
    return values


def apply_lone_medians(name, spec, vectors, motions):
    # the macroblock two rows above, whose vectors lie at the same vector RAM addresses, gets a far C0
    frame = spec.config
    for index in spec.lone_medians:
        if frame.cols != 1 or index < 2:
            raise ValueError(f"{name} macroblock {index}: lone medians need a frame one macroblock wide, third row on")
        generator = random.Random(zlib.crc32(f"{name} lone {index}".encode()))
        far = tuple(-150 if motion > 0 else 150 for motion in motions[index])
        for position in range(9):
            vectors[3 * (index - 2) + position // 3][position % 3] = far
        columns = []
        for axis, ratio, limit, centre_limit in ((0, frame.ratio_x, model.RESCALE_LIMIT_X, model.CENTRE_LIMIT_X),
                                                 (1, frame.ratio_y, model.RESCALE_LIMIT_Y, model.CENTRE_LIMIT_Y)):
            centre = max(-VECTOR_SPAN, min(VECTOR_SPAN, motions[index][axis] * 65536 // ratio))
            values = lone_median_values(generator, centre, far[axis])
            columns.append(values)
            scaled = [model.clamp(model.rescale(value, ratio), limit) for value in values]
            scaled_far = model.clamp(model.rescale(far[axis], ratio), limit)
            changes = [[scaled_far if place == position else value for place, value in enumerate(scaled)]
                       for position in (2, 5, 8)]
            changes.append([scaled[8] if place == 2 else value for place, value in enumerate(scaled)])
            centre_pel = model.clamp(model.round_to_pel(model.median(scaled)), centre_limit)
            for changed in changes:
                if abs(model.clamp(model.round_to_pel(model.median(changed)), centre_limit) - centre_pel) < 4:
                    raise AssertionError(f"{name} macroblock {index}: a lost row end moves C0 by under 4 pel")
        for position in range(9):
            vectors[3 * index + position // 3][position % 3] = (columns[0][position], columns[1][position])


CORNER_INSIDE_LEVEL = 60
CORNER_OUTSIDE_LEVEL = 200


def covering_positions(frame, index):
    row, column = divmod(index, frame.cols)
    return [(vector_row, vector_column) for vector_row in range(3 * row, 3 * row + 3)
            for vector_column in range(3 * column, 3 * column + 3)]


def apply_corner_ties(name, spec, vectors, tiles, currents):
    # C0 at the zero vector, a flat current block, and a tile equal to it right of and below the corner, so that
    # every searched position with x and y at or past the corner costs 0 at LAMBDA 0 and the others cost more
    frame = spec.config
    for index, (corner_x, corner_y) in sorted(spec.corner_ties.items()):
        if frame.lambda_weight != 0 or index >= frame.cols:
            raise ValueError(f"{name} macroblock {index}: corner ties need LAMBDA 0 and the first row")
        for vector_row, vector_column in covering_positions(frame, index):
            vectors[vector_row][vector_column] = (0, 0)
        tile = np.full((model.TILE_HEIGHT, model.TILE_WIDTH), CORNER_OUTSIDE_LEVEL, dtype=np.int32)
        tile[model.TILE_TOP + corner_y:, model.TILE_LEFT + corner_x:] = CORNER_INSIDE_LEVEL
        current = np.full((16, 16), CORNER_INSIDE_LEVEL, dtype=np.int32)
        choice = model.integer_select(current, tile, ((0, 0), (0, 0), (0, 0)), (0, 0), 0)
        tied = sum(model.integer_sad(current, tile, x, y) == 0 for x in model.SEARCH_OFFSETS
                   for y in model.SEARCH_OFFSETS)
        if (choice.x, choice.y, choice.cost) != (corner_x, corner_y, 0) or tied < 2:
            raise AssertionError(f"{name} macroblock {index}: no tie with its first position at the corner")
        tiles[index] = tile.astype(np.uint8)
        currents[index] = current.astype(np.uint8)


def apply_window_edges(name, spec, vectors, tiles, currents):
    # every covering vector on one axis, whose rescaled component is the smallest magnitude that rounds to its
    # centre; the current block is the tile's own block on the outer edge of C0's window, which a centre one pel
    # nearer the middle misses, and lies beyond the zero vector's window, which C1 and C2 search in the first row
    frame = spec.config
    axes = (("x", spec.window_edges, frame.ratio_x, model.RESCALE_LIMIT_X, model.CENTRE_LIMIT_X),
            ("y", spec.window_edges_y, frame.ratio_y, model.RESCALE_LIMIT_Y, model.CENTRE_LIMIT_Y))
    for axis, edges, ratio, rescale_limit, centre_limit in axes:
        for index, main in sorted(edges.items()):
            if index >= frame.cols:
                raise ValueError(f"{name} macroblock {index}: window edges need the first row, where C1 is zero")
            scaled = model.clamp(model.rescale(main, ratio), rescale_limit)
            centre = model.clamp(model.round_to_pel(scaled), centre_limit)
            side = 1 if scaled > 0 else -1
            nearer = model.clamp(model.round_to_pel(scaled - side), centre_limit)
            if nearer == centre or abs(centre) < 4:
                raise AssertionError(f"{name} macroblock {index}: rescaled {axis} {scaled} lies on no rounding boundary")
            edge = centre + 3 * side
            for vector_row, vector_column in covering_positions(frame, index):
                vectors[vector_row][vector_column] = (main, 0) if axis == "x" else (0, main)
            offset = (edge, 0) if axis == "x" else (0, edge)
            current = model.reference_block(tiles[index], *offset)
            shifted = [(nearer + step, across) if axis == "x" else (across, nearer + step)
                       for step in model.SEARCH_OFFSETS for across in model.SEARCH_OFFSETS]
            if min(model.integer_sad(current, tiles[index], *position) for position in shifted) == 0:
                raise AssertionError(f"{name} macroblock {index}: the window of a centre one pel nearer matches too")
            currents[index] = current.astype(np.uint8)


# faults

def replace_beat(beats, index, last=None, user=None):
    beat = beats[index]
    new_last = beat.last if last is None else last
    new_user = beat.user if user is None else user
    beats[index] = model.Beat(beat.data, new_last, new_user)


def apply_fault(spec, vector_stream, pixel_stream):
    kind = spec.fault[0]
    frame = spec.config
    if kind.startswith("pixel"):
        index = spec.fault[1] * model.MACROBLOCK_BEATS + spec.fault[2]
    else:
        index = spec.fault[1] * frame.beats_per_vector_row + spec.fault[2]

    if kind == "pixel_last_early":
        assert pixel_stream[index].last == 0
        replace_beat(pixel_stream, index, last=1)
    elif kind == "pixel_last_late":
        assert pixel_stream[index].last == 1 and pixel_stream[index + 1].last == 0
        replace_beat(pixel_stream, index, last=0)
        replace_beat(pixel_stream, index + 1, last=1)
    elif kind == "pixel_user":
        replace_beat(pixel_stream, index, user=spec.fault[3])
    elif kind == "vector_last_early":
        assert vector_stream[index].last == 0
        replace_beat(vector_stream, index, last=1)
    elif kind == "vector_last_missing":
        assert vector_stream[index].last == 1
        replace_beat(vector_stream, index, last=0)
    elif kind == "pixel_cut":
        # the next frame's marker then arrives inside this frame
        del pixel_stream[index:]
    elif kind == "vector_cut":
        del vector_stream[index:]
    else:
        raise ValueError(f"unknown fault {kind}")


# case build

@dataclass
class Case:
    specs: list
    vector_stream: list
    pixel_stream: list
    outcomes: list


def build_case(name):
    generator = random.Random(zlib.crc32(name.encode()))
    specs = CASES[name]()
    vector_stream = []
    pixel_stream = []
    for spec in specs:
        vectors, spare_halves, tiles, currents, motions = frame_content(generator, spec)
        apply_tied_medians(name, spec, vectors, motions)
        apply_lone_medians(name, spec, vectors, motions)
        apply_corner_ties(name, spec, vectors, tiles, currents)
        apply_window_edges(name, spec, vectors, tiles, currents)
        frame_vectors = model.vector_beats(spec.config, vectors, spare_halves)
        frame_pixels = model.pixel_beats(spec.config, tiles, currents)
        if spec.fault is not None:
            apply_fault(spec, frame_vectors, frame_pixels)
        vector_stream.extend(frame_vectors)
        pixel_stream.extend(frame_pixels)

    outcomes = model.run_streams([spec.config for spec in specs], vector_stream, pixel_stream)

    # levels taken from a macroblock's cost; the words do not depend on the level
    for number, (spec, outcome) in enumerate(zip(specs, outcomes)):
        if spec.level_at_cost is not None:
            index, offset = spec.level_at_cost
            level = model.unpack_result_word(outcome.words[index])["cost"] + offset
        elif spec.motion_level is not None:
            level = spec.motion_level
        else:
            level = MOTION_LEVELS[number % len(MOTION_LEVELS)]
        spec.config = dataclasses.replace(spec.config, motion_level=level)
    outcomes = model.run_streams([spec.config for spec in specs], vector_stream, pixel_stream)

    for number, (spec, outcome) in enumerate(zip(specs, outcomes)):
        if outcome.error != (spec.kind == KIND_FRAMING):
            raise AssertionError(f"{name} frame {number}: model error {outcome.error}, case kind {spec.kind}")
        if spec.kind == KIND_FRAMING and len(outcome.words) != spec.expected_words:
            raise AssertionError(f"{name} frame {number}: {len(outcome.words)} words before the error, "
                                 f"case list says {spec.expected_words}")
        if spec.motion_count is not None and outcome.motion_count != spec.motion_count:
            raise AssertionError(f"{name} frame {number}: motion count {outcome.motion_count}, "
                                 f"case list says {spec.motion_count}")
        if spec.level_at_cost is not None:
            cost = spec.config.motion_level - spec.level_at_cost[1]
            if model.motion_count(outcome.words, cost - 1) == model.motion_count(outcome.words, cost):
                raise AssertionError(f"{name} frame {number}: no macroblock costs exactly {cost}")
    return Case(specs, vector_stream, pixel_stream, outcomes)


def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    frames_lines = []
    result_lines = []
    for spec, outcome in zip(case.specs, case.outcomes):
        frame = spec.config
        count = 0 if outcome.error else outcome.motion_count
        values = [frame.channel, frame.cols, frame.rows, frame.ratio_x, frame.ratio_y,
                  frame.lambda_weight, frame.motion_level, len(outcome.words), spec.kind, count]
        frames_lines.extend(f"{value:08x}" for value in values)
        result_lines.extend(f"{word:016x}" for word in outcome.words)

    vector_lines = [f"{(beat.user << 65) | (beat.last << 64) | beat.data:017x}" for beat in case.vector_stream]
    pixel_lines = [f"{(beat.user << 129) | (beat.last << 128) | beat.data:033x}" for beat in case.pixel_stream]
    counts = [len(case.specs), len(vector_lines), len(pixel_lines), len(result_lines)]
    count_lines = [f"{value:08x}" for value in counts]

    contents = {
        "frames.hex": frames_lines,
        "mv.hex": vector_lines,
        "px.hex": pixel_lines,
        "res.hex": result_lines,
        "count.hex": count_lines,
    }
    for file_name, lines in contents.items():
        (folder / file_name).write_text("".join(line + "\n" for line in lines))
    return counts


def generate(destination, names):
    sizes = {}
    for name in names:
        case = build_case(name)
        sizes[name] = write_case(destination / name, case)
    return sizes


def compare(generated, committed, names):
    differences = []
    for name in names:
        for file_name in CASE_FILES:
            fresh = generated / name / file_name
            kept = committed / name / file_name
            if not kept.exists():
                differences.append(f"{name}/{file_name}: missing from {committed}")
            elif not filecmp.cmp(fresh, kept, shallow=False):
                differences.append(f"{name}/{file_name}: differs from the generator's output")
    if committed.is_dir():
        for path in sorted(committed.iterdir()):
            if path.is_dir() and path.name not in CASES:
                differences.append(f"{path.name}: no such case in the generator")
            elif path.is_dir():
                for stale in sorted(set(item.name for item in path.iterdir()) - set(CASE_FILES)):
                    differences.append(f"{path.name}/{stale}: not written by the generator")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="folder of the case folders")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="only this case (repeatable)")
    arguments = parser.parse_args()
    names = arguments.case or list(CASES)
    start = time.monotonic()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch), names)
            differences = compare(Path(scratch), arguments.out, names)
        for line in differences:
            print(f"cases check: {line}")
        checked = len(names) * len(CASE_FILES)
        verdict = "FAIL" if differences else "PASS"
        print(f"cases check {verdict}: {len(differences)} differences over {checked} case files "
              f"in {time.monotonic() - start:.1f} s")
        return 1 if differences else 0

    sizes = generate(arguments.out, names)
    for name, (frames, vector_beats, pixel_beats, words) in sizes.items():
        print(f"{name}: {frames} frames, {vector_beats} mv beats, {pixel_beats} px beats, {words} words")
    print(f"cases written to {arguments.out} in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
