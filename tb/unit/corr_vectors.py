#!/usr/bin/env python3
# Correlator unit test vectors
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import corr_montecarlo as montecarlo  # noqa: E402
from sla import correlator  # noqa: E402

HEADER_WORDS = 16
CAPTURE_WORDS = HEADER_WORDS + 3 * correlator.CAPTURE_SAMPLES


def word(value):
    return f"{value & 0xFFFFFFFF:08x}"


def pack(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def scenarios(rng):
    """Captures in test order: (carrier, cqpsk, nominal_ns, offset in samples, kp, ki, dibits, want)."""
    plan = []
    for carrier in (0, 3, 6, 1):
        plan.append((carrier, bool(carrier & 1), rng.uniform(160e3, 480e3), rng.uniform(-5, 5), 40, 100,
                     None, "accepted"))
    for _ in range(3):
        plan.append((5, False, 250e3, 2.3, 0, 128, None, "accepted"))
    plan.append((2, True, 200e3, 9.0, 0, 128, None, "edge"))
    plan.append((7, False, 300e3, 1.0, 0, 128, [1] * 200, "flat"))
    plan.append((4, True, 320e3, -3.7, 255, 255, None, "accepted"))
    plan.append((3, True, plan[1][2], plan[1][3], 40, 100, None, "accepted"))
    return plan


def main():
    parser = argparse.ArgumentParser(description="write correlator unit test vectors")
    parser.add_argument("--order", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    trims = [0] * 8
    e_prev = [0] * 8
    names = {correlator.FLAG_ACCEPTED: "accepted", correlator.FLAG_EDGE: "edge", correlator.FLAG_FLAT: "flat"}
    lines = []
    plan = scenarios(rng)
    for index, (carrier, cqpsk, nominal_ns, offset, kp, ki, dibits, want) in enumerate(plan):
        nominal = int(round(nominal_ns / montecarlo.UNIT_NS))
        tau_ns = nominal_ns + offset * montecarlo.SAMPLE_NS
        while True:
            ref, fb, arrivals = montecarlo.loop_samples(rng, args.order, cqpsk, nominal, tau_ns, dibits)
            result = correlator.capture(ref, fb, correlator.arrival_sum(arrivals), nominal,
                                        trims[carrier], e_prev[carrier], args.order, kp, ki)
            if names.get(result.flags) == want:
                break
        n0, _ = correlator.nominal_lag(nominal, args.order)
        lag_word = ((result.fraction & 0xFFFF) << 16) | (result.lag & 0x1F)
        header = [carrier, nominal, trims[carrier], kp, ki, n0, result.flags, lag_word,
                  result.delay, result.error, result.trim, e_prev[carrier]]
        header += [0] * (HEADER_WORDS - len(header))
        lines += [word(v) for v in header]
        lines += [word(pack(s)) for s in ref]
        lines += [word(pack(s)) for s in fb]
        lines += [word(a) for a in arrivals]
        print(f"capture {index}: carrier {carrier} {'CQPSK' if cqpsk else 'C4FM'} flags {result.flags}"
              f" lag {result.lag} fraction {result.fraction} error {result.error} trim {result.trim}")
        if result.flags == correlator.FLAG_ACCEPTED:
            trims[carrier] = result.trim
            e_prev[carrier] = result.e_prev
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(plan)} captures to {args.out}")


if __name__ == "__main__":
    main()
