# Frame admission and carrier queues
from collections import deque
from dataclasses import dataclass

from .constants import (AHEAD_LIMIT, DESCRIPTORS, PRODUCT_BITS, SAMPLE_HZ, STORE_DIBITS, STREAM_DIBIT_BITS, SYMBOL_UNITS,
                        signed, wrap)


@dataclass
class Descriptor:
    """One queued stream: timestamp, first dibit in the ring, dibit count and dibits consumed.
    ``visible`` is the first scheduler snapshot cycle that sees the descriptor at the head."""
    ts: int
    start: int
    count: int
    consumed: int = 0
    visible: int = 0

    def remaining(self):
        return self.count - self.consumed


@dataclass
class Decision:
    """Admission outcome of one frame header. ``cycle`` is the cycle in which the queue
    state was taken (the count pulses two cycles later), ``now`` the ToD of the time rules
    and ``visible`` the descriptor's first visible snapshot cycle (new streams only)."""
    cycle: int
    carrier: int
    ts: int
    dibits: int
    admitted: bool
    reason: str
    now: int = None
    visible: int = None


def continues(ts, stream_ts, stream_dibits):
    """Continuation test of a frame at ``ts`` against a stream of ``stream_dibits`` dibits from ``stream_ts``.

    Both terms are taken modulo 2^56, with the dibit count modulo 2^21, so a stream can
    continue for any length of time.
    """
    delta = wrap((ts - stream_ts) * SAMPLE_HZ, PRODUCT_BITS)
    length = wrap(stream_dibits, STREAM_DIBIT_BITS) << 35
    return abs(signed(delta - length, PRODUCT_BITS)) < 2 ** 31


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

    @staticmethod
    def screen(ts, count, now, valid):
        """Rules taken with ``now`` and the time valid flag: the drop reason, or None."""
        ts = wrap(ts, 64)
        if not valid:
            return "time not valid"
        if count == 0 or count > STORE_DIBITS:
            return "bad length"
        if signed(ts - now, 64) > AHEAD_LIMIT:
            return "too far ahead"
        if signed(ts + count * SYMBOL_UNITS - now, 64) < 0:
            return "ended"
        return None

    def commit(self, cycle, ts, dibits, reason=None, visible=None, now=None):
        """Apply the room, descriptor and continuation rules to the queue as it stands in
        ``cycle``, after a ``screen`` that gave ``reason``, and store the dibits if the frame
        is admitted. A new descriptor is seen by the scheduler from cycle ``visible``
        (default ``cycle``). Returns a Decision."""
        count = len(dibits)
        ts = wrap(ts, 64)

        # room, descriptor and continuation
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
            return Decision(cycle, self.carrier, ts, count, False, reason, now)

        # store dibits
        if extend is None:
            visible = cycle if visible is None else visible
            self.descriptors.append(Descriptor(ts, self.tail, count, visible=visible))
            kind = "new stream"
        else:
            extend.count += count
            kind = "continues"
            visible = None
        for value in dibits:
            self.ring[self.tail] = value & 3
            self.tail = (self.tail + 1) % STORE_DIBITS
        self.used += count
        return Decision(cycle, self.carrier, ts, count, True, kind, now, visible)

    def admit(self, cycle, ts, dibits, now, valid):
        """Decide a frame with every rule taken in ``cycle``; the descriptor is visible at once."""
        return self.commit(cycle, ts, dibits, self.screen(ts, len(dibits), now, valid), now=now)

    def visible_head(self, cycle):
        """Head descriptor as the scheduler sees it in ``cycle``: None while a new head is
        still being stored."""
        head = self.head()
        return head if head is not None and head.visible <= cycle else None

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
