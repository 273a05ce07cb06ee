#!/usr/bin/env python3
"""Testbench vectors from the reference model."""
import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sla import Block, group_delay, loopback as feedback  # noqa: E402
from sla.constants import INC_NOM, SYMBOL_UNITS  # noqa: E402
from sla.correlator import FLAG_ACCEPTED, capture, nominal_lag  # noqa: E402
from sla.frames import frame_words  # noqa: E402

MAGIC = 0x5C1A_0001
EVENT_WRITE, EVENT_PPS, EVENT_FRAME, EVENT_END = 1, 2, 3, 4
TICK_CYCLES = 2160
TICK_SAMPLES = 540
SAMPLE = 2 ** 32 / 38400

# Register writes land in the core within a few tens of cycles of their
# nominal cycle; every write is placed where that spread changes nothing.
WRITE_PHASE = 1350
LATE_PHASE = 1300
GPS_SECOND = 1000
PPS_CYCLE = 1500
FIRST_TICK = 2
WORKLOAD_TICKS = 30
SECOND_TICK = 36


class Scenario:
    """Stimulus of one run, fed to the model and written for the bench."""

    def __init__(self, name, order, seed):
        self.name = name
        self.order = order
        self.random = random.Random(seed)
        self.block = Block(cic_order=order)
        self.events = []
        self.windows = {}
        self.launch_groups = {}
        self.frame_cycle = 300
        self.frame_dibits = {}

    # stimulus
    def write(self, cycle, register, value, address):
        self.block.write(cycle, register, value)
        self.events.append((cycle, [EVENT_WRITE, cycle, address, value & 0xFFFF_FFFF]))

    def pps(self, cycle, second):
        self.block.write(cycle - 300, "GPS_SECOND", second)
        self.block.pps(cycle)
        self.events.append((cycle, [EVENT_PPS, cycle, second]))

    def frame(self, carrier, ts, dibits, count=None, cycle=None):
        """Queue a frame on the port after the previous one; returns its header cycle."""
        if cycle is None:
            cycle = self.frame_cycle
        words = frame_words(carrier, ts, dibits, count)
        self.block.send_frame(cycle, carrier, ts, dibits)
        payload = [EVENT_FRAME, cycle, len(words)]
        for word in words:
            payload += [word >> 32, word & 0xFFFF_FFFF]
        self.events.append((cycle, payload))
        self.frame_dibits[id(payload)] = list(dibits)
        self.frame_cycle = cycle + len(words) + 40
        return cycle

    def dibits(self, count):
        return [self.random.randrange(4) for _ in range(count)]

    def tod(self, cycle):
        """Planned ToD after the acquisition, computed here: querying the model's lazy
        time base ahead would apply the 1PPS before earlier frame decisions."""
        return ((GPS_SECOND << 56) + (cycle - PPS_CYCLE) * INC_NOM) >> 24

    def launch_ts(self, tick, samples=0.0):
        """Timestamp whose time match falls on ``tick`` with the given lead in samples."""
        return self.tod(tick * TICK_CYCLES) + group_delay(self.order) + int(samples * SAMPLE)

    def window(self, lane, first, count):
        for tick in range(max(first, 0), first + count):
            self.windows.setdefault(lane, set()).add(tick)

    # model run and output
    def run(self, ticks):
        self.ticks = ticks
        self.events.append((ticks * TICK_CYCLES, [EVENT_END, ticks * TICK_CYCLES]))
        self.block.run(ticks)
        self.outputs = []
        for lane in range(8):
            lane_i, lane_q = self.block.lane_output(lane)
            self.outputs.append(((lane_i.astype(np.int64) & 0xFFFF) << 16) | (lane_q.astype(np.int64) & 0xFFFF))

    def launches(self):
        """(lane, time-match tick, first nonzero sample, group) of every stream start."""
        rows = []
        for lane in range(8):
            words = self.outputs[lane]
            for record in self.block.streams(lane):
                tick = record.time_match
                if tick >= self.ticks - 4:
                    continue
                start = (tick - 1) * TICK_SAMPLES
                if np.any(words[start:tick * TICK_SAMPLES + 4]):
                    raise ValueError(f"{self.name}: lane {lane} is not quiet before its time match at tick {tick}")
                nonzero = np.nonzero(words[start:])[0]
                if len(nonzero) == 0:
                    continue
                first = start + int(nonzero[0])
                if first >= (tick + 3) * TICK_SAMPLES:
                    raise ValueError(f"{self.name}: lane {lane} has no output near its time match at tick {tick}")
                group = self.launch_groups.get((lane, record.ts), 0)
                rows.append((lane, tick, first, group))
                self.window(lane, tick - 1, 5)
        return rows

    def checksums(self):
        sums = np.zeros((self.ticks, 8), dtype=np.uint64)
        for lane in range(8):
            words = self.outputs[lane].reshape(self.ticks, TICK_SAMPLES).astype(np.uint64)
            total = np.zeros(self.ticks, dtype=np.uint64)
            for j in range(TICK_SAMPLES):
                total = (total * np.uint64(31) + words[:, j]) & np.uint64(0xFFFF_FFFF)
            sums[:, lane] = total
        return sums

    def write_file(self, path):
        launches = self.launches()
        header = [0] * 16
        body = []

        events = [payload for _, payload in sorted(self.events, key=lambda item: item[0])]
        event_base = 16
        for payload in events:
            body += payload
        sums_base = event_base + len(body)
        body += [int(value) for value in self.checksums().reshape(-1)]

        window_list = []
        for lane in sorted(self.windows):
            ticks = sorted(t for t in self.windows[lane] if t < self.ticks)
            run_start = None
            for tick in ticks + [None]:
                if run_start is not None and (tick is None or tick != previous + 1):
                    window_list.append((lane, run_start, previous - run_start + 1))
                    run_start = None
                if tick is not None and run_start is None:
                    run_start = tick
                previous = tick
        window_base = event_base + len(body)
        data_base = window_base + 4 * len(window_list)
        table = []
        data = []
        for lane, first, count in window_list:
            table += [lane, first, count, data_base + len(data)]
            data += [int(w) for w in self.outputs[lane][first * TICK_SAMPLES:(first + count) * TICK_SAMPLES]]
        body += table + data

        launch_base = event_base + len(body)
        for row in launches:
            body += list(row)
        capture_base = event_base + len(body)
        captures = getattr(self, "capture_rows", [])
        for carrier, delay_ns, nominal, accept, arm_tick, n0, first in captures:
            body += [carrier, delay_ns, nominal, int(accept), arm_tick * TICK_CYCLES + WRITE_PHASE, n0, int(first)]
        status_base = event_base + len(body)
        end_cycle = self.ticks * TICK_CYCLES
        for carrier in range(8):
            body.append(self.block.carrier_status(carrier, end_cycle))

        header[0] = MAGIC
        header[1] = self.order
        header[2] = self.ticks
        header[3] = len(events)
        header[4] = event_base
        header[5] = sums_base
        header[6] = len(window_list)
        header[7] = window_base
        header[8] = len(launches)
        header[9] = launch_base
        header[10] = status_base
        header[11] = len(captures)
        header[12] = capture_base
        header[13] = getattr(self, "ticks_checked", self.ticks)
        words = header + body
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/gen_vectors.py from the reference model in model/sla; do not edit.\n")
            handle.write(f"// Scenario {self.name}, CIC order {self.order}, {self.ticks} ticks.\n")
            for word in words:
                handle.write(f"{word & 0xFFFF_FFFF:08x}\n")
        return len(words), launches


def acquire(scenario):
    scenario.pps(PPS_CYCLE, GPS_SECOND)


def workload(order):
    """All eight carriers streaming contiguous frames, CQPSK on the odd carriers."""
    scenario = Scenario("workload", order, 100 + order)
    scenario.write(400, "MODULATION", 0xAA, 0x01)
    acquire(scenario)
    scenario.frame_cycle = 2000

    # one timestamp on every carrier, with a fraction of a sample
    ts = scenario.launch_ts(FIRST_TICK, 0.37)
    lengths = {0: [1, 1, 1], 1: [1, 2, 1], 2: [2, 1, 1], 3: [1, 1, 2], 4: [1, 3], 5: [1, 1, 1, 1], 6: [2, 2], 7: [1, 1, 2]}
    joined = {}
    for carrier in range(8):
        scenario.launch_groups[(carrier, ts)] = 1
        start = ts
        dibits = []
        for count in lengths[carrier]:
            part = scenario.dibits(count)
            scenario.frame(carrier, start, part)
            start += count * SYMBOL_UNITS
            dibits += part
        joined[carrier] = (ts, dibits)
    scenario.run(WORKLOAD_TICKS)
    for carrier in range(8):
        match = scenario.block.time_matches(carrier)[0]
        scenario.window(carrier, match + 7, 3)

    # the model itself: contiguous frames equal one frame of the joined dibits
    reference = Scenario("workload-joined", order, 0)
    reference.write(400, "MODULATION", 0xAA, 0x01)
    acquire(reference)
    reference.frame_cycle = 2000
    for carrier in range(8):
        reference.frame(carrier, *joined[carrier])
    reference.run(WORKLOAD_TICKS)
    for carrier in range(8):
        if not np.array_equal(reference.outputs[carrier], scenario.outputs[carrier]):
            raise ValueError(f"model: contiguous frames on carrier {carrier} differ from one joined frame")
        if len(scenario.block.streams(carrier)) != 1:
            raise ValueError(f"model: carrier {carrier} took a second time match")
    return scenario


def trim_slew(order):
    """Contiguous frames on carriers 0 (C4FM) and 4 (CQPSK), trim and offset changes
    during streams on carriers 1 and 2, and a late frame joining on carrier 3."""
    scenario = Scenario("trim_slew", order, 200 + order)
    scenario.write(400, "MODULATION", 0x14, 0x01)
    acquire(scenario)
    scenario.frame_cycle = 2000

    # continuation: A then B at A's end time, checked against one joined frame
    joined = {}
    for carrier, lead in ((0, 0.21), (4, 0.64)):
        ts = scenario.launch_ts(FIRST_TICK, lead)
        first = scenario.dibits(1)
        second = scenario.dibits(2)
        scenario.frame(carrier, ts, first)
        scenario.frame(carrier, ts + SYMBOL_UNITS, second)
        joined[carrier] = (ts, first + second)

    # trim and offset changes while streaming
    scenario.frame(1, scenario.launch_ts(FIRST_TICK, 0.5), scenario.dibits(4))
    scenario.frame(2, scenario.launch_ts(FIRST_TICK, 0.9), scenario.dibits(4))

    # A frame already running when it is decided joins in progress. It is
    # sent after carrier 3's slot in a tick period, so its time match is the
    # tick after the next one wherever in the period before its slot the
    # scheduler reads the queue.
    join_cycle = (FIRST_TICK + 1) * TICK_CYCLES + LATE_PHASE
    scenario.frame(3, scenario.launch_ts(FIRST_TICK, -40.0), scenario.dibits(8), cycle=join_cycle)

    # Carrier 5 joins a two-dibit frame near its end, so the stream ends a few
    # ticks later, and a second stream starts once the lane is quiet.
    scenario.frame(5, scenario.launch_ts(FIRST_TICK, -46.0), scenario.dibits(2), cycle=join_cycle + 60)
    scenario.frame(5, scenario.launch_ts(SECOND_TICK, 0.43), scenario.dibits(2))

    change_tick = FIRST_TICK + 5
    scenario.write(change_tick * TICK_CYCLES + WRITE_PHASE, "TRIM_1", 6000, 0x19)
    scenario.write((change_tick + 2) * TICK_CYCLES + WRITE_PHASE, "OFFSET_2", -5000 & 0xFFFF_FFFF, 0x12)
    scenario.run(SECOND_TICK + 6)
    if [len(scenario.block.streams(5)), scenario.block.streams(5)[0].end_tick is None] != [2, False]:
        raise ValueError("model: carrier 5 did not end its first stream and start a second")

    # windows over the joins and the slews
    for carrier in (0, 4):
        match = scenario.block.time_matches(carrier)[0]
        scenario.window(carrier, match + 6, 5)
    scenario.window(1, change_tick, 7)
    scenario.window(2, change_tick + 2, 7)

    # the model itself: two contiguous frames equal one frame of the joined dibits
    reference = Scenario("trim-slew-joined", order, 0)
    reference.write(400, "MODULATION", 0x14, 0x01)
    acquire(reference)
    reference.frame_cycle = 2000
    for carrier in (0, 4):
        ts, dibits = joined[carrier]
        reference.frame(carrier, ts, dibits)
    reference.run(SECOND_TICK + 6)
    for carrier in (0, 4):
        if not np.array_equal(reference.outputs[carrier], scenario.outputs[carrier]):
            raise ValueError(f"model: contiguous frames on carrier {carrier} differ from one joined frame")
        if len(scenario.block.streams(carrier)) != 1:
            raise ValueError(f"model: carrier {carrier} took a second time match")
    for carrier in (1, 2):
        adjustments = [record.adjustment for record in scenario.block.trace[carrier]]
        steps = [abs(b - a) for a, b in zip(adjustments, adjustments[1:])]
        if max(steps) > 1747 or max(steps) == 0:
            raise ValueError(f"model: the change on carrier {carrier} does not slew by at most 1/64 sample per tick")
    return scenario


def admission(order):
    """Carrier 2 overfilled while the others stream, and every drop rule."""
    scenario = Scenario("admission", order, 300 + order)

    # before the time is valid
    scenario.frame(5, (GPS_SECOND << 32) + (1 << 30), scenario.dibits(8), cycle=300)
    scenario.write(400, "MODULATION", 0x92, 0x01)
    acquire(scenario)
    scenario.frame_cycle = 2000

    # the other carriers start to stream
    streaming = {}
    for carrier, lead in ((0, 0.3), (1, 0.7), (3, 0.1), (4, 0.5), (6, 0.95)):
        ts = scenario.launch_ts(FIRST_TICK, lead)
        scenario.frame(carrier, ts, scenario.dibits(1))
        streaming[carrier] = ts

    # carrier 2: a full store 700 ms ahead, then frames with no room
    now = scenario.tod(scenario.frame_cycle)
    ms = 2 ** 32 // 1000
    scenario.frame(2, now + 700 * ms, scenario.dibits(3840))
    scenario.frame(2, now + 600 * ms, scenario.dibits(100))
    scenario.frame(2, now + 700 * ms + 3840 * SYMBOL_UNITS, scenario.dibits(16))

    # the streaming carriers continue with their second frames
    for carrier, ts in streaming.items():
        scenario.frame(carrier, ts + SYMBOL_UNITS, scenario.dibits(2))

    # carrier 5: beyond 800 ms, ended, zero length, too long
    now = scenario.tod(scenario.frame_cycle)
    scenario.frame(5, now + 810 * ms, scenario.dibits(8))
    scenario.frame(5, now - 1000 * ms, scenario.dibits(10))
    scenario.frame(5, now + 100 * ms, [], count=0)
    scenario.frame(5, now + 100 * ms, scenario.dibits(4000), count=4000)

    # carrier 7: 40 contiguous short frames take one descriptor, then four
    # more streams fill the other four and a fifth is dropped
    now = scenario.tod(scenario.frame_cycle)
    start = now + 200 * ms
    for n in range(40):
        scenario.frame(7, start + 4 * n * SYMBOL_UNITS, scenario.dibits(4))
    for n in range(5):
        scenario.frame(7, now + (300 + 90 * n) * ms, scenario.dibits(4))

    # carrier 2 overfilled again while carrier 3 on the same SRAM streams
    scenario.frame(2, now + 650 * ms, scenario.dibits(64))
    scenario.run(16)
    for carrier in streaming:
        match = scenario.block.time_matches(carrier)[0]
        scenario.window(carrier, match + 7, 3)

    expected = {0: (2, 0), 2: (1, 3), 5: (0, 5), 7: (44, 1)}
    for carrier, (admitted, dropped) in expected.items():
        if scenario.block.admits(carrier) != admitted or scenario.block.drops(carrier) != dropped:
            raise ValueError(f"model: carrier {carrier} admitted {scenario.block.admits(carrier)} "
                             f"dropped {scenario.block.drops(carrier)}")
    if scenario.frame_cycle > 4 * TICK_CYCLES:
        raise ValueError("model: frames still arriving at tick 4")
    return scenario


# carrier, loop delay (us), NOMINAL (us), captures in a row, accepted
LOOPBACK_PLAN = (
    (0, 100.0, 98.0, 3, True),
    (1, 200.0, 200.0, 1, True),
    (1, 400.0, 400.0, 1, True),
    (0, 250.0, 15.0, 1, False),
)
LOOPBACK_FIRST_ARM = 5
LOOPBACK_SPACING = 41
LOOPBACK_PHASES = (0.1, 0.35, 0.6, 0.85)


def loopback_captures(order):
    """Capture table: (carrier, delay ns, NOMINAL units, accept, arm tick, n0, first of a run)."""
    rows = []
    tick = LOOPBACK_FIRST_ARM
    for carrier, delay_us, nominal_us, repeats, accept in LOOPBACK_PLAN:
        nominal = round(nominal_us * 1000 * 4.294967296)
        n0, _ = nominal_lag(nominal, order)
        for repeat in range(repeats):
            rows.append((carrier, round(delay_us * 1000), nominal, accept, tick, n0, repeat == 0))
            tick += n0 + LOOPBACK_SPACING
    return rows, rows[-1][4] + rows[-1][5] + 36


def loopback_outcome(scenario, row):
    """Worst error (ns) over the bench's timing spread, or None if the outcome differs from the plan."""
    carrier, delay_ns, nominal, accept, arm_tick, n0, _ = row
    ref_i, ref_q = scenario.block.lane_input(carrier)
    out_i, out_q = scenario.block.lane_output(carrier)
    worst = 0.0
    for ref_first in (arm_tick + 1, arm_tick + 2):
        ref = list(zip(ref_i[ref_first:ref_first + 32], ref_q[ref_first:ref_first + 32]))
        start = (ref_first + n0) * TICK_CYCLES
        for phase in LOOPBACK_PHASES:
            samples = feedback(out_i, out_q, delay_ns, start + phase * TICK_CYCLES, 32)
            fb = list(zip(samples["i"], samples["q"]))
            offsets = [int(c) - start - TICK_CYCLES * j for j, c in enumerate(samples["cycle"])]
            result = capture(ref, fb, sum(offsets), nominal, 0, 0, scenario.order)
            if (result.flags == FLAG_ACCEPTED) != accept:
                return None
            if accept:
                measured = ((result.delay + 2 ** 31) % 2 ** 32 - 2 ** 31) / 4.294967296
                worst = max(worst, abs(measured - delay_ns))
    return worst


def loopback(order):
    """Streams on carriers 0 (C4FM) and 1 (CQPSK) whose captures have the planned outcome."""
    rows, last_tick = loopback_captures(order)
    for attempt in range(40):
        scenario = Scenario("loopback", order, 400 + order + 1000 * attempt)
        scenario.write(400, "MODULATION", 0x02, 0x01)
        acquire(scenario)
        scenario.frame_cycle = 2000
        for carrier, lead in ((0, 0.25), (1, 0.75)):
            scenario.frame(carrier, scenario.launch_ts(FIRST_TICK, lead), scenario.dibits(40))
        for carrier, delay_ns, nominal, accept, arm_tick, n0, first in rows:
            if first:
                scenario.write((arm_tick - 1) * TICK_CYCLES + WRITE_PHASE, f"NOMINAL_{carrier}", nominal,
                               0x20 + carrier)
            scenario.events.append((arm_tick * TICK_CYCLES + WRITE_PHASE,
                                    [EVENT_WRITE, arm_tick * TICK_CYCLES + WRITE_PHASE, 0x0A, 0x100 | carrier]))
        scenario.run(last_tick + 2)
        worst = [loopback_outcome(scenario, row) for row in rows]
        if all(w is not None and w < 300.0 for w in worst):
            print(f"loopback, CIC order {order}: dibit draw {attempt}, model worst {max(worst):.1f} ns", flush=True)
            break
    else:
        raise ValueError("no dibit draw gives the planned capture outcomes")
    scenario.capture_rows = rows
    scenario.ticks_checked = 0
    return scenario


SCENARIOS = {"workload": workload, "trim_slew": trim_slew, "admission": admission, "loopback": loopback}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--orders", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--scenarios", nargs="+", default=list(SCENARIOS))
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for order in arguments.orders:
        for name in arguments.scenarios:
            print(f"{name}, CIC order {order}: running the model", flush=True)
            scenario = SCENARIOS[name](order)
            path = out / f"{name}_cic{order}.hex"
            count, launches = scenario.write_file(path)
            size = path.stat().st_size
            total += size
            print(f"{name}, CIC order {order}: {count} words, {len(launches)} launches, "
                  f"{size / 1e3:.0f} kB in {path.name}", flush=True)
    print(f"{total / 1e6:.2f} MB written")


if __name__ == "__main__":
    main()
