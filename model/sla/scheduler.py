# Launch scheduler arithmetic
from .constants import ADJ_SLEW, POSITION_BITS, clamp, saturate, signed, wrap


def target_adjustment(offset, trim):
    """offset_c - trim_c of the signed 32-bit registers, saturated to 32 bits."""
    return saturate(signed(offset, 32) - signed(trim, 32), 32)


def slew(adjustment, target):
    """Move the applied adjustment toward the target by at most ADJ_SLEW."""
    return adjustment + clamp(target - adjustment, -ADJ_SLEW, ADJ_SLEW)


def launch_time(ts, adjustment, group):
    """L = ts + adj_c - G, 64-bit."""
    return wrap(ts + adjustment - group, 64)


def position(tick_time, span, launch):
    """(I, mu, d) for the tick after the one that latched tick_time and span.

    d is the 64-bit difference saturated to 40 bits, I = (d * 38400) >>> 32 and
    mu = bits 31:16 of d * 38400.
    """
    d = signed(tick_time + span - launch, 64)
    d = saturate(d, POSITION_BITS)
    product = (d << 15) + (d << 12) + (d << 10) + (d << 9)
    return product >> 32, (product >> 16) & 0xFFFF, d
