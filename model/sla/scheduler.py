# Launch scheduler arithmetic
from .constants import (ADJ_SLEW, INDEX_BITS, POSITION_BITS, PRODUCT_BITS, RUN_DISTANCE_BITS, SAMPLE_HZ, clamp,
                        saturate, signed, wrap)


def target_adjustment(offset, trim):
    """offset_c - trim_c of the signed 32-bit registers, saturated to 32 bits."""
    return saturate(signed(offset, 32) - signed(trim, 32), 32)


def slew(adjustment, target):
    """Move the applied adjustment toward the target by at most ADJ_SLEW."""
    return adjustment + clamp(target - adjustment, -ADJ_SLEW, ADJ_SLEW)


def launch_time(ts, adjustment, group):
    """L = ts + adj_c - G, 64-bit."""
    return wrap(ts + adjustment - group, 64)


def predicted_base(tick_time, span):
    """B = tick_time + 2 * span, the predicted time of the tick after next, 64-bit."""
    return wrap(tick_time + 2 * span, 64)


def position(base, launch, running=False):
    """(I, mu, d) of a launch time L against the base B of the tick being computed.

    For a waiting stream d = B - L is the 64-bit difference saturated to 40 bits, so the
    sign and a late start's index are exact. For a running stream d is B - L modulo 2^48,
    P = d * 38400 is taken modulo 2^56, and I = P[55:32] is the stream index modulo 2^24
    as a signed 24-bit value. mu = P[31:16] in both cases.
    """
    if running:
        d = signed(base - launch, RUN_DISTANCE_BITS)
        product = wrap(d * SAMPLE_HZ, PRODUCT_BITS)
        return signed(product >> 32, INDEX_BITS), (product >> 16) & 0xFFFF, d
    d = saturate(signed(base - launch, 64), POSITION_BITS)
    product = (d << 15) + (d << 12) + (d << 10) + (d << 9)
    return product >> 32, (product >> 16) & 0xFFFF, d
