import numpy as np

from whitener_model import CHANNELS, PROFILES, ChirpSettings

Y_SCALE = 2.0 ** 12     # whitened output in the LSBs of the bit-exact model


class FloatFactor:
    def __init__(self, delta_shift):
        self.r = np.eye(CHANNELS, dtype=complex) * float(1 << delta_shift)

    def update(self, x, lam):
        """Rotate one weighted leakage vector x (complex, CHANNELS) into the rows."""
        x = np.array(x, dtype=complex)
        r = self.r
        for k in range(CHANNELS):
            p = lam * r[k, k].real
            r_new = np.sqrt(p * p + abs(x[k]) ** 2)
            if r_new == 0.0:
                c, s = 1.0, 0.0
            else:
                c, s = p / r_new, x[k] / r_new
            row = r[k, k + 1:].copy()
            tail = x[k + 1:].copy()
            r[k, k + 1:] = c * lam * row + np.conj(s) * tail
            x[k + 1:] = c * tail - s * lam * row
            r[k, k] = r_new
            x[k] = 0.0

    def whiten(self, x):
        """Solve R^T y = x by forward substitution. x is (CHANNELS,) or (CHANNELS, bins)."""
        x = np.array(x, dtype=complex)
        shape = x.shape
        x = x.reshape(CHANNELS, -1)
        y = np.zeros_like(x)
        for k in range(CHANNELS):
            # a zero diagonal whitens with a reciprocal of one, as the boundary unit does
            diagonal = self.r[k, k].real
            y[k] = x[k] / diagonal if diagonal > 0.0 else x[k]
            x[k + 1:] -= self.r[k, k + 1:, None] * y[k]
        return y.reshape(shape)


class FloatWhitener:
    def __init__(self, delta_shift=8):
        self.init_profiles(delta_shift)

    def init_profiles(self, delta_shift):
        self.factors = [FloatFactor(delta_shift) for _ in range(PROFILES)]

    def run_chirp(self, settings: ChirpSettings, vectors):
        """vectors: complex array (bins, CHANNELS). Returns y * 2**12 in the same shape."""
        vectors = np.asarray(vectors, dtype=complex)
        factor = self.factors[settings.profile]
        lam = settings.lam / 65536.0
        weight = settings.weight / 65536.0

        # leakage updates
        for b in range(settings.leak_first, settings.leak_first + settings.leak_count):
            factor.update(weight * vectors[b], lam)

        # whitening
        return factor.whiten(vectors.T).T * Y_SCALE
