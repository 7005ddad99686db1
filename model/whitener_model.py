import math
from dataclasses import dataclass

import arith

CHANNELS = 8
TILES = CHANNELS // 2
PROFILES = 4
SAMPLE_W = 16


@dataclass(frozen=True)
class ChirpSettings:
    bins: int
    leak_first: int
    leak_count: int
    lam: int            # LAMBDA register, value / 2**16
    weight: int         # WEIGHT register, value / 2**16
    profile: int

    def check(self):
        if self.bins % 2 or not 64 <= self.bins <= 256:
            raise ValueError(f"BINS {self.bins} out of range")
        if not 0 <= self.leak_count <= 16:
            raise ValueError(f"LEAK_COUNT {self.leak_count} out of range")
        if not 0 <= self.leak_first <= 255:
            raise ValueError(f"LEAK_FIRST {self.leak_first} out of range")
        if self.leak_first + self.leak_count > self.bins:
            raise ValueError("leakage bins past the last bin")
        if not (0 <= self.lam < 1 << 16 and 0 <= self.weight < 1 << 16):
            raise ValueError("LAMBDA or WEIGHT wider than 16 bits")
        if not 0 <= self.profile < PROFILES:
            raise ValueError(f"profile {self.profile} out of range")


def weight_for(lam):
    """WEIGHT that software writes for a given LAMBDA."""
    value = round(math.sqrt(1.0 - (lam / 65536.0) ** 2) * 65536.0)
    return min(value, 0xFFFF)


# WORD PACKING
def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_sample(word):
    return sign_extend(word, SAMPLE_W), sign_extend(word >> SAMPLE_W, SAMPLE_W)


def pack_sample(i, q):
    mask = (1 << SAMPLE_W) - 1
    return ((q & mask) << SAMPLE_W) | (i & mask)


def pack_output(y):
    mask = (1 << arith.ELEM_W) - 1
    return ((y[1] & mask) << arith.ELEM_W) | (y[0] & mask)


def unpack_output(word):
    return (sign_extend(word, arith.ELEM_W),
            sign_extend(word >> arith.ELEM_W, arith.ELEM_W))


def bin_vectors(words, bins):
    """Channel-major chirp words to one vector per bin."""
    if len(words) != CHANNELS * bins:
        raise ValueError(f"{len(words)} samples for a chirp of {bins} bins")
    samples = [unpack_sample(word) for word in words]
    return [[samples[channel * bins + b] for channel in range(CHANNELS)]
            for b in range(bins)]


# FACTOR OF ONE PROFILE
class Factor:
    """Upper-triangular factor R with the reciprocal of every diagonal entry.

    offdiag[k][j - k - 1] holds r_kj for j > k as an (I, Q) pair.
    """

    def __init__(self, delta_shift):
        if not 0 <= delta_shift <= 16:
            raise ValueError(f"DELTA_SHIFT {delta_shift} out of range")
        reciprocal = arith.initial_reciprocal(delta_shift)
        self.diag = [1 << delta_shift] * CHANNELS
        self.reciprocal = [reciprocal] * CHANNELS
        self.offdiag = [[(0, 0)] * (CHANNELS - 1 - k) for k in range(CHANNELS)]

    def entry(self, k, j):
        if j == k:
            return (self.diag[k], 0)
        if j < k:
            return (0, 0)
        return self.offdiag[k][j - k - 1]

    def update(self, x, lam):
        """Rotate one weighted leakage vector into the rows in order."""
        x = list(x)
        boundary_update = arith.boundary_update
        row_coefficients = arith.row_coefficients
        rotate = arith.rotate
        for k in range(CHANNELS):
            r_new, mant, shift, c, s = boundary_update(self.diag[k], x[k], lam)
            c_lam, s_lam = row_coefficients(c, s, lam)
            row = self.offdiag[k]
            for offset in range(len(row)):
                j = k + 1 + offset
                row[offset], x[j] = rotate(row[offset], x[j], c, s, c_lam, s_lam)
            self.diag[k] = r_new
            self.reciprocal[k] = (mant, shift)
            x[k] = (0, 0)

    def whiten(self, x):
        """Forward substitution of one vector, returns y in channel order."""
        x = list(x)
        scale = arith.scale
        substitute = arith.substitute
        y = []
        for k in range(CHANNELS):
            mant, shift = self.reciprocal[k]
            y_k = scale(x[k], mant, shift)
            y.append(y_k)
            row = self.offdiag[k]
            for offset in range(len(row)):
                j = k + 1 + offset
                x[j] = substitute(x[j], row[offset], y_k)
        return y


# FACTOR PORT AND FACTOR STORE
FORWARD_RECIPROCAL = CHANNELS + 1   # factor addresses of a tile
RETURN_RECIPROCAL = CHANNELS + 2
STAGED_LAMBDA = 15
FS_PROFILE_WORDS = 128
FS_TILE_WORDS = 16


def pack_entry(entry):
    mask = (1 << arith.ENTRY_W) - 1
    return ((entry[1] & mask) << arith.ENTRY_W) | (entry[0] & mask)


def pack_reciprocal(reciprocal):
    mant, shift = reciprocal
    return (shift << 16) | mant


def tile_words(factor, tile):
    """Factor port words of one tile's forward and return rows, by factor address."""
    forward = tile
    back = CHANNELS - 1 - tile
    words = {}
    for i in range(CHANNELS - tile):
        words[i] = pack_entry(factor.entry(forward, forward + i))
    for i in range(tile + 1):
        words[CHANNELS - tile + i] = pack_entry(factor.entry(back, back + i))
    words[FORWARD_RECIPROCAL] = pack_reciprocal(factor.reciprocal[forward])
    words[RETURN_RECIPROCAL] = pack_reciprocal(factor.reciprocal[back])
    return words


def factor_store_words(factors):
    """Factor store image of every profile, by FS word address.

    FS matches it after an initialization, and for a profile once that
    profile has been unloaded after its last chirp. A profile that is still
    in the tiles' active banks is newer than its FS words.
    """
    return {profile * FS_PROFILE_WORDS + tile * FS_TILE_WORDS + address: word
            for profile, factor in enumerate(factors)
            for tile in range(TILES)
            for address, word in tile_words(factor, tile).items()}


# WHOLE BLOCK
class WhitenerModel:
    def __init__(self, delta_shift=8):
        self.init_profiles(delta_shift)

    def init_profiles(self, delta_shift):
        self.delta_shift = delta_shift
        self.factors = [Factor(delta_shift) for _ in range(PROFILES)]

    def run_chirp(self, settings, vectors):
        """Leakage updates, then whitening of every bin.

        vectors[b][c] is the 16-bit sample of channel c in bin b as (I, Q).
        Returns BINS whitened vectors in bin order.
        """
        settings.check()
        if len(vectors) != settings.bins:
            raise ValueError("vector count differs from BINS")
        factor = self.factors[settings.profile]

        # leakage updates
        for b in range(settings.leak_first, settings.leak_first + settings.leak_count):
            weighted = [arith.weight(sample, settings.weight) for sample in vectors[b]]
            factor.update(weighted, settings.lam)

        # whitening
        return [factor.whiten(vector) for vector in vectors]

    def run_chirp_words(self, settings, words):
        """As run_chirp, on the chirp's stream words; returns m_axis words."""
        outputs = self.run_chirp(settings, bin_vectors(words, settings.bins))
        return [pack_output(y) for vector in outputs for y in vector]


# INPUT FRAMING
def frame_chirps(beats, bins):
    """Chirps that reach the chain from a stream of s_axis beats.

    beats is a sequence of (tdata, tlast, tuser); bins gives the BINS of
    the chirp that starts at a beat index. Returns the accepted chirps as
    (profile, words) and the number of frame errors.
    """
    chirps = []
    errors = 0
    words = []
    profile = 0
    length = 0
    skipping = False
    for index, (data, last, user) in enumerate(beats):
        # discard up to and including the next tlast
        if skipping:
            if last:
                skipping = False
            continue

        if not words:
            profile = user & 3
            length = CHANNELS * bins(index)
        words.append(data)

        if len(words) < length:
            if last:
                errors += 1
                words = []
            continue

        if last:
            chirps.append((profile, words))
        else:
            errors += 1
            skipping = True
        words = []
    return chirps, errors
