import numpy as np

from mbes_model.numerics import rhe, rnd, round_away, saturate, wrap, wrap_int, wrapped_cumsum


def test_rnd_is_half_up():
    values = np.array([-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6])
    assert list(rnd(values, 1)) == [-3, -2, -2, -1, -1, 0, 0, 1, 1, 2, 2, 3, 3]
    assert list(rnd([-3, -2, 2, 3], 2)) == [-1, 0, 1, 1]
    assert list(rnd([7], 0)) == [7]


def test_rhe_ties_go_to_even():
    assert list(rhe([-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6], 1)) == \
        [-3, -2, -2, -2, -1, 0, 0, 0, 1, 2, 2, 2, 3]
    assert list(rhe([-10, -6, -2, 2, 6, 10], 2)) == [-2, -2, 0, 0, 2, 2]
    assert list(rhe([-7, -5, 5, 7], 2)) == [-2, -1, 1, 2]
    big = (1 << 42) - 1
    assert list(rhe([big, -big - 1], 31)) == [2048, -2048]
    assert list(rhe([5], 0)) == [5]


def test_saturate_counts():
    values, count = saturate([-140000, -131072, 131071, 131072, 5], 18)
    assert list(values) == [-131072, -131072, 131071, 131071, 5]
    assert count == 2


def test_wrap():
    assert list(wrap([(1 << 28), -(1 << 28) - 1, 5], 29)) == [-(1 << 28), (1 << 28) - 1, 5]
    assert wrap_int(1 << 47, 48) == -(1 << 47)
    assert wrap_int(-(1 << 47) - 1, 48) == (1 << 47) - 1


def test_wrapped_cumsum_matches_python():
    rng = np.random.default_rng(2)
    values = rng.integers(-(1 << 28), 1 << 28, 3000)
    total = 0
    expected = []
    for v in values:
        total = wrap_int(total + int(v), 29)
        expected.append(total)
    assert list(wrapped_cumsum(values, 29)) == expected


def test_round_away_ties():
    assert list(round_away([-2.5, -1.5, -0.5, 0.5, 1.5, 2.5, 0.49])) == [-3, -2, -1, 1, 2, 3, 0]
