"""Third-order spur of the power amplifier, for closing the loop around the model."""

import math

from .basis import THETA_RESET, basis_terms, envelope
from .dpd import SAMPLE_PERIOD, Obs
from .fixed import SAT


def spur(band, taps0, taps1, true_coefs, thetas=THETA_RESET):
    """Volterra sum of true_coefs (complex, real-valued units) over the basis, in Q1.15."""
    envs = [envelope(a, b) for a, b in zip(taps0, taps1)]
    u = basis_terms(taps0, taps1, envs, thetas, band, len(true_coefs))
    re = im = 0.0
    for c, term in zip(true_coefs, u):
        re += c.real * term[0] - c.imag * term[1]
        im += c.real * term[1] + c.imag * term[0]
    return math.floor(re + 0.5), math.floor(im + 0.5)


class Plant:
    """Observed residual of one band: spur plus applied correction, D samples later.

    Use an instance as the model's plant callback. Samples must come every
    SAMPLE_PERIOD cycles, so that the residual of sample n is the newest one
    that capture sees when it writes the entry of sample n + delay.
    """

    def __init__(self, band, true_coefs, delay=6, thetas=THETA_RESET):
        self.band = band
        self.true_coefs = list(true_coefs)
        self.delay = delay
        self.thetas = thetas
        self.residuals = []

    def __call__(self, correction, taps0, taps1):
        s = spur(self.band, taps0, taps1, self.true_coefs, self.thetas)
        applied = correction.lower if self.band else correction.upper
        value = (SAT(s[0] + applied[0], 16), SAT(s[1] + applied[1], 16))
        self.residuals.append((correction.index, value))
        return [Obs(correction.cycle + SAMPLE_PERIOD * self.delay - 10, value)]
