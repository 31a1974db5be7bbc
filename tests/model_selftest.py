#!/usr/bin/env python3
import os
import sys
from fractions import Fraction

# PYTHONPATH goes first, so that another copy of the model can be tested
sys.path.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
import dem_model as dm

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def labels(cells):
    return ''.join('UOFX'[label] for _, label, _ in cells)


def sector_words(observed, count=1):
    """Words of one sector from {bin: height} or {bin: (max, min, count)}."""
    words = [dm.EMPTY_WORD] * dm.BINS
    for bin_index, value in observed.items():
        words[bin_index] = value if isinstance(value, tuple) else (value, value, count)
    return words


# SLOPE KEY

@check
def slope_key_is_exact_floor():
    for b in range(dm.BINS):
        q = 2 * b + 1
        for magnitude in range(4096):
            expected = magnitude * 4096 // q
            assert dm.slope_key(magnitude, b) == expected, (magnitude, b)
            assert dm.slope_key(-magnitude, b) == -expected, (-magnitude, b)


@check
def slope_key_orders_as_slopes():
    slopes = sorted(((Fraction(d, 2 * b + 1), d, b)
                     for b in range(dm.BINS) for d in range(-4095, 4096)))
    previous_slope, previous_key = None, None
    for slope, d, b in slopes:
        key = dm.slope_key(d, b)
        if previous_slope is not None:
            if slope == previous_slope:
                assert key == previous_key, (d, b)
            else:
                assert key > previous_key, (d, b)
        previous_slope, previous_key = slope, key


# FILL

@check
def fill_stays_between_ends_and_rounds():
    for span in range(2, dm.MAX_FILL_SPAN + 1):
        for difference in range(-4095, 4096):
            start = -2048 if difference >= 0 else 2047
            end = start + difference
            if not -2048 <= end <= 2047:
                continue
            previous = start
            for offset in range(1, span):
                fill = dm.fill_height(start, end, 0, span, offset)
                exact = start + Fraction(difference * offset, span)
                assert abs(fill - exact) <= 1, (span, difference, offset)
                assert min(start, end) <= fill <= max(start, end)
                assert (fill - previous) * difference >= 0
                if span in (2, 4, 8):
                    assert fill == int((exact + Fraction(1, 2)).__floor__())
                previous = fill


@check
def gap_of_eight_fills_and_nine_does_not():
    cells = dm.label_sector(sector_words({0: 0, 9: 90}), 0, 10, 1)
    assert labels(cells[:10]) == 'OFFFFFFFFO'
    assert [height for height, _, _ in cells[1:9]] == [10 * k for k in range(1, 9)]
    cells = dm.label_sector(sector_words({0: 0, 10: 100}), 0, 10, 1)
    assert 'F' not in labels(cells)


@check
def tilt_limit_boundary():
    at_limit = dm.label_sector(sector_words({3: 0, 6: 30}), 0, 10, 1)
    over = dm.label_sector(sector_words({3: 0, 6: 31}), 0, 10, 1)
    assert labels(at_limit)[4:6] == 'FF'
    assert 'F' not in labels(over)
    step = dm.label_sector(sector_words({2: (40, 30, 1), 3: (41, 30, 1)}), 0, 10, 1)
    assert [s for _, _, s in step[2:4]] == [0, 1]


@check
def step_at_steep_gap():
    words = sector_words({0: 0, 2: 41, 4: 0, 13: 181, 14: 0, 24: 500, 29: 500, 31: 519})
    assert [s for _, _, s in dm.label_sector(words, 0, 20, 1)] == [
        0, 0, 1, 0, 1] + [0] * 8 + [1, 0] + [0] * 14 + [0, 0, 0]
    for spread, step in ((0, 1), (20, 1), (21, 1)):
        cells = dm.label_sector(sector_words({3: 0, 5: (41, 41 - spread, 1)}), 0, 20, 1)
        assert cells[5][2] == step, spread
    level = dm.label_sector(sector_words({3: 7, 5: 7, 7: 8}), 0, 0, 1)
    assert [s for _, _, s in level[3:8]] == [0, 0, 0, 0, 1]


# OCCLUSION

@check
def rock_of_one_bin_keeps_shadow():
    ground = {b: 0 for b in range(10)}
    cells = dm.label_sector(sector_words({**ground, 10: 125}), 250, 0, 1)
    assert labels(cells) == 'O' * 11 + 'X' * 10 + 'U' * 11
    assert all(height == 0 for height, _, _ in cells[11:])


@check
def deep_rocks_keep_shadow():
    ground = {b: 0 for b in range(10)}
    for depth in (2, 3):
        rock = {**ground, **{10 + i: 125 for i in range(depth)}}
        cells = dm.label_sector(sector_words(rock), 250, 0, 1)
        text = labels(cells)
        assert text[:10 + depth] == 'O' * (10 + depth)
        assert text[10 + depth] == 'X', (depth, text)
        assert all(height == 0 for height, label, _ in cells if label == dm.LABEL_OCCLUDED)


@check
def equal_slopes_take_the_earlier_cell():
    cells = dm.label_sector(sector_words({0: 10, 1: 30}), 0, 0, 1)
    assert labels(cells) == 'OO' + 'X' * 30
    assert all(height == 30 for height, _, _ in cells[2:])


@check
def threshold_and_empty_words():
    words = sector_words({4: (7, 7, 2), 5: (9, 9, 3)})
    assert labels(dm.label_sector(words, 0, 0, 3))[4:6] == 'UO'
    assert labels(dm.label_sector(words, 100, 0, 1)) == 'U' * 4 + 'OO' + 'U' * 26


# PROJECTION AND CONFIGURATION

@check
def projection_examples():
    identity, zero = dm.IDENTITY_ROTATION, (0, 0, 0)
    assert dm.project((1000, 0, 400), identity, zero) == (32, 3, 100)
    assert dm.project((0, 100, 0), identity, zero) is None
    assert dm.project((1000, 0, 8192), identity, zero) is None
    assert dm.project((1000, 0, -8192), identity, zero) == (32, 3, -2048)
    assert dm.project((8191, 8191, 0), identity, zero) is None
    assert dm.project((-1000, 0, 0), identity, (1500, 0, 0)) == (32, 1, 0)


@check
def configuration_rules():
    assert dm.decode_config(0x0F, 0, 0) is None
    assert dm.decode_config(0x00, 0x00010000, 0) is None
    assert dm.decode_config(0x00, 0xFFFF8000, 0) == -32768
    assert dm.decode_config(0x0C, 0x00000800, 0) is None
    assert dm.decode_config(0x0C, 0xFFFFF800, 0) == -2048
    assert dm.decode_config(0x0D, 0x00001000, 0) is None
    assert dm.decode_config(0x0E, 0, 0) is None
    assert dm.decode_config(0x0E, 0x100, 0) is None
    assert dm.decode_config(0x0E, 0xFF, 0) == 255
    assert dm.decode_config(0x0D, 5, 1) is None


@check
def port_timing():
    model = dm.PortModel()
    for _ in range(4):
        model.step(0, 0, 0)
    release = model.cycle
    model.step(1, 1, dm.point_beat(1000, 0, 0, start=True))
    while model.cycle < release + dm.CLEAR_CYCLES - 1:
        model.step(1, 0, 0)
    assert model.start_outcome() == 'drop'
    model.step(1, 1, dm.point_beat(1000, 0, 0, start=True))
    assert model.start_outcome() == 'accept'
    start = model.cycle
    model.step(1, 1, dm.point_beat(1000, 0, 0, start=True, end=True))
    assert model.overruns == [release + 2, release + dm.CLEAR_CYCLES + 1]
    assert model.maps[0].first_beat == (start + 27, start + 27)


# STEP CASE
# Replays the step case's stimulus through the model and counts, in each
# lane, the gap situations that the directed step cases must reach.

STEP_SITUATIONS = (
    'span 2 flagged, rising', 'span 2 flagged, falling', 'span 9 flagged, rising',
    'span 9 flagged, falling', 'at the bound, rising', 'at the bound, falling',
    'one over the bound', 'span 1 jump', 'span 10 jump', 'gap over 10 bins',
    'both rules', 'spread rule only', 'max heights decide', 'tilt limit 0 flagged',
    'tilt limit 0 level', 'last bin flagged', 'across sectors', 'unobserved cell in gap')


def gap_situations(previous, words, tilt_limit, threshold):
    """Situation names of the observed cells of one sector, given the sector before it in the lane."""
    names = []
    observed = [b for b in range(dm.BINS) if words[b][2] >= threshold]
    counted = [b for b in range(dm.BINS) if words[b][2] > 0]
    for c in observed:
        high, low, _ = words[c]
        spread = high - low > tilt_limit
        before = [b for b in observed if b < c]
        if spread and not (before and dm.steep_gap([w[0] for w in words], before[-1], c, tilt_limit)):
            names.append('spread rule only')
        if not before:
            if previous is not None:
                earlier = [b for b in range(dm.BINS) if previous[b][2] >= threshold]
                if earlier:
                    span = dm.BINS - earlier[-1] + c
                    difference = high - previous[earlier[-1]][0]
                    if 2 <= span <= 9 and abs(difference) > tilt_limit * span:
                        names.append('across sectors')
            continue
        a = before[-1]
        span, difference = c - a, high - words[a][0]
        bound = tilt_limit * span
        steep = 2 <= span <= 9 and abs(difference) > bound
        rising = 'rising' if difference > 0 else 'falling'
        if steep and spread:
            names.append('both rules')
        if 2 <= span <= 9 and not spread:
            if steep and span in (2, 9):
                names.append('span %d flagged, %s' % (span, rising))
            if abs(difference) == bound and difference:
                names.append('at the bound, %s' % rising)
            if abs(difference) == bound + 1:
                names.append('one over the bound')
            if steep != (abs(low - words[a][1]) > bound):
                names.append('max heights decide')
            if tilt_limit == 0:
                names.append('tilt limit 0 flagged' if steep else 'tilt limit 0 level')
            if steep and c == dm.BINS - 1:
                names.append('last bin flagged')
            if steep and any(a < b < c for b in counted):
                names.append('unobserved cell in gap')
        if not spread and span == 1 and abs(difference) > tilt_limit:
            names.append('span 1 jump')
        if not spread and span == 10 and abs(difference) > bound:
            names.append('span 10 jump')
        if not spread and span > 10 and abs(difference) > tilt_limit * 9:
            names.append('gap over 10 bins')
    return names


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith('//')]


@check
def step_case_reaches_every_situation_in_every_lane():
    base = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'cases', 'step')
    model = dm.PortModel()
    for row in read_hex(base + '_stim.hex'):
        model.step(row >> 53 & 1, row >> 52 & 1, row & ((1 << 52) - 1))
    expected = read_hex(base + '_maps.hex')
    assert [beat for record in model.maps for beat in record.beats] == expected, 'stale maps'
    found = [set() for _ in range(dm.BANKS)]
    for record in model.maps:
        _, tilt_limit, threshold = record.sweep_values
        for lane in range(dm.BANKS):
            previous = None
            for slot in range(dm.SECTORS_PER_BANK):
                sector = dm.SECTORS_PER_BANK * lane + slot
                words = [record.grid.get(dm.cell_address(sector, b), dm.EMPTY_WORD)
                         for b in range(dm.BINS)]
                found[lane].update(gap_situations(previous, words, tilt_limit, threshold))
                previous = words
    for lane in range(dm.BANKS):
        missing = [name for name in STEP_SITUATIONS if name not in found[lane]]
        assert not missing, (lane, missing)


def main():
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print('FAIL %s %r' % (function.__name__, error))
    print('selftest: %d passed, %d failed' % (len(CHECKS) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
