"""Bit-exact arithmetic of the canceller: basis, lanes, output, bank blend, RLS and recall."""

import re
from pathlib import Path


def read_num_coef(default=16):
    package = Path(__file__).resolve().parent.parent / "rtl" / "pimc_pkg.sv"
    try:
        found = re.search(r"NUM_COEF\s*=\s*(\d+)", package.read_text())
    except OSError:
        return default
    return int(found.group(1)) if found else default


NUM_COEF = read_num_coef()
NTERM = NUM_COEF // 2


# NARROWING

def rne(x, s):
    if s == 0:
        return x
    q, r = divmod(x, 1 << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat(x, n):
    top = (1 << (n - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def sat_unsigned(x, n):
    return min(max(x, 0), (1 << n) - 1)


def nar15(x):
    return sat(rne(x, 15), 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack32(word):
    return (signed(word >> 16, 16), signed(word, 16))


def pack32(z):
    return ((z[0] & 0xFFFF) << 16) | (z[1] & 0xFFFF)


def unpack64(word):
    return (signed(word >> 32, 32), signed(word, 32))


def pack64(z):
    return ((z[0] & 0xFFFFFFFF) << 32) | (z[1] & 0xFFFFFFFF)


# BASIS TERMS

def basis(a, b, nterm=NTERM):
    a_sq = (nar15(a[0] * a[0] - a[1] * a[1]), nar15(2 * a[0] * a[1]))
    b_sq = (nar15(b[0] * b[0] - b[1] * b[1]), nar15(2 * b[0] * b[1]))
    power_a = nar15(a[0] * a[0] + a[1] * a[1])
    power_b = nar15(b[0] * b[0] + b[1] * b[1])

    def times_conj(u, v):
        return (nar15(u[0] * v[0] + u[1] * v[1]), nar15(u[1] * v[0] - u[0] * v[1]))

    def times_real(u, r):
        return (nar15(u[0] * r), nar15(u[1] * r))

    t0 = times_conj(a_sq, b)
    t1 = times_conj(b_sq, a)
    terms = [t0, t1,
             times_real(t0, power_a), times_real(t0, power_b),
             times_real(t1, power_a), times_real(t1, power_b),
             times_real(a, power_a), times_real(b, power_b)]
    return terms[:nterm]


# LANES AND OUTPUT

def lane(coefs, terms):
    acc_i = 0
    acc_q = 0
    for c, x in zip(coefs, terms):
        acc_i += c[0] * x[0] + c[1] * x[1]
        acc_q += c[0] * x[1] - c[1] * x[0]
    assert -(1 << 39) <= acc_i < (1 << 39) and -(1 << 39) <= acc_q < (1 << 39)
    return (acc_i, acc_q)


def cleaned(d, coefs, tap0, tap1, cancel=True, nterm=NTERM):
    if not cancel:
        return d
    acc0 = lane(coefs[:nterm], tap0)
    acc1 = lane(coefs[nterm:2 * nterm], tap1)
    y = (sat(rne(acc0[0] + acc1[0], 14), 16), sat(rne(acc0[1] + acc1[1], 14), 16))
    return (sat(d[0] - y[0], 16), sat(d[1] - y[1], 16))


# COEFFICIENT BANK

def coef_of_weight(w):
    return (sat(rne(w[0], 14), 16), sat(rne(w[1], 14), 16))


def blend(old, new, step, shift):
    out = []
    for o, n in zip(old, new):
        out.append(tuple(sat(o[j] + rne(step * (n[j] - o[j]), shift), 16) for j in (0, 1)))
    return out


# RECIPROCAL

Y0 = [(2 * (1 << 28) + (33 + 2 * i)) // (2 * (33 + 2 * i)) for i in range(16)]


def reciprocal(g):
    """Return (r, E) with r about 2**46 / m and g = m * 2**(E + 12)."""
    n = g.bit_length() - 1
    m = rne(g, n - 23)
    if m == 1 << 24:
        m = 1 << 23
        n += 1
    exponent = n - 35
    y = Y0[(m >> 19) & 15]
    for _ in range(3):
        t = rne(m * y, 23)
        y = sat_unsigned(rne(y * ((1 << 24) - t), 23), 24)
    return y, exponent, m


# RLS UPDATE

def rls_update(w, p, x, d, k_lambda):
    """One update in place; w is a list of (I, Q), p a list of lists. Returns the gamma mantissa path."""
    size = len(x)

    # error
    s_i = 0
    s_q = 0
    for wk, xk in zip(w, x):
        s_i += wk[0] * xk[0] + wk[1] * xk[1]
        s_q += wk[0] * xk[1] - wk[1] * xk[0]
    e = (sat(d[0] - sat(rne(s_i, 28), 16), 16), sat(d[1] - sat(rne(s_q, 28), 16), 16))

    # gain vector and windup guard
    pi = []
    guard = False
    for i in range(size):
        acc_i = 0
        acc_q = 0
        for j in range(size):
            pij = p[i][j]
            acc_i += pij[0] * x[j][0] - pij[1] * x[j][1]
            acc_q += pij[0] * x[j][1] + pij[1] * x[j][0]
        pi.append((sat(rne(acc_i, 15), 32), sat(rne(acc_q, 15), 32)))
        if p[i][i][0] >= 1 << 30:
            guard = True

    # denominator
    g = (1 << 35) - (1 << (35 - k_lambda))
    for xi, pii in zip(x, pi):
        g += xi[0] * pii[0] + xi[1] * pii[1]
    if g < 1 << 34:
        g = 1 << 34

    r, exponent, _ = reciprocal(g)

    # gain
    shift = 23 + exponent
    gain = [(sat(rne(pii[0] * r, shift), 32), sat(rne(pii[1] * r, shift), 32)) for pii in pi]

    # weights
    for i in range(size):
        k = gain[i]
        inc_i = rne(k[0] * e[0] + k[1] * e[1], 7)
        inc_q = rne(k[1] * e[0] - k[0] * e[1], 7)
        w[i] = (sat(w[i][0] + inc_i, 32), sat(w[i][1] + inc_q, 32))

    # matrix, upper triangle mirrored
    for i in range(size):
        k = gain[i]
        for j in range(i, size):
            pj = pi[j]
            v_i = p[i][j][0] - rne(k[0] * pj[0] + k[1] * pj[1], 20)
            v_q = p[i][j][1] - rne(k[1] * pj[0] - k[0] * pj[1], 20)
            if guard:
                new = (sat(v_i, 32), sat(v_q, 32))
            else:
                new = (sat(v_i + rne(v_i, k_lambda) + rne(v_i, 2 * k_lambda), 32),
                       sat(v_q + rne(v_q, k_lambda) + rne(v_q, 2 * k_lambda), 32))
            if i == j:
                new = (new[0], 0)
            p[i][j] = new
            p[j][i] = (new[0], -new[1])
    return {"e": e, "g": g, "r": r, "guard": guard}


def initial_p(size=NUM_COEF):
    return [[((1 << 24) if i == j else 0, 0) for j in range(size)] for i in range(size)]


# RECALL

def interpolation_weight(p, p_lo, p_hi):
    num = (p - p_lo) << 16
    den = p_hi - p_lo
    q, r = divmod(num, den)
    if 2 * r > den or (2 * r == den and q & 1):
        q += 1
    return q


def interpolate(v_lo, v_hi, alpha):
    return sat(v_lo + rne(alpha * (v_hi - v_lo), 16), 32)
