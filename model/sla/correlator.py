# Correlator and servo
from dataclasses import dataclass, field

from .constants import TICK_CYCLES, lane_delay, saturate

CAPTURE_SAMPLES = 32
WINDOW_FIRST = 8
WINDOW_LENGTH = 16
LAG_FIRST = -8
LAG_LAST = 7
FRACTION_ONE = 1 << 15

# fractional search: coarse grid of 1/8 sample, then a parabola, then 1/32 sample
COARSE_STEP = 4096
COARSE_POINTS = 8
FINE_STEP = 1024

# accumulators and mantissas
ACC_BITS = 40
MANTISSA_BITS = 24
SQUARE_SPLIT = 9
QUOTIENT_SHIFT = 16
METRIC_BITS = 27

# rejection thresholds
SIDE_LAG = 4
SIDE_LIMIT = 15       # flat when a side lag reaches SIDE_LIMIT / 16 of the peak
WEAK_LIMIT = 1        # flat when the peak is below 2^-WEAK_LIMIT of full correlation

# tau conversion, 2^-15 core cycles to 2^-32 s
TAU_SCALE = 106050    # round(2^43 / 82.944e6)
TAU_SHIFT = 26
FB_LATENCY = 8

FLAG_ACCEPTED = 1
FLAG_EDGE = 2
FLAG_FLAT = 4
FLAG_ABORTED = 8


def nominal_lag(nominal, order):
    """Whole-sample nominal lag n0 and the residue of its rounding.

    Returns (n0, residue) with (NOMINAL + D_lane) * 38400 = n0 * 2^32 + residue and the
    residue in -2^31 to 2^31 - 1.
    """
    product = (nominal + lane_delay(order)) * 38400
    n0 = (product + (1 << 31)) >> 32
    return n0, product - (n0 << 32)


def _check(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{value} does not fit {bits} bits")
    return value


def shift_reference(window, mu):
    """Cubic Farrow on four reference samples of one component, scaled by 6 / 4.

    The samples are first reduced to 14 bits (>>> 2). Every Horner step saturates to 18
    bits, which is the multiplier's operand width.
    """
    ym, y0, y1, y2 = (sample >> 2 for sample in window)
    k3 = -ym + 3 * y0 - 3 * y1 + y2
    k2 = 3 * ym - 6 * y0 + 3 * y1
    k1 = -2 * ym - 3 * y0 + 6 * y1 - y2
    k0 = 6 * y0
    t = saturate(k3, 18)
    t = saturate(((t * mu) >> 16) + k2, 18)
    t = saturate(((t * mu) >> 16) + k1, 18)
    t = saturate(((t * mu) >> 16) + k0, 18)
    return t


@dataclass
class Evaluation:
    corr_i: int
    corr_q: int
    ref_energy: int
    fb_energy: int


def evaluate(ref, fb, lag, fraction):
    """Correlation of feedback samples 8 + lag to 23 + lag against the reference shifted
    by ``fraction`` (2^-15 sample, -2^15 to 2^15): reference sample i is taken at i - f."""
    corr_i = corr_q = ref_energy = fb_energy = 0
    for i in range(WINDOW_FIRST, WINDOW_FIRST + WINDOW_LENGTH):
        position = (i << 15) - fraction
        n = position >> 15
        mu = (position & 0x7FFF) << 1
        window = ref[n - 1:n + 3]
        si = shift_reference([s[0] for s in window], mu)
        sq = shift_reference([s[1] for s in window], mu)
        fi, fq = fb[i + lag]
        corr_i += fi * si + fq * sq
        corr_q += fq * si - fi * sq
        ref_energy += si * si + sq * sq
        fb_energy += fi * fi + fq * fq
    for value in (corr_i, corr_q, ref_energy, fb_energy):
        _check(value, ACC_BITS)
    return Evaluation(corr_i, corr_q, ref_energy, fb_energy)


def _mantissa_shift(value):
    shift = 0
    while value >> shift >= 1 << MANTISSA_BITS:
        shift += 1
    return shift


def square_top(value):
    """value^2 / 2^16 from the split value = high * 2^9 + low, without low^2."""
    high = value >> SQUARE_SPLIT
    low = value & ((1 << SQUARE_SPLIT) - 1)
    return (high * high) << 2, high * low


def metric(evaluation, vary_reference):
    """Normalized correlation |C|^2 / E_vary, scaled by the fixed energy's shift.

    Within a group of evaluations that share the fixed energy (the lag search fixes the
    reference energy, the fractional search the feedback energy), the result is
    rho^2 times the fixed energy's 24-bit mantissa, so results compare directly.
    Returns (J, fixed mantissa).
    """
    if vary_reference:
        vary, fixed = evaluation.ref_energy, evaluation.fb_energy
    else:
        vary, fixed = evaluation.fb_energy, evaluation.ref_energy
    fixed_shift = _mantissa_shift(fixed)
    vary_shift = _mantissa_shift(vary)
    vary_shift += (vary_shift + fixed_shift) & 1
    corr_shift = (vary_shift + fixed_shift) >> 1
    divisor = vary >> vary_shift
    fixed_mantissa = fixed >> fixed_shift
    if divisor == 0:
        return 0, fixed_mantissa
    ci = _check(evaluation.corr_i >> corr_shift, MANTISSA_BITS + 2)
    cq = _check(evaluation.corr_q >> corr_shift, MANTISSA_BITS + 2)
    square_i, cross_i = square_top(ci)
    square_q, cross_q = square_top(cq)
    power = max(0, square_i + square_q + ((cross_i + cross_q) >> 6))
    return _check((power << QUOTIENT_SHIFT) // divisor, METRIC_BITS + 1), fixed_mantissa


def vertex(left, centre, right, half_step):
    """Offset of the parabola's vertex through three points spaced 2 * half_step apart.

    The offset is limited to half_step toward the larger side, which also covers a
    centre below one of its neighbours.
    """
    difference = left - right
    curvature = 2 * centre - left - right
    if difference == 0:
        return 0
    if curvature <= abs(difference):
        offset = half_step
    else:
        offset = (abs(difference) * half_step) // curvature
    return -offset if difference > 0 else offset


@dataclass
class Capture:
    """Result of one capture. ``flags`` is CAPTURE_STATUS bits 3:0."""
    flags: int
    lag: int = 0
    fraction: int = 0
    delay: int = 0
    error: int = 0
    trim: int = 0
    e_prev: int = 0
    lag_metrics: list = field(default_factory=list)
    fraction_metrics: list = field(default_factory=list)


def estimate_lag(ref, fb):
    """Integer lag, fraction (2^-15 sample) and flags of one capture's samples."""
    lag_metrics = []
    fixed_mantissa = 0
    for lag in range(LAG_FIRST, LAG_LAST + 1):
        value, fixed_mantissa = metric(evaluate(ref, fb, lag, 0), vary_reference=False)
        lag_metrics.append(value)

    # integer peak, first maximum
    best = 0
    for index, value in enumerate(lag_metrics):
        if value > lag_metrics[best]:
            best = index
    lag = LAG_FIRST + best
    peak = lag_metrics[best]
    if lag in (LAG_FIRST, LAG_LAST):
        return FLAG_EDGE, lag, 0, lag_metrics, []

    # sharpness and strength of the peak
    side = 0
    for other in (lag - SIDE_LAG, lag + SIDE_LAG):
        if LAG_FIRST <= other <= LAG_LAST:
            side = max(side, lag_metrics[other - LAG_FIRST])
    if (side << 4) >= SIDE_LIMIT * peak or (peak << WEAK_LIMIT) < fixed_mantissa:
        return FLAG_FLAT, lag, 0, lag_metrics, []

    # coarse fractional grid
    grid = []
    for k in range(-COARSE_POINTS, COARSE_POINTS + 1):
        value, _ = metric(evaluate(ref, fb, lag, k * COARSE_STEP), vary_reference=True)
        grid.append(value)
    best = 1
    for index in range(1, 2 * COARSE_POINTS):
        if grid[index] > grid[best]:
            best = index
    fraction = (best - COARSE_POINTS) * COARSE_STEP
    fraction += vertex(grid[best - 1], grid[best], grid[best + 1], COARSE_STEP // 2)

    # fine parabola
    fine = [metric(evaluate(ref, fb, lag, fraction + k * FINE_STEP), vary_reference=True)[0]
            for k in (-1, 0, 1)]
    if fine[1] >= fine[0] and fine[1] >= fine[2]:
        fraction += vertex(fine[0], fine[1], fine[2], FINE_STEP // 2)
    elif fine[0] >= fine[2]:
        fraction -= FINE_STEP
    else:
        fraction += FINE_STEP
    return FLAG_ACCEPTED, lag, fraction, lag_metrics, grid + fine


def measured_delay(lag, fraction, arrival_sum, residue):
    """tau - NOMINAL in 2^-32 s.

    ``arrival_sum`` is the sum over the 32 feedback samples of their arrival cycle,
    counted from the feedback capture's first tick, less 2160 j for sample j.
    """
    total = 2160 * ((lag << 15) + fraction)
    total += arrival_sum << 10
    total -= ((residue >> 14) * 2160) >> 3
    _check(total, 32)
    high = (total >> 15) * TAU_SCALE
    low = (total & 0x7FFF) * TAU_SCALE
    return (high + (low >> 15)) >> (TAU_SHIFT - 15)


def servo(trim, error, e_prev, kp, ki):
    """New trim: sat32(trim + (KP (e - e_prev)) >>> 7 + (KI e) >>> 7)."""
    step = ((kp * (error - e_prev)) >> 7) + ((ki * error) >> 7)
    return saturate(trim + step, 32)


def capture(ref, fb, arrival_sum, nominal, trim, e_prev, order, kp=0, ki=128):
    """One capture of 32 reference and 32 feedback samples ((I, Q) pairs).

    Returns a Capture with the flags, lag, fraction, delay tau (CAPTURE_DELAY, modulo
    2^32), error e, the new trim and the new e_prev. A rejected capture leaves the trim
    and e_prev unchanged.
    """
    ref = [tuple(s) for s in ref]
    fb = [tuple(s) for s in fb]
    if len(ref) != CAPTURE_SAMPLES or len(fb) != CAPTURE_SAMPLES:
        raise ValueError("a capture has 32 reference and 32 feedback samples")
    flags, lag, fraction, lag_metrics, fraction_metrics = estimate_lag(ref, fb)
    result = Capture(flags, lag, fraction, trim=trim, e_prev=e_prev,
                     lag_metrics=lag_metrics, fraction_metrics=fraction_metrics)
    if flags != FLAG_ACCEPTED:
        return result
    _, residue = nominal_lag(nominal, order)
    small = measured_delay(lag, fraction, arrival_sum, residue)
    result.delay = (nominal + small) & 0xFFFFFFFF
    result.error = saturate(small - trim, 32)
    result.trim = servo(trim, result.error, e_prev, kp, ki)
    result.e_prev = result.error
    return result


def arrival_sum(offsets):
    """Arrival sum of the feedback samples from their core arrival cycles ``offsets``,
    each counted from the feedback capture's first tick less 2160 j for sample j."""
    return sum(offset - FB_LATENCY for offset in offsets)
