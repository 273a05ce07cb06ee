#!/usr/bin/env python3
"""Time base unit test: events for the testbench, and a check of its printout
against the reference model.

    tbase_vectors.py gen OUTDIR [--seed N]
    tbase_vectors.py check OUTDIR RUNLOG
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from sla.constants import INC_NOM  # noqa: E402
from sla.timebase import TimeBase  # noqa: E402

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


class Scenario:
    """Pin and register events by core cycle, mirrored into the model."""

    def __init__(self):
        self.model = TimeBase()
        self.pin = {}
        self.events = []
        self.checks = set()

    # 1PPS: the first flip-flop samples the pin high at the edge that starts cycle
    def pps(self, cycle, width=40):
        for c in range(cycle - 1, cycle - 1 + width):
            self.pin[c] = 1
        self.model.pps(cycle)

    def pps_pair(self, cycle):
        """Two edges two cycles apart: high, low, high."""
        self.pin[cycle - 1] = 1
        self.pin[cycle] = 0
        for c in range(cycle + 1, cycle + 30):
            self.pin[c] = 1
        self.model.pps(cycle)
        self.model.pps(cycle + 2)

    # A time set pulse in cycle c loads the value seen from cycle c + 1.
    def set_time(self, cycle, seconds, fraction):
        self.events.append((cycle - 1, "T", (seconds & MASK32) << 32 | fraction & MASK32))
        self.model.set_time(cycle, seconds, fraction)

    # Register values and write pulses are seen from their cycle on.
    def write(self, cycle, name, value):
        kind = {"GPS_SECOND": "G", "PPS_WINDOW": "W", "PPS_REACQUIRE": "R"}[name]
        self.events.append((cycle, kind, value & MASK32))
        self.model.write(cycle, name, value)

    def check(self, cycle):
        self.checks.add(cycle)

    def expected(self):
        """Printout lines for the checks, from one pass over the model in cycle order."""
        ticks = {2160 * (max(c - 1, 0) // 2160) for c in self.checks}
        values = {}
        for cycle in sorted(self.checks | ticks):
            values[cycle] = (self.model.tod(cycle), self.model.inc(cycle), self.model.status(cycle))
        lines = []
        for cycle in sorted(self.checks):
            tick_cycle = 2160 * (max(cycle - 1, 0) // 2160)
            tick_tod, tick_inc, _ = values[tick_cycle]
            tod, inc, status = values[cycle]
            lines.append(f"C {cycle} {tod:016x} {inc:08x} {status:08x} {cycle % 2160} "
                         f"{tick_tod:016x} {(2160 * tick_inc) >> 24:08x}")
        return lines


def boundary_set(scenario, cycle, seconds, ahead):
    """Set the time so that the second after ``seconds`` begins ``ahead`` cycles
    after ``cycle``; returns that cycle."""
    inc = INC_NOM
    fraction = ((1 << 32) - (ahead * inc >> 24)) & MASK32
    scenario.set_time(cycle, seconds, fraction)
    return cycle + ahead


def exact_error_set(scenario, cycle, seconds, edge, target):
    """Set the time at ``cycle`` so that a 1PPS edge first sampled at ``edge`` has the
    phase error ``target`` exactly, with the increment at its reset value."""
    inc = INC_NOM
    latency = 3 * inc >> 24
    steps = edge + 3 - cycle
    for guess in range(-3, 4):
        fraction = (target + latency - (steps * inc >> 24) + guess) & MASK32
        old = (fraction << 24) + steps * inc
        frac = (old >> 24) & MASK32
        frac = frac - (1 << 32) if frac >> 31 else frac
        if frac - latency == target:
            scenario.set_time(cycle, seconds, fraction)
            return
    raise ValueError(f"no fraction gives an error of {target}")


def build(seed):
    rng = random.Random(seed)
    s = Scenario()
    t = 100

    # an edge before any second is known is ignored
    s.pps(t)
    s.check(t + 200)

    # acquire from GPS_SECOND
    s.write(t + 300, "GPS_SECOND", 1000)
    s.pps(t + 400)
    s.check(t + 500)
    t += 1000

    # on time, late and early edges are accepted and correct the increment
    for offset in (0, 1, -1, 5, -7, 30):
        edge = boundary_set(s, t, 1000 + t // 1000, 400)
        s.pps(edge + offset)
        s.check(edge + offset + 10)
        t += 1000

    # a spurious edge mid-second is rejected
    s.set_time(t, 2000, 0x4000_0000)
    s.pps(t + 300)
    s.check(t + 400)
    t += 1000

    # three consistent rejects re-acquire at the nearest second
    for _ in range(3):
        edge = boundary_set(s, t, 3000, 400)
        s.pps(edge + 5000)
        s.check(edge + 5010)
        t += 6000

    # a pending GPS_SECOND is taken by the next re-acquisition
    s.write(t, "GPS_SECOND", 4321)
    s.write(t + 10, "PPS_REACQUIRE", 1)
    edge = boundary_set(s, t + 20, 3100, 400)
    s.pps(edge + 9000)
    s.check(edge + 9010)
    t += 10000
    s.write(t, "PPS_REACQUIRE", 0)
    s.check(t + 10)
    t += 100

    # the correction is clamped at both ends
    s.write(t, "PPS_WINDOW", 0xFFFF_FFFF)
    t += 10
    for offset in (100000, -100000, 3000, -3000):
        edge = boundary_set(s, t + 10, 5000, 200000)
        s.pps(edge + offset)
        s.check(edge + offset + 10)
        t += 310000
    s.write(t, "PPS_WINDOW", 0x0000_A7C6)
    t += 100

    # errors at the clamp limits and at every low-bit pattern, with the
    # increment back at its reset value after each
    s.write(t, "PPS_WINDOW", 0xFFFF_FFFF)
    t += 10
    targets = [262143, 262144, 262145, 262147, 262148, -262144, -262145, -262147, -262148, -262149]
    targets += list(range(-9, 10))
    for target in targets:
        exact_error_set(s, t, 7000, t + 300, target)
        s.pps(t + 300)
        s.check(t + 310)
        t += 400
        # undo the correction so that the next edge starts from INC_NOM
        exact_error_set(s, t, 7000, t + 300, -4 * (((target >> 2) if -65536 <= target >> 2 <= 65535
                                                    else (65535 if target > 0 else -65536))))
        s.pps(t + 300)
        s.check(t + 310)
        t += 400
    s.write(t, "PPS_WINDOW", 0x0000_A7C6)
    t += 100

    # edges two cycles apart
    edge = boundary_set(s, t, 6000, 400)
    s.pps_pair(edge)
    s.check(edge + 10)
    t += 1000

    # a time set in either cycle before the load
    for lead in (1, 2):
        edge = boundary_set(s, t, 6100, 400)
        s.pps(edge)
        s.set_time(edge + 3 - lead + 1, 6200, 0xFFFF_0000)
        s.check(edge + 10)
        t += 1000

    # GPS_SECOND written as an acquiring edge loads: modelled on a fresh time base
    # below, since the time is already valid here
    s.write(t, "PPS_REACQUIRE", 3)
    t += 100

    # random edges around the second and random register writes
    s.write(t, "PPS_WINDOW", 0x0002_0000)
    for _ in range(120):
        t += rng.randint(500, 3000)
        kind = rng.random()
        if kind < 0.6:
            ahead = rng.randint(300, 2000)
            edge = boundary_set(s, t, rng.randint(0, MASK32), ahead)
            fine = rng.randint(-40, 40)
            s.pps(edge + fine, width=rng.randint(3, 50))
            s.check(edge + fine + 8)
            t = edge + fine + 60
        elif kind < 0.75:
            s.set_time(t, rng.randint(0, MASK32), rng.randint(0, MASK32))
            s.pps(t + rng.randint(5, 400), width=rng.randint(3, 50))
            t += 500
        elif kind < 0.85:
            s.write(t, "PPS_WINDOW", rng.choice([0x100, 0x2_0000, 0x80_0000, 0x8000_0000]))
            t += 20
        elif kind < 0.92:
            s.write(t, "GPS_SECOND", rng.randint(0, MASK32))
            t += 20
        else:
            s.write(t, "PPS_REACQUIRE", rng.randint(0, 4))
            t += 20
        s.check(t)

    # ticks across the run
    end = t + 5000
    for k in range(1, end // 2160):
        s.check(2160 * k + 1)
    s.check(2160 * (end // 2160))
    return s, end


def build_acquire_race():
    """GPS_SECOND written in the load cycle of an acquiring edge, and one cycle before."""
    s = Scenario()
    s.write(100, "GPS_SECOND", 50)
    s.pps(1000)
    s.write(1003, "GPS_SECOND", 60)
    s.check(1010)
    s.pps(3000)
    s.check(3010)
    return s, 4000


def write_files(outdir, name, scenario, end):
    outdir.mkdir(parents=True, exist_ok=True)
    lines = []
    level = 0
    for cycle in range(end):
        pin = scenario.pin.get(cycle, 0)
        if pin != level:
            lines.append((cycle, 0, f"{cycle} P {pin:016x}"))
            level = pin
    for cycle, kind, value in scenario.events:
        lines.append((cycle, 1, f"{cycle} {kind} {value:016x}"))
    for cycle in sorted(scenario.checks):
        lines.append((cycle, 2, f"{cycle} C 0000000000000000"))
    lines.sort()
    text = "\n".join(line for _, _, line in lines)
    (outdir / f"{name}_events.txt").write_text(f"{end}\n{len(lines)}\n{text}\n")
    expected = scenario.expected()
    (outdir / f"{name}_expect.txt").write_text("\n".join(expected) + "\n")
    print(f"tbase vectors: {name}: {len(lines)} events, {len(expected)} checks, {end} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["gen", "check"])
    parser.add_argument("outdir", type=pathlib.Path)
    parser.add_argument("runlog", nargs="?", type=pathlib.Path)
    parser.add_argument("--name", default="main")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.mode == "gen":
        scenario, end = build(args.seed)
        write_files(args.outdir, "main", scenario, end)
        scenario, end = build_acquire_race()
        write_files(args.outdir, "race", scenario, end)
        return 0

    expected = (args.outdir / f"{args.name}_expect.txt").read_text().split("\n")
    expected = [line for line in expected if line]
    seen = [line.strip() for line in args.runlog.read_text().split("\n") if line.startswith("C ")]
    errors = 0
    if len(seen) != len(expected):
        print(f"tbase check: {len(seen)} lines printed, {len(expected)} expected")
        errors += 1
    for got, want in zip(seen, expected):
        if got != want:
            errors += 1
            if errors <= 10:
                print(f"tbase check: got  {got}\ntbase check: want {want}")
    print(f"tbase check: {args.name}: {len(expected)} checks, {errors} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
