# ============================================================================
# test_model.py    tests of the bit-exact reference model
# ============================================================================

import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import dmttx_model as m  # noqa: E402

# Gain 2048 gives a fully loaded 64-QAM symbol about 14 dB of headroom in
# 14 bits. About one random pair in a hundred still saturates pass 2.
FULL_GAIN = 2048
FULL_ORDERS = [0] + [6] * 127
FULL_GAINS = [0] + [FULL_GAIN] * 127
SPARSE_ORDERS = [0] + [4] * 126 + [2]

# OUT_GAIN 63 maps the 14-bit range onto 8 bits, so lane tests see no CLIP.
LANE_GAIN = 63

# Float comparison limits, in LSB of the 14-bit output
RMS_LIMIT  = 1.0
PEAK_LIMIT = 3.0
BIAS_LIMIT = 0.05


# ============================================================================
# Helpers
# ============================================================================

def random_values(rng, orders):
    return [rng.getrandbits(max(m.effective_order(order), 1)) for order in orders]


def random_points(rng, orders=FULL_ORDERS, gains=FULL_GAINS, last_tone=127):
    words = m.pack_symbol(random_values(rng, orders), orders, last_tone)
    points, _, _ = m.map_symbol(words, orders, gains, last_tone)
    return points


def as_complex(points):
    return np.array([complex(re, im) for re, im in points])


def float_ifft(spectrum):
    return np.fft.ifft(as_complex(spectrum)) * (m.FFT_SIZE / 32)


def float_errors(pairs, rounding=m.rne):
    errors = []
    for points_a, points_b in pairs:
        spectrum = m.hermitian(points_a, points_b)
        z, sat1, sat2 = m.ifft(spectrum, rounding)
        assert not (sat1 or sat2)
        difference = as_complex(z) - float_ifft(spectrum)
        errors.append(np.concatenate([difference.real, difference.imag]))
    return np.concatenate(errors)


def float_check(errors):
    rms = float(np.sqrt(np.mean(errors ** 2)))
    peak = float(np.max(np.abs(errors)))
    bias = float(np.mean(errors))
    return rms <= RMS_LIMIT and peak <= PEAK_LIMIT and abs(bias) <= BIAS_LIMIT


def biased_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def full_pairs(count, seed):
    """Random 64-QAM pairs. Pairs that saturate are skipped, so the float comparison sees rounding only."""
    rng = random.Random(seed)
    pairs = []
    while len(pairs) < count:
        pair = (random_points(rng), random_points(rng))
        _, sat1, sat2 = m.ifft(m.hermitian(*pair))
        if not (sat1 or sat2):
            pairs.append(pair)
    return pairs


# ============================================================================
# Rounding and saturation
# ============================================================================

@pytest.mark.parametrize("value, shift, expected", [
    (2, 2, 0), (6, 2, 2), (10, 2, 2), (14, 2, 4),
    (-2, 2, 0), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
    (3, 2, 1), (-3, 2, -1), (5, 2, 1), (-5, 2, -1),
    (1 << 15, 16, 0), (3 << 15, 16, 2), (-(1 << 15), 16, 0), (-(3 << 15), 16, -2),
    (7, 0, 7),
])
def test_rne_values(value, shift, expected):
    assert m.rne(value, shift) == expected


def test_rne_matches_banker_rounding():
    for shift in (1, 2, 3, 12, 13, 16):
        values = np.arange(-5000, 5000)
        expected = np.round(values / float(1 << shift)).astype(int)
        assert [m.rne(int(v), shift) for v in values] == list(expected)


def test_sat():
    assert m.sat(8191, 14) == 8191
    assert m.sat(8192, 14) == 8191
    assert m.sat(-8192, 14) == -8192
    assert m.sat(-8193, 14) == -8192
    assert m.sat_flag(128, 8) == (127, True)
    assert m.sat_flag(-128, 8) == (-128, False)


# ============================================================================
# Twiddles and the 16-point engine
# ============================================================================

def test_twiddle_values():
    assert m.twiddle(16, 0) == (8192, 0)
    assert m.twiddle(16, 4) == (0, 8192)
    assert m.twiddle(16, 2) == (5793, 5793)
    assert m.twiddle(256, 1) == (8190, 201)
    assert m.twiddle(256, 192) == (0, -8192)
    for size in (16, 256):
        for index in range(size):
            re, im = m.twiddle(size, index)
            if (4 * index) % size:
                assert max(abs(re), abs(im)) <= 8191
            for value in (8192 * np.cos(2 * np.pi * index / size), 8192 * np.sin(2 * np.pi * index / size)):
                assert abs(abs(value) % 1 - 0.5) > 1e-6


def radix16_float(x):
    products = np.zeros((4, 4), complex)
    for r in range(4):
        for a in range(4):
            inner = sum(x[4 * q + r] * 1j ** (q * a) for q in range(4))
            products[r][a] = inner * complex(*m.twiddle(16, r * a)) / 8192
    return np.array([sum(products[r][n % 4] * 1j ** (r * (n // 4)) for r in range(4)) for n in range(16)])


def test_radix16_matches_dft():
    rng = np.random.default_rng(3)
    for scale in (16384, 1024):
        for _ in range(50):
            x = rng.integers(-scale, scale, size=(16, 2))
            points = [(int(re), int(im)) for re, im in x]
            y = as_complex(m.radix16(points))

            # At most three rounded products reach each output.
            assert np.max(np.abs(y - radix16_float(as_complex(points)))) <= 3 * np.sqrt(0.5)
            if scale == 1024:
                assert np.max(np.abs(y - np.fft.ifft(as_complex(points)) * 16)) <= 4


# ============================================================================
# Constellations
# ============================================================================

@pytest.mark.parametrize("order", range(7))
def test_constellation_point_set(order):
    width_i = (order + 1) // 2
    width_q = order // 2
    axis_i = set(range(-(1 << width_i) + 1, 1 << width_i, 2)) if width_i else {0}
    axis_q = set(range(-(1 << width_q) + 1, 1 << width_q, 2)) if width_q else {0}
    points = [m.levels(value, order) for value in range(1 << order)]
    assert len(set(points)) == 1 << order
    assert set(points) == {(i, q) for i in axis_i for q in axis_q}


@pytest.mark.parametrize("order", range(1, 7))
def test_gray_adjacency(order):
    label = {m.levels(value, order): value for value in range(1 << order)}
    for (level_i, level_q), value in label.items():
        for neighbour in ((level_i + 2, level_q), (level_i, level_q + 2)):
            if neighbour in label:
                assert bin(value ^ label[neighbour]).count("1") == 1


def test_order_seven_is_order_zero():
    assert m.map_tone(0x3F, 7, 4095) == (0, 0)
    points, used, short = m.map_symbol([0xFFFFFFFF], [7] * 128, [4095] * 128, 127)
    assert used == 0 and not short
    assert all(point == (0, 0) for point in points)


def test_mapper_scaling():
    # Gray code 0b100 is binary 7, the outer level on both axes.
    assert m.map_tone(0b100100, 6, 4095) == (7166, 7166)
    assert m.map_tone(0, 6, 4095) == (-7166, -7166)
    assert m.map_tone(1, 1, 6) == (2, 0)
    assert m.map_tone(0, 1, 6) == (-2, 0)
    assert m.map_tone(1, 1, 10) == (2, 0)
    assert m.map_tone(1, 1, 14) == (4, 0)


def test_tone_zero_and_tones_above_last_are_zero():
    orders = [6] * 128
    gains = [4095] * 128
    words = m.pack_symbol([0x3F] * 128, orders, 10)
    points, used, short = m.map_symbol(words, orders, gains, 10)
    assert used == 60 and not short
    assert points[0] == (0, 0)
    assert all(points[k] != (0, 0) for k in range(1, 11))
    assert all(points[k] == (0, 0) for k in range(11, 128))


# ============================================================================
# Hermitian packing and the IFFT
# ============================================================================

def test_hermitian_property():
    rng = random.Random(7)
    points_a = random_points(rng)
    points_b = random_points(rng)
    zeros = [(0, 0)] * 128

    only_a = float_ifft(m.hermitian(points_a, zeros))
    only_b = float_ifft(m.hermitian(zeros, points_b))
    both = float_ifft(m.hermitian(points_a, points_b))
    assert np.max(np.abs(only_a.imag)) < 1e-9
    assert np.max(np.abs(only_b.real)) < 1e-9
    assert np.allclose(both, only_a + only_b)

    spectrum = m.hermitian(points_a, points_b)
    assert spectrum[0] == (0, 0) and spectrum[128] == (0, 0)
    assert max(max(abs(re), abs(im)) for re, im in spectrum) < 1 << 14


def test_ifft_matches_float():
    errors = float_errors(full_pairs(8, seed=11))
    rms = np.sqrt(np.mean(errors ** 2))
    peak = np.max(np.abs(errors))
    print(f"fixed-point IFFT against float: rms {rms:.3f} LSB, worst {peak:.3f} LSB")
    assert float_check(errors)


def test_ifft_split_recovers_both_symbols():
    rng = random.Random(13)
    values = [random_values(rng, FULL_ORDERS) for _ in range(2)]
    points = []
    for value in values:
        words = m.pack_symbol(value, FULL_ORDERS, 127)
        points.append(m.map_symbol(words, FULL_ORDERS, FULL_GAINS, 127)[0])
    z, sat1, sat2 = m.ifft(m.hermitian(*points))
    assert not (sat1 or sat2)

    samples = as_complex(z)
    for part, value in zip((samples.real, samples.imag), values):
        spectrum = np.fft.fft(part) / (m.FFT_SIZE / 32)
        for k in range(1, 128):
            level_i, level_q = m.levels(value[k], 6)
            decided = spectrum[k] * 4 / FULL_GAIN
            assert abs(decided.real - level_i) < 0.1
            assert abs(decided.imag - level_q) < 0.1


def test_biased_rounding_fails_float_check():
    pairs = full_pairs(8, seed=11)
    good = float_errors(pairs)
    bad = float_errors(pairs, biased_round)
    assert float_check(good)
    assert not float_check(bad)
    assert abs(np.mean(bad)) > 2 * BIAS_LIMIT


def test_saturation_is_flagged():
    spectrum = [(0, 0)] * 256
    spectrum[1] = (16000, 16000)
    spectrum[255] = (16000, -16000)
    middle, sat1 = m.pass1(spectrum)
    assert not sat1
    spectrum = [(16383, 16383)] * 256
    _, sat1 = m.pass1(spectrum)
    assert sat1
    _, sat2 = m.pass2([[(8191, 8191)] * 16 for _ in range(16)])
    assert sat2


# ============================================================================
# Output
# ============================================================================

def test_dac_prefix_scaling_and_beats():
    z = [(n * 30 - 3840, -n * 30 + 3840) for n in range(256)]
    samples_a, samples_b, clipped = m.dac_samples(z, 100)
    assert len(samples_a) == len(samples_b) == 272
    assert samples_a[:16] == samples_a[256:]
    assert samples_a[16] == m.rne(-3840 * 100, 12)
    assert not clipped
    _, _, clipped = m.dac_samples(z, 4095)
    assert clipped

    words = m.beats([-1, 0, 1, 2, -128, 127, 3, 4] * 2)
    assert words == [0x0403_7F80_0201_00FF] * 2
    assert len(m.beats(samples_a)) == m.SYMBOL_BEATS


# ============================================================================
# Memory words and bank mappings
# ============================================================================

def test_word_layouts():
    assert m.pack_point((-1, 1)) == 0x3FFF | (1 << 14)
    assert m.unpack_point(m.pack_point((-8192, 8191))) == (-8192, 8191)
    word = m.pair_word((1, 2), (3, -4))
    assert word & 0xFFFFFFF == 1 | (2 << 14)
    assert m.unpack_pair_word(word) == ((1, 2), (3, -4))
    assert m.unpack_out_word(m.out_word(1, -2, 3, -4)) == (1, -2, 3, -4)
    assert m.out_word(0, 0, 0, -1) == 0x3FFF << 42
    assert m.unpack_tone_entry(m.tone_entry(5, 0xABC)) == (5, 0xABC)
    assert m.tt_word([m.tone_entry(6, 1)] * 4) >> 45 == m.tone_entry(6, 1)
    assert m.frame_address(1, 7) == 39


def test_memory_images_hold_the_frame():
    pairs = full_pairs(1, seed=43)
    points_a, points_b = pairs[0]
    spectrum = m.hermitian(points_a, points_b)
    middle, _ = m.pass1(spectrum)
    z, _ = m.pass2(middle)

    pair = m.pair_image(points_a, points_b)
    for k in range(128):
        bank, address = m.pair_location(k)
        assert m.unpack_pair_word(pair[bank][address]) == (points_a[k], points_b[k])

    mid = m.mid_image(middle)
    for k1 in range(16):
        for n2 in range(16):
            bank, address, half = m.mid_location(k1, n2)
            assert m.unpack_mid_word(mid[bank][address])[half] == middle[k1][n2]

    out = m.out_image(z)
    for n in range(256):
        bank, address, slot = m.out_location(n)
        assert m.unpack_out_word(out[bank][address])[2 * slot: 2 * slot + 2] == z[n]

    orders = [[(p + k) % 8 for k in range(128)] for p in range(8)]
    gains = [[(p * 509 + k * 31) % 4096 for k in range(128)] for p in range(8)]
    tt = m.tt_image(orders, gains)
    for p in range(8):
        for k in range(128):
            macro, address, slot = m.tt_location(p, k)
            entry = (tt[macro][address] >> (15 * slot)) & 0x7FFF
            assert m.unpack_tone_entry(entry) == (orders[p][k], gains[p][k])


def test_bank_mappings_are_one_to_one():
    pair = {m.pair_location(k) for k in range(128)}
    mid = {m.mid_location(k1, n2) for k1 in range(16) for n2 in range(16)}
    out = {m.out_location(n) for n in range(256)}
    tt = {m.tt_location(p, k) for p in range(8) for k in range(128)}
    assert len(pair) == 128 and len(mid) == 256 and len(out) == 256 and len(tt) == 1024
    assert all(address < 32 for _, address in pair)
    assert all(address < 32 for _, address, _ in mid | out)
    assert {(k1 >> 3) for k1 in range(16)} == {half for _, _, half in mid}


def pair_read_word(k1, k2):
    index = k1 + 16 * k2
    return index if index < 128 else 256 - index


def pair_bank(k):
    return m.pair_location(k)[0]


def access_patterns(pair_bank=pair_bank):
    patterns = {
        "mapper writes PAIR": [[pair_bank(4 * c + t) for t in range(4)] for c in range(32)],
        "pass 1 reads PAIR": [],
        "pass 1 writes MID": [],
        "pass 2 reads MID": [],
        "pass 2 writes OUT": [],
        "output reads OUT": [[m.out_location(2 * (4 * c + t))[0] for t in range(4)] for c in range(32)],
    }
    for k1 in range(16):
        for q in range(4):
            words = [pair_read_word(k1, 4 * q + t) for t in range(4)]
            words = [word for word in words if word != 128]
            patterns["pass 1 reads PAIR"].append([pair_bank(word) for word in words])
        for a in range(4):
            patterns["pass 1 writes MID"].append([m.mid_location(k1, a + 4 * t)[0] for t in range(4)])
    for n2 in range(16):
        for q in range(4):
            patterns["pass 2 reads MID"].append([m.mid_location(4 * q + t, n2)[0] for t in range(4)])
        for a in range(4):
            patterns["pass 2 writes OUT"].append([m.out_location(16 * (a + 4 * t) + n2)[0] for t in range(4)])
    return patterns


def distinct_banks(cycles):
    return bool(cycles) and all(len(set(banks)) == len(banks) for banks in cycles)


@pytest.mark.parametrize("name", list(access_patterns()))
def test_access_pattern_uses_distinct_banks(name):
    assert distinct_banks(access_patterns()[name])


def test_unskewed_pair_mapping_is_detected():
    patterns = access_patterns(pair_bank=lambda k: k & 3)
    assert distinct_banks(patterns["mapper writes PAIR"])
    assert not distinct_banks(patterns["pass 1 reads PAIR"])


# ============================================================================
# Lane
# ============================================================================

def loaded_lane():
    """Lane running profile 1, with profile 2 loaded and no change outstanding."""
    lane = m.Lane()
    assert lane.load_profile(1, FULL_ORDERS, FULL_GAINS, 127)
    assert lane.load_profile(2, SPARSE_ORDERS, FULL_GAINS, 127)
    lane.set_out_gain(LANE_GAIN)

    # At power-up no profile is active and no change is outstanding, so
    # profile 1 is accepted at once.
    assert lane.set_pending(1)
    lane.land()
    lane.push_symbol([0] * 24, user=True)
    lane.push_symbol([0] * 24)
    assert not lane.change_outstanding
    lane.outputs.clear()
    lane.events.clear()
    lane.write(m.ADDRESS_STATUS, 0x7F)
    return lane


def test_lane_drops_words_until_marked_after_core_reset():
    lane = loaded_lane()
    assert not lane.write_tone(1, 5, 6, 1)
    assert lane.set_pending(2)
    lane.core_reset()
    rng = random.Random(17)
    full = m.pack_symbol(random_values(rng, FULL_ORDERS), FULL_ORDERS, 127)
    sparse = m.pack_symbol(random_values(rng, SPARSE_ORDERS), SPARSE_ORDERS, 127)
    assert len(full) == 24
    assert not any(lane.push(word) for word in full[:-1])
    assert not lane.push(full[-1], last=True)
    lane.push_symbol(sparse, user=True)
    lane.push_symbol(sparse)
    assert [(symbol.part, symbol.profile) for symbol in lane.outputs] == [("A", 2), ("B", 2)]
    lane.land()
    assert lane.read(m.ADDRESS_PROFILE_STATUS) & 0x30F == 0x00A
    assert lane.event_names() == []


def test_lane_matches_datapath_functions():
    lane = loaded_lane()
    rng = random.Random(19)
    symbols = [m.pack_symbol(random_values(rng, FULL_ORDERS), FULL_ORDERS, 127) for _ in range(2)]
    lane.push_symbol(symbols[0], user=True)
    lane.push_symbol(symbols[1])
    points = [m.map_symbol(words, FULL_ORDERS, FULL_GAINS, 127)[0] for words in symbols]
    result = m.transmit_pair(points[0], points[1], LANE_GAIN)
    assert lane.outputs[0].dac == result.samples_a
    assert lane.outputs[1].dac == result.samples_b
    beats = lane.expected_beats()
    assert len(beats) == 2 * m.SYMBOL_BEATS
    assert [first for _, first in beats].count(True) == 2 and beats[0][1]


def test_short_symbol():
    lane = loaded_lane()
    rng = random.Random(23)
    words = m.pack_symbol(random_values(rng, FULL_ORDERS), FULL_ORDERS, 127)
    lane.push_symbol(words[:10])
    lane.push_symbol(words)
    assert lane.event_names() == ["SHORT"]
    assert lane.read(m.ADDRESS_STATUS) == 1 << m.STATUS_BITS["SHORT"]

    # Ten words hold 320 bits, so 53 tones of 6 bits and tone 54 has two of its bits missing.
    points, used, short = m.map_symbol(words[:10], FULL_ORDERS, FULL_GAINS, 127)
    assert short and used == 318
    assert all(points[k] != (0, 0) for k in range(1, 54))
    assert all(points[k] == (0, 0) for k in range(54, 128))
    full = m.map_symbol(words, FULL_ORDERS, FULL_GAINS, 127)[0]
    expected = m.transmit_pair(points, full, LANE_GAIN)
    assert lane.outputs[0].dac == expected.samples_a

    lane.write(m.ADDRESS_STATUS, 0xFF)
    assert lane.read(m.ADDRESS_STATUS) == 0


def test_long_symbol():
    lane = loaded_lane()
    rng = random.Random(29)
    words = m.pack_symbol(random_values(rng, FULL_ORDERS), FULL_ORDERS, 127)
    lane.push_symbol(words + [0xFFFFFFFF] * 3)
    lane.push_symbol(words)
    assert lane.event_names() == ["LONG"]
    points = m.map_symbol(words, FULL_ORDERS, FULL_GAINS, 127)[0]
    expected = m.transmit_pair(points, points, LANE_GAIN)
    assert [symbol.dac for symbol in lane.outputs] == [expected.samples_a, expected.samples_b]


def test_later_user_flag_is_ignored():
    lane = loaded_lane()
    assert lane.set_pending(2)
    lane.land()
    rng = random.Random(37)
    words = m.pack_symbol(random_values(rng, FULL_ORDERS), FULL_ORDERS, 127)
    lane.push(words[0])
    for word in words[1:-1]:
        lane.push(word, user=True)
    lane.push(words[-1], last=True, user=True)
    lane.push_symbol(words)
    assert [symbol.profile for symbol in lane.outputs] == [1, 1]
    assert lane.pending_landed
    assert lane.event_names() == []


def test_marked_switch_between_word_counts():
    lane = loaded_lane()
    rng = random.Random(31)
    full = m.pack_symbol(random_values(rng, FULL_ORDERS), FULL_ORDERS, 127)
    sparse = m.pack_symbol(random_values(rng, SPARSE_ORDERS), SPARSE_ORDERS, 127)
    assert (len(full), len(sparse)) == (24, 16)

    lane.push_symbol(full, user=True)
    lane.push_symbol(full)
    assert lane.set_pending(2)
    assert not lane.set_pending(3)
    assert lane.read(m.ADDRESS_STATUS) & 1
    assert (lane.read(m.ADDRESS_PROFILE_STATUS) >> 8) & 3 == 1

    # Landed, but still refused while profile 1 is active and 2 waits for a mark.
    lane.land()
    lane.write(m.ADDRESS_STATUS, 0x7F)
    assert not lane.set_pending(3)
    assert lane.read(m.ADDRESS_STATUS) & 1
    status = lane.read(m.ADDRESS_PROFILE_STATUS)
    assert status & 0x7 == 1 and (status >> 4) & 7 == 2 and (status >> 8) & 3 == 3

    # The switch lands on symbol B of the next pair, so the pair mixes profiles.
    lane.push_symbol(full)
    lane.push_symbol(sparse, user=True)
    lane.push_symbol(sparse)
    lane.push_symbol(sparse)
    assert lane.event_names() == []
    assert [symbol.profile for symbol in lane.outputs] == [1, 1, 1, 2, 2, 2]
    assert lane.read(m.ADDRESS_PROFILE_STATUS) & 0x30F == 0x00A

    points_a = m.map_symbol(full, FULL_ORDERS, FULL_GAINS, 127)[0]
    points_b = m.map_symbol(sparse, SPARSE_ORDERS, FULL_GAINS, 127)[0]
    expected = m.transmit_pair(points_a, points_b, LANE_GAIN)
    assert lane.outputs[2].dac == expected.samples_a
    assert lane.outputs[3].dac == expected.samples_b

    assert lane.write_tone(1, 5, 6, 1)
    assert not lane.write_tone(2, 5, 6, 1)
    assert lane.read(m.ADDRESS_STATUS) & 2


def test_unmarked_switch_keeps_old_profile():
    lane = loaded_lane()
    rng = random.Random(41)
    sparse = m.pack_symbol(random_values(rng, SPARSE_ORDERS), SPARSE_ORDERS, 127)
    assert lane.set_pending(2)
    lane.push_symbol(sparse)
    lane.push_symbol(sparse)
    assert lane.event_names() == ["SHORT", "SHORT"]
    assert [symbol.profile for symbol in lane.outputs] == [1, 1]


def test_core_reset_drops_partial_pair():
    lane = loaded_lane()
    words = [0x0F0F0F0F] * 24
    lane.push_symbol(words, user=True)
    lane.push_symbol(words)
    lane.push_symbol(words)
    lane.push(words[0])
    lane.core_reset()
    assert lane.outputs == []
    assert lane.read(m.ADDRESS_PENDING_PROFILE) == 1
    assert lane.read(m.ADDRESS_PROFILE_STATUS) & 0x308 == 0x300

    assert not lane.push(words[0], last=True)
    lane.push_symbol(words, user=True)
    lane.push_symbol(words)
    assert [(symbol.part, symbol.profile) for symbol in lane.outputs] == [("A", 1), ("B", 1)]


def test_register_reset_keeps_core_profiles():
    lane = loaded_lane()
    words = [0x0F0F0F0F] * 24
    lane.push_symbol(words, user=True)
    lane.set_out_gain(50)
    assert lane.set_pending(2)
    lane.register_reset()
    assert lane.read(m.ADDRESS_PENDING_PROFILE) == 0
    assert lane.read(m.ADDRESS_OUT_GAIN) == m.DEFAULT_OUT_GAIN
    status = lane.read(m.ADDRESS_PROFILE_STATUS)
    assert status & 0xF == 0x9 and (status >> 4) & 7 == 2 and (status >> 8) & 3 == 3
    assert not lane.set_pending(3)

    lane.push_symbol(words)
    assert [symbol.gain for symbol in lane.outputs] == [m.DEFAULT_OUT_GAIN] * 2
    lane.push_symbol([0] * 16, user=True)
    assert lane.active_profile == 2


def test_power_up_sets_are_defaults():
    lane = m.Lane()
    assert lane.core_pending == 0 and lane.core_pending_last == 0
    assert lane.read(m.ADDRESS_PROFILE_STATUS) & 0x37F == 0x000

    # Other registers reach the core, but not as a new pending profile.
    lane.set_last_tone(0, 90)
    lane.set_out_gain(300)
    assert lane.core_pending_last == 0 and lane.core_out_gain == 300
    assert not lane.change_outstanding

    assert lane.set_pending(3)
    assert lane.core_pending == 3 and lane.core_pending_last == m.DEFAULT_LAST_TONE
    lane.set_last_tone(3, 60)
    assert lane.core_pending_last == 60


def test_pending_write_refused_until_landed():
    lane = m.Lane()
    assert lane.set_pending(5)
    assert not lane.set_pending(1)
    assert lane.read(m.ADDRESS_STATUS) == 1 << m.STATUS_BITS["PEND_REFUSED"]
    assert lane.read(m.ADDRESS_PENDING_PROFILE) == 5

    # No profile is active before the first mark, so a landed one can be replaced.
    lane.land()
    assert lane.pending_landed
    assert lane.set_pending(1)
    lane.land()
    assert (lane.read(m.ADDRESS_PROFILE_STATUS) >> 4) & 0x37 == 0x31

    lane.push(0, last=True, user=True)
    assert lane.active_profile == 1 and not lane.change_outstanding
    assert lane.set_pending(2)
    lane.land()
    assert not lane.set_pending(4)
    lane.push(0, last=True, user=True)
    assert lane.active_profile == 2
    assert lane.set_pending(4)


def test_register_reset_marks_sets_as_defaults():
    lane = loaded_lane()
    assert lane.set_pending(2)
    lane.land()
    lane.register_reset()
    assert lane.core_pending == 2 and lane.change_outstanding
    assert lane.core_sequence == lane.sequence == 0

    # Writes after the reset leave the pending profile and its last tone alone.
    lane.set_last_tone(2, 17)
    lane.set_out_gain(44)
    assert lane.core_pending == 2 and lane.core_pending_last == 127
    assert lane.core_out_gain == 44

    lane.push_symbol([0] * 16, user=True)
    assert lane.active_profile == 2 and lane.active_last == 127
    assert lane.set_pending(5)
    assert lane.core_pending == 5 and lane.core_pending_last == 127
    lane.land()
    lane.set_last_tone(5, 33)
    assert lane.core_pending_last == 33


def lane_state(lane):
    return {name: value for name, value in vars(lane).items() if name not in ("outputs", "events")}


@pytest.mark.parametrize("address, data", [
    (m.ADDRESS_OUT_MUTE, 1),
    (m.ADDRESS_OUT_GAIN, 300),
    (m.ADDRESS_PENDING_PROFILE, 3),
    (m.ADDRESS_TONE + 128 * 3 + 5, (3 << 12) | 3000),
], ids=["OUT_MUTE", "OUT_GAIN", "PENDING_PROFILE", "TONE"])
def test_write_as_register_reset_falls_is_not_accepted(address, data):
    lane = loaded_lane()
    lane.set_out_gain(50)
    reference = loaded_lane()
    reference.set_out_gain(50)
    reference.register_reset()
    assert not lane.reset_write(address, data)
    assert lane_state(lane) == lane_state(reference)
    assert lane.tone_orders[3][5] == 0 and lane.read(m.ADDRESS_STATUS) == 0

    # The next mark keeps profile 1, unmuted at the reset value of OUT_GAIN.
    lane.push_symbol([0x0F0F0F0F] * 24, user=True)
    lane.push_symbol([0x0F0F0F0F] * 24)
    assert [(symbol.profile, symbol.gain, symbol.muted) for symbol in lane.outputs] == \
        [(1, m.DEFAULT_OUT_GAIN, False)] * 2
