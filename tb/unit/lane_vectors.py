#!/usr/bin/env python3
"""Lane unit test vectors: input samples per tick and the expected pins per core cycle."""
import argparse
import math
import random
import sys
from pathlib import Path

COEFF = {3: (21487, -4013, 706, -73), 4: (23214, -5580, 1070, -115), 5: (25102, -7262, 1497, -166)}
SHIFT = {3: 19, 4: 28, 5: 37}
WIDTH = {3: 37, 4: 46, 5: 55}
INTERPOLATION = 540
TICK_CYCLES = 2160
LANE_LATENCY = 22


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_outputs(samples, order):
    """Output samples v[t] of one component for z[0], z[1], ... (z[0] taken at tick 0)."""
    c0, c1, c2, c3 = COEFF[order]
    width = WIDTH[order]
    history = [0] * 7
    combs = [0] * order
    integrators = [0] * order
    out = []
    for z in samples:
        history = [z] + history[:6]
        total = c0 * history[3] + c1 * (history[2] + history[4]) + c2 * (history[1] + history[5]) \
            + c3 * (history[0] + history[6])
        value = saturate(total >> 13, 18)
        for i in range(order):
            value, combs[i] = value - combs[i], value
        for j in range(INTERPOLATION):
            u = value if j == 5 - order else 0
            previous = list(integrators)
            integrators[0] = wrap(previous[0] + u, width)
            for i in range(1, order):
                integrators[i] = wrap(previous[i] + previous[i - 1], width)
            out.append(saturate(integrators[order - 1] >> SHIFT[order], 16))
    return out


def pins(out_i, out_q):
    """(txclk, byte) per core cycle n from the first cycle after reset (tick 0 at n = 0)."""
    # first beat of sample t = 540k + 4 at cycle 2160k + 22, so sample t starts at 4t + 6
    offset = LANE_LATENCY - 4 * 4
    cycles = []
    for n in range(offset + 4 * len(out_i)):
        txclk = 1 if (n % 2 == 0 and n >= 2) else 0
        if n < offset:
            data = 0
        else:
            t, beat = divmod(n - offset, 4)
            word = ((out_i[t] & 0xFFFF) << 16) | (out_q[t] & 0xFFFF)
            data = (word >> (8 * (3 - beat))) & 0xFF
        cycles.append((txclk, data))
    return cycles


def stimulus(rng, ticks):
    """z[k] for k = 1..ticks: full-scale noise, steps, a tone and the extremes."""
    samples = []
    for k in range(1, ticks + 1):
        phase = k % 60
        if phase < 15:
            i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        elif phase < 20:
            i, q = (32767, -32768) if k % 2 else (-32768, 32767)
        elif phase < 25:
            i, q = (32767, -32768) if (k // 2) % 2 else (-32768, 32767)
        elif phase < 45:
            i = round(20000 * math.cos(2 * math.pi * k / 19))
            q = round(20000 * math.sin(2 * math.pi * k / 19))
        elif phase < 50:
            i, q = 32767, 32767
        else:
            i, q = rng.randint(-600, 600), 0
        samples.append((i, q))
    return samples


def load_cycle(rng, k):
    # the earliest and latest cycles of the engine's slots come up regularly
    choice = k % 7
    if choice == 0:
        return 0
    if choice == 1:
        return 2047
    return rng.randint(0, 2047)


def model_check(order, samples_i, samples_q, out_i, out_q):
    """Compare with the reference model in model/sla when it can be imported."""
    root = Path(__file__).resolve().parents[2]
    sys.path.insert(0, str(root / "model"))
    try:
        from sla.lane import Lane
    except Exception as error:
        return f"model not usable ({type(error).__name__})"
    for samples, expected in ((samples_i, out_i), (samples_q, out_q)):
        got = [int(v) for v in Lane(order).process(samples)]
        if got != expected:
            first = next(t for t, (a, b) in enumerate(zip(got, expected)) if a != b)
            return f"model differs from sample {first}"
    return "model agrees"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--order", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ticks", type=int, nargs="+", default=[120, 40])
    args = parser.parse_args()

    rng = random.Random(args.seed * 10 + args.order)
    args.out.mkdir(parents=True, exist_ok=True)
    for run, ticks in enumerate(args.ticks):
        samples = stimulus(rng, ticks)
        z_i = [0] + [s[0] for s in samples]
        z_q = [0] + [s[1] for s in samples]
        out_i = lane_outputs(z_i, args.order)
        out_q = lane_outputs(z_q, args.order)
        print(f"order {args.order} run {run}: {ticks} ticks, {model_check(args.order, z_i, z_q, out_i, out_q)}")

        # one line per tick k = 1..ticks: I, Q, load cycle in period k - 1
        with open(args.out / f"input{run}.hex", "w") as handle:
            for k, (i, q) in enumerate(samples, start=1):
                handle.write(f"{i & 0xFFFF:04x}{q & 0xFFFF:04x}{load_cycle(rng, k):03x}\n")

        # pins up to the end of the last tick period
        cycles = pins(out_i, out_q)[:(ticks + 1) * TICK_CYCLES]
        with open(args.out / f"expect{run}.hex", "w") as handle:
            for txclk, data in cycles:
                handle.write(f"{(txclk << 8) | data:03x}\n")
        print(f"order {args.order} run {run}: {len(cycles)} pin cycles")


if __name__ == "__main__":
    main()
