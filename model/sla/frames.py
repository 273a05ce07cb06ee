# Frame admission and carrier queues
from collections import deque
from dataclasses import dataclass

from .constants import (AHEAD_LIMIT, DESCRIPTORS, SAMPLE_HZ, STORE_DIBITS, SYMBOL_UNITS, signed, wrap)


@dataclass
class Descriptor:
    """One queued stream: timestamp, first dibit in the ring, dibit count and dibits consumed."""
    ts: int
    start: int
    count: int
    consumed: int = 0

    def remaining(self):
        return self.count - self.consumed


@dataclass
class Decision:
    """Admission outcome of one frame header."""
    cycle: int
    carrier: int
    ts: int
    dibits: int
    admitted: bool
    reason: str


def continues(ts, stream_ts, stream_dibits):
    """Continuation test of a frame at ``ts`` against a stream of ``stream_dibits`` dibits from ``stream_ts``."""
    delta = signed(ts - stream_ts, 64) * SAMPLE_HZ
    return abs(delta - 8 * stream_dibits * 2 ** 32) < 2 ** 31


class CarrierQueue:
    """Descriptor ring (five descriptors) and dibit ring (3,840 dibits) of one carrier."""

    def __init__(self, carrier):
        self.carrier = carrier
        self.ring = [0] * STORE_DIBITS
        self.tail = 0
        self.used = 0
        self.descriptors = deque()

    def free(self):
        return STORE_DIBITS - self.used

    def admit(self, cycle, ts, dibits, now, valid):
        """Decide a frame at its header and store its dibits if admitted. Returns a Decision."""
        count = len(dibits)
        ts = wrap(ts, 64)

        # drop rules
        reason = None
        if not valid:
            reason = "time not valid"
        elif count == 0 or count > STORE_DIBITS:
            reason = "bad length"
        elif signed(ts - now, 64) > AHEAD_LIMIT:
            reason = "too far ahead"
        elif signed(ts + count * SYMBOL_UNITS - now, 64) < 0:
            reason = "ended"

        extend = None
        if reason is None:
            last = self.descriptors[-1] if self.descriptors else None
            if last is not None and last.remaining() > 0 and continues(ts, last.ts, last.count):
                extend = last
            if self.free() < count:
                reason = "no dibit room"
            elif extend is None and len(self.descriptors) >= DESCRIPTORS:
                reason = "no descriptor"

        if reason is not None:
            return Decision(cycle, self.carrier, ts, count, False, reason)

        # store dibits
        if extend is None:
            self.descriptors.append(Descriptor(ts, self.tail, count))
            kind = "new stream"
        else:
            extend.count += count
            kind = "continues"
        for value in dibits:
            self.ring[self.tail] = value & 3
            self.tail = (self.tail + 1) % STORE_DIBITS
        self.used += count
        return Decision(cycle, self.carrier, ts, count, True, kind)

    # engine dibit port
    def head(self):
        return self.descriptors[0] if self.descriptors else None

    def take(self):
        """Take one dibit of the head descriptor; None when it has none left (retired)."""
        descriptor = self.descriptors[0]
        if descriptor.remaining() == 0:
            self.descriptors.popleft()
            return None
        value = self.ring[(descriptor.start + descriptor.consumed) % STORE_DIBITS]
        descriptor.consumed += 1
        self.used -= 1
        return value

    def skip(self, count):
        """Discard ``count`` dibits of the head descriptor. Returns the descriptor's dibit
        count if it ran out (and was retired), else None."""
        descriptor = self.descriptors[0]
        if descriptor.remaining() >= count:
            descriptor.consumed += count
            self.used -= count
            return None
        self.used -= descriptor.remaining()
        self.descriptors.popleft()
        return descriptor.count


def frame_words(carrier, ts, dibits, count=None):
    """64-bit frame words: header, timestamp and dibit words (dibit i of a word in bits 2i+1:2i).

    ``count`` overrides the header's dibit count D (for malformed frames); it defaults
    to len(dibits).
    """
    if count is None:
        count = len(dibits)
    words = [(carrier & 7) | (count & 0xFFF) << 16, wrap(ts, 64)]
    for first in range(0, len(dibits), 32):
        word = 0
        for i, value in enumerate(dibits[first:first + 32]):
            word |= (value & 3) << (2 * i)
        words.append(word)
    return words
