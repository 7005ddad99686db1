"""Fixed-point arithmetic of the whitener, bit-exact to the RTL."""

# FORMATS
ELEM_W = 20         # vector elements in flight and at the output, per component
ENTRY_W = 18        # factor entries, per component
COEF_W = 16         # c, s, c*lambda, s*lambda (value / 2**15)
Y_FRAC = 12         # fractional bits of a whitened element
LAMBDA_FRAC = 16    # lambda and the leakage weight (value / 2**16)


def rne(value, shift):
    """Round value / 2**shift half to even (shift >= 0)."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    """Saturate to a signed width-bit range."""
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def sat_unsigned(value, width):
    return max(0, min((1 << width) - 1, value))


# SEED TABLE
# Index is a_n[39:33] (32..127); entry holds u0 = 1/sqrt(m) at the bin centre
# (Q2.14) and h = u0**3 / 2 (Q3.13), both rounded half to even.
def _seed(index):
    centre = (index + 0.5) / 128.0
    u0 = centre ** -0.5
    return (int(rne(int(round(u0 * (1 << 24))), 10)),
            int(rne(int(round(u0 ** 3 / 2 * (1 << 23))), 10)))


SEED_TABLE = {index: _seed(index) for index in range(32, 128)}


def weight(x, w):
    """Leakage weight sqrt(1 - lambda**2) applied at the chain entry."""
    return (sat(rne(x[0] * w, LAMBDA_FRAC), ELEM_W),
            sat(rne(x[1] * w, LAMBDA_FRAC), ELEM_W))


def boundary_update(r, x, lam):
    """Update of a diagonal entry r (>= 0) by element x = (i, q).

    Returns (r_new, mant, shift, c, s) where the reciprocal is mant / 2**shift,
    c is real and s = (s_i, s_q), both in units of 2**-15.
    """
    p = sat(rne(lam * r, LAMBDA_FRAC), ENTRY_W)
    a = p * p + x[0] * x[0] + x[1] * x[1]
    if a == 0:
        return 0, 0xFFFF, 16, (1 << 15) - 1, (0, 0)

    # normalise a to a_n in [2**38, 2**40) by an even shift
    half_shift = 20 - (a.bit_length() + 1) // 2
    a_n = a << (2 * half_shift)

    # seed and one Newton step in Q2.15
    u0, h = SEED_TABLE[a_n >> 33]
    m16 = a_n >> 24
    mh = rne(m16 * h, 14)
    u1 = 3 * u0 - mh
    mant = max(1 << 15, min((1 << 16) - 1, u1))
    shift = 35 - half_shift

    # new diagonal, c and s
    m18 = a_n >> 22
    r_new = sat(rne(m18 * mant, 13 + half_shift), ENTRY_W)
    c = sat(rne(p * mant, shift - 15), COEF_W)
    s = (sat(rne(x[0] * mant, shift - 15), COEF_W),
         sat(rne(x[1] * mant, shift - 15), COEF_W))
    return r_new, mant, shift, c, s


def row_coefficients(c, s, lam):
    """c*lambda and s*lambda, formed once per row and update."""
    c_lam = sat(rne(c * lam, LAMBDA_FRAC), COEF_W)
    s_lam = (sat(rne(s[0] * lam, LAMBDA_FRAC), COEF_W),
             sat(rne(s[1] * lam, LAMBDA_FRAC), COEF_W))
    return c_lam, s_lam


def _coef_product(coef, value):
    return sat(rne(coef * value, 15), ELEM_W)


def rotate(r, x, c, s, c_lam, s_lam):
    """Rotation of an off-diagonal entry r and element x (complex pairs).

    Cycle A: c_lam*r, c*x (real coefficient).  Cycle B: conj(s)*x.
    Cycle C: s_lam*r.  Every product is rounded and saturated on its own.
    """
    a0 = _coef_product(c_lam, r[0])
    a1 = _coef_product(c_lam, r[1])
    a2 = _coef_product(c, x[0])
    a3 = _coef_product(c, x[1])
    b0 = _coef_product(s[0], x[0])
    b1 = _coef_product(s[1], x[1])
    b2 = _coef_product(s[0], x[1])
    b3 = _coef_product(s[1], x[0])
    c0 = _coef_product(s_lam[0], r[0])
    c1 = _coef_product(s_lam[1], r[1])
    c2 = _coef_product(s_lam[0], r[1])
    c3 = _coef_product(s_lam[1], r[0])
    r_new = (sat(a0 + b0 + b1, ENTRY_W), sat(a1 + b2 - b3, ENTRY_W))
    x_new = (sat(a2 - (c0 - c1), ELEM_W), sat(a3 - (c2 + c3), ELEM_W))
    return r_new, x_new


def scale(x, mant, shift):
    """Whitening of the diagonal element: y = x / r_kk, with Y_FRAC fraction bits."""
    return (sat(rne(x[0] * mant, shift - Y_FRAC), ELEM_W),
            sat(rne(x[1] * mant, shift - Y_FRAC), ELEM_W))


def substitute(x, r, y):
    """Forward substitution x - r*y, with no conjugate."""
    p0 = sat(rne(r[0] * y[0], Y_FRAC), ELEM_W)
    p1 = sat(rne(r[1] * y[1], Y_FRAC), ELEM_W)
    p2 = sat(rne(r[0] * y[1], Y_FRAC), ELEM_W)
    p3 = sat(rne(r[1] * y[0], Y_FRAC), ELEM_W)
    return (sat(x[0] - (p0 - p1), ELEM_W), sat(x[1] - (p2 + p3), ELEM_W))


def initial_reciprocal(delta_shift):
    """Reciprocal of the initial diagonal 2**delta_shift."""
    return 1 << 15, 15 + delta_shift
