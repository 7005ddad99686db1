import numpy as np
import pytest

from float_model import FloatFactor, FloatWhitener
from whitener_model import CHANNELS, ChirpSettings, WhitenerModel, weight_for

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
    "so its diagonal stops tracking the leakage."))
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
