"""RLS iteration of the update engine and the storage of P."""

from .fixed import cadd, cmul, conj, cround, croundw, csat, cscale, csub

E_INIT = 13
E_MAX = 15
E_MIN = -15

MANTISSA_ONE = 1 << 16
SHIFT_UP_ABOVE = 122879
SHIFT_DOWN_BELOW = 32768


def initial_matrix(terms):
    """Mantissas of P = 2**E_INIT * I as {(i, j): (re, im)} over i <= j, and E."""
    m = {}
    for i in range(terms):
        for j in range(i, terms):
            m[(i, j)] = (MANTISSA_ONE, 0) if i == j else (0, 0)
    return m, E_INIT


def p_location(i, j, band, terms):
    if i > j:
        i, j = j, i
    stride = 4 * ((terms + 3) // 4)
    return (i + j) % 4, 128 * band + ((i * stride + j) >> 2)


def full_entry(m, i, j):
    if i <= j:
        return m[(i, j)]
    return conj(m[(j, i)])


# Reciprocal

def _table():
    table = []
    for x in range(128):
        q = 257 + 2 * x
        table.append(((1 << 27) + q) // (2 * q))
    return tuple(table)


RECIPROCAL_TABLE = _table()


def reciprocal(g):
    """R with R / 2**18 close to 2**23 / g, for 2**23 <= g < 2**24."""
    seed = RECIPROCAL_TABLE[(g >> 16) & 127]
    t = (g * seed) >> 23
    h = (1 << 19) - t
    return (seed * h + (1 << 17)) >> 18


def inverse_lambda(lambda_n):
    return ((1 << (18 + lambda_n)) // ((1 << lambda_n) - 1) + 1) >> 1


def normalize(v):
    lead = v.bit_length() - 1
    if lead >= 23:
        return v >> (lead - 23), lead
    return v << (23 - lead), lead


def rls_iteration(m, E, u, d, w, lambda_n, terms):
    """One iteration on mantissas m (i <= j), exponent E, basis u, d = c - r
    and active coefficients w. Returns the new state and every intermediate."""
    n = lambda_n

    # step 2, pi = P u
    pm = []
    for i in range(terms):
        acc_re = acc_im = 0
        for j in range(terms):
            p = cmul(full_entry(m, i, j), u[j])
            acc_re += p[0]
            acc_im += p[1]
        pm.append(cround((acc_re, acc_im), 15, 24))
    M = max(max(abs(v[0]), abs(v[1])) for v in m.values())

    # step 3, gamma and reciprocal
    G = sum(u[i][0] * pm[i][0] + u[i][1] * pm[i][1] for i in range(terms))
    indefinite = G < 0 or min(m[(i, i)][0] for i in range(terms)) <= 0
    G = max(G, 0)
    V = (((1 << n) - 1) << (31 - E - n)) + G
    g, L = normalize(V)
    R = reciprocal(g)

    # step 4, gain
    km = [cround(cscale(p, R), 18, 24) for p in pm]

    # step 5, error and coefficients
    y_re = y_im = 0
    for k in range(terms):
        p = cmul(w[k], u[k])
        y_re += p[0]
        y_im += p[1]
    e = cround(((d[0] << 16) - y_re, (d[1] << 16) - y_im), 16, 18)
    if indefinite:
        e = (0, 0)
    w_new = []
    for k in range(terms):
        dw = croundw(cmul(conj(km[k]), e), L - 16)
        w_new.append(csat(cadd(w[k], dw), 18))

    # step 6, matrix
    if M > SHIFT_UP_ABOVE:
        sh = 1
    elif M < SHIFT_DOWN_BELOW and E > E_MIN:
        sh = -1
    else:
        sh = 0
    reload = indefinite or E + sh > E_MAX
    if reload:
        m_new, E_new = initial_matrix(terms)
    else:
        ilam = inverse_lambda(n)
        m_new = {}
        for (i, j), entry in m.items():
            t = croundw(cmul(km[i], conj(pm[j])), L - 15)
            z = cround(cscale(csub(entry, t), ilam), 17 + sh, 18)
            m_new[(i, j)] = (z[0], 0) if i == j else z
        E_new = E + sh

    return {
        "w": w_new, "m": m_new, "E": E_new, "reload": reload, "indefinite": indefinite,
        "pm": pm, "M": M, "G": G, "V": V, "L": L, "g": g, "R": R,
        "km": km, "e": e, "sh": sh,
    }
