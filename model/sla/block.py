# Block-level driver of the transmit path
import heapq
from dataclasses import dataclass, field

import numpy as np

from .constants import (ADMIT_LATENCY, BASE_CYCLE, CARRIERS, CIC_ORDER_DEFAULT, COMMIT_LATENCY, ENGINE_OFFSET,
                        SLOT_CYCLES, SNAPSHOT_LEAD, STORE_DIBITS, STORE_LATENCY, TICK_CYCLES, TXCLK_FIRST_RISE,
                        check_order, group_delay, lane_delay, wrap)
from .engine import CarrierEngine
from .frames import CarrierQueue
from .lane import PIN_OFFSET, Lane, pin_stream
from .registers import RegisterHistory, register_name
from .scheduler import launch_time, position, predicted_base, slew, target_adjustment
from .timebase import TimeBase

IDLE, WAITING, ACTIVE = 0, 1, 2

# order of events in one cycle: the engine's takes come before a commit, and a
# snapshot sees the commits of its own cycle
EARLY, ENGINE, COMMIT, SNAPSHOT = 0, 1, 2, 3


@dataclass
class SlotRecord:
    """What the scheduler and engine did for one carrier in one tick period.

    ``tick`` is the tick whose lane input sample the slot produced (period tick - 1) and
    ``cycle`` the slot cycle. ``op`` is idle, start, run, or none when no command was
    issued (carrier 0 in the first period after reset), in which case the lane takes its
    previous sample again. ``distance`` is d as used (saturated while waiting, modulo 2^48
    while running), ``index`` and ``mu`` are I and mu (all None without a stream), ``n_e``
    is the stream index after the op, ``state`` the carrier state after the slot (0 idle,
    1 waiting, 2 active), ``sample`` the lane input sample z[tick] and ``requests`` the
    dibit port requests of the op (see CarrierEngine). ``snapshot`` is the cycle at which
    the scheduler took the registers and head descriptor, and ``base`` the B it used.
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
    snapshot: int = None
    base: int = None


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

    Lane n carries carrier n. The timing parameters are cycle counts of the RTL's
    pipelines:

    - ``admit_latency``: from the header word's acceptance to the cycle whose ToD is
      ``now`` and whose time valid flag is taken.
    - ``commit_latency``: from the header word's acceptance to the cycle in which the
      room, descriptor and continuation conditions are taken (21 to 39 in the RTL).
    - ``store_latency``: from the acceptance of a frame's last dibit word to the first
      scheduler snapshot that sees its new head descriptor.
    - ``engine_offset``: cycle within carrier c's slot at which the engine takes all its
      dibits, ahead of a frame committed in the same cycle (0 to 191).
    - ``txclk_first_rise``: first cycle in which txclk is high after reset (2 mod 4, so
      that it carries beat 0).

    The scheduler takes carrier c's OFFSET, TRIM, MODULATION and head descriptor 64 cycles
    before the carrier's slot (cycle 2096 of the previous period for carrier 0), and forms
    B at cycle 2048 of each period. B is zero in period 0, and carrier 0 gets no command
    in period 0.
    """

    def __init__(self, cic_order=CIC_ORDER_DEFAULT, admit_latency=ADMIT_LATENCY, commit_latency=COMMIT_LATENCY,
                 store_latency=STORE_LATENCY, engine_offset=ENGINE_OFFSET, txclk_first_rise=TXCLK_FIRST_RISE):
        check_order(cic_order)
        if txclk_first_rise % 4 != 2:
            raise ValueError("the first rising txclk edge must carry beat 0 (cycle 2 mod 4)")
        if not 0 <= admit_latency <= commit_latency:
            raise ValueError("the queue state is taken after now, so admit_latency <= commit_latency")
        if not 0 <= engine_offset < SLOT_CYCLES - SNAPSHOT_LEAD:
            raise ValueError("engine_offset must lie before the next carrier's snapshot")
        self.cic_order = cic_order
        self.admit_latency = admit_latency
        self.commit_latency = commit_latency
        self.store_latency = store_latency
        self.engine_offset = engine_offset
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
        self.bases = []
        self.decisions = []
        self.trace = [[] for _ in range(CARRIERS)]
        self.stream_log = [[] for _ in range(CARRIERS)]
        self.status_clears = [[] for _ in range(CARRIERS)]

        self._events = []
        self._sequence = 0
        self._base = 0
        self._command = [None] * CARRIERS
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

    def send_frame(self, cycle, carrier, ts, dibits, last_word=None):
        """Frame whose header word is accepted in cycle ``cycle``.

        ``ts`` is the 64-bit timestamp and ``dibits`` a sequence of values 0 to 3 (the
        dibit's bit 1 is the higher frame bit). ``now`` is the ToD at cycle + admit_latency
        and the queue state is taken at cycle + commit_latency. ``last_word`` is the cycle
        in which the frame's last dibit word is accepted. Without it the words are taken
        to follow as fast as the writer stores them, which gives
        cycle + commit_latency + 7 + 2 * max(words, 3) for a frame of ``words`` dibit words.
        A new head descriptor is seen by the scheduler from last_word + store_latency.
        """
        dibits = list(dibits)
        sample = cycle + self.admit_latency
        self._check_cycle(sample)
        if not 0 <= carrier < CARRIERS:
            raise ValueError(f"carrier {carrier} is outside 0 to 7")
        commit = cycle + self.commit_latency
        if last_word is None:
            words = -(-len(dibits) // 32)
            last_word = commit + 7 + 2 * max(words, 3)
        frame = {"carrier": carrier, "ts": wrap(ts, 64), "dibits": dibits, "header": cycle,
                 "commit": commit, "visible": last_word + self.store_latency}
        self._push(sample, EARLY, "sample", frame)
        return commit

    # simulation
    def _push(self, cycle, priority, kind, value=None):
        heapq.heappush(self._events, (cycle, priority, self._sequence, kind, value))
        self._sequence += 1

    def run(self, ticks):
        """Simulate tick periods self.ticks to self.ticks + ticks - 1 and the lanes over those ticks."""
        first = self.ticks
        for k in range(first, first + ticks):
            base = k * TICK_CYCLES
            self._push(base, EARLY, "tick", k)
            self._push(base + BASE_CYCLE, EARLY, "base", k)
            for carrier in range(CARRIERS):
                self._push(base + SLOT_CYCLES * carrier + self.engine_offset, ENGINE, "engine", (k, carrier))
                if carrier:
                    self._push(base + SLOT_CYCLES * carrier - SNAPSHOT_LEAD, SNAPSHOT, "snapshot", (k, carrier))
            self._push(base + TICK_CYCLES - SNAPSHOT_LEAD, SNAPSHOT, "snapshot", (k + 1, 0))

            while self._events and self._events[0][0] < base + TICK_CYCLES:
                cycle, _, _, kind, value = heapq.heappop(self._events)
                self._handle(cycle, kind, value)
        self.ticks += ticks
        self._boundary = self.ticks * TICK_CYCLES

        for carrier in range(CARRIERS):
            samples = self._z[carrier][first:self.ticks]
            for part in (0, 1):
                lane = self.lanes[carrier][part]
                self._v[carrier][part].append(lane.process(sample[part] for sample in samples))
        return self

    def _handle(self, cycle, kind, value):
        if kind == "tick":
            self.tick_times.append(self.timebase.tick(value))
        elif kind == "base":
            tick_time, span = self.tick_times[value]
            self._base = predicted_base(tick_time, span)
            self.bases.append(self._base)
        elif kind == "sample":
            value["now"] = self.timebase.tod(cycle)
            value["valid"] = self.timebase.time_valid(cycle)
            self._push(value["commit"], COMMIT, "commit", value)
        elif kind == "commit":
            queue = self.queues[value["carrier"]]
            reason = queue.screen(value["ts"], len(value["dibits"]), value["now"], value["valid"])
            self.decisions.append(queue.commit(cycle, value["ts"], value["dibits"], reason,
                                               value["visible"], value["now"]))
        elif kind == "snapshot":
            self._snapshot(cycle, *value)
        else:
            self._slot(cycle, *value)

    def _snapshot(self, cycle, k, carrier):
        """Registers, head descriptor and position of a carrier for its slot in period k."""
        offset = self.registers.value(f"OFFSET_{carrier}", cycle)
        trim = self.registers.value(f"TRIM_{carrier}", cycle)
        cqpsk = bool(self.registers.value("MODULATION", cycle) >> carrier & 1)
        target = target_adjustment(offset, trim)
        queue = self.queues[carrier]
        command = {"snapshot": cycle, "base": self._base, "op": "idle", "index": None, "mu": None,
                   "distance": None, "cqpsk": cqpsk}

        # adjustment first, then the position with it
        if self._state[carrier] == ACTIVE:
            self._adjustment[carrier] = slew(self._adjustment[carrier], target)
            command["op"] = "run"
        else:
            self._adjustment[carrier] = target
            head = queue.visible_head(cycle)
            if head is not None:
                self._stream_ts[carrier] = head.ts
                command["op"] = "wait"
            else:
                self._state[carrier] = WAITING if queue.head() is not None else IDLE
        command["adjustment"] = self._adjustment[carrier]

        if command["op"] != "idle":
            launch = launch_time(self._stream_ts[carrier], self._adjustment[carrier], self.group_delay)
            index, mu, distance = position(self._base, launch, running=command["op"] == "run")
            command.update(index=index, mu=mu, distance=distance)
            if command["op"] == "wait":
                if index >= 0:
                    command["op"] = "start"
                    self._state[carrier] = ACTIVE
                else:
                    command["op"] = "idle"
                    self._state[carrier] = WAITING
        self._command[carrier] = command

    def _slot(self, cycle, k, carrier):
        command = self._command[carrier]
        self._command[carrier] = None
        engine = self.engines[carrier]
        queue = self.queues[carrier]
        slot = k * TICK_CYCLES + SLOT_CYCLES * carrier

        # no command: the lane takes its previous sample again
        if command is None:
            sample = self._z[carrier][-1]
            self._z[carrier].append(sample)
            self.trace[carrier].append(SlotRecord(k + 1, slot, "none", self._state[carrier],
                                                  self._adjustment[carrier], None, None, None, None, sample, []))
            return

        op = command["op"]
        index, mu = command["index"], command["mu"]
        if op == "run":
            sample = engine.run(index, mu)
        elif op == "start":
            sample = engine.start(index, mu, command["cqpsk"])
            record = StreamRecord(carrier, self._stream_ts[carrier], k + 1, index, mu, command["cqpsk"],
                                  command["adjustment"])
            self.stream_log[carrier].append(record)
            self._current[carrier] = record
        else:
            sample = engine.idle()

        if op != "idle" and engine.ended:
            record = self._current[carrier]
            record.end_tick = k + 1
            record.symbols = engine.total
            self._state[carrier] = WAITING if queue.head() is not None else IDLE

        self._z[carrier].append(sample)
        self.trace[carrier].append(SlotRecord(k + 1, slot, op, self._state[carrier], command["adjustment"],
                                              command["distance"], index, mu,
                                              engine.n_e if op != "idle" else None, sample,
                                              list(engine.requests), command["snapshot"], command["base"]))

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
        counts of decisions since the last write to the register. A decision's count pulse
        comes two cycles after its queue state is taken."""
        clears = [c for c in self.status_clears[carrier] if c <= cycle]
        since = max(clears) if clears else -1
        counted = [d for d in self.decisions if d.carrier == carrier and since <= d.cycle + 2 <= cycle]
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
