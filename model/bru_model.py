"""Bit-exact reference model of Baradero-BRU at its stream and result ports."""

from dataclasses import dataclass

import numpy as np


BLOCK = 16
TILE_WIDTH = 64
TILE_HEIGHT = 48
TILE_LEFT = 24
TILE_TOP = 16
TILE_BEATS = 192
CURRENT_BEATS = 16
MACROBLOCK_BEATS = TILE_BEATS + CURRENT_BEATS
TILE_ROW_BEATS = 4
SEARCH_OFFSETS = range(-3, 4)
HALFPEL_STEPS = (-1, 0, 1)

RESCALE_LIMIT_X = 80
RESCALE_LIMIT_Y = 48
CENTRE_LIMIT_X = 20
CENTRE_LIMIT_Y = 12

USER_TILE = 0
USER_MARKER = 1
USER_CURRENT = 2

CANDIDATE_NONE = 3
COST_BITS = 18
VECTOR_BITS = 10

# release 1.1 motion statistics
MOTION_LEVEL_RESET = 0x3FFFF
MOTION_COUNT_BITS = 12


class WindowError(Exception):
    pass


class StreamError(Exception):
    pass


@dataclass(frozen=True)
class FrameConfig:
    channel: int
    cols: int
    rows: int
    ratio_x: int
    ratio_y: int
    lambda_weight: int
    motion_level: int = MOTION_LEVEL_RESET

    @property
    def macroblocks(self):
        return self.cols * self.rows

    @property
    def vector_rows(self):
        return 3 * self.rows

    @property
    def vectors_per_row(self):
        return 3 * self.cols

    @property
    def beats_per_vector_row(self):
        return (self.vectors_per_row + 1) // 2


@dataclass(frozen=True)
class Beat:
    data: int
    last: int
    user: int


@dataclass(frozen=True)
class SearchResult:
    vector: tuple
    cost: int
    candidate: int


@dataclass(frozen=True)
class IntegerChoice:
    cost: int
    candidate: int
    x: int
    y: int


@dataclass
class FrameData:
    vectors: list
    tiles: list
    currents: list


@dataclass
class FrameOutcome:
    config: FrameConfig
    words: list
    error: bool
    vector_error: tuple
    pixel_error: tuple
    motion_count: int = None


# rescale and candidates

def rescale(component, ratio):
    product = component * ratio
    magnitude = (abs(product) + 0x8000) >> 16
    if product < 0:
        return -magnitude
    return magnitude


def clamp(value, limit):
    return max(-limit, min(limit, value))


def rescale_vector(vector, config):
    x = clamp(rescale(vector[0], config.ratio_x), RESCALE_LIMIT_X)
    y = clamp(rescale(vector[1], config.ratio_y), RESCALE_LIMIT_Y)
    return (x, y)


def round_to_pel(quarter):
    magnitude = (abs(quarter) + 2) >> 2
    if quarter < 0:
        return -magnitude
    return magnitude


def search_centre(vector):
    x = clamp(round_to_pel(vector[0]), CENTRE_LIMIT_X)
    y = clamp(round_to_pel(vector[1]), CENTRE_LIMIT_Y)
    return (x, y)


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def component_median(vectors):
    x = median([vector[0] for vector in vectors])
    y = median([vector[1] for vector in vectors])
    return (x, y)


def neighbours(finals, row, column, cols):
    positions = [(row, column - 1), (row - 1, column), (row - 1, column + 1)]
    vectors = []
    for neighbour_row, neighbour_column in positions:
        inside = neighbour_row >= 0 and 0 <= neighbour_column < cols
        if inside:
            vectors.append(finals[(neighbour_row, neighbour_column)])
        else:
            vectors.append((0, 0))
    return vectors


def macroblock_candidates(covering, finals, row, column, cols):
    first = search_centre(component_median(covering))
    predictor = component_median(neighbours(finals, row, column, cols))
    second = search_centre(predictor)
    return (first, second, (0, 0)), predictor


# search

def vector_cost(sad, vector, predictor, lambda_weight):
    distance = abs(vector[0] - predictor[0]) + abs(vector[1] - predictor[1])
    return sad + ((lambda_weight * distance) >> 2)


def reference_block(tile, x, y):
    left = x + TILE_LEFT
    top = y + TILE_TOP
    outside = left < 0 or top < 0 or left + BLOCK > TILE_WIDTH or top + BLOCK > TILE_HEIGHT
    if outside:
        raise WindowError(f"block at ({x}, {y}) pel reads outside the tile")
    return tile[top:top + BLOCK, left:left + BLOCK].astype(np.int32)


def block_sad(current, block):
    return int(np.abs(current.astype(np.int32) - block).sum())


def integer_sad(current, tile, x, y):
    return block_sad(current, reference_block(tile, x, y))


def halfpel_block(tile, half_x, half_y):
    # python's >> floors, as floor(h / 2) needs for negative positions
    x0 = half_x >> 1
    y0 = half_y >> 1
    fraction_x = half_x - 2 * x0
    fraction_y = half_y - 2 * y0
    a = reference_block(tile, x0, y0)
    if fraction_x and fraction_y:
        b = reference_block(tile, x0 + 1, y0)
        c = reference_block(tile, x0, y0 + 1)
        d = reference_block(tile, x0 + 1, y0 + 1)
        return (a + b + c + d + 2) >> 2
    if fraction_x:
        b = reference_block(tile, x0 + 1, y0)
        return (a + b + 1) >> 1
    if fraction_y:
        c = reference_block(tile, x0, y0 + 1)
        return (a + c + 1) >> 1
    return a


def halfpel_sad(current, tile, half_x, half_y):
    return block_sad(current, halfpel_block(tile, half_x, half_y))


def integer_select(current, tile, centres, predictor, lambda_weight):
    best = None
    for candidate, centre in enumerate(centres):
        for offset_y in SEARCH_OFFSETS:
            for offset_x in SEARCH_OFFSETS:
                x = centre[0] + offset_x
                y = centre[1] + offset_y
                sad = integer_sad(current, tile, x, y)
                cost = vector_cost(sad, (4 * x, 4 * y), predictor, lambda_weight)
                if best is None or cost < best.cost:
                    best = IntegerChoice(cost, candidate, x, y)
    return best


def halfpel_sads(current, tile, best_x, best_y):
    sads = {}
    for step_y in HALFPEL_STEPS:
        for step_x in HALFPEL_STEPS:
            if step_x == 0 and step_y == 0:
                continue
            half_x = 2 * best_x + step_x
            half_y = 2 * best_y + step_y
            sads[(step_x, step_y)] = halfpel_sad(current, tile, half_x, half_y)
    return sads


def halfpel_select(best_x, best_y, centre_cost, sads, predictor, lambda_weight):
    chosen_vector = None
    chosen_cost = None
    for step_y in HALFPEL_STEPS:
        for step_x in HALFPEL_STEPS:
            half_x = 2 * best_x + step_x
            half_y = 2 * best_y + step_y
            vector = (2 * half_x, 2 * half_y)
            if step_x == 0 and step_y == 0:
                cost = centre_cost
            else:
                cost = vector_cost(sads[(step_x, step_y)], vector, predictor, lambda_weight)
            if chosen_cost is None or cost < chosen_cost:
                chosen_vector = vector
                chosen_cost = cost
    return chosen_vector, chosen_cost


def search_macroblock(current, tile, centres, predictor, lambda_weight):
    integer = integer_select(current, tile, centres, predictor, lambda_weight)
    sads = halfpel_sads(current, tile, integer.x, integer.y)
    vector, cost = halfpel_select(integer.x, integer.y, integer.cost, sads, predictor, lambda_weight)
    return SearchResult(vector, cost, integer.candidate)


# result word

def field(value, width, name):
    if value < 0 or value >= (1 << width):
        raise ValueError(f"{name} {value} does not fit {width} bits")
    return value


def signed_field(value, width, name):
    if value < -(1 << (width - 1)) or value >= (1 << (width - 1)):
        raise ValueError(f"{name} {value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def result_word(vector, cost, candidate, column, row, channel, first, last, error):
    word = signed_field(vector[0], VECTOR_BITS, "vector x")
    word |= signed_field(vector[1], VECTOR_BITS, "vector y") << 10
    word |= field(cost, COST_BITS, "cost") << 20
    word |= field(candidate, 2, "candidate") << 38
    word |= field(column, 7, "column") << 40
    word |= field(row, 6, "row") << 47
    word |= field(channel, 4, "channel") << 53
    word |= int(bool(first)) << 57
    word |= int(bool(last)) << 58
    word |= int(bool(error)) << 59
    return word


def terminating_word(channel, first):
    return result_word((0, 0), 0, CANDIDATE_NONE, 0, 0, channel, first, True, True)


def signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def unpack_result_word(word):
    return {
        "x": signed(word & 0x3FF, 10),
        "y": signed((word >> 10) & 0x3FF, 10),
        "cost": (word >> 20) & 0x3FFFF,
        "candidate": (word >> 38) & 0x3,
        "column": (word >> 40) & 0x7F,
        "row": (word >> 47) & 0x3F,
        "channel": (word >> 53) & 0xF,
        "first": (word >> 57) & 1,
        "last": (word >> 58) & 1,
        "error": (word >> 59) & 1,
        "spare": (word >> 60) & 0xF,
    }


# frame

def frame_words(config, data, count):
    finals = {}
    words = []
    for index in range(count):
        row, column = divmod(index, config.cols)
        covering = []
        for vector_row in range(3 * row, 3 * row + 3):
            for vector_column in range(3 * column, 3 * column + 3):
                vector = data.vectors[vector_row][vector_column]
                if vector is None:
                    raise StreamError(f"macroblock {index} needs a vector that did not arrive")
                covering.append(vector)
        tile = data.tiles[index]
        current = data.currents[index]
        if tile is None or current is None:
            raise StreamError(f"macroblock {index} needs pixels that did not arrive")

        centres, predictor = macroblock_candidates(covering, finals, row, column, config.cols)
        result = search_macroblock(current, tile, centres, predictor, config.lambda_weight)
        finals[(row, column)] = result.vector

        first = index == 0
        last = index == config.macroblocks - 1
        word = result_word(result.vector, result.cost, result.candidate, column, row,
                           config.channel, first, last, False)
        words.append(word)
    return words


# motion statistics

def motion_count(words, level):
    # a terminating word carries cost 0, so no level counts it
    count = sum(1 for word in words if unpack_result_word(word)["cost"] > level)
    return field(count, MOTION_COUNT_BITS, "motion count")


def next_motion_count(previous, outcome):
    # a frame that ends with an error leaves MOTION_COUNT as it was
    if outcome.error:
        return previous
    return outcome.motion_count


def next_motion(previous, outcome):
    # release 2.1: IRQ_STATUS MOTION after a frame's end; a frame that ends with an error, or whose count is 0,
    # leaves it as it was
    if outcome.error:
        return previous
    return previous or outcome.motion_count > 0


# stream layout

def pack_vector(vector):
    return (vector[0] & 0xFFFF) | ((vector[1] & 0xFFFF) << 16)


def unpack_vector(bits):
    return (signed(bits & 0xFFFF, 16), signed((bits >> 16) & 0xFFFF, 16))


def pack_pixels(pixels):
    return int.from_bytes(np.asarray(pixels, dtype=np.uint8).tobytes(), "little")


def unpack_pixels(data):
    return np.frombuffer(data.to_bytes(16, "little"), dtype=np.uint8)


def vector_layout(config):
    layout = []
    for vector_row in range(config.vector_rows):
        for beat in range(config.beats_per_vector_row):
            user = int(vector_row == 0 and beat == 0)
            last = int(beat == config.beats_per_vector_row - 1)
            layout.append((user, last))
    return layout


def pixel_layout(config):
    layout = []
    for index in range(config.macroblocks):
        for beat in range(TILE_BEATS):
            user = USER_MARKER if index == 0 and beat == 0 else USER_TILE
            layout.append((user, int(beat == TILE_BEATS - 1)))
        for beat in range(CURRENT_BEATS):
            layout.append((USER_CURRENT, int(beat == CURRENT_BEATS - 1)))
    return layout


def vector_beats(config, vectors, spare_halves=None):
    layout = iter(vector_layout(config))
    beats = []
    for vector_row in range(config.vector_rows):
        row_vectors = vectors[vector_row]
        for beat in range(config.beats_per_vector_row):
            low = pack_vector(row_vectors[2 * beat])
            if 2 * beat + 1 < config.vectors_per_row:
                high = pack_vector(row_vectors[2 * beat + 1])
            elif spare_halves is not None:
                high = spare_halves[vector_row]
            else:
                high = 0
            user, last = next(layout)
            beats.append(Beat(low | (high << 32), last, user))
    return beats


def pixel_beats(config, tiles, currents):
    layout = iter(pixel_layout(config))
    beats = []
    for index in range(config.macroblocks):
        tile = tiles[index]
        for beat in range(TILE_BEATS):
            tile_row, quarter = divmod(beat, TILE_ROW_BEATS)
            pixels = tile[tile_row, BLOCK * quarter:BLOCK * quarter + BLOCK]
            user, last = next(layout)
            beats.append(Beat(pack_pixels(pixels), last, user))
        for beat in range(CURRENT_BEATS):
            user, last = next(layout)
            beats.append(Beat(pack_pixels(currents[index][beat]), last, user))
    return beats


# framing

def split_frames(beats):
    # beats ahead of the first marker are dropped while the ingest seeks
    segments = []
    for beat in beats:
        if beat.user == USER_MARKER:
            segments.append([beat])
        elif segments:
            segments[-1].append(beat)
    return segments


def check_segment(segment, layout, followed_by_marker):
    for index, (user, last) in enumerate(layout):
        if index >= len(segment):
            if not followed_by_marker:
                raise StreamError("the stream ends inside a frame")
            return (index, "frame marker inside the frame")
        beat = segment[index]
        if beat.user != user:
            return (index, f"user {beat.user} where the layout puts {user}")
        if beat.last != last:
            return (index, f"last {beat.last} where the layout puts {last}")
    return None


def vector_macroblocks_before(config, error_index):
    count = 0
    for index in range(config.macroblocks):
        row, column = divmod(index, config.cols)
        last_beat = (3 * row + 2) * config.beats_per_vector_row + (3 * column + 2) // 2
        if last_beat >= error_index:
            break
        count += 1
    return count


def pixel_macroblocks_before(config, error_index):
    return min(config.macroblocks, error_index // MACROBLOCK_BEATS)


def ingest_vectors(config, segment, taken):
    vectors = [[None] * config.vectors_per_row for _ in range(config.vector_rows)]
    for index in range(taken):
        vector_row, beat = divmod(index, config.beats_per_vector_row)
        data = segment[index].data
        for half in range(2):
            vector_column = 2 * beat + half
            if vector_column < config.vectors_per_row:
                raw = unpack_vector((data >> (32 * half)) & 0xFFFFFFFF)
                vectors[vector_row][vector_column] = rescale_vector(raw, config)
    return vectors


def ingest_pixels(config, segment, taken):
    tiles = []
    currents = []
    for index in range(config.macroblocks):
        base = index * MACROBLOCK_BEATS
        if base + MACROBLOCK_BEATS > taken:
            tiles.append(None)
            currents.append(None)
            continue
        tile_rows = [unpack_pixels(segment[base + beat].data) for beat in range(TILE_BEATS)]
        tile = np.concatenate(tile_rows).reshape(TILE_HEIGHT, TILE_WIDTH)
        current_rows = [unpack_pixels(segment[base + TILE_BEATS + beat].data) for beat in range(CURRENT_BEATS)]
        current = np.stack(current_rows)
        tiles.append(tile)
        currents.append(current)
    return tiles, currents


def run_frame(config, vector_segment, pixel_segment, vector_followed, pixel_followed):
    vector_layout_beats = vector_layout(config)
    pixel_layout_beats = pixel_layout(config)
    vector_error = check_segment(vector_segment, vector_layout_beats, vector_followed)
    pixel_error = check_segment(pixel_segment, pixel_layout_beats, pixel_followed)

    count = config.macroblocks
    vector_taken = len(vector_layout_beats)
    pixel_taken = len(pixel_layout_beats)
    if vector_error is not None:
        count = min(count, vector_macroblocks_before(config, vector_error[0]))
        vector_taken = vector_error[0]
    if pixel_error is not None:
        count = min(count, pixel_macroblocks_before(config, pixel_error[0]))
        pixel_taken = pixel_error[0]

    vectors = ingest_vectors(config, vector_segment, vector_taken)
    tiles, currents = ingest_pixels(config, pixel_segment, pixel_taken)
    words = frame_words(config, FrameData(vectors, tiles, currents), count)
    error = vector_error is not None or pixel_error is not None
    count = None if error else motion_count(words, config.motion_level)
    return FrameOutcome(config, words, error, vector_error, pixel_error, count)


def run_streams(configs, vector_stream, pixel_stream):
    vector_segments = split_frames(vector_stream)
    pixel_segments = split_frames(pixel_stream)
    if len(vector_segments) != len(configs) or len(pixel_segments) != len(configs):
        raise StreamError(f"{len(configs)} frames but {len(vector_segments)} vector and "
                          f"{len(pixel_segments)} pixel frame markers")
    outcomes = []
    for index, config in enumerate(configs):
        followed = index + 1 < len(configs)
        outcome = run_frame(config, vector_segments[index], pixel_segments[index], followed, followed)
        outcomes.append(outcome)
    return outcomes
