# Reference model tests
import math
import random
import re
import sys
import time
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parent
ROOT = MODEL.parent
sys.path.insert(0, str(MODEL))

import sla  # noqa: E402
from sla import constants  # noqa: E402
from sla.engine import CarrierEngine, ListSource  # noqa: E402
from sla.lane import Lane, reference_cic  # noqa: E402

ORDERS = (3, 4, 5)
SECOND = 1 << 32
SAMPLE = SECOND / 38400
OUTPUT_SAMPLE = 4 * SECOND / 82.944e6


def report(text):
    print(f"  {text}", flush=True)


def frame_time(seconds, fraction_seconds):
    return (seconds << 32) + int(round(fraction_seconds * SECOND))


def random_dibits(count, seed):
    generator = random.Random(seed)
    return [generator.randrange(4) for _ in range(count)]


def started_block(order=4, seconds=100, modulation=0):
    block = sla.Block(order)
    block.set_time(0, seconds, 0)
    block.write(0, "MODULATION", modulation)
    return block


def pulse_centre(magnitude):
    """Centre of a single pulse from its rising and falling half-maximum crossings."""
    level = magnitude.max() / 2
    above = np.nonzero(magnitude >= level)[0]
    first, last = above[0], above[-1]
    rise = first - 1 + (level - magnitude[first - 1]) / (magnitude[first] - magnitude[first - 1])
    fall = last + (magnitude[last] - level) / (magnitude[last] - magnitude[last + 1])
    return (rise + fall) / 2


# package constants
def parse_package():
    text = (ROOT / "rtl" / "sla_pkg.sv").read_text()
    values = {}
    scalar = r"localparam\s+(?:int|logic\s*\[31:0\])\s+(\w+)\s*=\s*(32'd|32'h)?([0-9A-Fa-f_]+);"
    for name, base, digits in re.findall(scalar, text):
        values[name] = int(digits.replace("_", ""), 16 if base == "32'h" else 10)

    def array(name):
        body = re.search(rf"function automatic [^;]*\b{name}\(input logic \[\d:0\] \w+\);(.*?)endfunction", text, re.S).group(1)
        return [int(sign + digits) for sign, digits in re.findall(r"return (-?)\d+'sd(\d+);", body)][:-1] if name == "shape_coeff" \
            else [int(sign + digits) for sign, digits in re.findall(r"return (-?)\d+'sd(\d+);", body)]

    def case_function(name):
        body = re.search(rf"function automatic [^;]*\b{name}\(input int order\);(.*?)endfunction", text, re.S).group(1)
        return {5 if label == "default" else int(label): int(digits)
                for label, digits in re.findall(r"(\d|default): return (?:32'd)?(\d+);", body)}

    coefficients = {}
    body = re.search(r"function automatic [^;]*comp_coeff\(.*?endfunction", text, re.S).group(0)
    for line in body.splitlines():
        match = re.match(r"\s*(\d|default): case \(tap\)(.*)endcase", line)
        if match:
            order = 5 if match.group(1) == "default" else int(match.group(1))
            taps = re.findall(r"(-?)16'sd(\d+)", match.group(2))
            coefficients[order] = tuple(int(sign + digits) for sign, digits in taps)
    return values, array("shape_coeff"), array("cqpsk_amplitude"), coefficients, case_function


def test_constants_match_package():
    values, shape, cqpsk, coefficients, case_function = parse_package()
    report(f"parsed {len(values)} scalar constants from sla_pkg.sv")
    assert values["TICK_CYCLES"] == constants.TICK_CYCLES
    assert values["SLOT_CYCLES"] == constants.SLOT_CYCLES
    assert values["LANE_LATENCY"] == constants.LANE_LATENCY
    assert values["PPS_LATENCY"] == constants.PPS_LATENCY
    assert values["INC_NOM"] == constants.INC_NOM
    assert values["PPS_WINDOW_RST"] == constants.PPS_WINDOW_RESET
    assert values["ADJ_SLEW"] == constants.ADJ_SLEW
    assert values["AHEAD_LIMIT"] == constants.AHEAD_LIMIT
    assert values["SYMBOL_UNITS"] == constants.SYMBOL_UNITS
    assert values["STORE_DIBITS"] == constants.STORE_DIBITS
    assert tuple(shape) == constants.SHAPE_H
    assert tuple(cqpsk) == constants.CQPSK_A
    assert coefficients == constants.COMP_COEFF
    assert case_function("cic_shift") == constants.CIC_SHIFT
    assert case_function("group_delay") == {order: sla.group_delay(order) for order in ORDERS}
    assert case_function("lane_delay") == {order: sla.lane_delay(order) for order in ORDERS}


def test_delays_match_specification_table():
    text = (ROOT / "doc" / "specification.rst").read_text()
    rows = re.findall(r"\*\s+-\s+([345])\n\s+-\s+([\d,]+)\n\s+-\s+([\d,]+)\n", text)
    table = {int(order): (int(g.replace(",", "")), int(d.replace(",", ""))) for order, g, d in rows}
    report(f"specification table: {table}")
    assert table == {order: (sla.group_delay(order), sla.lane_delay(order)) for order in ORDERS}


def test_derived_constants():
    assert constants.INC_NOM == round(2 ** 56 / 82.944e6)
    assert constants.SYMBOL_UNITS == round(SECOND / 4800)
    assert constants.ADJ_SLEW == math.floor(SAMPLE / 64)
    assert constants.AHEAD_LIMIT == round(0.8 * SECOND)
    assert constants.PPS_WINDOW_RESET == round(10e-6 * SECOND)
    assert [sum(constants.SHAPE_H[p::8]) for p in range(8)] == [1024, 1026, 1024, 1023, 1022, 1023, 1024, 1026]


def test_sine_table():
    assert constants.SINE_Q[0] == 0 and constants.SINE_Q[256] == 16383
    for u in range(1024):
        exact = 16383 * math.sin(math.pi * u / 512)
        assert abs(sla.sine(u) - exact) <= 0.5 + 1e-9
        assert sla.cosine(u) == sla.sine((u + 256) % 1024)


# shaping engine
def test_c4fm_steady_deviation():
    engine = CarrierEngine(ListSource([0b01] * 40))
    engine.start(0, 0, cqpsk=False)
    for _ in range(400):
        engine.run(engine.n_e + 2, 0)
    phases = dict(engine.phases)
    steps = {n: (phases[n] - phases[n - 1]) % 65536 for n in range(64, 300)}
    branch = [sum(constants.SHAPE_H[p::8]) for p in range(8)]
    report(f"per-sample phase steps {sorted(set(steps.values()))}")
    assert all(step == 3 * branch[n % 8] for n, step in steps.items())
    assert (phases[64 + 8 * 20] - phases[64]) % 65536 == (20 * 8 * 3072) % 65536
    assert sum(steps[n] for n in range(64, 72)) == 8 * 3072


def test_farrow_at_zero_fraction_returns_centre_sample():
    window = [(-1000, 5), (12000, -32768), (3000, 32767), (-7, 0)]
    z = sla.farrow(window, 0)
    assert abs(z[0] - 12000) <= 1 and abs(z[1] + 32768) <= 1


def test_stream_length_and_end():
    engine = CarrierEngine(ListSource(random_dibits(10, 1)))
    engine.start(0, 0, cqpsk=True)
    ticks = 0
    while engine.active:
        engine.run(engine.n_e + 1, 0)
        ticks += 1
    assert engine.total == 10
    assert engine.n_e - 1 == 8 * 10 + 48 + 1
    assert ticks == 8 * 10 + 48 + 2
    nonzero = [n for n, sample in engine.generated if sample != (0, 0)]
    assert max(nonzero) <= engine.n_last


# lane
@pytest.mark.parametrize("order", ORDERS)
def test_cic_matches_sample_by_sample_reference(order):
    generator = random.Random(order)
    z = [generator.choice([-32768, 32767, generator.randrange(-32768, 32768)]) for _ in range(20)] + [0] * 6
    lane = Lane(order)
    fast = lane.process(z)
    slow, _ = reference_cic(lane.comp_out, order)
    report(f"order {order}: {len(fast)} output samples, peak {int(np.abs(fast).max())}")
    assert np.array_equal(fast, np.array(slow))


@pytest.mark.parametrize("order", ORDERS)
def test_cic_dc_gain(order):
    lane = Lane(order)
    level = 10000
    v = lane.process([level] * 30)
    settled = v[540 * 20:]
    gain = settled.mean() / level
    report(f"order {order}: DC gain {gain:.5f}")
    assert abs(gain - 1) < 0.002
    assert settled.max() - settled.min() <= 2


# block timing
@pytest.mark.parametrize("order", ORDERS)
def test_symbol_centre_leaves_at_launch_time(order):
    worst = 0
    for fraction in (0, 0.13, 0.5, 0.87):
        block = started_block(order, seconds=5, modulation=1)
        ts = frame_time(5, 0.005) + int(fraction * SAMPLE)
        block.send_frame(10, 0, ts, [0b01])
        block.run(400)
        lane_i, lane_q = block.lane_output(0)
        centre = pulse_centre(np.hypot(lane_i, lane_q))
        cycle = 4 * centre + 6
        whole = int(math.floor(cycle))
        tod = block.tod(whole) + (cycle - whole) * block.timebase.inc(whole) / 2 ** 24
        error = (tod - ts) / OUTPUT_SAMPLE
        worst = max(worst, abs(error))
    report(f"order {order}: worst symbol centre error {worst:.3f} output samples")
    assert worst < 1


@pytest.mark.parametrize("order", ORDERS)
def test_launch_latency(order):
    for modulation in (0, 1):
        block = started_block(order, seconds=7, modulation=modulation)
        block.send_frame(10, 0, frame_time(7, 0.004) + 777, [0b01] + random_dibits(50, order))
        block.run(300)
        (stream,) = block.streams(0)
        match = stream.time_match
        assert stream.index == 0

        zi, zq = block.lane_input(0)
        assert not zi[:match].any() and not zq[:match].any()
        assert zi[match] or zq[match]

        # first tick whose compensation output is nonzero, and its first nonzero CIC output
        comp = block.comp_output(0)
        first_tick = min(next(k for k, w in enumerate(part) if w) for part in comp)
        first = min(next(t for t, value in enumerate(reference_cic(part, order)[1]) if value) for part in comp)
        if modulation == 0:
            assert first_tick == match
        assert first == 540 * first_tick + 4
        assert block.output_time(first) - first_tick * 2160 == constants.LANE_LATENCY

        if modulation == 0:
            txclk, data = block.pins(0, 0, match * 2160 + 200)
            first_byte = int(np.nonzero(data)[0][0])
            report(f"order {order}: time match tick {match}, first lane byte {data[first_byte]:#04x} "
                   f"{first_byte - match * 2160} cycles after it")
            assert first_byte - match * 2160 == constants.LANE_LATENCY
            assert txclk[first_byte] == 1


def test_equal_offsets_give_equal_lanes():
    for modulation in (0x00, 0xFF):
        block = started_block(4, seconds=30, modulation=modulation)
        for carrier in range(8):
            block.write(0, f"OFFSET_{carrier}", 54321)
            block.write(0, f"TRIM_{carrier}", 1000)
        ts = frame_time(30, 0.003) + 4321
        dibits = random_dibits(120, 9)
        for carrier in range(8):
            block.send_frame(100 + 37 * carrier, carrier, ts, dibits)
        block.run(320)
        reference = block.lane_output(0)
        assert reference[0].any()
        for carrier in range(1, 8):
            assert block.time_matches(carrier) == block.time_matches(0)
            assert all(np.array_equal(a, b) for a, b in zip(block.lane_output(carrier), reference))
        txclk, data = block.pins(0)
        for carrier in range(1, 8):
            other_clock, other = block.pins(carrier)
            assert np.array_equal(data, other) and np.array_equal(txclk, other_clock)
    report("eight lanes identical in both modulations")


def test_continuation_equals_concatenated_frame():
    for modulation in (0b0011, 0b0000):
        block = started_block(4, seconds=40, modulation=modulation)
        first = random_dibits(100, 21)
        second = random_dibits(150, 22)
        ts = frame_time(40, 0.004) + 999
        block.send_frame(100, 0, ts, first)
        block.send_frame(400, 0, ts + 100 * constants.SYMBOL_UNITS, second)
        block.send_frame(200, 1, ts, first + second)
        block.run(2300)
        reasons = [d.reason for d in block.decisions if d.carrier == 0]
        assert reasons == ["new stream", "continues"]
        assert len(block.streams(0)) == 1 and block.streams(0)[0].symbols == 250
        for part in (0, 1):
            assert np.array_equal(block.lane_output(0)[part], block.lane_output(1)[part])
            assert np.array_equal(block.lane_input(0)[part], block.lane_input(1)[part])
    report("two contiguous frames equal one frame of 250 dibits")


def test_continuation_window_is_half_a_sample():
    ts = 5 << 32
    assert sla.continues(ts + 100 * constants.SYMBOL_UNITS, ts, 100)
    end = ts + round(100 * SECOND / 4800)
    half = SECOND / 38400 / 2
    assert sla.continues(end + int(half) - 2, ts, 100)
    assert not sla.continues(end + int(half) + 2, ts, 100)
    assert not sla.continues(end - int(half) - 2, ts, 100)


class PatternSource:
    """Dibit source for a long stream: dibit m is a fixed function of m + shift, up to ``count``."""

    def __init__(self, count, shift=0):
        self.count = count
        self.shift = shift
        self.position = 0

    def take(self):
        if self.position >= self.count:
            return None
        m = self.position + self.shift
        self.position += 1
        return (m * 7 + m // 5) & 3

    def skip(self, count):
        if self.count - self.position >= count:
            self.position += count
            return None
        self.position = self.count
        return self.count


def test_running_position_wraps_modulo_index_range():
    launch = (3000 << 32) + 12345
    for distance in (5, 2 ** 39 - 3, 2 ** 39 + 7, (2 ** 24 - 2) * SECOND // 38400, 2 ** 47 - 11):
        for d in (distance, -distance):
            index, mu, used = sla.position(launch + d, launch, running=True)
            assert used == d
            assert (index - (d * 38400 >> 32)) % 2 ** 24 == 0
            assert -2 ** 23 <= index < 2 ** 23
            assert mu == (d * 38400 >> 16) & 0xFFFF
            waiting, _, saturated = sla.position(launch + d, launch)
            assert saturated == max(-2 ** 39, min(d, 2 ** 39 - 1)) and (waiting >= 0) == (d >= 0)

    # a stream about 437 s after its timestamp crosses the wrap of I one sample a tick
    span = 111_848
    for first in ((2 ** 23 - 3) * SECOND // 38400, (2 ** 24 - 3) * SECOND // 38400):
        indices = [sla.position(launch + first + k * span, launch, running=True)[0] for k in range(8)]
        steps = [(b - a) % 2 ** 24 for a, b in zip(indices, indices[1:])]
        assert set(steps) <= {0, 1} and sum(steps) >= 6
        assert min(indices) < 0 < max(indices)
    report("running I is the stream index modulo 2^24 up to d = 2^47, across both wraps")


def test_continuation_chain_past_dibit_count_wrap():
    queue = sla.CarrierQueue(0)
    ts = (500 << 32) + 777
    size = 3839
    decision = queue.commit(0, ts, [1] * size)
    assert decision.reason == "new stream"
    total = size
    frames = 1
    while total < 2 ** 21 + 4 * size:
        queue.skip(size - 1 if frames == 1 else size)
        end = ts + (total * SECOND + 2400) // 4800
        decision = queue.commit(frames, end, [frames & 3] * size)
        assert decision.reason == "continues", (frames, total)
        total += size
        frames += 1
    assert len(queue.descriptors) == 1 and queue.head().count == total

    # one sample off the end opens a new stream, also past the wrap
    queue.skip(size)
    end = ts + (total * SECOND + 2400) // 4800
    assert sla.continues(end, ts, total) and sla.continues(end, ts, total % 2 ** 21)
    assert not sla.continues(end + round(SAMPLE), ts, total)
    assert not sla.continues(end - round(SAMPLE), ts, total)
    assert queue.commit(frames, end + round(SAMPLE), [0] * 10).reason == "new stream"
    report(f"{frames} contiguous frames, {total} dibits in one stream ({total * 8 / 38400:.0f} s)")


def test_engine_stream_across_index_wrap():
    # the same dibits from the start of a stream and 2^21 - 50 symbols into one
    symbols = 160
    shift = 2 ** 21 - 50
    rng = random.Random(41)
    for cqpsk in (False, True):
        near = CarrierEngine(PatternSource(symbols, shift))
        far = CarrierEngine(PatternSource(shift + symbols))
        mu = rng.randrange(65536)
        assert near.start(100, mu, cqpsk) == far.start(8 * shift + 100, mu, cqpsk)
        index = 100
        ticks = 0
        while near.active:
            index += rng.choice((1, 1, 1, 0, 2))
            mu = rng.randrange(65536)
            far_index = constants.signed(index + 8 * shift, 24)
            assert near.run(index, mu) == far.run(far_index, mu)
            assert near.ended == far.ended
            ticks += 1
        assert far.ended and not far.active
        assert near.total == symbols and far.n_last - near.n_last == 8 * shift
        assert far.n_last > 2 ** 24 and far.n_e - 1 > 2 ** 24
    report(f"stream across n_e = 2^24 and n_last wrap: {ticks} ticks identical to an early stream")


def test_trim_slew():
    generator_dibits = random_dibits(1500, 31)
    ts = frame_time(50, 0.003)
    positions = {}
    for trim in (0, 1_000_000):
        block = started_block(4, seconds=50, modulation=0)
        block.send_frame(100, 0, ts, generator_dibits)
        block.run(150)
        block.write(150 * 2160 + 1000, "TRIM_0", trim)
        block.run(800)
        record = block.trace[0]
        positions[trim] = np.array([r.index * 65536 + r.mu for r in record[160:900]])
        adjustments = np.array([r.adjustment for r in record[140:]])
    steps = np.diff(adjustments)
    report(f"largest adjustment step {int(np.abs(steps).max())}, final {int(adjustments[-1])}")
    assert np.abs(steps).max() <= constants.ADJ_SLEW
    assert adjustments[-1] == -1_000_000
    moved = np.diff(positions[1_000_000] - positions[0])
    report(f"largest position change per tick {int(np.abs(moved).max())} / 65536 sample")
    assert np.abs(moved).max() <= 65536 // 64 + 1


def test_late_frame_joins_in_progress():
    block = started_block(4, seconds=60, modulation=0b11)
    dibits = random_dibits(200, 41)
    ts = frame_time(60, 0.004)
    block.send_frame(100, 0, ts, dibits)
    launch = (ts - (60 << 32) - sla.group_delay(4)) / SECOND
    block.send_frame(int((launch + 0.0005) * 82.944e6), 1, ts, dibits)
    block.run(700)
    on_time, = block.streams(0)
    late, = block.streams(1)
    assert on_time.index == 0 and late.late
    report(f"late stream joins at sample {late.index}, tick {late.time_match}")
    assert 0 < late.index <= 64
    for part in (0, 1):
        assert np.array_equal(block.lane_input(0)[part][late.time_match:],
                              block.lane_input(1)[part][late.time_match:])


def test_next_stream_starts_after_end():
    block = started_block(4, seconds=70, modulation=0)
    ts = frame_time(70, 0.003)
    block.send_frame(100, 0, ts, random_dibits(10, 51))
    block.send_frame(300, 0, ts + 12 * constants.SYMBOL_UNITS, random_dibits(10, 52))
    block.run(600)
    first, second = block.streams(0)
    report(f"first stream ends at tick {first.end_tick}, second time match {second.time_match}, "
           f"index {second.index}")
    assert first.symbols == 10 and second.symbols == 10
    assert second.time_match >= first.end_tick + 1
    assert [d.reason for d in block.decisions] == ["new stream", "new stream"]


# frame admission
def test_admission_rules():
    block = sla.Block(4)
    block.send_frame(10, 2, 0, [1] * 10)
    block.set_time(1000, 200, 0)
    now = 200 << 32
    dibits = [1] * 100
    block.send_frame(2000, 2, now + SECOND // 10, [])
    block.send_frame(2100, 2, now + SECOND // 10, [1] * 3841)
    block.send_frame(2200, 2, now + constants.AHEAD_LIMIT + 10**6, dibits)
    block.send_frame(2300, 2, now - 100 * constants.SYMBOL_UNITS - 10**6, dibits)
    block.send_frame(2400, 2, now + SECOND // 10, dibits)
    block.run(2)
    reasons = [d.reason for d in block.decisions]
    report(f"decisions: {reasons}")
    assert reasons == ["time not valid", "bad length", "bad length", "too far ahead", "ended", "new stream"]
    assert block.drops(2) == 5 and block.admits(2) == 1
    status = block.carrier_status(2, 5000)
    assert status >> 8 & 0xFF == 5 and status >> 16 & 0xFF == 1


def test_queue_room_rules():
    block = started_block(4, seconds=300)
    now = 300 << 32
    soon = now + SECOND // 100
    for n in range(6):
        block.send_frame(100 + 10 * n, 3, soon + n * SECOND // 50, [2] * 10)
    block.send_frame(300, 4, soon, [2] * 3000)
    block.send_frame(310, 4, soon + 3000 * constants.SYMBOL_UNITS, [2] * 840)
    block.send_frame(320, 4, soon + SECOND // 10, [2])
    block.send_frame(330, 5, soon, [2] * 3840)
    block.run(1)
    by_carrier = {c: [d.reason for d in block.decisions if d.carrier == c] for c in (3, 4, 5)}
    report(f"{by_carrier}")
    assert by_carrier[3] == ["new stream"] * 5 + ["no descriptor"]
    assert by_carrier[4] == ["new stream", "continues", "no dibit room"]
    assert by_carrier[5] == ["new stream"]
    assert block.queue_free(4) == 0


def test_frame_words():
    words = sla.frame_words(5, 0x0123_4567_89AB_CDEF, [1, 2, 3] + [0] * 30)
    assert words[0] == 5 | 33 << 16
    assert words[1] == 0x0123_4567_89AB_CDEF
    assert words[2] == 1 | 2 << 2 | 3 << 4
    assert len(words) == 4


# time base
def test_time_set_and_tick():
    tb = sla.TimeBase()
    tb.set_time(5000, 12, 0x8000_0000)
    assert tb.tod(4999) >> 32 == 0
    assert tb.tod(5000) == 12 << 32 | 0x8000_0000
    acc = tb.acc(5000 + 123)
    assert acc == ((12 << 56 | 0x8000_0000 << 24) + 123 * constants.INC_NOM)
    tick_time, span = tb.tick(3)
    assert tick_time == ((12 << 56 | 0x8000_0000 << 24) + (3 * 2160 - 5000) * constants.INC_NOM) >> 24
    assert span == (2160 * constants.INC_NOM) >> 24


def test_pps_on_time_accepts_with_zero_error():
    tb = sla.TimeBase()
    tb.set_time(0, 41, 0)
    edge = 82_944_000
    tb.pps(edge)
    tb.advance(edge + 10)
    record, = tb.records
    report(f"on-time edge: {record.outcome}, error {record.error}")
    assert record.outcome == "accept"
    assert abs(record.error) <= 1
    assert tb.tod(edge + 3) >> 32 == 42


def test_pps_window_reject_and_reacquire():
    tb = sla.TimeBase()
    tb.set_time(0, 10, 0)
    second = 82_944_000
    offset = int(0.3 * second)
    for n in range(1, 4):
        tb.pps(n * second + offset)
    tb.advance(4 * second)
    outcomes = [r.outcome for r in tb.records]
    report(f"spurious edges 300 ms off: {outcomes}")
    assert outcomes == ["reject", "reject", "reacquire"]
    assert tb.records[-1].inc_after == constants.INC_NOM
    assert tb.status(4 * second) >> 8 & 0xFF == 3
    after = tb.tod(3 * second + offset + 3)
    assert after == (13 << 32) + ((3 * constants.INC_NOM) >> 24)


def test_pps_acquire_needs_gps_second():
    tb = sla.TimeBase()
    tb.pps(1000)
    tb.write(2000, "GPS_SECOND", 1234)
    tb.pps(3000)
    tb.advance(5000)
    assert [r.outcome for r in tb.records] == ["ignore", "acquire"]
    assert tb.tod(3003) == (1234 << 32) + ((3 * constants.INC_NOM) >> 24)
    assert tb.status(5000) & 3 == 1


def test_pps_correction_is_clamped():
    tb = sla.TimeBase()
    tb.set_time(0, 10, 0)
    tb.write(0, "PPS_WINDOW", 0x7FFF_FFFF)
    second = 82_944_000
    tb.pps(second + 100_000)
    tb.advance(second + 100_010)
    record, = tb.records
    assert record.outcome == "accept"
    assert record.inc_after == constants.INC_NOM - 65535


# helpers for other models
def test_loopback_delay_in_whole_samples():
    lane_i = np.arange(10_000)
    lane_q = -np.arange(10_000)
    delay_cycles = 4 * 300
    tau_ns = delay_cycles / 82.944e6 * 1e9
    result = sla.loopback(lane_i, lane_q, tau_ns, first_arrival=4 * 1000 + 6, count=3)
    assert list(result["source"]) == [700, 700 + 540, 700 + 1080]
    assert list(result["i"]) == list(result["source"]) and list(result["q"]) == [-s for s in result["source"]]
    assert list(result["tick_count"]) == [4006 % 2160] * 3


def test_speed_500_ticks_eight_carriers():
    start = time.time()
    block = started_block(5, seconds=90, modulation=0x5A)
    ts = frame_time(90, 0.002)
    for carrier in range(8):
        block.send_frame(100 + carrier, carrier, ts, random_dibits(300, carrier))
    block.run(500)
    elapsed = time.time() - start
    report(f"500 ticks of 8 carriers at order 5 in {elapsed:.1f} s")
    assert elapsed < 30


def test_far_late_join_skips_dibits():
    block = started_block(4, seconds=80, modulation=0)
    ts = frame_time(80, 0.002)
    block.write(0, "OFFSET_0", -int(0.004 * SECOND))
    block.send_frame(100, 0, ts, random_dibits(400, 61))
    block.run(200)
    stream, = block.streams(0)
    start = next(r for r in block.trace[0] if r.op == "start")
    skip = max(0, (stream.index - 1) // 8 - 7)
    report(f"joins at sample {stream.index}, skips {skip} dibits, requests {start.requests[:3]}")
    assert stream.index > 64
    assert start.requests[0] == (skip, False)
    assert all(request[0] == 0 for request in start.requests[1:])
    assert len(start.requests) == 1 + (stream.index + 2) // 8 - skip + 1


def test_stream_past_its_end_at_time_match():
    block = started_block(4, seconds=85, modulation=0)
    ts = frame_time(85, 0.003)
    block.write(0, "OFFSET_0", -int(0.0045 * SECOND))
    block.send_frame(100, 0, ts, random_dibits(4, 71))
    block.send_frame(200, 0, ts + SECOND // 50, random_dibits(20, 72))
    block.run(1000)
    first, second = block.streams(0)
    report(f"first stream: index {first.index}, ended at tick {first.end_tick}; second match {second.time_match}")
    assert first.end_tick == first.time_match and first.symbols == 4
    assert not block.lane_input(0)[0][:second.time_match].any()
    assert second.symbols == 20
    assert block.queue_free(0) == constants.STORE_DIBITS


def test_pin_format_and_standalone_lane():
    block = started_block(3, seconds=95, modulation=0b1)
    block.send_frame(100, 0, frame_time(95, 0.002), random_dibits(60, 81))
    block.run(200)
    lane_i, lane_q = block.lane_output(0)
    txclk, data = block.pins(0)
    assert list(txclk[:8]) == [0, 0, 1, 0, 1, 0, 1, 0]
    assert not data[:6].any()
    t = int(np.argmax(np.abs(lane_i)))
    first = block.output_time(t)
    assert txclk[first] == 1 and txclk[first + 1] == 0 and txclk[first + 2] == 1
    value_i = int(data[first]) << 8 | int(data[first + 1])
    value_q = int(data[first + 2]) << 8 | int(data[first + 3])
    assert value_i == lane_i[t] & 0xFFFF and value_q == lane_q[t] & 0xFFFF

    zi, zq = block.lane_input(0)
    v_i, v_q, alone_clock, alone_data = sla.lane_response(list(zi), list(zq), order=3)
    assert np.array_equal(v_i, lane_i) and np.array_equal(v_q, lane_q)
    assert np.array_equal(alone_data, data) and np.array_equal(alone_clock, txclk)
    report(f"peak sample {t} leaves in cycle {first} as {data[first:first + 4].tolist()}")


# frame buffer and scheduler timing
def test_admission_now_is_two_cycles_after_header():
    block = started_block(4, seconds=310)
    header = 5000
    block.run(1)
    now = block.tod(header + constants.ADMIT_LATENCY)
    count = 64
    frames = [
        (now + constants.AHEAD_LIMIT, "new stream"),
        (now + constants.AHEAD_LIMIT + 1, "too far ahead"),
        (now - count * constants.SYMBOL_UNITS, "new stream"),
        (now - count * constants.SYMBOL_UNITS - 1, "ended"),
    ]
    for carrier, (ts, _) in enumerate(frames):
        block.send_frame(header + 200 * carrier, carrier, ts + 200 * carrier * block.timebase.inc(0) // 2 ** 24,
                         [1] * count)
    block.run(2)
    for carrier, (ts, expected) in enumerate(frames):
        decision, = [d for d in block.decisions if d.carrier == carrier]
        report(f"carrier {carrier}: ts - now = {sla.constants.signed(decision.ts - decision.now, 64)}, {decision.reason}")
        assert decision.now == block.tod(header + 200 * carrier + 2)
        assert decision.cycle == header + 200 * carrier + constants.COMMIT_LATENCY
        assert decision.reason == expected


def test_queue_room_is_taken_at_commit():
    now = 300 << 32
    soon = now + SECOND // 100

    def build(header=None):
        block = started_block(4, seconds=300)
        for n in range(5):
            block.send_frame(100 + 100 * n, 3, soon + n * SECOND // 50, [2] * 10)
        if header is not None:
            block.send_frame(header, 3, soon + 5 * SECOND // 50, [2] * 10)
        block.run(600)
        return block

    reference = build()
    retire = next(r for r in reference.trace[3] if (0, None) in r.requests)
    take = retire.cycle + constants.ENGINE_OFFSET
    outcomes = {}
    for header in (take - constants.COMMIT_LATENCY - 1, take - constants.COMMIT_LATENCY):
        decision = build(header).decisions[-1]
        outcomes[header - take] = decision.reason
    report(f"head retired in cycle {take}; header offsets and outcomes {outcomes}")
    assert list(outcomes.values()) == ["no descriptor", "new stream"]


def test_time_match_waits_for_stored_frame():
    ts = frame_time(320, 0.004)
    dibits = random_dibits(80, 91)

    def build(last_word):
        block = started_block(4, seconds=320)
        block.send_frame(1000, 4, ts, dibits, last_word=last_word)
        block.run(250)
        return block

    reference = build(1200)
    stream, = reference.streams(4)
    snapshot = reference.trace[4][stream.time_match - 1].snapshot
    assert stream.index == 0

    latest = build(snapshot - constants.STORE_LATENCY)
    hidden = build(snapshot - constants.STORE_LATENCY + 1)
    on_time, = latest.streams(4)
    late, = hidden.streams(4)
    report(f"snapshot in cycle {snapshot}: stored in time gives tick {on_time.time_match} index "
           f"{on_time.index}, one cycle later gives tick {late.time_match} index {late.index}")
    assert (on_time.time_match, on_time.index) == (stream.time_match, 0)
    assert (late.time_match, late.index) == (stream.time_match + 1, 1)
    assert hidden.trace[4][stream.time_match - 1].state == sla.WAITING


def test_position_base_is_from_the_period_before():
    block = started_block(4, seconds=330, modulation=0b100)
    block.write(0, "OFFSET_2", 7777)
    block.write(0, "TRIM_2", -2222)
    ts = frame_time(330, 0.003)
    block.send_frame(100, 2, ts, random_dibits(300, 93))
    block.send_frame(300, 7, ts, random_dibits(300, 94), last_word=600)
    block.run(300)
    for carrier in range(8):
        for k, record in enumerate(block.trace[carrier]):
            if carrier == 0 and k == 0:
                assert record.op == "none"
                continue
            expected = 0 if k == 0 else sla.scheduler.predicted_base(*block.tick_times[k - 1])
            assert record.base == expected
            assert record.snapshot == k * 2160 + 256 * carrier - 64
    first = block.trace[7][0]
    assert first.op == "idle" and first.state == sla.WAITING and first.distance == -(1 << 39)
    for record in block.trace[2]:
        if record.distance is not None:
            launch = sla.scheduler.launch_time(ts, record.adjustment, block.group_delay)
            assert record.distance == constants.saturate(constants.signed(record.base - launch, 64), 40)
    report(f"B of period 0 is 0, period 1 uses {block.trace[1][1].base:#x}")


def test_time_step_reaches_position_one_period_later():
    ts = frame_time(340, 0.003)
    step_period = 200
    indices = {}
    for step in (False, True):
        block = started_block(4, seconds=340)
        block.send_frame(100, 2, ts, random_dibits(600, 95))
        block.run(step_period)
        if step:
            cycle = step_period * 2160 + 2100
            block.set_time(cycle, 340, (block.tod(0) + cycle * constants.INC_NOM // 2 ** 24 + SECOND // 1000) & 0xFFFF_FFFF)
        block.run(20)
        indices[step] = [r.index for r in block.trace[2]]
    same = [indices[False][k] == indices[True][k] for k in range(step_period, step_period + 4)]
    jump = indices[True][step_period + 2] - indices[True][step_period + 1]
    report(f"ToD step in cycle 2100 of period {step_period}: periods unchanged {same}, then I jumps by {jump}")
    assert same == [True, True, False, False]
    assert 37 <= jump <= 40


def test_registers_taken_64_cycles_before_slot():
    k = 10
    for carrier in (0, 5):
        snapshot = k * 2160 + 256 * carrier - 64
        seen = []
        for cycle in (snapshot, snapshot + 1):
            block = started_block(4, seconds=350)
            block.write(cycle, f"OFFSET_{carrier}", 4321)
            block.run(k + 2)
            seen.append((block.trace[carrier][k].adjustment, block.trace[carrier][k + 1].adjustment))
        report(f"carrier {carrier}: OFFSET written at the snapshot {seen[0]}, one cycle later {seen[1]}")
        assert seen == [(4321, 4321), (0, 4321)]


def test_lane_repeats_sample_without_command():
    block = started_block(4, seconds=360)
    block.run(4)
    first = [block.trace[carrier][0].op for carrier in range(8)]
    report(f"period 0 commands: {first}")
    assert first == ["none"] + ["idle"] * 7
    zi, zq = block.lane_input(0)
    assert zi[1] == zi[0] == 0 and zq[1] == zq[0] == 0
    assert block.trace[0][0].sample == (0, 0)


# time base rules
def fraction_for(frac, load_cycle):
    """TOD_FRACTION written at cycle 0 that gives acc[55:24] == frac at load_cycle without the load."""
    return (frac - ((load_cycle * constants.INC_NOM) >> 24)) & 0xFFFF_FFFF


def test_pps_error_compared_exactly_at_window():
    latency = (3 * constants.INC_NOM) >> 24
    window = constants.PPS_WINDOW_RESET
    outcomes = {}
    for error in (window, window + 1, -window, -window - 1):
        tb = sla.TimeBase()
        edge = 1_000_000
        tb.set_time(0, 20, fraction_for(latency + error, edge + 3))
        tb.pps(edge)
        tb.advance(edge + 10)
        record, = tb.records
        assert record.error == error
        outcomes[error] = record.outcome
    report(f"errors and outcomes {outcomes}")
    assert list(outcomes.values()) == ["accept", "reject", "accept", "reject"]


def test_pps_consistent_rejects_across_wrap():
    tb = sla.TimeBase()
    second = 82_944_000
    edge = 1_000_000
    tb.set_time(0, 30, fraction_for(0x7FFF_FFFF - 20, edge + 3))
    for n in range(3):
        tb.pps(edge + n * (second + 1))
    tb.advance(edge + 3 * second)
    fracs = [r.frac for r in tb.records]
    outcomes = [r.outcome for r in tb.records]
    report(f"fractions {fracs}: {outcomes}")
    assert fracs[0] == 0x7FFF_FFFF - 20 and fracs[1] < 0
    assert outcomes == ["reject", "reject", "reacquire"]
    assert tb.tod(edge + 2 * (second + 1) + 3) >> 32 == 33


def test_tod_write_wins_over_pps_load():
    tb = sla.TimeBase()
    tb.set_time(0, 50, 0)
    edge = 82_944_000 + 500
    tb.pps(edge)
    tb.set_time(edge + 3, 77, 0x1234_0000)
    tb.advance(edge + 10)
    record, = tb.records
    report(f"edge {record.outcome} with error {record.error}, ToD {tb.tod(edge + 3):#x}")
    assert record.outcome == "accept"
    assert tb.tod(edge + 3) == 77 << 32 | 0x1234_0000
    assert tb.inc(edge + 3) == record.inc_after != constants.INC_NOM
    assert tb.status(edge + 3) >> 16 & 0xFF == 1


def test_gps_second_write_in_cycle_of_edge():
    tb = sla.TimeBase()
    tb.write(100, "GPS_SECOND", 500)
    tb.pps(1000)
    tb.write(1003, "GPS_SECOND", 900)
    tb.advance(2000)
    assert [r.outcome for r in tb.records] == ["acquire"]
    assert tb.tod(1003) >> 32 == 500
    assert tb.status(2000) & 3 == 3

    tb = sla.TimeBase()
    tb.set_time(0, 60, 0)
    edge = 82_944_000 + 40_000
    tb.pps(edge)
    tb.write(edge + 3, "GPS_SECOND", 61)
    tb.advance(edge + 10)
    report(f"edge {tb.records[0].outcome} in the cycle of a GPS_SECOND write: status {tb.status(edge + 10):#x}")
    assert tb.records[0].outcome == "reject"
    assert tb.status(edge + 10) >> 8 & 0xFF == 1
