#!/usr/bin/env python3
"""Window and fraction vectors for the shaping engine's Farrow testbench.

Each line holds mu, the I window (ym, y0, y1, y2), the Q window and the
expected lane sample (I, Q) from the reference model, all in hex.
"""
import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sla.engine import farrow  # noqa: E402

EDGES = (-32768, -32767, -16384, -16383, -1, 0, 1, 16383, 16384, 32767)
FRACTIONS = (0, 1, 255, 256, 32767, 32768, 41288, 65280, 65535)


def cases(count, seed):
    rng = random.Random(seed)

    # a C4FM start window and a small ramp, forward and reversed
    yield 41288, (0, 16383, 16383, 16383), (-201, 0, 302, 804)
    yield 41288, (16383, 16383, 16383, 0), (804, 302, 0, -201)

    # saturated and full-scale windows at the edge fractions
    extremes = (-32768, 32767)
    for window in itertools.product(extremes, repeat=4):
        for mu in FRACTIONS:
            yield mu, window, tuple(-1 - y for y in window)

    # steps and single impulses, which give the largest |t|
    for level in (16383, -16384, 32767, -32768):
        for place in range(4):
            impulse = tuple(level if j == place else 0 for j in range(4))
            step = tuple(level if j >= place else 0 for j in range(4))
            for mu in FRACTIONS:
                yield mu, impulse, step

    # edge values mixed at random
    for _ in range(count // 2):
        yield (rng.choice(FRACTIONS + (rng.randrange(1 << 16),)),
               tuple(rng.choice(EDGES) for _ in range(4)),
               tuple(rng.choice(EDGES) for _ in range(4)))

    # random windows, mostly with mu above one half
    for _ in range(count // 2):
        mu = rng.randrange(32768, 1 << 16) if rng.random() < 0.7 else rng.randrange(1 << 16)
        yield (mu,
               tuple(rng.randrange(-32768, 32768) for _ in range(4)),
               tuple(rng.randrange(-16384, 16384) for _ in range(4)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    saturated = 0
    for mu, window_i, window_q in cases(args.count, args.seed):
        value_i, value_q = farrow(list(zip(window_i, window_q)), mu)
        saturated += abs(value_i) >= 32767 or abs(value_q) >= 32767
        words = [mu, *window_i, *window_q, value_i, value_q]
        lines.append(" ".join(f"{w & 0xFFFF:04x}" for w in words))
    args.out.write_text("\n".join(lines) + "\n")
    print(f"shape_farrow_vectors: {len(lines)} windows, {saturated} with a saturated sample")


if __name__ == "__main__":
    main()
