"""Envelope and basis terms of both spur bands."""

from .fixed import cmul, conj, cround, cscale

THETA_RESET = (0x01000, 0x02000, 0x03000, 0x04000)

UPPER = 0
LOWER = 1

# Kernel taps (a, b, c) of terms 0 to 7
KERNEL_TAPS = ((0, 0, 0), (1, 1, 1), (2, 2, 2), (3, 3, 3),
               (0, 0, 1), (1, 1, 0), (0, 1, 0), (0, 1, 1))

# Segment terms 8 to 19 as (tap, threshold index 0 to 3)
SEGMENTS = tuple((tap, k) for tap in range(3) for k in range(4))


def envelope(x0, x1):
    return (x0[0] * x0[0] + x0[1] * x0[1]
            + x1[0] * x1[0] + x1[1] * x1[1] + (1 << 14)) >> 15


def kernel(a_taps, b_taps, a, b, c):
    p = cround(cmul(a_taps[a], a_taps[b]), 15, 16)
    return cround(cmul(p, conj(b_taps[c])), 15, 16)


def segment(e, theta):
    return max(0, e - theta)


def basis_terms(taps0, taps1, envs, thetas, band, terms):
    """Terms 0 to terms-1 of one band; taps and envs are indexed by tap t."""
    if band == UPPER:
        a_taps, b_taps = taps1, taps0
    else:
        a_taps, b_taps = taps0, taps1

    result = [kernel(a_taps, b_taps, *taps) for taps in KERNEL_TAPS]

    diagonal = result[:3]
    for tap, k in SEGMENTS:
        if len(result) == terms:
            break
        s = segment(envs[tap], thetas[k])
        result.append(cround(cscale(diagonal[tap], s), 15, 16))
    return result[:terms]
