# Block-level driver of the transmit path
import heapq
from dataclasses import dataclass, field

import numpy as np

from .constants import (ADMIT_LATENCY, CARRIERS, SLOT_CYCLES, STORE_DIBITS, TICK_CYCLES,
                        TXCLK_FIRST_RISE, check_order, group_delay, lane_delay, wrap)
from .engine import CarrierEngine
from .frames import CarrierQueue
from .lane import PIN_OFFSET, Lane, pin_stream
from .registers import RegisterHistory, register_name
from .scheduler import launch_time, position, slew, target_adjustment
from .timebase import TimeBase

IDLE, WAITING, ACTIVE = 0, 1, 2


@dataclass
class SlotRecord:
    """What the scheduler and engine did for one carrier in one tick period.

    ``tick`` is the tick whose lane input sample the slot produced (period tick - 1) and
    ``cycle`` the slot cycle. ``op`` is idle, start or run. ``distance`` is d after
    saturation, ``index`` and ``mu`` are I and mu (all None without a stream), ``n_e`` is
    the stream index after the op, ``state`` the carrier state after the slot (0 idle,
    1 waiting, 2 active), ``sample`` the lane input sample z[tick] and ``requests`` the
    dibit port requests of the op (see CarrierEngine).
    """
    tick: int
    cycle: int
    op: str
    state: int
    adjustment: int
    distance: int
    index: int
    mu: int
    n_e: int
    sample: tuple
    requests: list


@dataclass
class StreamRecord:
    """One stream: its timestamp, time match tick (the tick of its first lane input sample),
    start index, modulation, and when it ended (the first tick of zero samples after it)."""
    carrier: int
    ts: int
    time_match: int
    index: int
    mu: int
    cqpsk: bool
    adjustment: int
    end_tick: int = None
    symbols: int = None
    late: bool = field(init=False)

    def __post_init__(self):
        self.late = self.index > 0


class Block:
    """Reference model of the transmit path of cleburne_sla at the ports.

    Cycles count core cycles from 0, the first cycle after core reset release (tick 0).
    Schedule inputs with ``set_time``, ``pps``, ``write`` and ``send_frame``, then call
    ``run(ticks)``. Runs can be repeated, and more inputs can be scheduled between them,
    as long as each input lies after the cycles already simulated. Results:

    - ``lane_output(lane)``: output samples v[t] (I, Q) of a lane, t = 0 to 540 * ticks - 1.
      Sample t leaves the pins in cycles 4t + 6 to 4t + 9.
    - ``pins(lane, start, stop)``: txclk and lane byte per core cycle.
    - ``lane_input(carrier)``: the lane input samples z[k] (I, Q) per tick.
    - ``streams(carrier)`` and ``time_matches(carrier)``: streams and their time match ticks.
    - ``drops(carrier)``, ``admits(carrier)`` and ``decisions``: frame admission.
    - ``trace[carrier]``: a SlotRecord per tick period.

    Lane n carries carrier n. ``admit_latency`` is the number of cycles from the header
    word's acceptance to the decision cycle whose ToD is ``now``. In tick period k the
    scheduler takes carrier c's registers (OFFSET, TRIM, MODULATION) and queue at cycle
    2160k + 256c + ``slot_offset``, and the engine takes its dibits in that cycle, ahead of
    a frame decided in the same cycle. ``txclk_first_rise`` is the first cycle in which
    txclk is high after reset (2 mod 4, so that it carries beat 0).
    """

    def __init__(self, cic_order=4, admit_latency=ADMIT_LATENCY, txclk_first_rise=TXCLK_FIRST_RISE,
                 slot_offset=0):
        check_order(cic_order)
        if txclk_first_rise % 4 != 2:
            raise ValueError("the first rising txclk edge must carry beat 0 (cycle 2 mod 4)")
        self.cic_order = cic_order
        self.admit_latency = admit_latency
        if not 0 <= slot_offset < SLOT_CYCLES:
            raise ValueError("slot_offset must lie within the slot")
        self.slot_offset = slot_offset
        self.txclk_first_rise = txclk_first_rise
        self.group_delay = group_delay(cic_order)
        self.lane_delay = lane_delay(cic_order)

        self.timebase = TimeBase()
        self.registers = RegisterHistory()
        self.queues = [CarrierQueue(c) for c in range(CARRIERS)]
        self.engines = [CarrierEngine(queue) for queue in self.queues]
        self.lanes = [(Lane(cic_order), Lane(cic_order)) for _ in range(CARRIERS)]

        self.ticks = 0
        self.tick_times = []
        self.decisions = []
        self.trace = [[] for _ in range(CARRIERS)]
        self.stream_log = [[] for _ in range(CARRIERS)]
        self.status_clears = [[] for _ in range(CARRIERS)]

        self._frames = []
        self._sequence = 0
        self._state = [IDLE] * CARRIERS
        self._adjustment = [0] * CARRIERS
        self._stream_ts = [0] * CARRIERS
        self._current = [None] * CARRIERS
        self._z = [[(0, 0)] for _ in range(CARRIERS)]
        self._v = [([], []) for _ in range(CARRIERS)]
        self._boundary = 0

    # inputs
    def _check_cycle(self, cycle):
        if cycle < self._boundary:
            raise ValueError(f"cycle {cycle} is before the simulated boundary {self._boundary}")

    def set_time(self, cycle, seconds, fraction=0):
        """Write TOD_SECONDS and TOD_FRACTION so that cycle ``cycle`` holds the new ToD."""
        self._check_cycle(cycle)
        self.timebase.set_time(cycle, seconds, fraction)

    def pps(self, cycle):
        """1PPS edge whose first synchronizer flip-flop samples high at the start of ``cycle``."""
        self._check_cycle(cycle)
        self.timebase.pps(cycle)

    def write(self, cycle, register, value):
        """Register write whose new value is in place from cycle ``cycle``.

        ``register`` is a name (MODULATION, OFFSET_3, TRIM_3, NOMINAL_3, SERVO_GAIN,
        GPS_SECOND, PPS_WINDOW, PPS_REACQUIRE, CARRIER_STATUS_3) or its address.
        Use ``set_time`` for TOD_SECONDS and TOD_FRACTION.
        """
        self._check_cycle(cycle)
        name = register_name(register)
        if name in ("GPS_SECOND", "PPS_WINDOW", "PPS_REACQUIRE"):
            self.timebase.write(cycle, name, value)
        elif name.startswith("CARRIER_STATUS_"):
            self.status_clears[int(name[-1])].append(cycle)
        self.registers.write(cycle, name, value)

    def send_frame(self, cycle, carrier, ts, dibits):
        """Frame whose header word is accepted in cycle ``cycle``; decided at cycle + admit_latency.

        ``ts`` is the 64-bit timestamp and ``dibits`` a sequence of values 0 to 3 (the
        dibit's bit 1 is the higher frame bit). The model assumes the dibit words follow
        the header closely enough to be stored before the engine needs them.
        """
        decision = cycle + self.admit_latency
        self._check_cycle(decision)
        if not 0 <= carrier < CARRIERS:
            raise ValueError(f"carrier {carrier} is outside 0 to 7")
        heapq.heappush(self._frames, (decision, self._sequence, carrier, wrap(ts, 64), list(dibits)))
        self._sequence += 1

    # simulation
    def run(self, ticks):
        """Simulate tick periods self.ticks to self.ticks + ticks - 1 and the lanes over those ticks."""
        first = self.ticks
        for k in range(first, first + ticks):
            base = k * TICK_CYCLES
            self._decide(base)
            self.tick_times.append(self.timebase.tick(k))
            for carrier in range(CARRIERS):
                slot = base + SLOT_CYCLES * carrier + self.slot_offset
                self._decide(slot)
                self._slot(k, carrier, slot)
        self.ticks += ticks
        self._boundary = self.ticks * TICK_CYCLES

        for carrier in range(CARRIERS):
            samples = self._z[carrier][first:self.ticks]
            for part in (0, 1):
                lane = self.lanes[carrier][part]
                self._v[carrier][part].append(lane.process(sample[part] for sample in samples))
        return self

    def _decide(self, limit):
        while self._frames and self._frames[0][0] < limit:
            cycle, _, carrier, ts, dibits = heapq.heappop(self._frames)
            now = self.timebase.tod(cycle)
            valid = self.timebase.time_valid(cycle)
            self.decisions.append(self.queues[carrier].admit(cycle, ts, dibits, now, valid))

    def _slot(self, k, carrier, cycle):
        tick_time, span = self.tick_times[k]
        offset = self.registers.value(f"OFFSET_{carrier}", cycle)
        trim = self.registers.value(f"TRIM_{carrier}", cycle)
        cqpsk = bool(self.registers.value("MODULATION", cycle) >> carrier & 1)
        target = target_adjustment(offset, trim)
        queue = self.queues[carrier]
        engine = self.engines[carrier]
        index = mu = distance = None

        if self._state[carrier] == ACTIVE:
            self._adjustment[carrier] = slew(self._adjustment[carrier], target)
            launch = launch_time(self._stream_ts[carrier], self._adjustment[carrier], self.group_delay)
            index, mu, distance = position(tick_time, span, launch)
            sample = engine.run(index, mu)
            op = "run"
        elif queue.head() is not None:
            head = queue.head()
            self._adjustment[carrier] = target
            self._stream_ts[carrier] = head.ts
            launch = launch_time(head.ts, target, self.group_delay)
            index, mu, distance = position(tick_time, span, launch)
            if index >= 0:
                sample = engine.start(index, mu, cqpsk)
                op = "start"
                self._state[carrier] = ACTIVE
                record = StreamRecord(carrier, head.ts, k + 1, index, mu, cqpsk, target)
                self.stream_log[carrier].append(record)
                self._current[carrier] = record
            else:
                sample = engine.idle()
                op = "idle"
                self._state[carrier] = WAITING
        else:
            self._adjustment[carrier] = target
            sample = engine.idle()
            op = "idle"
            self._state[carrier] = IDLE

        if op != "idle" and engine.ended:
            record = self._current[carrier]
            record.end_tick = k + 1
            record.symbols = engine.total
            self._state[carrier] = WAITING if queue.head() is not None else IDLE

        self._z[carrier].append(sample)
        self.trace[carrier].append(SlotRecord(k + 1, cycle, op, self._state[carrier], self._adjustment[carrier],
                                              distance, index, mu, engine.n_e if op != "idle" else None, sample,
                                              list(engine.requests)))

    # results
    def lane_output(self, lane):
        """(I, Q) int64 arrays of output samples v[t] of a lane, t = 0 to 540 * ticks - 1."""
        parts = self._v[lane]
        return tuple(np.concatenate(part) if part else np.zeros(0, dtype=np.int64) for part in parts)

    def lane_input(self, carrier):
        """(I, Q) int64 arrays of lane input samples z[k] of a carrier, k = 0 to ticks - 1."""
        samples = np.array(self._z[carrier][:self.ticks], dtype=np.int64).reshape(-1, 2)
        return samples[:, 0], samples[:, 1]

    def comp_output(self, lane):
        """(I, Q) lists of compensation filter outputs w[k] per tick."""
        return tuple(list(self.lanes[lane][part].comp_out) for part in (0, 1))

    def pins(self, lane, start=0, stop=None):
        """(txclk, data) uint8 arrays of a lane per core cycle, start to stop - 1."""
        lane_i, lane_q = self.lane_output(lane)
        return pin_stream(lane_i, lane_q, start, stop, self.txclk_first_rise)

    def streams(self, carrier):
        """StreamRecord list of a carrier in time-match order."""
        return list(self.stream_log[carrier])

    def time_matches(self, carrier):
        """Time match ticks of a carrier's streams."""
        return [record.time_match for record in self.stream_log[carrier]]

    def drops(self, carrier):
        return sum(1 for d in self.decisions if d.carrier == carrier and not d.admitted)

    def admits(self, carrier):
        return sum(1 for d in self.decisions if d.carrier == carrier and d.admitted)

    def carrier_status(self, carrier, cycle):
        """CARRIER_STATUS_c as read in cycle ``cycle``: the state left by the last slot before
        that cycle, the modulation of the last stream started by then, and the drop and admit
        counts of decisions since the last write to the register."""
        clears = [c for c in self.status_clears[carrier] if c <= cycle]
        since = max(clears) if clears else -1
        counted = [d for d in self.decisions if d.carrier == carrier and since <= d.cycle <= cycle]
        dropped = min(255, sum(1 for d in counted if not d.admitted))
        admitted = min(255, sum(1 for d in counted if d.admitted))
        before = [record for record in self.trace[carrier] if record.cycle < cycle]
        state = before[-1].state if before else IDLE
        started = [s for s in self.stream_log[carrier] if before and s.time_match <= before[-1].tick]
        cqpsk = started[-1].cqpsk if started else False
        return state | int(cqpsk) << 2 | dropped << 8 | admitted << 16

    def queue_free(self, carrier):
        """Free dibits of a carrier's store at the end of the simulated ticks."""
        return STORE_DIBITS - self.queues[carrier].used

    def tod(self, cycle):
        """ToD during a simulated cycle."""
        return self.timebase.tod(cycle)

    @staticmethod
    def output_time(t):
        """First pin cycle of output sample t."""
        return 4 * t + PIN_OFFSET

    def time_status(self, cycle):
        """TIME_STATUS during a simulated cycle."""
        return self.timebase.status(cycle)

    def increment(self, cycle):
        """INCREMENT during a simulated cycle."""
        return self.timebase.inc(cycle)
