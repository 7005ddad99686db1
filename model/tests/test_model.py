import math

import numpy as np
import pytest

import arith
from float_model import FloatFactor, FloatWhitener
from whitener_model import (CHANNELS, FORWARD_RECIPROCAL, RETURN_RECIPROCAL, STAGED_LAMBDA,
                            TILES, ChirpSettings, Factor, WhitenerModel, factor_store_words,
                            frame_chirps, pack_entry, pack_output, pack_reciprocal, pack_sample,
                            sign_extend, tile_words, unpack_output, unpack_sample, weight_for)


def random_vector(rng, level):
    return [(int(rng.integers(-level, level + 1)), int(rng.integers(-level, level + 1)))
            for _ in range(CHANNELS)]


def to_complex(vector):
    return np.array([complex(*element) for element in vector])


# FORMATS
def test_sample_words():
    for i, q in [(0, 0), (-1, 1), (32767, -32768), (-32768, 32767), (1234, -4321)]:
        assert unpack_sample(pack_sample(i, q)) == (i, q)
    assert pack_sample(-1, 0) == 0x0000FFFF
    assert pack_sample(0, -1) == 0xFFFF0000


def test_output_words():
    for y in [(0, 0), (-1, 1), (524287, -524288), (-524288, 524287)]:
        assert unpack_output(pack_output(y)) == y
    assert pack_output((1, -1)) == 0xFFFFF00001


def test_weight_register_default():
    assert weight_for(0xFF00) == 0x169B
    assert weight_for(0) == 0xFFFF


def test_settings_rejected():
    good = ChirpSettings(64, 48, 16, 0xFF00, 0x169B, 0)
    good.check()
    for bad in [ChirpSettings(65, 0, 0, 0xFF00, 0x169B, 0),
                ChirpSettings(258, 0, 0, 0xFF00, 0x169B, 0),
                ChirpSettings(64, 49, 16, 0xFF00, 0x169B, 0),
                ChirpSettings(64, 0, 17, 0xFF00, 0x169B, 0),
                ChirpSettings(64, 0, 0, 0xFF00, 0x169B, 4)]:
        with pytest.raises(ValueError):
            bad.check()


# BOUNDARY UNIT
def test_reciprocal_and_diagonal():
    rng = np.random.default_rng(11)
    for _ in range(4000):
        bits = int(rng.integers(1, 19))
        x = (int(rng.integers(-(1 << bits), 1 << bits)), int(rng.integers(-(1 << bits), 1 << bits)))
        r = int(rng.integers(0, 1 << 17))
        lam = int(rng.integers(0, 1 << 16))
        r_new, mant, shift, c, s = arith.boundary_update(r, x, lam)
        p = arith.sat(arith.rne(lam * r, 16), arith.ENTRY_W)
        a = p * p + x[0] ** 2 + x[1] ** 2
        if a == 0:
            continue
        root = math.sqrt(a)
        assert 1 << 15 <= mant < 1 << 16
        assert abs(mant / 2.0 ** shift * root - 1.0) < 1.2e-4
        assert abs(r_new - min(root, (1 << 17) - 1)) <= 0.5 + 1.2e-4 * root
        norm = (c * c + s[0] ** 2 + s[1] ** 2) / 2.0 ** 30
        assert abs(norm - 1.0) < 3e-4 + 4.0 / root


def test_update_clears_leading_element():
    # rotating the diagonal like an off-diagonal entry must give r_kk' and x_k' = 0
    rng = np.random.default_rng(12)
    for _ in range(2000):
        r = int(rng.integers(0, 1 << 16))
        x = (int(rng.integers(-30000, 30001)), int(rng.integers(-30000, 30001)))
        lam = int(rng.integers(1 << 15, 1 << 16))
        r_new, _, _, c, s = arith.boundary_update(r, x, lam)
        c_lam, s_lam = arith.row_coefficients(c, s, lam)
        r_rot, x_rot = arith.rotate((r, 0), x, c, s, c_lam, s_lam)
        tolerance = 3 + 3e-4 * max(r, abs(x[0]), abs(x[1]))
        assert abs(r_rot[0] - r_new) <= tolerance
        assert abs(r_rot[1]) <= tolerance
        assert abs(x_rot[0]) <= tolerance and abs(x_rot[1]) <= tolerance


def test_zero_input_keeps_diagonal_zero():
    r_new, mant, shift, c, s = arith.boundary_update(0, (0, 0), 0xFF00)
    assert (r_new, mant, shift, s) == (0, 0xFFFF, 16, (0, 0))
    assert arith.boundary_update(1, (0, 0), 0x2000)[0] == 0


# FACTOR
@pytest.mark.parametrize("delta_shift", range(17))
def test_initial_factor_scales(delta_shift):
    rng = np.random.default_rng(delta_shift)
    factor = Factor(delta_shift)
    for _ in range(20):
        x = random_vector(rng, 32768 >> 1)
        y = factor.whiten(x)
        for element, out in zip(x, y):
            expect = tuple(arith.sat(arith.rne(part << 12, delta_shift), arith.ELEM_W)
                           for part in element)
            assert out == expect


def test_whitening_inverts_factor():
    rng = np.random.default_rng(13)
    factor = Factor(8)
    for _ in range(64):
        weighted = [arith.weight(element, 0x169B) for element in random_vector(rng, 20000)]
        factor.update(weighted, 0xFF00)
    r = np.array([[complex(*factor.entry(k, j)) for j in range(CHANNELS)] for k in range(CHANNELS)])
    for _ in range(50):
        x = random_vector(rng, 4000)
        y = to_complex(factor.whiten(x)) / 4096.0
        assert np.max(np.abs(r.T @ y - to_complex(x))) < 8.0


def test_profiles_are_independent():
    rng = np.random.default_rng(14)
    model = WhitenerModel(8)
    vectors = [random_vector(rng, 8000) for _ in range(64)]
    model.run_chirp(ChirpSettings(64, 0, 16, 0xFF00, 0x169B, 1), vectors)
    fresh = Factor(8)
    for profile in (0, 2, 3):
        assert model.factors[profile].diag == fresh.diag
        assert model.factors[profile].offdiag == fresh.offdiag
    assert model.factors[1].diag != fresh.diag


def test_chirps_of_one_profile_continue():
    rng = np.random.default_rng(15)
    chirps = [[random_vector(rng, 8000) for _ in range(64)] for _ in range(2)]
    settings = ChirpSettings(64, 4, 8, 0xFF00, 0x169B, 2)
    joined = WhitenerModel(8)
    for vectors in chirps:
        last = joined.run_chirp(settings, vectors)

    # the same updates applied by hand, then the second chirp whitened
    factor = Factor(8)
    for vectors in chirps:
        for b in range(4, 12):
            factor.update([arith.weight(e, 0x169B) for e in vectors[b]], 0xFF00)
    assert last == [factor.whiten(vector) for vector in chirps[1]]


# FACTOR PORT AND FACTOR STORE
def test_entry_and_reciprocal_words():
    assert pack_entry((1, -1)) == (0x3FFFF << 18) | 1
    assert pack_entry((-131072, 131071)) == (0x1FFFF << 18) | 0x20000
    assert pack_reciprocal((0x8000, 23)) == 0x178000
    assert pack_reciprocal((0xFFFF, 63)) == 0x3FFFFF


def test_tile_words_hold_every_entry_once():
    # every entry gets its own value, so a word can be traced back to its row and column
    factor = Factor(0)
    factor.diag = [100 * k + k for k in range(CHANNELS)]
    factor.offdiag = [[(100 * k + j, -(100 * k + j)) for j in range(k + 1, CHANNELS)]
                      for k in range(CHANNELS)]
    factor.reciprocal = [(0x8000 + k, k) for k in range(CHANNELS)]

    placed = []
    for tile in range(TILES):
        words = tile_words(factor, tile)
        assert sorted(words) == list(range(CHANNELS + 3))
        assert STAGED_LAMBDA not in words
        entries = [divmod(sign_extend(words[address], 18), 100) for address in range(CHANNELS + 1)]
        forward, back = entries[:CHANNELS - tile], entries[CHANNELS - tile:]
        assert forward == [(tile, tile + i) for i in range(CHANNELS - tile)]
        assert back == [(CHANNELS - 1 - tile, CHANNELS - 1 - tile + i) for i in range(tile + 1)]
        assert words[FORWARD_RECIPROCAL] == (tile << 16) | (0x8000 + tile)
        assert words[RETURN_RECIPROCAL] == ((CHANNELS - 1 - tile) << 16) | (0x8000 + CHANNELS - 1 - tile)
        placed += entries
    assert sorted(placed) == [(k, j) for k in range(CHANNELS) for j in range(k, CHANNELS)]


def test_factor_port_addresses_at_eight_channels():
    if CHANNELS != 8:
        pytest.fail("factor port table below is written for 8 channels")
    factor = Factor(4)
    factor.offdiag = [[(k, j) for j in range(k + 1, CHANNELS)] for k in range(CHANNELS)]
    words = tile_words(factor, 2)
    assert words[0] == pack_entry((16, 0))          # r_22
    assert words[5] == pack_entry((2, 7))           # r_27
    assert words[6] == pack_entry((16, 0))          # r_55
    assert words[8] == pack_entry((5, 7))           # r_57
    assert (FORWARD_RECIPROCAL, RETURN_RECIPROCAL, STAGED_LAMBDA) == (9, 10, 15)


def test_factor_store_after_initialization():
    words = factor_store_words(WhitenerModel(8).factors)
    assert len(words) == 4 * TILES * (CHANNELS + 3)
    for address, word in words.items():
        profile, tile, index = address // 128, address % 128 // 16, address % 16
        assert profile < 4 and tile < TILES and index <= RETURN_RECIPROCAL
        if index in (FORWARD_RECIPROCAL, RETURN_RECIPROCAL):
            assert word == (23 << 16) | 0x8000
        elif index in (0, CHANNELS - tile):
            assert word == 0x100
        else:
            assert word == 0


# FLOATING-POINT TWIN
def test_twin_tracks_bit_exact_model():
    rng = np.random.default_rng(16)
    mixing = (rng.standard_normal((CHANNELS, CHANNELS))
              + 1j * rng.standard_normal((CHANNELS, CHANNELS))) * 1500.0 + np.eye(CHANNELS) * 4000.0
    exact = WhitenerModel(8)
    twin = FloatWhitener(8)
    for chirp in range(6):
        settings = ChirpSettings(64, 0, 16, 0xFF00, 0x169B, chirp % 2)
        white = rng.standard_normal((64, CHANNELS)) + 1j * rng.standard_normal((64, CHANNELS))
        values = white @ mixing.T / math.sqrt(2.0)
        values = np.clip(np.round(values.real), -32768, 32767) \
            + 1j * np.clip(np.round(values.imag), -32768, 32767)
        vectors = [[(int(v.real), int(v.imag)) for v in row] for row in values]
        y_exact = np.array([to_complex(y) for y in exact.run_chirp(settings, vectors)])
        y_twin = twin.run_chirp(settings, values)
        error = np.linalg.norm(y_exact - y_twin) / np.linalg.norm(y_twin)
        assert error < 0.01, f"chirp {chirp}: relative difference {error:.4f}"
    for profile in (0, 1):
        exact_diag = np.array(exact.factors[profile].diag)
        twin_diag = twin.factors[profile].r.diagonal().real
        assert np.max(np.abs(exact_diag - twin_diag) / twin_diag) < 0.01


def test_twin_update_keeps_gram():
    rng = np.random.default_rng(17)
    factor = FloatFactor(0)
    gram = np.eye(CHANNELS, dtype=complex)
    for _ in range(40):
        x = rng.standard_normal(CHANNELS) + 1j * rng.standard_normal(CHANNELS)
        factor.update(x, 0.9)
        gram = 0.81 * gram + np.outer(x.conj(), x)
    r = factor.r
    assert np.allclose(r.conj().T @ r, gram)
    assert np.allclose(np.tril(r, -1), 0.0)


# INPUT FRAMING
def beats(count, last_at=(), user=0):
    return [(index, index in last_at, user) for index in range(count)]


def test_framing_good_chirps():
    length = CHANNELS * 64
    stream = beats(length, {length - 1}, 2) + beats(length, {length - 1}, 3)
    chirps, errors = frame_chirps(stream, lambda index: 64)
    assert errors == 0
    assert [profile for profile, _ in chirps] == [2, 3]
    assert chirps[0][1] == list(range(length))


def test_framing_early_tlast():
    length = CHANNELS * 64
    stream = beats(100, {99}, 1) + beats(length, {length - 1}, 0)
    chirps, errors = frame_chirps(stream, lambda index: 64)
    assert errors == 1
    assert len(chirps) == 1 and chirps[0][0] == 0


def test_framing_missing_tlast():
    length = CHANNELS * 64
    stream = beats(length + 50, {length + 49}, 1) + beats(length, {length - 1}, 3)
    chirps, errors = frame_chirps(stream, lambda index: 64)
    assert errors == 1
    assert len(chirps) == 1 and chirps[0][0] == 3
