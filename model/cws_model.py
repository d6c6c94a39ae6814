"""Bit-exact reference model of the Serandite-CWS compound-mode search."""

from dataclasses import dataclass, field

import numpy as np

import wedge

CANDIDATES = 36
PIXELS = 16
ROUND_OFFSET = 24576
ROUND_BITS = 4
PIXEL_MAX = 1023
RATE_MAX = 0xFFFF
SEQ_MODULO = 1 << 16

# result type of every wedge; types 0 to 3 equal the candidate index
TYPE_WEDGE = 4

# APB register map, by the byte offset of each word
REGISTERS = {
    0x000: "CTRL",
    0x004: "STATUS",
    0x008: "COMMIT",
    0x010: "CB_ADDR",
    0x014: "CB_DATA0",
    0x018: "CB_DATA1",
    0x01C: "CB_DATA2",
    0x020: "CB_DATA3",
    0x024: "CB_WRITE",
    **{0x100 + 4 * index: f"RATE[{index}]" for index in range(CANDIDATES)},
}

HADAMARD = np.array(
    [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]], dtype=np.int64
)


def register_at(address):
    """Register that answers at a 12-bit APB byte address, or None for an unmapped word.

    Bits 1:0 select nothing. An access to an unmapped word is refused with
    apb_pslverr, reads 0 and changes nothing.
    """
    return REGISTERS.get(address & 0xFFC)


def tiles(size_code):
    return wedge.tile_count(size_code)


def beats_per_block(size_code):
    return 3 * tiles(size_code)


# per-pixel arithmetic

def blend(p0, p1, weight):
    """Predicted 10-bit pixel for weight `weight` (0 to 64) of prediction 0."""
    p0 = np.asarray(p0, dtype=np.int64)
    p1 = np.asarray(p1, dtype=np.int64)
    weight = np.asarray(weight, dtype=np.int64)
    mixed = (64 * p1 + weight * (p0 - p1)) >> 6
    value = mixed - ROUND_OFFSET
    rounded = (value + (1 << (ROUND_BITS - 1))) >> ROUND_BITS
    return np.clip(rounded, 0, PIXEL_MAX)


def diffwtd_38(p0, p1):
    difference = np.abs(np.asarray(p0, dtype=np.int64) - np.asarray(p1, dtype=np.int64))
    scaled = (difference + 32) >> 6
    return np.minimum(38 + (scaled >> 4), 64)


def distance_weight(fwd_weight):
    return 4 * min(fwd_weight, 16)


def satd_tile(residual):
    """SATD of 4x4 residual tiles given as (..., 16) arrays in raster order."""
    residual = np.asarray(residual, dtype=np.int64)
    block = residual.reshape(-1, 4, 4)
    assert np.abs(block).max(initial=0) <= PIXEL_MAX

    rows = np.einsum("ij,tkj->tki", HADAMARD, block)
    assert np.abs(rows).max(initial=0) < (1 << 12)

    both = np.einsum("ik,tkj->tij", HADAMARD, rows)
    assert np.abs(both).max(initial=0) < (1 << 14)

    satd = np.abs(both).sum(axis=(1, 2))
    assert satd.max(initial=0) < (1 << 18)
    return satd.reshape(residual.shape[:-1])


# candidates

def candidate_fields(candidate):
    """(type, wedge_index, wedge_sign) of a candidate index."""
    if candidate < 4:
        return candidate, 0, 0
    return TYPE_WEDGE, (candidate - 4) % 16, int(candidate >= 20)


def candidate_weights(block, codebook):
    """Blend weights of every candidate at every pixel, shape (36, T, 16)."""
    count = tiles(block.size)
    weights = np.zeros((CANDIDATES, count, PIXELS), dtype=np.int64)
    weights[0] = 32
    weights[1] = distance_weight(block.fwd_weight)
    mask38 = diffwtd_38(block.p0, block.p1)
    weights[2] = mask38
    weights[3] = 64 - mask38

    base = wedge.CODEBOOK_BASE[block.size]
    for index in range(wedge.WEDGE_TYPES):
        rows = np.minimum(codebook[base + index * count:base + (index + 1) * count], 64)
        weights[4 + index] = rows
        weights[20 + index] = 64 - rows
    return weights


@dataclass
class Score:
    winner: int
    cost: int
    costs: list


def best_candidate(costs):
    """Lowest (cost, candidate index) pair."""
    best = 0
    for candidate in range(1, len(costs)):
        if (costs[candidate], candidate) < (costs[best], best):
            best = candidate
    return best


def block_satds(block, codebook):
    """SATD of every candidate over the whole block, a list of 36."""
    weights = candidate_weights(block, codebook)
    predicted = blend(block.p0[None], block.p1[None], weights)
    residual = block.source[None] - predicted
    per_tile = satd_tile(residual)
    satds = per_tile.sum(axis=1)
    assert satds.max() < (1 << 22)
    return [int(value) for value in satds]


def score_block(block, rates, codebook):
    assert len(rates) == CANDIDATES
    assert all(0 <= rate <= RATE_MAX for rate in rates)
    costs = [satd + int(rate) for satd, rate in zip(block_satds(block, codebook), rates)]
    assert max(costs) < (1 << 24)
    winner = best_candidate(costs)
    return Score(winner, costs[winner], costs)


# result beat

def pack_result(seq, size_code, candidate, cost):
    kind, index, sign = candidate_fields(candidate)
    assert 0 <= cost < (1 << 24)
    word = seq % SEQ_MODULO
    word |= size_code << 16
    word |= kind << 18
    word |= index << 21
    word |= sign << 25
    word |= candidate << 26
    word |= cost << 32
    return word


def unpack_result(word):
    return {
        "seq": word & 0xFFFF,
        "size": (word >> 16) & 0x3,
        "type": (word >> 18) & 0x7,
        "wedge_index": (word >> 21) & 0xF,
        "wedge_sign": (word >> 25) & 0x1,
        "candidate": (word >> 26) & 0x3F,
        "cost": (word >> 32) & 0xFFFFFF,
        "malformed": (word >> 56) & 0x1,
        "reserved": word >> 57,
    }


def pack_malformed(seq, size_code):
    """Result of a malformed block: only seq, size and the flag are defined."""
    return (seq % SEQ_MODULO) | (size_code << 16) | (1 << 56)


# stream

@dataclass
class Beat:
    data: int
    user: int = 0
    last: bool = False


@dataclass
class Block:
    size: int
    fwd_weight: int
    end_of_batch: bool
    p0: np.ndarray
    p1: np.ndarray
    source: np.ndarray
    malformed: bool = False
    beats: int = 0
    fwd_field: int = field(default=0, repr=False)


def word_pixels(data):
    return np.array([(data >> (16 * pixel)) & 0xFFFF for pixel in range(PIXELS)], dtype=np.int64)


def pixels_word(pixels):
    word = 0
    for pixel, value in enumerate(pixels):
        assert 0 <= int(value) <= 0xFFFF
        word |= int(value) << (16 * pixel)
    return word


def header(size_code, fwd_field, end_of_batch):
    assert 0 <= size_code < 4 and 0 <= fwd_field < 32
    return size_code | (fwd_field << 2) | (int(end_of_batch) << 7)


def block_beats(size_code, fwd_field, end_of_batch, p0, p1, source, other_user=None):
    """Beats of one well-formed block; p0, p1, source are (T, 16) arrays.

    `other_user` gives tuser for the beats after the first, which the engine ignores.
    """
    count = tiles(size_code)
    planes = [np.asarray(p0), np.asarray(p1), np.asarray(source)]
    beats = []
    for plane in planes:
        assert plane.shape == (count, PIXELS)
        for tile in range(count):
            if not beats:
                user = header(size_code, fwd_field, end_of_batch)
            else:
                user = 0 if other_user is None else other_user[len(beats) - 1]
            beats.append(Beat(pixels_word(plane[tile]), user, False))
    beats[-1].last = True
    return beats


def _make_block(first_user, words, malformed):
    size_code = first_user & 0x3
    fwd_field = (first_user >> 2) & 0x1F
    count = tiles(size_code)
    planes = np.zeros((3, count, PIXELS), dtype=np.int64)
    for position, data in enumerate(words[:3 * count]):
        planes[position // count, position % count] = word_pixels(data)

    # missing beats of a short block are left at zero: its result is not defined
    return Block(
        size=size_code,
        fwd_weight=min(fwd_field, 16),
        end_of_batch=bool(first_user >> 7),
        p0=planes[0],
        p1=planes[1],
        source=planes[2] & PIXEL_MAX,
        malformed=malformed,
        beats=len(words),
        fwd_field=fwd_field,
    )


def parse_stream(beats):
    """Split accepted beats into blocks, following the tlast and beat-count rules."""
    blocks = []
    words = []
    first_user = 0
    dropping = False
    for beat in beats:
        if dropping:
            if beat.last:
                dropping = False
            continue

        if not words:
            first_user = beat.user
        words.append(beat.data)
        expected = beats_per_block(first_user & 0x3)

        if beat.last:
            blocks.append(_make_block(first_user, words, len(words) != expected))
            words = []
        elif len(words) == expected:
            # count reached without tlast: the beats up to the next tlast are dropped
            blocks.append(_make_block(first_user, words, True))
            words = []
            dropping = True

    if words:
        raise ValueError("stream ends inside a block")
    return blocks


# engine

def block_result(block, seq, rates, codebook):
    if block.malformed:
        return pack_malformed(seq, block.size)
    score = score_block(block, rates, codebook)
    return pack_result(seq, block.size, score.winner, score.cost)


def engine_results(beats, rate_sets, codebook, set_of_block=None):
    """Result beats in input order.

    Block b is scored with rate_sets[set_of_block[b]], or with set 0 when no
    assignment is given. seq counts from 0 at the first block.
    """
    blocks = parse_stream(beats)
    results = []
    for number, block in enumerate(blocks):
        choice = 0 if set_of_block is None else set_of_block[number]
        results.append(block_result(block, number, rate_sets[choice], codebook))
    return results


def expectation_table(blocks, rate_sets, codebook):
    """Result of every block under every rate set, as [block][set]."""
    return [
        [block_result(block, number, rates, codebook) for rates in rate_sets]
        for number, block in enumerate(blocks)
    ]
