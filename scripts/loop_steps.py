#!/usr/bin/env python3
"""How often the prefix loop steps at each window start against the arrival, in the model.

For each seed and each offset k from -12 to +12, carrier 0 carries OFDM without noise (16-QAM, the
model's channel) whose symbols arrive D + k samples late while its polynomial set names D, with D
from 20 to 44 and a frequency error up to 2.5 kHz, for 21 symbols. Every symbol but the last gives
one step of the window start s: the start of the next symbol's window minus its own, -1 for late
(T - 1), +1 for early (T + 1). The table counts the steps by s - d, d being the arrival.

Writes the table to standard output; runs/prefix_loop.rst quotes it.
"""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))

import numpy as np  # noqa: E402
from test_model import carrier_traces, ch  # noqa: E402

SYMBOLS = 21


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=60, help="channels per offset")
    args = parser.parse_args()

    counts = defaultdict(lambda: [0, 0, 0])     # s - d: symbols, late, early
    rng = np.random.default_rng(2026)
    for seed in range(args.seeds):
        for k in range(-12, 13):
            delay = int(rng.integers(20, 45))
            poly = ch.Polynomial.from_physics(0, rng.random(), rng.uniform(-45e3, 45e3), rng.uniform(-3e5, 3e5))
            plan = ch.CarrierPlan([ch.Path(0, delay + k, poly, rng.uniform(-2500, 2500))], rms=2500)
            traces = carrier_traces(plan, delay, SYMBOLS, 1000 + seed)
            if len(traces) != SYMBOLS:
                raise SystemExit("seed %d, k %d: %d symbols traced, %d expected" % (seed, k, len(traces), SYMBOLS))
            starts = [t.start - (delay + k) for t in traces]
            for now, following in zip(starts, starts[1:]):
                step = following - now
                if step not in (-1, 0, 1):
                    raise SystemExit("seed %d, k %d: the window moved by %d in one symbol" % (seed, k, step))
                entry = counts[now]
                entry[0] += 1
                entry[1] += step == -1
                entry[2] += step == 1

    print("s - d   symbols   late (T - 1)   early (T + 1)")
    for offset in sorted(counts):
        symbols, late, early = counts[offset]
        print("%5d   %7d   %5d %5.1f%%   %5d %5.1f%%" % (offset, symbols, late, 100.0 * late / symbols,
                                                        early, 100.0 * early / symbols))
    total = sum(c[0] for c in counts.values())
    before = [counts[o] for o in counts if o <= 0]
    print("%d symbols; late with s at most d: %d in %d" % (total, sum(c[1] for c in before),
                                                          sum(c[0] for c in before)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
