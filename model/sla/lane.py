# Carrier lane: compensation filter, CIC interpolator and pins
from math import comb

import numpy as np

from .constants import (CIC_ORDER_DEFAULT, CIC_SHIFT, CIC_WIDTH, COMP_COEFF, INTERPOLATION, TXCLK_FIRST_RISE,
                        check_order, saturate, signed, wrap)

# first pin cycle of output sample t is 4t + PIN_OFFSET
PIN_OFFSET = 6


def compensate(history, order):
    """w[k] from history = (z[k], z[k-1], ..., z[k-6]) of one component."""
    c0, c1, c2, c3 = COMP_COEFF[order]
    z = history
    total = c0 * z[3] + c1 * (z[2] + z[4]) + c2 * (z[1] + z[5]) + c3 * (z[0] + z[6])
    return saturate(total >> 13, 18)


class Lane:
    """One lane on one component (I or Q): compensation FIR, N combs, N integrators.

    ``process(z)`` takes the lane input samples z[k] of consecutive ticks and returns the
    540 output samples v of each of those ticks, carrying the filter state between calls.
    The integrators are advanced in closed form across a tick: within a tick the first
    integrator sees one impulse, so each output is a fixed integer combination of the
    integrator state and the comb output. The sums are taken modulo 2^64 in uint64, which
    is exact modulo the integrator width (at most 55 bits).
    """

    def __init__(self, order=CIC_ORDER_DEFAULT):
        check_order(order)
        self.order = order
        self.width = CIC_WIDTH[order]
        self.shift = CIC_SHIFT[order]
        self.load = 5 - order
        self.inputs = [0] * 7
        self.combs = [0] * order
        self.state = [0] * order
        self.comp_out = []
        self.comb_out = []

        # output basis: row n is sample t = 540k + n of tick k
        n = np.arange(INTERPOLATION)
        basis = np.zeros((order + 1, INTERPOLATION), dtype=np.uint64)
        for level in range(order):
            basis[level] = [comb(int(i) + 1, order - 1 - level) for i in n]
        basis[order] = [comb(int(i) - self.load, order - 1) if i >= self.load else 0 for i in n]
        self.basis = basis

        # state transfer across one tick
        self.transfer = [[comb(INTERPOLATION, i - level) if i >= level else 0 for level in range(order)]
                         for i in range(order)]
        self.impulse_transfer = [comb(INTERPOLATION - self.load - 1, i) for i in range(order)]

    def step(self, z):
        """Load z[k] at tick k; returns (w[k], c_N[k])."""
        self.inputs = [z] + self.inputs[:6]
        w = compensate(self.inputs, self.order)
        value = w
        for i in range(self.order):
            value, self.combs[i] = value - self.combs[i], value
        return w, value

    def process(self, samples):
        samples = list(samples)
        count = len(samples)
        mask = (1 << self.width) - 1
        coefficients = np.zeros((count, self.order + 1), dtype=np.uint64)
        for k, z in enumerate(samples):
            w, c = self.step(int(z))
            self.comp_out.append(w)
            self.comb_out.append(c)
            coefficients[k, :self.order] = self.state
            coefficients[k, self.order] = c & mask
            self.state = [(sum(self.transfer[i][level] * self.state[level] for level in range(self.order))
                           + self.impulse_transfer[i] * c) & mask for i in range(self.order)]

        # integrator output for every sample, modulo 2^64
        total = np.zeros((count, INTERPOLATION), dtype=np.uint64)
        for level in range(self.order + 1):
            total += coefficients[:, level:level + 1] * self.basis[level]
        total &= np.uint64(mask)
        value = total.astype(np.int64)
        value -= (value >> (self.width - 1)) << self.width
        value >>= self.shift
        return np.clip(value, -32768, 32767).astype(np.int64).reshape(-1)


def reference_cic(w, order):
    """Sample-by-sample CIC of the specification for a list of w[k] (slow, for tests).
    Returns (v, raw) where raw is A_{N-1}[t] before the shift."""
    width = CIC_WIDTH[order]
    shift = CIC_SHIFT[order]
    combs = [0] * order
    integrators = [0] * order
    v = []
    raw = []
    for value in w:
        for i in range(order):
            value, combs[i] = value - combs[i], value
        for j in range(INTERPOLATION):
            u = value if j == 5 - order else 0
            previous = list(integrators)
            integrators[0] = wrap(previous[0] + u, width)
            for i in range(1, order):
                integrators[i] = wrap(previous[i] + previous[i - 1], width)
            out = signed(integrators[order - 1], width)
            raw.append(out)
            v.append(saturate(out >> shift, 16))
    return v, raw


def pin_stream(lane_i, lane_q, start=0, stop=None, first_rise=TXCLK_FIRST_RISE):
    """Pins of one lane per core cycle from its output samples v[t] = (lane_i[t], lane_q[t]).

    Returns (txclk, data) as uint8 arrays for cycles start to stop - 1. Output sample t
    leaves as beats I[15:8], I[7:0], Q[15:8], Q[7:0] in cycles 4t + 6 to 4t + 9. txclk is
    high in the cycles of beats 0 and 2 from ``first_rise`` on, and low before it.
    """
    lane_i = np.asarray(lane_i, dtype=np.int64)
    lane_q = np.asarray(lane_q, dtype=np.int64)
    beats = np.stack([(lane_i >> 8) & 0xFF, lane_i & 0xFF, (lane_q >> 8) & 0xFF, lane_q & 0xFF], axis=1)
    beats = beats.reshape(-1).astype(np.uint8)
    data = np.concatenate([np.zeros(PIN_OFFSET, dtype=np.uint8), beats])
    if stop is None:
        stop = len(data)
    if stop > len(data):
        raise ValueError(f"cycle {stop - 1} is past the last computed output sample")
    cycles = np.arange(start, stop)
    txclk = ((cycles % 2 == 0) & (cycles >= first_rise)).astype(np.uint8)
    return txclk, data[start:stop]


def lane_response(samples_i, samples_q, order=CIC_ORDER_DEFAULT, first_rise=TXCLK_FIRST_RISE):
    """Pins of one lane fed with lane input samples z[k] (I and Q lists) at ticks 0, 1, ...

    Returns (v_i, v_q, txclk, data): the output samples and the pin bytes per core cycle
    from cycle 0 to 2160 * ticks + 5.
    """
    lane_i, lane_q = Lane(order), Lane(order)
    v_i = lane_i.process(samples_i)
    v_q = lane_q.process(samples_q)
    txclk, data = pin_stream(v_i, v_q, first_rise=first_rise)
    return v_i, v_q, txclk, data
