# Shaping engine of one carrier
from .constants import CQPSK_A, DIBIT_LEVEL, FARROW_SCALE, INDEX_BITS, SHAPE_H, SINE_Q, saturate, signed


def sine(u):
    """SIN of a 10-bit phase from the quarter-wave table."""
    quadrant = (u >> 8) & 3
    index = u & 0xFF
    if quadrant == 0:
        return SINE_Q[index]
    if quadrant == 1:
        return SINE_Q[256 - index]
    if quadrant == 2:
        return -SINE_Q[index]
    return -SINE_Q[256 - index]


def cosine(u):
    return sine((u + 256) & 0x3FF)


def farrow_component(ym, y0, y1, y2, mu):
    """Cubic Lagrange Farrow at n_e + mu / 2^16 for one component."""
    k3 = -ym + 3 * y0 - 3 * y1 + y2
    k2 = 3 * ym - 6 * y0 + 3 * y1
    k1 = -2 * ym - 3 * y0 + 6 * y1 - y2
    k0 = 6 * y0
    t = k3
    t = ((t * mu) >> 16) + k2
    t = ((t * mu) >> 16) + k1
    t = ((t * mu) >> 16) + k0
    return saturate((t * FARROW_SCALE) >> 16, 16)


def farrow(window, mu):
    """Interpolate a window of four (I, Q) samples at fraction mu (0 to 65535)."""
    return tuple(farrow_component(*(sample[part] for sample in window), mu) for part in (0, 1))


class ListSource:
    """Dibit source for an engine used on its own: a plain list of dibits as one descriptor."""

    def __init__(self, dibits):
        self.dibits = list(dibits)
        self.position = 0
        self.retired = False

    def take(self):
        if self.position < len(self.dibits):
            self.position += 1
            return self.dibits[self.position - 1]
        self.retired = True
        return None

    def skip(self, count):
        if len(self.dibits) - self.position >= count:
            self.position += count
            return None
        self.position = len(self.dibits)
        self.retired = True
        return len(self.dibits)


class CarrierEngine:
    """Per-carrier engine state: symbol history, FM or CQPSK phase, window and stream index.

    ``source`` provides ``take()`` (a dibit, or None when the descriptor is exhausted) and
    ``skip(k)`` (None, or the descriptor's dibit count when it ran out), as the frame
    buffer's dibit port does. Each op returns the lane input sample (I, Q) for the next tick.
    After an op, ``requests`` lists its dibit port requests in order: ``(0, value)`` for a
    take that returned a dibit, ``(0, None)`` for a take answered with the end of the
    descriptor, and ``(k, end)`` for a skip of k dibits (end True if it ran out).
    ``generated`` lists (n, (I, Q)) of every sample the stream generated, and ``phases``
    the C4FM phase theta[n] after each of them.

    ``n_e`` and ``n_last`` are kept as whole stream indices here, but they are only ever
    compared with I and with each other as signed 24-bit differences, as the RTL does with
    its indices modulo 2^24. I of a run may therefore be the index modulo 2^24.
    """

    def __init__(self, source=None):
        self.source = source
        self.active = False
        self.ended = False
        self.cqpsk = False
        self.n_e = 0
        self.window = [(0, 0)] * 4
        self.symbols = {}
        self.next_symbol = 0
        self.total = None
        self.theta = 0
        self.phi = 0
        self.generated = []
        self.phases = []
        self.requests = []

    @property
    def n_last(self):
        return None if self.total is None else 8 * self.total + 48

    # symbols
    def _load_symbol(self):
        m = self.next_symbol
        value = None
        if self.total is None:
            value = self.source.take()
            self.requests.append((0, value))
            if value is None:
                self.total = m
        if value is None:
            symbol = 0 if not self.cqpsk else (0, 0)
        elif self.cqpsk:
            self.phi = (self.phi + DIBIT_LEVEL[value]) & 7
            symbol = (CQPSK_A[self.phi], CQPSK_A[(self.phi - 2) & 7])
        else:
            symbol = DIBIT_LEVEL[value]
        self.symbols[m] = symbol
        self.symbols.pop(m - 8, None)
        self.next_symbol = m + 1

    def _symbol(self, m):
        if m < 0 or (self.total is not None and m >= self.total):
            return (0, 0) if self.cqpsk else 0
        return self.symbols[m]

    def _generate(self, n):
        if n < 0:
            return (0, 0)
        m, p = n >> 3, n & 7
        while self.next_symbol <= m:
            self._load_symbol()
        if self.total is not None and n > self.n_last:
            sample = (0, 0)
        elif self.cqpsk:
            acc_i = acc_q = 0
            for j in range(8):
                tap = p + 8 * j
                if tap > 56:
                    break
                a_i, a_q = self._symbol(m - j)
                acc_i += SHAPE_H[tap] * a_i
                acc_q += SHAPE_H[tap] * a_q
            sample = (acc_i >> 4, acc_q >> 4)
        else:
            x = 0
            for j in range(8):
                tap = p + 8 * j
                if tap > 56:
                    break
                x += SHAPE_H[tap] * self._symbol(m - j)
            self.theta = (self.theta + x) & 0xFFFF
            self.phases.append((n, self.theta))
            u = self.theta >> 6
            sample = (cosine(u), sine(u))
        self.generated.append((n, sample))
        return sample

    def _finish(self, mu):
        if self.total is not None and signed(self.n_e - 1 - self.n_last, INDEX_BITS) > 0:
            self.active = False
            self.ended = True
            return (0, 0)
        return farrow(self.window, mu)

    # ops
    def idle(self):
        """Idle slot: a zero sample."""
        self.ended = False
        self.requests = []
        return (0, 0)

    def start(self, index, mu, cqpsk):
        """Start a stream at index I >= 0 with fraction mu."""
        if index < 0:
            raise ValueError("start needs a non-negative index")
        self.active = True
        self.ended = False
        self.requests = []
        self.cqpsk = cqpsk
        self.symbols = {}
        self.total = None
        self.phi = 0
        self.theta = 0
        self.generated = []
        self.phases = []

        first = max(0, (index - 1) // 8 - 7)
        if first > 0:
            self.total = self.source.skip(first)
            self.requests.append((first, self.total is not None))
        self.next_symbol = first

        self.n_e = index
        self.window = [self._generate(n) for n in range(index - 1, index + 3)]
        return self._finish(mu)

    def run(self, index, mu):
        """Run slot: advance n_e toward I by at most two samples, then interpolate."""
        self.ended = False
        self.requests = []
        steps = min(max(signed(index - self.n_e, INDEX_BITS), 0), 2)
        for _ in range(steps):
            self.n_e += 1
            self.window = self.window[1:] + [self._generate(self.n_e + 2)]
        return self._finish(mu)
