# Feedback receiver model
import math

import numpy as np

from .constants import CORE_HZ, TICK_CYCLES
from .lane import PIN_OFFSET


def loopback(lane_i, lane_q, tau_ns, first_arrival, count, period=float(TICK_CYCLES)):
    """Feedback samples of one lane's output delayed by a loop of ``tau_ns``.

    ``lane_i`` and ``lane_q`` are the lane output samples v[t] (Block.lane_output).
    Feedback sample i has its last beat at the feedback pins at core cycle
    a_i = first_arrival + i * period (a float; the default period is one tick, 38.4 ksps).
    Its value is the lane output sample whose first beat left the lane pins nearest to
    a_i - tau, so the loop delay is measured, as the specification defines it, from the
    lane pins to the arrival of the sample's last beat. Samples before the first or past
    the last output sample are zero.

    Returns a dict of numpy arrays: ``arrival`` (a_i, float core cycles), ``cycle`` (the
    core cycle in which the last beat arrives, floor of a_i), ``tick_count`` (cycle mod
    2160), ``source`` (the output sample index t used), ``i`` and ``q``.
    """
    lane_i = np.asarray(lane_i, dtype=np.int64)
    lane_q = np.asarray(lane_q, dtype=np.int64)
    tau_cycles = tau_ns * 1e-9 * CORE_HZ
    arrival = first_arrival + period * np.arange(count, dtype=np.float64)
    instant = arrival - tau_cycles
    source = np.array([math.floor((x - PIN_OFFSET) / 4 + 0.5) for x in instant], dtype=np.int64)
    inside = (source >= 0) & (source < len(lane_i))
    clipped = np.clip(source, 0, max(len(lane_i) - 1, 0))
    value_i = np.where(inside, lane_i[clipped] if len(lane_i) else 0, 0)
    value_q = np.where(inside, lane_q[clipped] if len(lane_q) else 0, 0)
    cycle = np.floor(arrival).astype(np.int64)
    return {
        "arrival": arrival,
        "cycle": cycle,
        "tick_count": cycle % TICK_CYCLES,
        "source": source,
        "i": value_i,
        "q": value_q,
    }
