import numpy as np
import pytest

import arith
from float_model import FloatFactor, FloatWhitener
from whitener_model import CHANNELS, ChirpSettings, Factor, WhitenerModel, weight_for

LAMBDA = 0xFFBE         # 0.999, about 1000 vectors of memory
LEVEL = 16000.0         # rms of the strongest channel in input LSBs
TRAIN_CHIRPS = 125      # 2000 leakage vectors
TEST_CHIRPS = 24        # 6144 whitened vectors


# LEAKAGE SOURCES
def unitary(rng):
    z = rng.standard_normal((CHANNELS, CHANNELS)) + 1j * rng.standard_normal((CHANNELS, CHANNELS))
    q, _ = np.linalg.qr(z)
    return q


def mixed_covariance():
    # condition number 1e3 with the two-channel example folded in
    rng = np.random.default_rng(21)
    basis = unitary(rng)
    covariance = basis @ np.diag(np.logspace(0.0, -3.0, CHANNELS)) @ basis.conj().T
    covariance[:2, :2] += np.array([[1.0, 0.9j], [-0.9j, 1.0]]) * 0.05
    return covariance


def two_channel_covariance():
    covariance = np.eye(CHANNELS, dtype=complex)
    covariance[0, 1] = 0.9j
    covariance[1, 0] = -0.9j
    return covariance


def spread_covariance():
    # amplitudes 1000x apart, so 60 dB across the diagonal
    return np.diag(np.logspace(0.0, -3.0, CHANNELS) ** 2).astype(complex)


COVARIANCES = {
    "mixed": mixed_covariance,
    "two_channel": two_channel_covariance,
    "spread": spread_covariance,
}


class Source:
    def __init__(self, covariance, level, seed):
        self.rng = np.random.default_rng(seed)
        lower = np.linalg.cholesky(covariance)
        self.mixing = lower * level / np.sqrt(np.max(np.diagonal(covariance).real))

    def draw(self, count):
        white = (self.rng.standard_normal((CHANNELS, count))
                 + 1j * self.rng.standard_normal((CHANNELS, count))) / np.sqrt(2.0)
        values = (self.mixing @ white).T
        return (np.clip(np.round(values.real), -32768, 32767)
                + 1j * np.clip(np.round(values.imag), -32768, 32767))


def as_vectors(values):
    return [[(int(v.real), int(v.imag)) for v in row] for row in values]


def condition(outputs):
    outputs = np.asarray(outputs)
    covariance = outputs.T @ outputs.conj() / len(outputs)
    eigen = np.linalg.eigvalsh(covariance)
    return eigen[-1] / eigen[0]


# TRAIN AND MEASURE
def whitened_leakage(model, source, to_output):
    """Leakage updates over many chirps, then whitened fresh leakage at a fixed factor."""
    update = ChirpSettings(64, 0, 16, LAMBDA, weight_for(LAMBDA), 0)
    for _ in range(TRAIN_CHIRPS):
        model.run_chirp(update, to_output(source.draw(64)))

    whiten = ChirpSettings(256, 0, 0, LAMBDA, weight_for(LAMBDA), 0)
    outputs = []
    for _ in range(TEST_CHIRPS):
        outputs.extend(model.run_chirp(whiten, to_output(source.draw(256))))
    return outputs


def exact_condition(name):
    source = Source(COVARIANCES[name](), LEVEL, seed=31)
    outputs = whitened_leakage(WhitenerModel(0), source, as_vectors)
    return condition([[complex(*y) for y in vector] for vector in outputs])


def twin_condition(name):
    source = Source(COVARIANCES[name](), LEVEL, seed=31)
    outputs = whitened_leakage(FloatWhitener(0), source, lambda values: values)
    return condition(outputs)


# WHITENED COVARIANCE
@pytest.mark.parametrize("name", ["mixed", "two_channel", "spread"])
def test_twin_whitens_leakage(name):
    assert twin_condition(name) < 2.0


@pytest.mark.parametrize("name", ["mixed", "two_channel"])
def test_exact_model_whitens_leakage(name):
    assert exact_condition(name) < 2.0


@pytest.mark.xfail(strict=True, reason=(
    "Factor entries are whole input LSBs. The weakest channel has r_kk of about 16 LSB, "
    "where lambda*r_kk rounds back to r_kk and |w*x|^2 adds less than one LSB, "
    "so its diagonal stops tracking the leakage. Whitened condition number about 32."))
def test_exact_model_whitens_spread():
    assert exact_condition("spread") < 2.0


def test_conjugated_whitening_fails():
    # whitening with conj(r_kj), the error the twin exists to catch
    source = Source(two_channel_covariance(), LEVEL, seed=32)
    factor = FloatFactor(0)
    weight = weight_for(LAMBDA) / 65536.0
    for x in source.draw(2000):
        factor.update(weight * x, LAMBDA / 65536.0)
    factor.r = factor.r.conj()
    outputs = factor.whiten(source.draw(4000).T).T
    assert condition(outputs) > 10.0


# STATIONARY LEAKAGE LEVEL
def stationary_run(sigma, weight, chirps):
    rng = np.random.default_rng(int(sigma))
    model = WhitenerModel(8)
    settings = ChirpSettings(64, 0, 16, 0xFF00, weight, 0)
    power = []
    peak = 0
    for _ in range(chirps):
        values = (rng.standard_normal((64, CHANNELS))
                  + 1j * rng.standard_normal((64, CHANNELS))) * sigma / np.sqrt(2.0)
        vectors = as_vectors(np.clip(np.round(values.real), -32768, 32767)
                             + 1j * np.clip(np.round(values.imag), -32768, 32767))
        power.append([[abs(complex(*e)) ** 2 for e in vector] for vector in vectors[:16]])
        outputs = model.run_chirp(settings, vectors)
        factor = model.factors[0]
        entries = [abs(part) for row in factor.offdiag for entry in row for part in entry]
        peak = max(peak, max(factor.diag), max(entries))
    rms = np.sqrt(np.mean(np.concatenate(power[chirps // 2:]), axis=0))
    return np.array(model.factors[0].diag) / rms, peak, outputs


@pytest.mark.parametrize("sigma", [1000.0, 5000.0, 20000.0])
def test_diagonal_tracks_leakage_level(sigma):
    ratio, peak, outputs = stationary_run(sigma, weight_for(0xFF00), 60)
    assert abs(np.mean(ratio) - 1.0) < 0.03
    assert np.all(np.abs(ratio - 1.0) < 0.1)
    assert peak < (1 << 17) - 1
    assert max(abs(part) for vector in outputs for y in vector for part in y) < (1 << 19) - 1


def test_unweighted_leakage_saturates():
    _, peak, _ = stationary_run(20000.0, 0xFFFF, 12)
    assert peak == (1 << 17) - 1


# USABLE LAMBDA RANGE
def diagonal_tracking(lam, sigma, seed=1):
    """White stationary leakage of sigma LSB rms per channel into the bit-exact factor and the twin.

    Returns the rms relative deviation of the bit-exact diagonal from the
    twin's over every row, and rms(r_00) / rms(x_0), both after settling.
    """
    rng = np.random.default_rng(seed)
    weight = weight_for(lam)
    memory = 1.0 / (1.0 - (lam / 65536.0) ** 2)
    settle = int(8 * memory) + 200
    exact = Factor(8)
    twin = FloatFactor(8)
    deviation = []
    diagonal_power = []
    input_power = []
    for index in range(2 * settle):
        x = (rng.standard_normal(CHANNELS) + 1j * rng.standard_normal(CHANNELS)) * sigma / np.sqrt(2.0)
        x = np.round(x.real) + 1j * np.round(x.imag)
        exact.update([arith.weight(element, weight) for element in as_vectors([x])[0]], lam)
        twin.update(x * weight / 65536.0, lam / 65536.0)
        if index >= settle:
            diagonal = np.array(exact.diag, dtype=float)
            deviation.append(diagonal / twin.r.diagonal().real - 1.0)
            diagonal_power.append(diagonal[0] ** 2)
            input_power.append(abs(x[0]) ** 2)
    return np.sqrt(np.mean(np.square(deviation))), np.sqrt(np.mean(diagonal_power) / np.mean(input_power))


def range_points(*points):
    return [pytest.param(lam, sigma, id=f"{lam:#06x}-{sigma}") for lam, sigma in points]


# The decay lambda*r_kk is rounded to whole LSBs, so the diagonal follows the leakage
# only while (1 - lambda) * sigma spans several LSBs. The usable range is LAMBDA up to
# 0xFF00 with sigma of 1500 LSB or more, and smaller sigma at smaller LAMBDA.
@pytest.mark.parametrize("lam, sigma", range_points(
    (0x8000, 1500), (0xC000, 300), (0xF800, 300), (0xFE00, 700), (0xFF00, 1500), (0xFF00, 20000)))
def test_lambda_range(lam, sigma):
    deviation, ratio = diagonal_tracking(lam, sigma)
    assert deviation < 0.025, f"diagonal {deviation:.4f} rms from the twin"
    assert abs(ratio - 1.0) < 0.03, f"r_00 / sigma {ratio:.4f}"


@pytest.mark.parametrize("lam, sigma", range_points((0xFF40, 1500), (0xFFE0, 1500)))
def test_lambda_beyond_range(lam, sigma):
    deviation, _ = diagonal_tracking(lam, sigma)
    assert deviation > 0.025, f"diagonal {deviation:.4f} rms from the twin"
