"""Checks of the reference model against hand-worked values and AV1 tables."""

import numpy as np
import pytest

import cws_model as model
import wedge

OFFSET = model.ROUND_OFFSET


def at_pixel(pixel):
    """A compound-precision prediction that lands exactly on a 10-bit pixel."""
    return OFFSET + 16 * pixel


# blend

def test_blend_weight_64_takes_prediction_0():
    assert model.blend(at_pixel(100), at_pixel(900), 64) == 100
    assert model.blend(at_pixel(0), 65535, 64) == 0


def test_blend_weight_0_takes_prediction_1():
    assert model.blend(at_pixel(100), at_pixel(900), 0) == 900
    assert model.blend(65535, at_pixel(7), 0) == 7


def test_blend_weight_32_is_the_average():
    # b = (64 * 26184 - 32) >> 6 = 26183 (26183.5 floored), v = 1607, q = 1615 >> 4 = 100
    assert model.blend(26183, 26184, 32) == 100
    # b = (64 * 26000 + 32 * 4001) >> 6 = 28000 (28000.5 floored); q = (3424 + 8) >> 4 = 214
    assert model.blend(30001, 26000, 32) == 214


def test_blend_distance_weight_matches_the_av1_form():
    # w = 5: (5 * 30000 + 11 * 26000) >> 4 = 27250, v = 2674, q = 2682 >> 4 = 167
    assert model.blend(30000, 26000, model.distance_weight(5)) == 167
    assert model.distance_weight(16) == 64
    assert model.distance_weight(31) == 64


def test_blend_rounds_half_up():
    assert model.blend(at_pixel(100) + 7, 0, 64) == 100
    assert model.blend(at_pixel(100) + 8, 0, 64) == 101
    assert model.blend(at_pixel(100) - 8, 0, 64) == 100
    assert model.blend(at_pixel(100) - 9, 0, 64) == 99


def test_blend_clips_to_ten_bits():
    assert model.blend(0, 0, 32) == 0
    assert model.blend(OFFSET - 9, 0, 64) == 0
    assert model.blend(OFFSET - 8, 0, 64) == 0
    assert model.blend(OFFSET + 8, 0, 64) == 1
    assert model.blend(at_pixel(1023) + 7, 0, 64) == 1023
    assert model.blend(at_pixel(1023) + 8, 0, 64) == 1023
    assert model.blend(65535, 65535, 17) == 1023


# DIFFWTD_38

def test_diffwtd_38_steps():
    assert model.diffwtd_38(30000, 30000) == 38
    assert model.diffwtd_38(30000, 30000 + 991) == 38
    assert model.diffwtd_38(30000 + 992, 30000) == 39
    assert model.diffwtd_38(0, 2015) == 39
    assert model.diffwtd_38(0, 2016) == 40


def test_diffwtd_38_clamps_at_64():
    assert model.diffwtd_38(0, 26591) == 63
    assert model.diffwtd_38(26592, 0) == 64
    assert model.diffwtd_38(0, 65535) == 64


# SATD

def test_hadamard_of_known_tiles():
    impulse = np.zeros(16, dtype=np.int64)
    impulse[6] = -5
    assert model.satd_tile(impulse) == 16 * 5
    assert model.satd_tile(np.full(16, 3)) == 16 * 3
    # rows of 0..15 transform to (16r + 6, -2, -4, 0); column 0 to (120, -32, -64, 0)
    assert model.satd_tile(np.arange(16)) == 120 + 32 + 64 + 4 * 2 + 4 * 4


def test_hadamard_is_unnormalised():
    pattern = np.array([1, -1, 1, -1] * 2 + [-1, 1, -1, 1] * 2) * 1023
    assert model.satd_tile(pattern) == 16 * 1023


def test_cost_is_satd_plus_rate():
    p0 = np.full((4, 16), at_pixel(100))
    source = np.full((4, 16), 100)
    source[0, 0] = 103
    block = model.Block(0, 8, False, p0, p0.copy(), source)
    rates = list(range(100, 136))
    score = model.score_block(block, rates, wedge.codebook())
    assert score.costs == [48 + rate for rate in rates]
    assert (score.winner, score.cost) == (0, 148)


# tie rule

def test_lower_index_wins_equal_cost():
    assert model.best_candidate([5, 3, 3, 7]) == 1
    assert model.best_candidate([4] * 36) == 0
    assert model.best_candidate([9] * 35 + [8]) == 35
    assert model.best_candidate([9] * 20 + [2] + [9] * 14 + [2]) == 20


def test_equal_predictions_tie_every_candidate():
    rng = np.random.default_rng(5)
    p0 = rng.integers(OFFSET, at_pixel(1023), (16, 16))
    block = model.Block(3, 3, False, p0, p0.copy(), rng.integers(0, 1024, (16, 16)))
    rows = wedge.codebook()
    score = model.score_block(block, [7] * 36, rows)
    assert score.winner == 0 and len(set(score.costs)) == 1
    rates = [7] * 34 + [6, 5]
    assert model.score_block(block, rates, rows).winner == 35


# candidates

def test_candidate_weights():
    rows = wedge.codebook()
    # |p0 - p1| = 10000: (10000 + 32) >> 6 = 156, 156 >> 4 = 9, m38 = 47
    block = model.Block(1, 20, False, np.full((8, 16), 30000), np.full((8, 16), 20000),
                        np.zeros((8, 16), dtype=np.int64))
    weights = model.candidate_weights(block, rows)
    assert np.all(weights[0] == 32)
    assert np.all(weights[1] == 64)
    assert np.all(weights[2] == 47) and np.all(weights[3] == 17)
    for index in range(16):
        first = wedge.codebook_row(1, index, 0)
        assert np.array_equal(weights[4 + index], rows[first:first + 8])
        assert np.array_equal(weights[20 + index], 64 - rows[first:first + 8])


def test_candidate_fields():
    assert model.candidate_fields(0) == (0, 0, 0)
    assert model.candidate_fields(3) == (3, 0, 0)
    assert model.candidate_fields(4) == (4, 0, 0)
    assert model.candidate_fields(19) == (4, 15, 0)
    assert model.candidate_fields(20) == (4, 0, 1)
    assert model.candidate_fields(35) == (4, 15, 1)


# result beat

def test_result_packing():
    word = model.pack_result(0x1234, 2, 21, 0xABCDE)
    assert word == 0x000ABCDE_56321234
    assert model.unpack_result(word) == {
        "seq": 0x1234, "size": 2, "type": 4, "wedge_index": 1, "wedge_sign": 1,
        "candidate": 21, "cost": 0xABCDE, "malformed": 0, "reserved": 0,
    }
    assert model.pack_result(65536 + 0x8003, 0, 1, 5) == 0x00000005_04048003
    assert model.pack_malformed(0xF0F1, 3) == 0x01000000_0003F0F1


# wedge codebook

LIBAOM_FLIP_SIGNS = {0: 0xBBFF, 1: 0xBBEF, 2: 0xBBEF, 3: 0xBBFF}


def test_flip_signs_match_libaom():
    for size_code, expected in LIBAOM_FLIP_SIGNS.items():
        width, height = wedge.SIZES[size_code]
        flips = sum(wedge.flip_sign(width, height, index) << index for index in range(16))
        assert flips == expected, size_code


def test_mask_values_from_libaom():
    assert list(wedge.wedge_mask(0, 0, 0)[0]) == [64, 64, 64, 63, 63, 62, 60, 58]
    assert list(wedge.wedge_mask(0, 1, 0)[0]) == [64, 64, 63, 60, 53, 37, 18, 6]
    assert list(wedge.wedge_mask(0, 4, 0)[:, 0]) == [57, 43, 21, 7, 2, 0, 0, 0]
    assert list(wedge.wedge_mask(0, 14, 1)[7]) == [63, 60, 53, 37, 18, 6, 2, 1]
    assert list(wedge.wedge_mask(1, 7, 0)[0]) == [64, 62, 57, 43, 21, 7, 2, 0]
    assert list(wedge.wedge_mask(3, 0, 0)[0]) == [64] * 15 + [63]
    assert list(wedge.wedge_mask(3, 1, 0)[0]) == [64] * 8 + [63, 60, 53, 37, 18, 6, 2, 1]


def test_masks_span_0_to_64():
    for size_code in wedge.SIZES:
        for index in range(16):
            mask = wedge.wedge_mask(size_code, index, 0)
            assert mask.min() >= 0 and mask.max() <= 64
            assert mask.min() <= 7 and mask.max() >= 57


def test_signs_are_complementary():
    for size_code in wedge.SIZES:
        for index in range(16):
            assert np.array_equal(wedge.wedge_mask(size_code, index, 1),
                                  64 - wedge.wedge_mask(size_code, index, 0))


# transposing a block swaps 27 and 63, 117 and 153, horizontal and vertical
SQUARE_TRANSPOSED = [1, 0, 3, 2, 6, 7, 4, 5, 12, 13, 14, 15, 8, 9, 10, 11]
TALL_TO_WIDE = [1, 0, 3, 2, 4, 5, 6, 7, 12, 13, 14, 15, 8, 9, 10, 11]


def test_transposed_shapes():
    for sign in (0, 1):
        for index in range(16):
            for size_code in (0, 3):
                assert np.array_equal(wedge.wedge_mask(size_code, SQUARE_TRANSPOSED[index], sign),
                                      wedge.wedge_mask(size_code, index, sign).T)
            assert np.array_equal(wedge.wedge_mask(2, TALL_TO_WIDE[index], sign),
                                  wedge.wedge_mask(1, index, sign).T)


def test_centred_obliques_turn_into_their_complement():
    for size_code in wedge.SIZES:
        for index in range(4):
            mask = wedge.wedge_mask(size_code, index, 0)
            assert np.array_equal(mask[::-1, ::-1], 64 - mask)


def test_codebook_layout():
    rows = wedge.codebook()
    assert rows.shape == (576, 16)
    assert wedge.codebook_row(3, 15, 15) == 255
    assert wedge.codebook_row(2, 0, 0) == 256
    assert wedge.codebook_row(1, 15, 7) == 511
    assert wedge.codebook_row(0, 15, 3) == 575
    mask = wedge.wedge_mask(2, 9, 0)
    row = rows[wedge.codebook_row(2, 9, 5)]
    assert list(row[:4]) == list(mask[4, 4:8])
    assert list(row[12:]) == list(mask[7, 4:8])


def test_row_packing():
    assert wedge.pack_row([1] + [0] * 15) == 1
    assert wedge.pack_row([0] * 15 + [64]) == 64 << 105
    assert wedge.pack_row([0, 3] + [0] * 14) == 3 << 7
    weights = list(range(0, 64, 4))
    assert wedge.unpack_row(wedge.pack_row(weights)) == weights


# stream parsing

def planes(size_code, level=at_pixel(10)):
    count = model.tiles(size_code)
    return (np.full((count, 16), level), np.full((count, 16), level), np.full((count, 16), 10))


def test_well_formed_blocks():
    beats = model.block_beats(2, 5, True, *planes(2)) + model.block_beats(0, 0, False, *planes(0))
    blocks = model.parse_stream(beats)
    assert [(block.size, block.beats, block.malformed) for block in blocks] == [(2, 24, False), (0, 12, False)]
    assert blocks[0].fwd_weight == 5 and blocks[0].end_of_batch
    assert not blocks[1].end_of_batch


def test_header_is_read_on_the_first_beat_only():
    other = [0xFF] * 11
    beats = model.block_beats(0, 20, False, *planes(0), other_user=other)
    (block,) = model.parse_stream(beats)
    assert (block.size, block.fwd_weight, block.fwd_field, block.end_of_batch) == (0, 16, 20, False)
    assert not block.malformed


def test_source_bits_above_ten_are_ignored():
    p0, p1, source = planes(0)
    beats = model.block_beats(0, 8, False, p0, p1, source | 0xFC00)
    (block,) = model.parse_stream(beats)
    assert np.all(block.source == 10)


def test_early_tlast_ends_a_malformed_block():
    beats = model.block_beats(3, 0, False, *planes(3))[:5]
    beats[-1].last = True
    beats += model.block_beats(0, 0, False, *planes(0))
    blocks = model.parse_stream(beats)
    assert [(block.size, block.beats, block.malformed) for block in blocks] == [(3, 5, True), (0, 12, False)]


def test_missing_tlast_drops_beats_up_to_the_next_tlast():
    first = model.block_beats(0, 0, False, *planes(0))
    first[-1].last = False
    junk = [model.Beat(0, 0x03, False), model.Beat(0, 0x03, False), model.Beat(0, 0x03, True)]
    beats = first + junk + model.block_beats(1, 0, False, *planes(1))
    blocks = model.parse_stream(beats)
    assert [(block.size, block.beats, block.malformed) for block in blocks] == [(0, 12, True), (1, 24, False)]


def test_missing_tlast_with_tlast_on_the_next_beat():
    first = model.block_beats(2, 0, False, *planes(2))
    first[-1].last = False
    beats = first + [model.Beat(0, 0, True)] + model.block_beats(0, 0, False, *planes(0))
    blocks = model.parse_stream(beats)
    assert [(block.size, block.malformed) for block in blocks] == [(2, True), (0, False)]


def test_stream_cut_inside_a_block_is_an_error():
    beats = model.block_beats(0, 0, False, *planes(0))[:4]
    with pytest.raises(ValueError):
        model.parse_stream(beats)


def test_engine_numbers_every_block_including_malformed_ones():
    short = model.block_beats(0, 0, False, *planes(0))[:2]
    short[-1].last = True
    beats = model.block_beats(0, 0, False, *planes(0)) + short + model.block_beats(1, 0, False, *planes(1))
    rows = wedge.codebook()
    results = model.engine_results(beats, [[0] * 36], rows)
    fields = [model.unpack_result(word) for word in results]
    assert [(item["seq"], item["size"], item["malformed"]) for item in fields] == [(0, 0, 0), (1, 0, 1), (2, 1, 0)]
    assert results[1] == model.pack_malformed(1, 0)


def test_engine_takes_the_rate_set_of_each_block():
    beats = model.block_beats(0, 0, False, *planes(0)) + model.block_beats(0, 0, False, *planes(0))
    rows = wedge.codebook()
    cheap_last = [9] * 35 + [1]
    results = model.engine_results(beats, [[9] * 36, cheap_last], rows, set_of_block=[1, 0])
    assert [model.unpack_result(word)["candidate"] for word in results] == [35, 0]


def test_unmapped_words_are_the_gaps_of_the_map():
    unmapped = [word * 4 for word in range(1024) if model.register_at(word * 4) is None]
    expected = [0x00C] + list(range(0x028, 0x100, 4)) + list(range(0x190, 0x1000, 4))
    assert unmapped == expected


def test_low_address_bits_select_nothing():
    assert model.register_at(0x00F) is None
    assert model.register_at(0x027) == "CB_WRITE"
    assert model.register_at(0x18F) == "RATE[35]"
    assert model.register_at(0x190) is None
    assert model.register_at(0x102) == "RATE[0]"
