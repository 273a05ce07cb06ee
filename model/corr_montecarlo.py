#!/usr/bin/env python3
# Correlator Monte Carlo
import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from sla import CarrierEngine, Lane, ListSource, loopback  # noqa: E402
from sla import correlator  # noqa: E402
from sla.constants import CORE_HZ, TICK_CYCLES  # noqa: E402

SAMPLE_NS = 1e9 / 38400
UNIT_NS = 1e9 / 2 ** 32
REFERENCE_TICK = 64


def lane_samples(rng, cqpsk, ticks, dibits=None):
    """Lane input samples z[k] of one stream of dibits (random by default), from tick 0."""
    if dibits is None:
        dibits = [int(d) for d in rng.integers(0, 4, ticks // 8 + 16)]
    engine = CarrierEngine(ListSource(dibits))
    mu = int(rng.integers(0, 1 << 16))
    samples = [engine.start(0, mu, cqpsk)]
    for k in range(1, ticks):
        samples.append(engine.run(k, mu))
    return samples


def loop_samples(rng, order, cqpsk, nominal, tau_ns, dibits=None):
    """Reference and feedback samples of one capture of a loop of tau_ns.

    Returns (ref, fb, arrivals): 32 lane input samples from REFERENCE_TICK, the first 32
    feedback samples that arrive from tick REFERENCE_TICK + n0 on, and each feedback
    sample's arrival cycle counted from that tick, less 2160 j for sample j.
    """
    n0, _ = correlator.nominal_lag(nominal, order)
    ticks = REFERENCE_TICK + n0 + correlator.CAPTURE_SAMPLES + 12
    z = lane_samples(rng, cqpsk, ticks, dibits)
    lane_i = Lane(order).process([s[0] for s in z])
    lane_q = Lane(order).process([s[1] for s in z])
    ref = z[REFERENCE_TICK:REFERENCE_TICK + correlator.CAPTURE_SAMPLES]

    # feedback receiver on its own clock, within 50 ppm of 38.4 ksps
    start = (REFERENCE_TICK + n0) * TICK_CYCLES
    period = TICK_CYCLES * (1 + rng.uniform(-50e-6, 50e-6))
    first = start - TICK_CYCLES + rng.uniform(0, TICK_CYCLES)
    fb = loopback(lane_i, lane_q, tau_ns, first, correlator.CAPTURE_SAMPLES + 2, period)
    cycles = fb["cycle"] + correlator.FB_LATENCY
    take = np.nonzero(cycles >= start)[0][:correlator.CAPTURE_SAMPLES]
    samples = [(int(fb["i"][j]), int(fb["q"][j])) for j in take]
    arrivals = [int(cycles[j]) - start - TICK_CYCLES * n for n, j in enumerate(take)]
    return ref, samples, arrivals


def one_capture(rng, order, cqpsk, nominal_ns, tau_ns, trim=0, e_prev=0, kp=0, ki=128):
    """Simulate one capture of a loop of tau_ns with NOMINAL set to nominal_ns."""
    nominal = int(round(nominal_ns / UNIT_NS))
    ref, samples, arrivals = loop_samples(rng, order, cqpsk, nominal, tau_ns)
    arrival_sum = correlator.arrival_sum(arrivals)
    result = correlator.capture(ref, samples, arrival_sum, nominal, trim, e_prev, order, kp, ki)
    return result, nominal


def open_loop(seed):
    rng = np.random.default_rng(seed)
    order = int(rng.integers(3, 6))
    cqpsk = bool(rng.integers(0, 2))
    nominal_ns = rng.uniform(160e3, 560e3)
    offset = rng.uniform(-6, 6)
    tau_ns = nominal_ns + offset * SAMPLE_NS
    result, nominal = one_capture(rng, order, cqpsk, nominal_ns, tau_ns)
    measured_ns = ((result.delay - nominal + (1 << 31)) % (1 << 32) - (1 << 31)) * UNIT_NS + nominal * UNIT_NS
    return dict(seed=seed, order=order, cqpsk=cqpsk, offset=offset, flags=result.flags,
                error_ns=measured_ns - tau_ns if result.flags == correlator.FLAG_ACCEPTED else math.nan,
                lag=result.lag, fraction=result.fraction)


def closed_loop(seed):
    rng = np.random.default_rng(seed)
    order = int(rng.integers(3, 6))
    cqpsk = bool(rng.integers(0, 2))
    nominal_ns = rng.uniform(50e3, 400e3)
    tau_ns = nominal_ns + rng.uniform(-4, 4) * SAMPLE_NS
    trim = 0
    e_prev = 0
    moves = []
    while len(moves) < 3:
        result, nominal = one_capture(rng, order, cqpsk, nominal_ns, tau_ns, trim, e_prev)
        if result.flags != correlator.FLAG_ACCEPTED:
            continue
        moves.append(((result.trim - trim) * UNIT_NS, result.error * UNIT_NS))
        trim, e_prev = result.trim, result.e_prev
    true_error = tau_ns - nominal * UNIT_NS
    return dict(seed=seed, order=order, cqpsk=cqpsk, true_error=true_error, moves=moves,
                trim_ns=trim * UNIT_NS)


def main():
    parser = argparse.ArgumentParser(description="Monte Carlo of the correlator estimator")
    parser.add_argument("--captures", type=int, default=3000)
    parser.add_argument("--loops", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit-ns", type=float, default=250.0)
    args = parser.parse_args()

    seeds = [args.seed * 1_000_003 + i for i in range(args.captures)]
    with multiprocessing.Pool(args.jobs) as pool:
        print(f"open loop: {args.captures} captures", flush=True)
        results = []
        for count, row in enumerate(pool.imap(open_loop, seeds, chunksize=8), 1):
            results.append(row)
            if count % 250 == 0:
                print(f"  {count} captures done", flush=True)
        print(f"closed loop: {args.loops} loops of three accepted captures", flush=True)
        loops = pool.map(closed_loop, [args.seed * 7_000_003 + i for i in range(args.loops)])

    failed = False
    print()
    print("modulation  order  captures  accepted  edge  flat  rejected %  worst |error| ns  rms ns")
    for cqpsk in (False, True):
        for order in (3, 4, 5):
            rows = [r for r in results if r["cqpsk"] == cqpsk and r["order"] == order]
            accepted = [r for r in rows if r["flags"] == correlator.FLAG_ACCEPTED]
            edge = sum(r["flags"] == correlator.FLAG_EDGE for r in rows)
            flat = sum(r["flags"] == correlator.FLAG_FLAT for r in rows)
            errors = np.array([r["error_ns"] for r in accepted])
            worst = float(np.max(np.abs(errors))) if len(errors) else math.nan
            rms = float(np.sqrt(np.mean(errors ** 2))) if len(errors) else math.nan
            rejected = 100.0 * (len(rows) - len(accepted)) / max(len(rows), 1)
            name = "CQPSK" if cqpsk else "C4FM"
            print(f"{name:10s}  {order:5d}  {len(rows):8d}  {len(accepted):8d}  {edge:4d}  {flat:4d}"
                  f"  {rejected:10.1f}  {worst:16.1f}  {rms:6.1f}")
            if not len(accepted) or worst > args.limit_ns:
                failed = True
    all_errors = np.array([r["error_ns"] for r in results if r["flags"] == correlator.FLAG_ACCEPTED])
    worst_row = max((r for r in results if r["flags"] == correlator.FLAG_ACCEPTED),
                    key=lambda r: abs(r["error_ns"]))
    print(f"worst accepted error {abs(worst_row['error_ns']):.1f} ns (seed {worst_row['seed']},"
          f" order {worst_row['order']}, {'CQPSK' if worst_row['cqpsk'] else 'C4FM'})")
    print(f"accepted {len(all_errors)} of {len(results)}")

    print()
    print("closed loop, KP 0, KI 1: trim move per accepted capture")
    first_miss = 0.0
    later_worst = 0.0
    for loop in loops:
        first, second, third = (move for move, _ in loop["moves"])
        first_miss = max(first_miss, abs(first - loop["true_error"]))
        later_worst = max(later_worst, abs(second), abs(third))
        if abs(first - loop["moves"][0][1]) > 1e-6:
            failed = True
    print(f"first move minus true error: worst {first_miss:.1f} ns")
    print(f"second and third moves: worst {later_worst:.1f} ns")
    if later_worst >= 500.0 or first_miss > args.limit_ns:
        failed = True

    print()
    print("MONTE CARLO " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
