#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import channel as ch  # noqa: E402
from model import core, cpri  # noqa: E402
from model import datapath as dp  # noqa: E402
from model import packets as pk  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
ALWAYS_READY = 0xFFFFFFFF

# event kinds in params.hex
CPRI_RESET, CORE_RESET, BOTH_RESETS = 1, 2, 3

# registers compared in every run unless a run takes them out
CHECKED = {pk.ID, pk.CARRIER_ENABLE, pk.EAXC_BASE, pk.RATE, pk.LINK, pk.MALFORMED, pk.TWIDDLE_REFUSED,
           pk.POLY_LATE, pk.SYMBOLS_DROPPED, pk.LOCK_LOSSES, pk.PACKETS_SENT, pk.RATE_SWITCH,
           pk.CDC_OVERFLOW, pk.TWIDDLE_LOADS, pk.CONFIG_PACKETS}


def global_frame(bfn, hfn, frame=0):
    return (bfn * cpri.HYPERFRAMES_PER_FRAME + hfn) * cpri.FRAMES_PER_HYPERFRAME + frame


def slot_of(sample):
    frame = (sample // ch.SAMPLES_PER_RADIO_FRAME) % 4096
    return (frame % 256) * 10 + (sample % ch.SAMPLES_PER_RADIO_FRAME) // ch.SAMPLES_PER_SUBFRAME


def symbol_start(slot_start, symbol):
    """Absolute first sample of `symbol` in the slot that starts at `slot_start`."""
    offset = 0
    for number in range(symbol):
        offset += ch.prefix_length(number) + dp.FFT_SIZE
    return slot_start + offset


# STREAM LAYOUT

@dataclass
class Segment:
    mode_b: int
    first_frame: int
    frames: int
    lane: int = 0
    gap_lines: int = 0          # lock-low lines ahead of the segment
    rise_frame: int = None      # lock rises at this frame
    low: list = field(default_factory=list)      # (first frame, frame after) with lock low
    slips: list = field(default_factory=list)    # frames preceded by one extra byte
    line0: int = 0


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.segments = []
        self.plans = {}
        self.config = []
        self.events = []
        self.ready = ALWAYS_READY
        self.skip = set()
        self.carriers_enabled = 0
        self.start_mode = 1
        self.lines = None

    def segment(self, **kwargs):
        self.segments.append(Segment(**kwargs))

    def send(self, line, words):
        self.config += [(line, w) for w in words]

    def frame_line(self, frame):
        """Line that holds aligned byte 0 of a global basic frame."""
        for seg in self.segments:
            if seg.first_frame <= frame <= seg.first_frame + seg.frames:
                words = cpri.LAYOUT[seg.mode_b][0]
                extra = sum(1 for s in seg.slips if s <= frame)
                return seg.line0 + (4 * words * (frame - seg.first_frame) + extra + seg.lane) // 4
        raise ValueError("frame %d is not in the stream" % frame)

    def sample_line(self, sample):
        """A line just after the basic frame that carries an absolute sample."""
        return self.frame_line(sample // cpri.SAMPLES_PER_BASIC_FRAME + 1)

    # stimulus and lines

    def build(self):
        first = self.segments[0].first_frame * 8
        stop = (self.segments[-1].first_frame + self.segments[-1].frames) * 8
        signal_i = np.zeros((8, stop - first), dtype=np.int64)
        signal_q = np.zeros((8, stop - first), dtype=np.int64)
        for carrier, plan in sorted(self.plans.items()):
            signal_i[carrier], signal_q[carrier] = ch.carrier_signal(plan, first, stop,
                                                                     self.seed * 16 + carrier)

        words, flags, lock, mode = [], [], [], []
        line = 0
        for number, seg in enumerate(self.segments):
            if seg.gap_lines:
                words.append(np.zeros(seg.gap_lines, dtype=np.uint32))
                flags.append(np.zeros(seg.gap_lines, dtype=np.uint32))
                lock.append(np.zeros(seg.gap_lines, dtype=bool))
                mode.append(np.full(seg.gap_lines, seg.mode_b))
                line += seg.gap_lines
            seg.line0 = line
            offset = seg.first_frame * 8 - first
            span = slice(offset, offset + seg.frames * 8)
            data, kflag = cpri.build_frames(seg.mode_b, seg.first_frame, seg.frames,
                                            signal_i[:, span], signal_q[:, span],
                                            filler_seed=self.seed * 100 + number)
            frame_bytes = 4 * cpri.LAYOUT[seg.mode_b][0]
            for frame in sorted(seg.slips, reverse=True):
                at = (frame - seg.first_frame) * frame_bytes
                data = np.insert(data, at, 0x55)
                kflag = np.insert(kflag, at, 0)
            word, k = cpri.to_lines(data, kflag, seg.lane)
            high = np.ones(len(word), dtype=bool)
            if seg.rise_frame is not None:
                high[:self.frame_line(seg.rise_frame) - line] = False
            for low_from, low_to in seg.low:
                high[self.frame_line(low_from) - line:self.frame_line(low_to) - line] = False
            words.append(word)
            flags.append(k)
            lock.append(high)
            mode.append(np.full(len(word), seg.mode_b))
            line += len(word)
        self.lines = (np.concatenate(words), np.concatenate(flags), np.concatenate(lock),
                      np.concatenate(mode).astype(np.int64))

    # model run

    def run(self, mask=None):
        word, kflag, lock, mode = self.lines
        timeline = core.Timeline(mode)
        cpri_resets = [line for kind, line, _ in self.events if kind in (CPRI_RESET, BOTH_RESETS)]
        core_resets = [line for kind, line, _ in self.events if kind in (CORE_RESET, BOTH_RESETS)]
        rx = cpri.receive(word, kflag, lock, mode, cpri_resets, lock_after_end=True)
        gated = [(math.ceil(line / core.GATE_LINES), w) for line, w in self.config]
        config = core.parse_config(gated, core_resets, timeline)
        model = core.Model(config, timeline, core_resets, cpri_resets)
        result = model.run(rx)
        expected = model.outputs(result, rx)
        self.rx, self.result, self.expected, self.gated = rx, result, expected, gated
        self.timeline = timeline

        checked = set(CHECKED) if mask is None else set(mask)
        checked -= self.skip
        for report in (x for x in expected if x.kind == "report"):
            clash = checked & report.uncertain
            if clash:
                raise core.ModelError("%s: report fields %s are not predictable" %
                                      (self.name, sorted(pk.REGISTER_NAMES[r] for r in clash)))
        self.mask = sum(1 << r for r in checked)
        return expected

    def sequence_predictable(self):
        last_required = {}
        for x in self.expected:
            if x.kind != "uplane":
                continue
            key = (x.carrier, x.epoch)
            if not x.required:
                last_required.setdefault(key, [])
                last_required[key].append("lost")
            elif "lost" in last_required.get(key, []):
                return False
        return True

    # files

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        word, kflag, lock, mode = self.lines
        value = (mode.astype(np.uint64) << 39) | (lock.astype(np.uint64) << 36) | \
            (kflag.astype(np.uint64) << 32) | word.astype(np.uint64)
        (folder / "cpri.hex").write_text("".join("%010x\n" % v for v in value.tolist()))
        (folder / "cfg.hex").write_text("".join("%012x\n" % ((g << 32) | w) for g, w in self.gated))

        timed = sorted(self.expected, key=lambda x: (x.end_line, 0 if x.kind == "uplane" else 1, x.carrier))
        lines, index = [], []
        for x in timed:
            flags = (1 if x.required else 0) | (2 if x.kind == "report" else 0)
            end = x.end_line if x.kind == "uplane" else 0
            index.append("%014x\n" % ((flags << 48) | (end << 24) | len(lines)))
            lines += ["%019x\n" % ((last << 72) | (keep << 64) | data)
                      for last, keep, data in pk.egress_words(x.data)]
        (folder / "expected.hex").write_text("".join(lines))
        (folder / "packets.hex").write_text("".join(index))

        events = [(kind << 28) | ((delay & 0xF) << 24) | line for kind, line, delay in self.events]
        params = [len(word), len(self.gated), len(lines), len(timed), self.start_mode,
                  self.carriers_enabled, self.ready, int(self.sequence_predictable()), self.mask]
        params += events + [0] * (16 - len(params) - len(events))
        assert len(params) == 16
        (folder / "params.hex").write_text("".join("%08x\n" % p for p in params))

    def summary(self):
        uplane = [x for x in self.expected if x.kind == "uplane"]
        return "%-12s %7d lines %4d cfg words %3d packets (%d required) %d reports" % (
            self.name, len(self.lines[0]), len(self.gated), len(uplane),
            sum(1 for x in uplane if x.required), sum(1 for x in self.expected if x.kind == "report"))


# COMMON PIECES

def doppler(rng, anchor, still=False, phase=None):
    if still:
        return ch.Polynomial.from_physics(anchor, rng.random() if phase is None else phase, 0.0)
    return ch.Polynomial.from_physics(anchor, rng.random(), rng.uniform(-45e3, 45e3),
                                      rng.uniform(-3e5, 3e5), rng.uniform(-4e6, 4e6))


def setup_words(case, line, sets, eaxc, enable, mode_b=None, table=None):
    """Start-up configuration: rate, twiddle table, sets, eAxC base and enables."""
    if mode_b is not None:
        case.send(line, pk.rate_change(mode_b))
    case.send(line, pk.twiddle_load(dp.twiddle_words(table or dp.standard_twiddles())))
    send_sets(case, line, sets)
    case.send(line, pk.register_write(pk.EAXC_BASE, eaxc))
    case.send(line, pk.register_write(pk.CARRIER_ENABLE, enable))


def send_sets(case, line, sets):
    for carrier, slot, delay, poly, sample in sets:
        p, d1, d2, d3 = poly.at(sample)
        case.send(line, pk.polynomial_set(carrier, slot, delay, p, d1, d2, d3))


def plain_plans(case, carriers, anchor, delays, still=False, offsets=None, rms=None):
    sets = []
    for carrier in carriers:
        poly = doppler(case.rng, anchor, still)
        path = ch.Path(0, delays[carrier], poly, (offsets or {}).get(carrier, 0.0))
        case.plans[carrier] = ch.CarrierPlan([path], rms=rms or case.rng.uniform(2000, 3000),
                                             modulation="qpsk" if carrier % 2 else "qam16")
        sets.append((carrier, slot_of(anchor), delays[carrier], poly, anchor))
    return sets


def stream_end(case, last_symbol_start, margin=32):
    """Frames up to just after the last window plus a margin."""
    last = last_symbol_start + 128 + dp.FFT_SIZE + margin
    return last // 8 + 1


# RUNS

def workload():
    case = Case("workload", 11)
    bfn, hfn = 0x1C5, 59
    first = global_frame(bfn, hfn) - 3
    slot = global_frame(bfn, hfn + 1) * 8
    last = symbol_start(slot, 2)
    case.segment(mode_b=1, first_frame=first, frames=stream_end(case, last) - first)
    delays = [12, 20, 8, 33, 47, 64, 16, 25]
    sets = plain_plans(case, range(8), slot, delays)
    setup_words(case, 0, sets, 0x0240, 0xFF)
    case.carriers_enabled = 0xFF
    return case, [(last + 128 + dp.FFT_SIZE, core.PACKET_DEADLINE_US + 2)]


RUNS = [workload]


def build_case(run):
    case, requests = run()
    case.build()
    for sample, microseconds in requests:
        line = case.sample_line(sample) if sample < (case.segments[-1].first_frame + case.segments[-1].frames) * 8 \
            else len(case.lines[0])
        timeline = core.Timeline(case.lines[3])
        case.send(timeline.line_after(line, microseconds), pk.status_request())
    case.config.sort(key=lambda item: item[0])
    case.run(getattr(case, "checked", None))
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--only", nargs="*", help="runs to write")
    args = parser.parse_args()

    runs = [r for r in RUNS if not args.only or r.__name__ in args.only]
    target = Path(tempfile.mkdtemp(prefix="cases-")) if args.check else CASES
    for run in runs:
        case = build_case(run)
        case.write(target / case.name)
        print(case.summary())

    if args.check:
        different = []
        for run in runs:
            for name in ("params.hex", "cpri.hex", "cfg.hex", "expected.hex", "packets.hex"):
                fresh, kept = target / run.__name__ / name, CASES / run.__name__ / name
                if not kept.exists() or not filecmp.cmp(fresh, kept, shallow=False):
                    different.append("%s/%s" % (run.__name__, name))
        if different:
            print("differ from the committed cases: " + ", ".join(different))
            return 1
        print("all cases match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
