#!/usr/bin/env python3
"""Engine command and lane sample vectors for the shaping engine testbench.

Every slot of every tick gets one line: op, carrier, index, fraction, CQPSK,
the expected lane sample (I, Q), whether the stream ends in that slot, and a
shift of the carrier's stream index. The expected values come from the
reference model in model/sla.

With --wrap, some streams are moved by a shift of 2^24 or 2^23 less a multiple
of 8 samples after their start: the testbench adds the shift to the stored
n_e and n_last, and every later index of the stream carries it, so the stream
crosses the wrap of its indices while the samples stay those of the model.
"""
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sla.engine import CarrierEngine, ListSource  # noqa: E402

CARRIERS = 8
DIBITS_PER_CARRIER = 1 << 16
STREAMS_PER_CARRIER = 1 << 10
OP_IDLE, OP_START, OP_RUN = 0, 1, 2


def stream_plan(rng, carrier):
    """Length, start index and modulation of one stream."""
    cqpsk = rng.random() < 0.5 if carrier >= 2 else carrier == 1
    kind = rng.random()
    if kind < 0.15:
        length = rng.randint(1, 4)
    elif kind < 0.90:
        length = rng.randint(5, 25)
    else:
        length = rng.randint(40, 100)

    start = rng.random()
    if start < 0.03:
        index = rng.randint(40000, (1 << 23) - 1)
    elif start < 0.45:
        index = 0
    elif start < 0.75:
        index = rng.randint(1, 70)
    elif start < 0.9:
        index = rng.randint(70, 8 * length + 130)
    else:
        index = rng.randint(8 * length + 40, 8 * length + 400)
    return length, index, cqpsk


def index_step(rng):
    """Scheduler index step between ticks: mostly one, sometimes a slip or a jump."""
    value = rng.random()
    if value < 0.80:
        return 1
    if value < 0.87:
        return 0
    if value < 0.94:
        return 2
    if value < 0.97:
        return rng.randint(3, 9)
    return -rng.randint(1, 3)


def index_shift(rng, length):
    """Shift that moves a stream of ``length`` symbols across 2^24 or 2^23 during its run."""
    wrap = 1 << 24 if rng.random() < 0.7 else 1 << 23
    return wrap - 8 * rng.randint(1, length + 6)


def generate(ticks, seed, wrap=False):
    rng = random.Random(seed)
    engines = [CarrierEngine() for _ in range(CARRIERS)]
    dibits = [[] for _ in range(CARRIERS)]
    lengths = [[] for _ in range(CARRIERS)]
    state = [("gap", rng.randint(0, 3)) for _ in range(CARRIERS)]
    index = [0] * CARRIERS
    shift = [0] * CARRIERS
    fresh = [False] * CARRIERS
    slots = []
    counts = {"start": 0, "run": 0, "idle": 0, "end": 0, "late": 0, "skip": 0, "far": 0, "after": 0}
    if wrap:
        counts["wrap"] = 0

    for tick in range(ticks):
        for c in range(CARRIERS):
            engine = engines[c]
            mu = rng.randrange(1 << 16)
            phase, left = state[c]
            ended = 0
            cqpsk = 0
            moved = 0

            if phase == "after":
                # a run after the end gives a zero sample and no second end
                index[c] += 1
                op = OP_RUN
                sample = (0, 0)
                state[c] = ("after", left - 1) if left > 1 else ("gap", rng.randint(0, 3))
                counts["after"] += 1
            elif phase == "gap" and left > 0:
                op = OP_IDLE
                sample = engine.idle()
                state[c] = ("gap", left - 1)
                counts["idle"] += 1
            elif phase == "gap":
                length, index[c], cqpsk_stream = stream_plan(rng, c)
                stream = [rng.randrange(4) for _ in range(length)]
                dibits[c].extend(stream)
                lengths[c].append(length)
                engine.source = ListSource(stream)
                op = OP_START
                cqpsk = int(cqpsk_stream)
                sample = engine.start(index[c], mu, cqpsk_stream)
                counts["start"] += 1
                counts["late"] += index[c] > 0
                counts["skip"] += max(0, (index[c] - 1) // 8 - 7) > 0
                counts["far"] += index[c] >= 40000
                state[c] = ("run", 0)
                shift[c] = 0
                fresh[c] = not engine.ended
            else:
                if wrap and fresh[c] and rng.random() < 0.6:
                    moved = shift[c] = index_shift(rng, len(engine.source.dibits))
                    counts["wrap"] += 1
                fresh[c] = False
                index[c] = max(0, index[c] + index_step(rng))
                op = OP_RUN
                sample = engine.run(index[c], mu)
                counts["run"] += 1

            if op != OP_IDLE and phase != "after" and engine.ended:
                ended = 1
                counts["end"] += 1
                state[c] = ("after", 2) if rng.random() < 0.2 else ("gap", rng.randint(0, 3))

            slots.append((op, c, index[c] + shift[c], mu, cqpsk, sample[0], sample[1], ended, moved))

    return slots, dibits, lengths, counts


def write_memory(path, words, width, depth):
    digits = (width + 3) // 4
    mask = (1 << width) - 1
    with open(path, "w") as handle:
        for value in words[:depth]:
            handle.write(f"{value & mask:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ticks", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "shape")
    parser.add_argument("--wrap", action="store_true", help="move some streams across the index wrap")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    print(f"shape_vectors: {args.ticks} ticks, seed {args.seed}" + (", index wrap" if args.wrap else ""))
    slots, dibits, lengths, counts = generate(args.ticks, args.seed, args.wrap)

    for c in range(CARRIERS):
        if len(dibits[c]) > DIBITS_PER_CARRIER or len(lengths[c]) > STREAMS_PER_CARRIER:
            raise SystemExit(f"carrier {c}: too many dibits or streams for the testbench memories")

    dibit_words = []
    length_words = []
    for c in range(CARRIERS):
        dibit_words += dibits[c] + [0] * (DIBITS_PER_CARRIER - len(dibits[c]))
        length_words += lengths[c] + [0] * (STREAMS_PER_CARRIER - len(lengths[c]))
    write_memory(args.out / "shape_dibits.hex", dibit_words, 2, len(dibit_words))
    write_memory(args.out / "shape_lengths.hex", length_words, 16, len(length_words))

    with open(args.out / "shape_slots.txt", "w") as handle:
        for op, c, index, mu, cqpsk, value_i, value_q, ended, moved in slots:
            handle.write(f"{op:x} {c:x} {index & 0xFFFFFF:06x} {mu:04x} {cqpsk:x} "
                         f"{value_i & 0xFFFF:04x} {value_q & 0xFFFF:04x} {ended:x} {moved:06x}\n")

    nonzero = sum(1 for s in slots if s[5] or s[6])
    print(f"shape_vectors: {len(slots)} slots, {nonzero} with a nonzero sample, " +
          ", ".join(f"{k} {v}" for k, v in counts.items()))


if __name__ == "__main__":
    main()
