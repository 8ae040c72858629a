"""Rounding primitives and complex helpers of the Honeyguide-DPD arithmetic."""


def SAT(v, w):
    top = (1 << (w - 1)) - 1
    if v > top:
        return top
    if v < -top - 1:
        return -top - 1
    return v


def RNDW(v, s):
    if s <= 0:
        return v << -s
    return (v + (1 << (s - 1))) >> s


def RND(v, s, w):
    return SAT(RNDW(v, s), w)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, s):
    return (a[0] * s, a[1] * s)


def cround(a, s, w):
    return (RND(a[0], s, w), RND(a[1], s, w))


def croundw(a, s):
    return (RNDW(a[0], s), RNDW(a[1], s))


def csat(a, w):
    return (SAT(a[0], w), SAT(a[1], w))


def to_signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v
