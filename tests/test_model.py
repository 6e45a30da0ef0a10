"""Hand-worked checks of the reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import sod_model as model  # noqa: E402


def word_of(samples):
    return model.pack_samples((samples * model.SYMBOLS)[:model.SYMBOLS])


def test_default_table():
    assert model.default_table() == (-27, -21, -15, -9, -15, -9, -3, 3,
                                     -3, 3, 9, 15, 9, 15, 21, 27)


# One forward step with the default table, y = 4 and alpha = (0, 5, 10, 20).
# Levels L[4s+p] and metrics g = min((4 - L)^2, 63) for p = 0..3:
#   s = 0: L = -27 -21 -15  -9   g = 63 63 63 63
#   s = 1: L = -15  -9  -3   3   g = 63 63 49  1
#   s = 2: L =  -3   3   9  15   g = 49  1 25 63
#   s = 3: L =   9  15  21  27   g = 25 63 63 63
# Candidates alpha(p) + g(p, s):
#   s = 0: 63 68 73 83 -> 63
#   s = 1: 63 68 59 21 -> 21
#   s = 2: 49  6 35 83 -> 6
#   s = 3: 25 68 73 83 -> 25
def test_single_forward_step():
    detector = model.Detector()
    alpha = model.Metrics.from_true((0, 5, 10, 20))
    result = detector.forward_step(alpha, detector.branch_metrics(4))
    assert result.mod == (63, 21, 6, 25)


def test_single_forward_step_wraps():
    # same step 250 higher, so two inputs and every result wrap past 255
    detector = model.Detector()
    alpha = model.Metrics.from_true((250, 255, 260, 270))
    assert alpha.mod == (250, 255, 4, 14)
    result = detector.forward_step(alpha, detector.branch_metrics(4))
    assert result.mod == (57, 15, 0, 19)
    assert result.true == (313, 271, 256, 275)


def test_tie_lowest_index_wins():
    detector = model.Detector()
    assert detector.select([(7, 7), (3, 3), (3, 3), (9, 9)]) == (1, 3, 3)
    assert detector.select([(5, 5)] * 4) == (0, 5, 5)

    # 2 is 258 modulo 256 and loses to 250 through the sign of the difference
    assert detector.select([(2, 258), (250, 250), (10, 266), (250, 250)]) == (1, 250, 250)


def test_tied_branches_keep_metrics_equal():
    detector = model.Detector()
    result = detector.forward_step(model.Metrics.equal(), detector.branch_metrics(0))
    assert result.mod[1] == result.mod[2]
    assert result.mod[0] == result.mod[3]


def test_saturated_branch_metric():
    detector = model.Detector()
    assert detector.branch_metrics(-20)[0][0] == 49
    assert detector.branch_metrics(-19)[0][0] == 63
    assert detector.branch_metrics(-32)[0][0] == 25
    assert detector.branch_metrics(31)[0][0] == 63

    # a narrow table puts 31 at least 19 from every level
    narrow = model.Detector(model.channel_table(3, 1))
    branches = narrow.branch_metrics(31)
    assert all(g == 63 for row in branches for g in row)
    result = narrow.forward_step(model.Metrics.from_true((0, 5, 10, 20)), branches)
    assert result.true == (63, 63, 63, 63)


def test_compare_range_is_checked():
    detector = model.Detector()
    with pytest.raises(model.ModelError):
        detector.forward_step(model.Metrics.from_true((0, 0, 0, 200)), detector.branch_metrics(0))


# LLRs of one symbol with the default table, y = -3, alpha = (0, 0, 0, 0) and
# beta = (0, 3, 0, 0). The smallest metric of each symbol is
#   s = 0: 36 (L = -9)   s = 1: 0 (L = -3)   s = 2: 0 (L = -3)   s = 3: 63
# and adding b(s) gives the sums 36, 3, 0, 63.
#   MSB: min over s = 2, 3 is 0, over s = 0, 1 is 3, so -3 >> 1 = -2
#   LSB: min over s = 1, 2 is 0, over s = 0, 3 is 36, so -36 >> 1 = -18
def test_halving_negative_odd_difference():
    detector = model.Detector()
    llrs = detector.symbol_llrs(model.Metrics.equal(), model.Metrics.from_true((0, 3, 0, 0)),
                                detector.branch_metrics(-3))
    assert llrs == (-2, -18)

    assert model.halve(-3) == -2
    assert model.halve(-1) == -1
    assert model.halve(3) == 1
    assert model.halve(-65) == -32
    assert model.halve(64) == 31


def test_missing_neighbour_words():
    first = word_of([3, -9, 15, -21, 27, 0, -3, 9])
    second = word_of([-27, 21, -15, 9, -3, 3])
    first_samples = model.unpack_samples(first)
    second_samples = model.unpack_samples(second)
    detector = model.Detector()
    head = second_samples[:model.OVERLAP]
    tail = first_samples[model.TAIL_START:]

    alone = model.pack_llrs(detector.decode_word(first_samples))
    with_head = model.pack_llrs(detector.decode_word(first_samples, next_head=head))
    assert alone != with_head

    # next head taken at 9 cycles, dropped at 10
    near = model.run_stream([(0, first), (9, second)])
    far = model.run_stream([(0, first), (10, second)])
    assert near[0][1] == with_head
    assert far[0][1] == alone

    # previous tail kept whatever the gap, never before the first word
    second_llrs = model.pack_llrs(detector.decode_word(second_samples, previous_tail=tail))
    assert near[1][1] == far[1][1] == second_llrs
    assert model.run_stream([(7, second)])[0][1] != second_llrs


def test_latency_and_tags():
    words = [word_of([sample]) for sample in range(-16, 18)]
    outputs = model.run_stream(model.stream_from_gaps([0, 2] * 17, words))
    assert all(model.latency(tile) == 66 for tile in range(model.TILES))
    assert [cycle for cycle, _ in outputs][:3] == [66, 69, 70]
    assert [model.word_tag(index) for index in (0, 15, 16, 33)] == [0, 15, 0, 1]


def test_histogram_clamps_minus_32():
    word = model.pack_llrs([(-32, 31), (-1, 1)] + [(0, 0)] * 30)
    bins = model.histogram([word])
    assert bins[31] == 2
    assert bins[1] == 2
    assert bins[0] == 60
    assert sum(bins) == 64


def test_packing_round_trip():
    samples = list(range(-32, 32, 2))
    assert model.unpack_samples(model.pack_samples(samples)) == samples
    pairs = [(msb, -1 - msb) for msb in range(-16, 16)]
    assert model.unpack_llrs(model.pack_llrs(pairs)) == pairs


def test_level_update_schedule():
    old = model.default_table()
    new = model.channel_table(5, 2)
    fire = 100
    assert model.tile_table(fire + 3, fire, old, new) == old
    assert model.tile_table(fire + 4, fire, old, new) == new[:1] + old[1:]
    assert model.tile_table(fire + 18, fire, old, new) == new[:15] + old[15:]
    assert model.tile_table(fire + model.UPDATE_ACKNOWLEDGE, fire, old, new) == new
    assert model.UPDATE_ACKNOWLEDGE == 19


def test_word_across_the_update_is_mixed():
    old = model.default_table()
    new = model.channel_table(5, 2)
    fire = 100
    assert model.table_for_word(60, fire + 3, fire, old, new) == old
    assert model.table_for_word(fire + 19, fire + 60, fire, old, new) == new
    assert model.table_for_word(fire, fire + 30, fire, old, new) is None
