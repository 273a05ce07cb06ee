# Time base and 1PPS discipline
import heapq
from dataclasses import dataclass

from .constants import (INC_CLAMP_HIGH, INC_CLAMP_LOW, INC_NOM, PPS_LATENCY, PPS_REACQUIRE_RESET,
                        PPS_WINDOW_RESET, TICK_CYCLES, clamp, signed, wrap)

ACC_BITS = 88


@dataclass
class PpsRecord:
    """Outcome of one 1PPS edge: ``cycle`` is the load cycle, ``outcome`` one of
    acquire, accept, reject, reacquire, ignore."""
    cycle: int
    outcome: str
    frac: int
    error: int
    inc_before: int
    inc_after: int
    acc_before: int
    acc_after: int


class TimeBase:
    """Time of day accumulator, increment and 1PPS handling, evaluated lazily.

    A cycle number counts core cycles from 0, the first cycle after core reset
    release, in which ``tick_count`` is 0. ``acc(t)`` and ``inc(t)`` are the
    register values during cycle t. Events are scheduled with ``set_time``,
    ``pps`` and ``write`` in any order before the cycles they affect are queried;
    queries must not go back past an event that has already been applied.
    """

    def __init__(self):
        self.acc_ref = 0
        self.cycle_ref = 0
        self.inc_value = INC_NOM
        self.valid = False
        self.pending = False
        self.gps_second = 0
        self.window = PPS_WINDOW_RESET
        self.reacquire = PPS_REACQUIRE_RESET
        self.accepted = 0
        self.rejected = 0
        self.consecutive = 0
        self.last_reject_frac = None
        self.records = []
        self._events = []
        self._sequence = 0
        self._applied = -1

    # schedule events
    def _push(self, cycle, priority, kind, value):
        if cycle <= self._applied:
            raise ValueError(f"event at cycle {cycle} is behind the time base (cycle {self._applied})")
        heapq.heappush(self._events, (cycle, priority, self._sequence, kind, value))
        self._sequence += 1

    def set_time(self, cycle, seconds, fraction):
        """Load the ToD so that cycle ``cycle`` holds {seconds, fraction, 24'd0}; the time becomes valid."""
        self._push(cycle, 2, "tod", (wrap(seconds, 32), wrap(fraction, 32)))

    def pps(self, cycle):
        """A 1PPS rising edge first sampled high by the synchronizer's first flip-flop at
        the clock edge that starts cycle ``cycle``. The edge is handled at the load cycle
        ``cycle + PPS_LATENCY``, the first cycle that holds the loaded value."""
        self._push(cycle + PPS_LATENCY, 0, "pps", None)

    def write(self, cycle, name, value):
        """Register write visible from cycle ``cycle``: GPS_SECOND, PPS_WINDOW or PPS_REACQUIRE."""
        if name not in ("GPS_SECOND", "PPS_WINDOW", "PPS_REACQUIRE"):
            raise ValueError(f"{name} is not a time base register")
        self._push(cycle, 1, name, wrap(value, 32))

    # queries
    def advance(self, cycle):
        while self._events and self._events[0][0] <= cycle:
            event_cycle, _, _, kind, value = heapq.heappop(self._events)
            self._apply(event_cycle, kind, value)
        self._applied = max(self._applied, cycle)

    def acc(self, cycle):
        """Accumulator value during cycle ``cycle`` (88 bits)."""
        self.advance(cycle)
        return self._segment(cycle)

    def tod(self, cycle):
        """ToD, acc[87:24], during cycle ``cycle``."""
        return self.acc(cycle) >> 24

    def inc(self, cycle):
        self.advance(cycle)
        return self.inc_value

    def time_valid(self, cycle):
        self.advance(cycle)
        return self.valid

    def tick(self, k):
        """(tick_time, span) latched at tick k (cycle 2160k)."""
        cycle = k * TICK_CYCLES
        acc = self.acc(cycle)
        return acc >> 24, (TICK_CYCLES * self.inc_value) >> 24

    def status(self, cycle):
        """TIME_STATUS register value during cycle ``cycle``."""
        self.advance(cycle)
        return int(self.valid) | int(self.pending) << 1 | self.rejected << 8 | self.accepted << 16

    # event handling
    def _segment(self, cycle):
        return wrap(self.acc_ref + (cycle - self.cycle_ref) * self.inc_value, ACC_BITS)

    def _load(self, cycle, acc):
        self.acc_ref = wrap(acc, ACC_BITS)
        self.cycle_ref = cycle

    def _apply(self, cycle, kind, value):
        if kind == "tod":
            seconds, fraction = value
            self._load(cycle, seconds << 56 | fraction << 24)
            self.valid = True
        elif kind == "GPS_SECOND":
            self.gps_second = value
            self.pending = True
            # An edge loaded in the same cycle used the old second but still counts after the clear.
            same = [record.outcome for record in self.records if record.cycle == cycle]
            self.accepted = int("accept" in same)
            self.rejected = int("reject" in same or "reacquire" in same)
        elif kind == "PPS_WINDOW":
            self.window = value
        elif kind == "PPS_REACQUIRE":
            self.reacquire = value & 0xF
        else:
            self._edge(cycle)

    def _edge(self, cycle):
        old = self._segment(cycle)
        inc_before = self.inc_value
        frac = signed(old >> 24, 32)
        error = frac - ((PPS_LATENCY * inc_before) >> 24)
        nearest = wrap((old >> 56) + (old >> 55 & 1), 32)
        latency = PPS_LATENCY * inc_before

        if not self.valid:
            if not self.pending:
                outcome = "ignore"
            else:
                self._load(cycle, (self.gps_second << 56) + latency)
                self.valid = True
                self.pending = False
                outcome = "acquire"
        elif abs(error) <= self.window:
            self._load(cycle, (nearest << 56) + latency)
            self.inc_value = wrap(inc_before - clamp(error >> 2, INC_CLAMP_LOW, INC_CLAMP_HIGH), 32)
            self.accepted = min(self.accepted + 1, 255)
            self.consecutive = 0
            outcome = "accept"
        else:
            self.rejected = min(self.rejected + 1, 255)
            near_last = (self.last_reject_frac is not None
                         and abs(signed(frac - self.last_reject_frac, 32)) <= self.window)
            self.consecutive = self.consecutive + 1 if near_last else 1
            self.last_reject_frac = frac
            outcome = "reject"
            if self.reacquire and self.consecutive >= self.reacquire:
                second = self.gps_second if self.pending else nearest
                self._load(cycle, (second << 56) + latency)
                self.pending = False
                self.consecutive = 0
                outcome = "reacquire"

        self.records.append(PpsRecord(cycle, outcome, frac, error, inc_before, self.inc_value,
                                      old, self._segment(cycle)))
