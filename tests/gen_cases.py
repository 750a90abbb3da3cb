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
    cut: int = 0                # lines dropped from the end, where a reset cuts the segment short


class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.seed = seed
        self.lanes = lanes
        self.rng = np.random.default_rng(seed)
        self.segments = []
        self.plans = {}
        self.config = []
        self.events = []
        self.ready = ALWAYS_READY
        self.skip = set()
        self.overrides = {}         # carrier: {absolute sample: (I, Q)}
        self.carriers_enabled = 0
        self.start_mode = 1
        self.lines = None

    def segment(self, **kwargs):
        self.segments.append(Segment(**kwargs))

    def carriers(self, mode_b=1):
        return range(cpri.carrier_count(mode_b, self.lanes))

    def all_enabled(self, mode_b=1):
        return (1 << len(self.carriers(mode_b))) - 1

    def send(self, line, words):
        line = max([line] + [earlier for earlier, _ in self.config[-1:]])
        self.config += [(line, w) for w in words]

    def line_after(self, line, microseconds):
        return core.Timeline(self.lines[3]).line_after(line, microseconds)

    def end_sample(self):
        return (self.segments[-1].first_frame + self.segments[-1].frames) * 8

    def status(self, sample, microseconds=core.PACKET_DEADLINE_US + 2):
        """Status request a while after the basic frame that carries `sample`."""
        if sample < self.end_sample():
            line = self.sample_line(sample)
        else:
            line = len(self.lines[0])
        self.send(self.line_after(line, microseconds), pk.status_request())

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
        for carrier, samples in self.overrides.items():
            for sample, (i, q) in samples.items():
                signal_i[carrier, sample - first], signal_q[carrier, sample - first] = i, q

        # Containers past the lane count carry traffic too, which the receiver must ignore.
        containers = max(cpri.LAYOUT[seg.mode_b][2] for seg in self.segments)
        assert all(np.any(signal_i[c]) for c in range(containers))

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
            if seg.cut:
                word, k = word[:-seg.cut], k[:-seg.cut]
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

    def run(self):
        word, kflag, lock, mode = self.lines
        timeline = core.Timeline(mode)
        cpri_resets = [line for kind, line, _ in self.events if kind in (CPRI_RESET, BOTH_RESETS)]
        core_resets = [line for kind, line, _ in self.events if kind in (CORE_RESET, BOTH_RESETS)]
        # The bench stops cpri_clk around rst_n alone; the receiver's mode B framing on a mode A
        # line is modelled for the sweep's resets only.
        if any(kind == CORE_RESET and not mode[line] for kind, line, _ in self.events):
            raise core.ModelError("%s: rst_n alone on a mode A line is modelled in sweep runs only" % self.name)
        rx = cpri.receive(word, kflag, lock, mode, cpri_resets, lock_after_end=True, lanes=self.lanes)
        gated = [(math.ceil(line / core.GATE_LINES), w) for line, w in self.config]
        config = core.parse_config(gated, core_resets, timeline, self.lanes)
        model = core.Model(config, timeline, core_resets, cpri_resets, self.lanes)
        result = model.run(rx)
        expected = model.outputs(result, rx)
        self.rx, self.result, self.expected, self.gated = rx, result, expected, gated
        self.timeline = timeline

        checked = CHECKED - self.skip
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
        assert len(events) <= 7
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


def threshold_pairs(seed, symbol_first, poly, start):
    """Prefix pairs that put the early test of the symbol at `symbol_first` one past its threshold.

    The set `poly` becomes active at that symbol with the loop at rest, so its window starts at
    `start`. The pairs of F turn by 0, those of A by a quarter turn, and one pair of B by about a
    quarter turn sized so that the early test gives exactly -1. Every other pair of B before F has
    re within 32 above a multiple of 4096 and all other values keep clear of such a carry, so a sum
    that is off in a low bit changes the decision.

    The pairs of F are small (about 22 in re), so that F's angle, and with it fcorr for the later
    symbols, follows the lowest bits of their im. Each has a product of its im with bit 5 set where
    the other product's bit 5 is clear and the difference lies less than 32 above a multiple of
    4096, so that im falls by one if the multiplier loses bit 5 of its products.
    """
    rng = np.random.default_rng(seed)
    state = core.Carrier()
    state.phi, state.d1, state.d2, state.d3 = poly.at(symbol_first)
    window = start + 64
    phase = state.phases(dp.FFT_SIZE + window)
    cordic_gain = 1.6468

    def candidates(q, size, count, turn):
        turn_a, turn_b = phase[q] / 65536.0, phase[q + dp.FFT_SIZE] / 65536.0
        value = size / cordic_gain * (1 + 0.02 * rng.standard_normal(count)) * \
            np.exp(2j * np.pi * (rng.random(count) + turn_a))
        a_i, a_q = np.round(value.real).astype(np.int64), np.round(value.imag).astype(np.int64)
        moved = value * np.exp(2j * np.pi * (turn_b - turn_a + turn + 0.01 * rng.standard_normal(count)))
        b_i = np.round(moved.real).astype(np.int64) + rng.integers(-2, 3, count)
        b_q = np.round(moved.imag).astype(np.int64) + rng.integers(-2, 3, count)
        x_a, y_a = dp.rotate(a_i, a_q, np.full(count, phase[q]))
        x_b, y_b = dp.rotate(b_i, b_q, np.full(count, phase[q + dp.FFT_SIZE]))
        re, im = x_a * x_b + y_a * y_b, x_a * y_b - y_a * x_b
        return a_i, a_q, b_i, b_q, re, im, x_a * y_b, y_a * x_b

    def clear(value):
        return (value % 4096 >= 64) & (value % 4096 < 4032)

    def low_bit_im(first, second):
        """im = first - second falls by one when bit 5 of the products is lost."""
        return (((first >> 5) & 1) == 1) & (((second >> 5) & 1) == 0) & ((first - second) % 4096 < 32)

    def pick(q, size, wanted, turn=0.0):
        while True:
            a_i, a_q, b_i, b_q, re, im, first, second = candidates(q, size, 4096, turn)
            hits = np.flatnonzero(wanted(re, im, first, second))
            if len(hits):
                k = hits[0]
                return (int(a_i[k]), int(a_q[k])), (int(b_i[k]), int(b_q[k])), int(re[k]) >> 12, int(im[k]) >> 12

    pairs = {}
    pr = np.zeros(window, dtype=np.int64)
    pi = np.zeros(window, dtype=np.int64)
    adjusted = start + 7
    for q in range(start - 4, window):
        if q == adjusted:
            continue
        if start + 8 <= q:
            chosen = pick(q, 300, lambda re, im, first, second: clear(re) & low_bit_im(first, second))
        elif start + 2 <= q:
            chosen = pick(q, 5000, lambda re, im, *_: (re % 4096 < 32) & clear(im))
        else:
            chosen = pick(q, 3060, lambda re, im, *_: clear(re) & clear(im), 0.25 if q < start else 0.0)
        pairs[q], pr[q], pi[q] = (chosen[0], chosen[1]), chosen[2], chosen[3]

    # The early test falls by about 7/16 of the size of a quarter-turned pair.
    pr[adjusted] = pi[adjusted] = 0
    _, _, early = dp.loop_tests(dp.prefix_sums(pr, pi, start))
    size = math.sqrt(max(early + 1, 1) * 16 / 7 * 4096)

    def exact(re, im, *_):
        hit = clear(re) & clear(im)
        for k in np.flatnonzero(hit):
            pr[adjusted], pi[adjusted] = int(re[k]) >> 12, int(im[k]) >> 12
            usable, late, early = dp.loop_tests(dp.prefix_sums(pr, pi, start))
            hit[k] = usable and late >= 0 and early == -1
        return hit
    chosen = pick(adjusted, size, exact, 0.25)
    pairs[adjusted] = (chosen[0], chosen[1])

    samples = {}
    for q, (a, b) in pairs.items():
        samples[symbol_first + q] = a
        samples[symbol_first + q + dp.FFT_SIZE] = b
    return samples


def stream_end(last_symbol_start, margin=32):
    """Frames up to just after the last window plus a margin."""
    last = last_symbol_start + 128 + dp.FFT_SIZE + margin
    return last // 8 + 1


# RUNS

def window_end(symbol_start_sample):
    return symbol_start_sample + 128 + dp.FFT_SIZE


def workload(lanes):
    case = Case("workload", 11, lanes)
    bfn, hfn = 0x1C5, 59
    first = global_frame(bfn, hfn) - 3
    slot = global_frame(bfn, hfn + 1) * 8
    last = symbol_start(slot, 2)
    case.segment(mode_b=1, first_frame=first, frames=stream_end(last) - first)
    delays = [12, 20, 8, 33, 47, 64, 16, 25]
    sets = plain_plans(case, range(8), slot, delays)
    case.build()
    setup_words(case, 0, sets[:len(case.carriers())], 0x0240, case.all_enabled())
    case.carriers_enabled = case.all_enabled()
    case.status(window_end(last))
    return case


def swapped_twiddles():
    return [(sin, cos) for cos, sin in dp.standard_twiddles()]


def mode_a(lanes):
    case = Case("mode_a", 12, lanes)
    case.start_mode = 0
    bfn, hfn = 0x0A3, 14
    first = global_frame(bfn, hfn) - 3
    slot = global_frame(bfn, hfn + 1) * 8
    last = symbol_start(slot, 2)
    case.segment(mode_b=0, first_frame=first, frames=stream_end(last) - first, lane=2, gap_lines=7680)
    delays = [40, 9, 22, 57]
    sets = plain_plans(case, range(4), slot, delays)
    case.build()
    enabled = case.all_enabled(0)
    setup_words(case, 0, sets[:lanes], 0x1F00, enabled, mode_b=0)
    case.carriers_enabled = enabled
    case.ready = 0xB5AD6B5A
    case.skip = {pk.RATE_SWITCH}

    middle = case.sample_line(symbol_start(slot, 0) + 1000)
    case.send(middle, [0x12345678])
    case.send(middle, [pk.header(pk.REGISTER_WRITE, 0x1F, 2)])
    case.send(middle, [pk.header(pk.POLYNOMIAL_SET, 2 * lanes, 13)])
    case.send(middle, [pk.header(6, 0, 0), pk.header(pk.STATUS_REQUEST, 0, 1)])
    case.send(middle, pk.register_write(pk.ID, 0xDEADBEEF))
    case.send(middle, pk.register_write(0x1E, 0x5))
    case.send(middle, pk.register_write(pk.CARRIER_ENABLE, enabled & ~(1 << (lanes - 1))))

    # The enable bit at 2 x LANES names no carrier and must read back as 0.
    again = enabled | (1 << (2 * lanes))
    case.send(case.sample_line(symbol_start(slot, 1) + 1200), pk.register_write(pk.CARRIER_ENABLE, again, 0x1F00))
    case.status(window_end(last))
    return case


def loop(lanes):
    case = Case("loop", 13, lanes)
    # The slot is subframe 0 of BFN 2026, so the receiver reads HFN 149 and BFN 2025 and its tags
    # cross into the next radio frame before the first symbol.
    bfn, hfn = 2025, 149
    first = global_frame(bfn, hfn) - 2
    slot = global_frame(bfn, hfn + 1) * 8
    last = symbol_start(slot, 4)
    case.segment(mode_b=1, first_frame=first, frames=stream_end(last) - first, lane=1)

    # carrier: delay of the set, true delay, frequency error in hertz
    errors = {0: (24, 24 + int(case.rng.integers(-12, 13)), 800.0), 1: (30, 42, -1500.0), 2: (8, 3, 0.0),
              3: (64, 70, 0.0), 4: (40, 28, 300.0), 5: (36, 36, 2500.0), 6: (50, 50, 0.0), 7: (20, 23, -600.0)}
    sets = []
    for carrier, (delay, true_delay, hertz) in errors.items():
        poly = doppler(case.rng, slot)
        case.plans[carrier] = ch.CarrierPlan([ch.Path(0, true_delay, poly, hertz)],
                                             rms=case.rng.uniform(2000, 3000),
                                             modulation="qpsk" if carrier % 2 else "qam16")
        if carrier in case.carriers():
            sets.append((carrier, slot_of(slot), delay, poly, slot))

    # Carrier 0 starts with its timing error one above the threshold, so T steps to 1 for symbol 1,
    # and then receives zeros for symbols 1 to 3.
    case.overrides[0] = threshold_pairs(case.seed * 16 + 8, slot, case.plans[0].paths[0].doppler, 24)
    for sample in range(symbol_start(slot, 1), symbol_start(slot, 4)):
        case.overrides[0][sample] = (0, 0)
    case.build()
    setup_words(case, 0, sets, 0x0100, case.all_enabled())
    case.carriers_enabled = case.all_enabled()
    case.status(window_end(last))
    return case


def symbol_room(sample):
    """Symbol of an absolute sample, its position and the samples left in the symbol."""
    symbol, position = core.symbol_tags(np.array([sample % ch.SAMPLES_PER_RADIO_FRAME]))
    symbol, position = int(symbol[0]), int(position[0])
    return symbol, position, ch.prefix_length(symbol) + dp.FFT_SIZE - position


# A line started again after a loss of lock leaves this many samples of its first symbol after its
# K28.5, more than the receiver needs to deliver its first samples and the rest of an interrupted
# window would take.
RELOCK_ROOM = 1200


def cpri_faults(lanes):
    case = Case("cpri_faults", 14, lanes)
    bfn, hfn = 0x300, 29
    hyperframe = cpri.FRAMES_PER_HYPERFRAME
    first = global_frame(bfn, hfn) - 3
    slot = global_frame(bfn, hfn + 1) * 8
    lost = window_end(symbol_start(slot, 0)) // 8 + 2
    slip = (slot + 5 * 2048) // 8
    assert symbol_start(slot, 4) < slip * 8 < symbol_start(slot, 5)

    # Lock falls 160 samples before the latest window end of symbol 7, inside the window of every
    # carrier, and the line starts again 8 words later at a later hyperframe that lies late in its
    # symbol. One extra byte ahead of the next K28.5 then realigns the line inside the window of
    # the following symbol, and the stream ends just after the start of the symbol after that.
    drop = (window_end(symbol_start(slot, 7)) - 160) // 8
    restart = -(-drop // hyperframe) * hyperframe
    while True:
        restart += hyperframe
        symbol, position, room = symbol_room(restart * 8)
        realign = (restart + hyperframe) * 8
        next_symbol, at, rest = symbol_room(realign)
        if room >= RELOCK_ROOM and next_symbol == (symbol + 1) % 14 and 144 <= at <= 2100:
            break
    end = (realign + rest) // 8 + 8
    case.segment(mode_b=1, first_frame=first, frames=drop - first, lane=1,
                 low=[(lost, lost + 20)], slips=[slip])
    case.segment(mode_b=1, first_frame=restart - 3, frames=end - restart + 3, lane=2, gap_lines=8,
                 slips=[restart + hyperframe])
    delays = [10, 18, 26, 34, 42, 50, 58, 14]
    sets = plain_plans(case, range(8), slot, delays, still=True)
    case.build()
    enabled = 0x5A & case.all_enabled()
    setup_words(case, 0, sets[:len(case.carriers())], 0x0800, enabled)
    case.carriers_enabled = enabled
    case.send(case.sample_line(symbol_start(slot, 3) + 1000), pk.register_write(pk.CARRIER_ENABLE, 0))
    case.send(case.sample_line(slip * 8 + 300), pk.register_write(pk.CARRIER_ENABLE, enabled))
    case.status(end * 8)
    return case


# Lock-low words between a stopped rst_n and the next K28.5 in reset_core.
STOPPED_LOSS_LINES = 4


def reset_core(lanes):
    case = Case("reset_core", 15, lanes)
    case.skip = {pk.SYMBOLS_DROPPED}
    bfn, hfn = 0x051, 71
    first = global_frame(bfn, hfn) - 3
    slot_before = global_frame(bfn, hfn - 11) * 8
    slot = global_frame(bfn, hfn + 4) * 8
    assert symbol_start(slot_before, 11) > (first + 3 + cpri.FIRST_DELIVERED) * 8
    last = symbol_start(slot, 1)

    # The line locks two hyperframes earlier, and the first rst_n falls five basic frames later,
    # with cpri_clk stopped. The line it stops on is the last with lock high: the receiver sees lock
    # low at the first cpri_clk edge after the restart, after rst_n has cleared the counters, so the
    # loss counts. The K28.5 of the next segment takes lock again.
    words = cpri.LAYOUT[1][0]
    early = global_frame(bfn, hfn - 2) - 3
    stopped = 3 * words + 5 * words + 8
    stopped -= stopped % core.GATE_LINES
    case.segment(mode_b=1, first_frame=early, frames=9, cut=9 * words - stopped - 1)
    case.segment(mode_b=1, first_frame=first, frames=stream_end(last) - first, gap_lines=STOPPED_LOSS_LINES)
    delays = [30, 12, 44, 20, 8, 61, 35, 27]
    sets = []
    for carrier in range(8):
        still = doppler(case.rng, slot_before, still=True)
        after = doppler(case.rng, slot)
        case.plans[carrier] = ch.CarrierPlan([ch.Path(0, 8, still), ch.Path(slot - 200, delays[carrier], after)],
                                             rms=case.rng.uniform(2000, 3000))
        if carrier < 4:
            sets.append((carrier, slot_of(slot), delays[carrier], after, slot))
    case.build()
    assert case.segments[1].line0 == stopped + 1 + STOPPED_LOSS_LINES
    case.events.append((CORE_RESET, stopped, 0))
    setup_words(case, stopped, [], 0x0400, case.all_enabled())
    case.carriers_enabled = case.all_enabled()
    case.send(case.line_after(case.frame_line(first + 3), 5.0), pk.status_request())
    case.send(case.sample_line(symbol_start(slot_before, 12) + 1000), pk.register_write(pk.CARRIER_ENABLE, 0))

    reset = case.sample_line(symbol_start(slot_before, 13) + 120)
    reset -= reset % core.GATE_LINES
    case.events.append((CORE_RESET, reset, 0))
    setup_words(case, reset, sets, 0x0480, 0x0F)
    case.status(window_end(last))
    return case


def reset_cpri(lanes):
    case = Case("reset_cpri", 16, lanes)
    case.skip = {pk.SYMBOLS_DROPPED}
    bfn, hfn = 0x9C4, 44
    first = global_frame(bfn, hfn) - 3
    slot = global_frame(bfn, hfn + 1) * 8
    delays = [20, 28, 12, 36, 16, 24, 44, 40]
    both = symbol_start(slot, 8) + 2190
    last = symbol_start(slot, 11)
    case.segment(mode_b=1, first_frame=first, frames=stream_end(last) - first)
    sets = []
    for carrier in range(8):
        poly = doppler(case.rng, slot, still=True)
        after = doppler(case.rng, slot, still=True)
        case.plans[carrier] = ch.CarrierPlan([ch.Path(0, delays[carrier], poly), ch.Path(both + 100, 8, after)],
                                             rms=case.rng.uniform(2000, 3000))
        sets.append((carrier, slot_of(slot), delays[carrier], poly, slot))
    case.build()
    setup_words(case, 0, sets[:len(case.carriers())], 0x0C00, 0x0F)
    case.carriers_enabled = 0x0F

    # One cpri_rst_n in the tail of each of symbols 0 to 5, the delay stepping through the six pll_clk
    # cycles of a cpri_clk cycle. Each one costs the next symbol, and symbol 7 is the first whole one
    # after the last.
    for delay in range(6):
        line = case.frame_line((symbol_start(slot, delay) + 2176) // 8) + delay
        case.events.append((CPRI_RESET, line, delay))
    line = case.frame_line(both // 8)
    line -= line % core.GATE_LINES
    case.events.append((BOTH_RESETS, line, 0))
    setup_words(case, line, [], 0x0C80, 0x3C & case.all_enabled())
    case.status(window_end(last))
    return case


def poly_swap(lanes):
    case = Case("poly_swap", 17, lanes)
    bfn, hfn = 0x222, 104
    slot = global_frame(bfn, hfn + 1) * 8
    slot2 = slot + ch.SAMPLES_PER_SUBFRAME

    # Lock three hyperframes ahead of the second slot, so symbols 12 and 13 of the first are the
    # first whole ones. They run without a set at a true delay of 8.
    first = slot2 // 8 - 3 * cpri.FRAMES_PER_HYPERFRAME - 3
    assert (first + 3 + cpri.FIRST_DELIVERED) * 8 < symbol_start(slot, 12) and (first + 3) * 8 > symbol_start(slot, 11)
    last = symbol_start(slot2, 1)
    case.segment(mode_b=1, first_frame=first, frames=stream_end(last) - first, lane=3)
    delays = [14, 22, 30, 38, 46, 54, 62, 9]
    sets, changes = [], {}
    for carrier in range(8):
        paths = [ch.Path(0, 8, doppler(case.rng, slot, still=True))]
        if carrier != 3:
            fresh = doppler(case.rng, slot2)
            paths.append(ch.Path(slot2 - 200, delays[carrier], fresh))
            changes[carrier] = (delays[carrier], fresh)
        case.plans[carrier] = ch.CarrierPlan(paths, rms=case.rng.uniform(2000, 3000),
                                             modulation="qpsk" if carrier % 2 else "qam16")
        if carrier >= 4 and carrier in case.carriers():
            sets.append((carrier, slot_of(slot2), delays[carrier], fresh, slot2))
    case.build()
    setup_words(case, 0, sets, 0x2200, case.all_enabled())
    case.carriers_enabled = case.all_enabled()

    wrong = ch.Polynomial(slot2, 0x123456789ABCDEF, 0x3FFFFFFFFFFFF, 5, 1)
    during = case.sample_line(symbol_start(slot, 12) + 900)
    later = case.sample_line(symbol_start(slot, 13) + 700)

    # Carrier 4 (0 with two lanes) gets its set again, named eight slots early, so that it is late by
    # a distance with a single bit set and POLY_LATE reads 2.
    eighth = 4 if 4 in case.carriers() else 0
    eight_late = (slot_of(slot2) - 8) % 2560
    swaps = [(during, [(0, slot_of(slot2), changes[0][0], changes[0][1], slot2)]),
             (during, [(1, slot_of(slot2), 40, wrong, slot2),
                       (1, slot_of(slot2), changes[1][0], changes[1][1], slot2)]),
             (later, [(2, slot_of(slot), changes[2][0], changes[2][1], slot2),
                      (3, slot_of(slot2 + ch.SAMPLES_PER_SUBFRAME), 17, wrong, slot2),
                      (eighth, eight_late, changes[eighth][0], changes[eighth][1], slot2)])]
    for line, batch in swaps:
        assert all(poly.at(sample)[3] != 0 for _, _, _, poly, sample in sets + batch)
        send_sets(case, line, batch)
    case.status(window_end(last))
    return case


def twiddle(lanes):
    case = Case("twiddle", 18, lanes)
    bfn, hfn = 0x6B1, 74
    first = global_frame(bfn, hfn) - 3
    slot = global_frame(bfn, hfn + 1) * 8
    last = symbol_start(slot, 5)
    case.segment(mode_b=1, first_frame=first, frames=stream_end(last) - first, lane=2)
    delays = [33, 17, 8, 52]
    sets = plain_plans(case, range(8), slot, delays + [20, 20, 20, 20])
    case.build()
    setup_words(case, 0, sets[:4], 0x0ABC, 0x0F)
    case.carriers_enabled = 0x0F
    refused = case.sample_line(symbol_start(slot, 0) + 700)
    case.send(refused, pk.twiddle_load(dp.twiddle_words(swapped_twiddles())))
    case.send(case.sample_line(symbol_start(slot, 1) + 800), pk.register_write(pk.CARRIER_ENABLE, 0))
    quiet = case.line_after(case.sample_line(window_end(symbol_start(slot, 1))), core.PACKET_DEADLINE_US + 3)
    case.send(quiet, pk.twiddle_load(dp.twiddle_words(swapped_twiddles())))
    case.send(case.line_after(quiet, 3.0), pk.register_write(pk.CARRIER_ENABLE, 0x0F))
    case.status(window_end(last))
    return case


def rate_switch(lanes):
    case = Case("rate_switch", 19, lanes)
    case.start_mode = 0
    case.ready = 0x7BDEF7BD
    case.skip = {pk.RATE_SWITCH, pk.PACKETS_SENT}
    frame_ns = 1e3 / 3.84
    subframe_frames = 15 * cpri.FRAMES_PER_HYPERFRAME

    # The request falls inside the first packet of symbol 1 on the fabric. That packet leaves about
    # 60 us (mode A) or 29 us (mode B) after the latest window end, which is a latency of the RTL and
    # not of the model, so the bench checks that a packet was leaving at the request.
    request_after_us = {0: 60.2, 1: 29.3}

    # three stretches of traffic in modes A, B and A
    modes = (0, 1, 0)
    delays = ([22, 14, 40, 31], [18, 27, 9, 45, 36, 12, 50, 24], [29, 16, 38, 11])
    slot_frame = global_frame(0x4D2, 30)
    stretches = []
    for number, mode in enumerate(modes):
        gap_time = request_after_us[modes[number - 1]] + core.SWITCH_ALLOWANCE_US + 12.0 if number else 0
        if number:
            earliest = stretches[-1][2] + int(gap_time * 1e3 / frame_ns) + 2 * cpri.FRAMES_PER_HYPERFRAME
            slot_frame = -(-earliest // subframe_frames) * subframe_frames
        first = slot_frame - cpri.FRAMES_PER_HYPERFRAME - 3
        slot = slot_frame * 8
        last = symbol_start(slot, 1)
        stop = stream_end(last)
        gap = int(gap_time * 1e3 / core.LINE_NS[mode]) if number else 7680
        case.segment(mode_b=mode, first_frame=first, frames=stop - first, lane=number, gap_lines=gap)
        stretches.append((slot, last, stop))

    for carrier in range(8):
        paths = []
        for number, (slot, last, stop) in enumerate(stretches):
            carriers = len(delays[number])
            delay = delays[number][carrier] if carrier < carriers else 20
            paths.append(ch.Path(slot - 3000 if number else 0, delay, doppler(case.rng, slot, still=True)))
        case.plans[carrier] = ch.CarrierPlan(paths, rms=case.rng.uniform(2000, 3000))
    case.build()

    def stretch_sets(number):
        slot = stretches[number][0]
        return [(c, slot_of(slot), delays[number][c], case.plans[c].paths[number].doppler, slot)
                for c in case.carriers(modes[number])]

    # The sets of the next stretch go ahead of the rate packet, so its packets show that pending sets
    # survive the switch. The report right behind it reads the registers back at the new rate.
    setup_words(case, 0, stretch_sets(0), 0x3300, case.all_enabled(0), mode_b=0)
    case.carriers_enabled = case.all_enabled(0)
    for number in (1, 2):
        slot, last, stop = stretches[number - 1]
        request = case.line_after(case.sample_line(window_end(last)), request_after_us[modes[number - 1]])
        send_sets(case, request, stretch_sets(number))
        case.send(request, pk.rate_change(modes[number]))
        case.send(request, pk.status_request())
        settled = case.line_after(request, core.SWITCH_ALLOWANCE_US + 1.0)
        case.send(settled, pk.register_write(pk.CARRIER_ENABLE, case.all_enabled(modes[number])))
    case.status(window_end(stretches[-1][1]))
    return case


def scan_mode(lanes):
    case = Case("scan_mode", 20, lanes)
    # In test mode the receiver and the core share scan_clk, so the CDC FIFO overflows.
    case.skip = {pk.CDC_OVERFLOW, pk.SYMBOLS_DROPPED}
    bfn, hfn = 0x155, 7
    first = global_frame(bfn, hfn) - 3
    case.segment(mode_b=1, first_frame=first, frames=27, lane=1)
    plain_plans(case, range(8), first * 8, [8] * 8, still=True)
    case.build()
    case.send(case.frame_line(first + 8), pk.status_request())
    return case


RUNS = [workload, mode_a, loop, rate_switch, cpri_faults, reset_core, reset_cpri, poly_swap, twiddle, scan_mode]


# RESET SWEEP AND RUNNING SET

# reset kinds in sweep.hex, and a step of the plan that drops cpri_rx_lock instead
SWEEP_CPRI, SWEEP_CORE, SWEEP_BOTH = 1, 2, 3
LOCK_DROP = 0
LOCK_DROP_LINES = 8

# pll_clk cycles in one cpri_clk cycle
PLL_CYCLES = {1: 6, 0: 12}

# The sweep runs take the model's margins down to what the RTL needs with the fabric idle, so that a
# reset can follow the last one within a few basic frames. A cpri_rst_n of 16 cycles is released
# after the 16th edge, the receiver's synchronizer takes two more, and the line presented at the
# third edge is the first that the receiver samples.
SWEEP_MARGIN_NS = 520.0
SWEEP_SWITCH_US = 0.5
SWEEP_SETTLE_LINES = 3
SWEEP_STEP_LINES = 128
LATE_WORD = 27
EARLY_WORD = 3
EARLY_ENABLE_US = 2.0


# A fall of cpri_rx_lock after rst_n alone: RESET_DROP steps, each a reset and the words of lock
# low that start a given time after rst_n rises.
RESET_DROP = 4
RESET_DROP_LINES = 4


def reset_drops():
    """(k, d) of each RESET_DROP step: lock low from k lines after the reset's line, rst_n offset d.

    rst_n falls (d + 0.5) pll_clk cycles T after the cpri_clk edge of its line and rises T / 4 after
    its 64th pll_clk edge, so 63.25 T to 64.25 T later. Lock falls half a cpri_clk cycle, 3 T in mode
    B, ahead of the edge of its first low line. Lock then falls (6 k - d - 66.75) T, less up to one T,
    after rst_n rises: 0.17 to 0.85 ns for 6 k - d = 68. The steps run in single pll_clk cycles to
    about 8 ns and in cpri_clk cycles (4.07 ns) beyond it to about 80 ns, 30 in all.
    """
    steps = list(range(68, 80)) + list(range(85, 85 + 6 * 18, 6))
    assert len(steps) % 2 == 0
    return [(-(-u // 6), 6 * -(-u // 6) - u) for u in steps]


# A fall of cpri_rx_lock after an rst_n that outlasts the write side's reset of a cpri_rst_n:
# JOINT_DROP steps. The receiver is released and locks again while rst_n is still low, so the
# CDC FIFO's write side ends its reset handshake only after rst_n rises, and the loss comes
# after the counters have cleared.
JOINT_DROP = 5
# cpri_rst_n falls in the cpri_rst_n's line, and rst_n falls in the line of the 16th cpri_clk edge
# after it, the edge that ends cpri_rst_n.
JOINT_CORE_LINES = 16
# The same with both resets low together at the ports: a reset event (the bench's own process)
# drops cpri_rst_n JOINT_EVENT_LINES lines ahead of the sweep's rst_n.
JOINT_EVENT = 6
JOINT_EVENT_LINES = 13
# lines from a cpri_rst_n's line to the first line that the receiver samples after it
RELOCK_LINES = 19


def joint_drops():
    """(k, d) of each JOINT_DROP step: lock low from k lines after rst_n's line, rst_n offset d.

    In the sweep, rst_n falls (d + 0.5) pll_clk cycles T after cpri_rst_n rises, which is 1.5 T
    after the cpri_clk edge of its line, and rises 63.25 T to 64.25 T later. Lock falls 3 T ahead
    of the edge of its first low line. Lock then falls (6 k - d - 69.25) T to (6 k - d - 68.25) T
    after rst_n rises: 0.51 to 1.19 ns for 6 k - d = 70. d stays at 3 or less, so that rst_n falls
    in its line. The steps run in single pll_clk cycles, where d allows, to about 10 ns and in
    cpri_clk cycles beyond it to about 86 ns, 30 in all.
    """
    steps = [u for u in range(70, 85) if 6 * -(-u // 6) - u <= 3] + list(range(87, 87 + 6 * 19, 6))
    return [(-(-u // 6), 6 * -(-u // 6) - u) for u in steps]


def joint_event_drops():
    """(k, d) of each JOINT_EVENT step, as reset_drops: lock falls 0.17 to 4.9 ns after rst_n rises.

    rst_n falls (d + 0.5) T after the edge of its line, 13 lines after cpri_rst_n fell, and so
    while cpri_rst_n is low; it rises about 11 lines later, after the receiver has locked again.
    """
    return [(-(-u // 6), 6 * -(-u // 6) - u) for u in range(68, 75)]


class SweepCase(Case):
    """A case whose resets sit in sweep.hex, each at a given pll_clk offset after its line."""

    def __init__(self, name, seed, lanes, mode_b):
        super().__init__(name, seed, lanes)
        self.mode_b = mode_b
        self.start_mode = mode_b
        self.words = cpri.LAYOUT[mode_b][0]
        self.cycle = PLL_CYCLES[mode_b]
        self.sweep = []             # (kind, line, delay)
        self.next_line = 0

    def add(self, first_frame, frames, gap=0):
        """Append a segment in this case's mode and return the line of its first word."""
        self.segment(mode_b=self.mode_b, first_frame=first_frame, frames=frames, gap_lines=gap)
        self.segments[-1].line0 = self.next_line + gap
        self.next_line += gap + frames * self.words
        return self.segments[-1].line0

    def cut_at(self, line):
        """End the last segment just before `line`."""
        seg = self.segments[-1]
        seg.cut = self.next_line - line
        assert seg.cut >= 0
        self.next_line = line

    def reset_lines(self):
        cpri_lines = [line + delay // self.cycle for kind, line, delay in self.sweep
                      if kind in (SWEEP_CPRI, SWEEP_BOTH)]
        core_lines = [line for kind, line, _ in self.sweep if kind in (SWEEP_CORE, SWEEP_BOTH)]
        # reset events run beside the sweep; the case gives them cpri_rst_n alone
        assert all(kind == CPRI_RESET for kind, _, _ in self.events)
        cpri_lines = sorted(cpri_lines + [line for _, line, _ in self.events])
        return cpri_lines, core_lines

    def run(self):
        saved = core.EFFECT_MARGIN_LINES, core.SWITCH_ALLOWANCE_US, cpri.RESET_SETTLE_LINES
        core.EFFECT_MARGIN_LINES = int(SWEEP_MARGIN_NS / core.LINE_NS[self.mode_b])
        core.SWITCH_ALLOWANCE_US = SWEEP_SWITCH_US
        cpri.RESET_SETTLE_LINES = SWEEP_SETTLE_LINES
        try:
            return self._run()
        finally:
            core.EFFECT_MARGIN_LINES, core.SWITCH_ALLOWANCE_US, cpri.RESET_SETTLE_LINES = saved

    def framing_b(self, config, core_resets):
        """Lines in which the receiver frames in mode B on a mode A line after rst_n alone."""
        mode = self.lines[3]
        rates = [e for e in config.effects if e.kind == "rate"]
        spans = []
        for kind, line, delay in self.sweep:
            if kind != SWEEP_CORE or mode[line]:
                continue
            reset = max(r for r in core_resets if r < line) if any(r < line for r in core_resets) else -1
            before = [e.value for e in rates if reset <= e.lo < line]
            if (before[-1] if before else 1):
                continue
            if not any(e.lo == line and e.value == 0 for e in rates):
                raise core.ModelError("%s: no rate packet at the rst_n of line %d in mode A" % (self.name, line))
            fall = line + delay // self.cycle
            spans.append((fall + cpri.FRAMING_B_START[0], fall + cpri.FRAMING_B_START[1],
                          fall + cpri.FRAMING_B_END[0], fall + cpri.FRAMING_B_END[1]))
        return spans

    def _run(self):
        word, kflag, lock, mode = self.lines
        timeline = core.Timeline(mode)
        cpri_resets, core_resets = self.reset_lines()
        gated = [(math.ceil(line / core.GATE_LINES), w) for line, w in self.config]
        config = core.parse_config(gated, core_resets, timeline, self.lanes)
        rx = cpri.receive(word, kflag, lock, mode, cpri_resets, lock_after_end=True, lanes=self.lanes,
                          framing_b=self.framing_b(config, core_resets))
        model = core.Model(config, timeline, core_resets, cpri_resets, self.lanes)
        result = model.run(rx)
        expected = model.outputs(result, rx)
        self.rx, self.result, self.expected, self.gated = rx, result, expected, gated
        self.timeline = timeline

        # No symbol starts near a reset, so SYMBOLS_DROPPED stays 0 and is compared although the
        # model leaves it open after any reset.
        zero = {pk.SYMBOLS_DROPPED}
        checked = CHECKED - self.skip
        for report in (x for x in expected if x.kind == "report"):
            report.uncertain -= zero
            clash = checked & report.uncertain
            if clash:
                raise core.ModelError("%s: report fields %s are not predictable" %
                                      (self.name, sorted(pk.REGISTER_NAMES[r] for r in clash)))
        self.mask = sum(1 << r for r in checked)
        return expected

    def write(self, folder):
        super().write(folder)
        assert len(self.sweep) < 256
        lines = ["%09x\n" % len(self.sweep)]
        lines += ["%09x\n" % ((kind << 32) | (delay << 24) | line) for kind, line, delay in self.sweep]
        (folder / "sweep.hex").write_text("".join(lines))


def no_symbol_start(first_frame, frames):
    n = np.arange((first_frame + cpri.FIRST_DELIVERED) * 8, (first_frame + frames) * 8) % ch.SAMPLES_PER_RADIO_FRAME
    return not np.any(core.symbol_tags(n)[1] == 0)


def sweep_case(name, seed, lanes, mode_b):
    """Every reset kind at every pll_clk offset of a cpri_clk cycle, then a running set replaced."""
    case = SweepCase(name, seed, lanes, mode_b)
    case.skip = {pk.RATE_SWITCH} if not mode_b else set()
    words, cycle = case.words, case.cycle
    carriers = case.carriers(mode_b)
    enabled = case.all_enabled(mode_b)
    hyperframe = cpri.FRAMES_PER_HYPERFRAME
    subframe_frames = 15 * hyperframe

    # Each sweep segment is a fresh hyperframe with no symbol start among its samples. It ends a
    # few frames after lock, before the receiver delivers samples, so these resets meet an idle FIFO.
    frames = (5 * words + 8 + 64 + 19 + words - 1) // words + 1
    start_hf = global_frame(0x3A7, 16) // hyperframe

    def fresh_hyperframe(after):
        number = after + 1
        while not no_symbol_start(number * hyperframe, frames):
            number += 1
        return number

    def rate_back(line):
        if not mode_b:
            case.send(line, pk.rate_change(0))

    number = fresh_hyperframe(start_hf)
    gap = 0 if mode_b else 256
    line0 = case.add(number * hyperframe - 3, frames + 3, gap) + 3 * words
    if not mode_b:
        case.send(0, pk.rate_change(0))
    case.send(0, pk.register_write(pk.EAXC_BASE, 0x0500 + 0x80 * (1 - mode_b)))
    case.send(0, pk.register_write(pk.CARRIER_ENABLE, enabled))
    case.carriers_enabled = enabled

    # cpri_rst_n alone, then both resets, at every pll_clk offset over three cpri_clk cycles from a
    # write edge: the write, the read side's two stages and read, and the write side's two stages
    # that take the read pointer and the handshake flags back
    offsets = range(3 * cycle)
    margin = int(SWEEP_MARGIN_NS / core.LINE_NS[mode_b])
    switch = 0 if mode_b else int(SWEEP_SWITCH_US * 1e3 / core.LINE_NS[mode_b]) + 1

    def gate(line):
        return -(-line // core.GATE_LINES) * core.GATE_LINES

    # Then cpri_rst_n after one, two and three losses of lock, each a fall of cpri_rx_lock for 8
    # words with the line starting again at a fresh hyperframe, so that the resets meet both
    # values of the loss toggle. The joint resets then start from an odd count.
    drops = [(LOCK_DROP, 0), (SWEEP_CPRI, 1), (SWEEP_CPRI, cycle + 2), (LOCK_DROP, 0), (SWEEP_CPRI, 3),
             (LOCK_DROP, 0)]
    # In mode B, rst_n alone with cpri_rx_lock falling for RESET_DROP_LINES words soon after rst_n
    # rises (reset_drops). An even number of them leaves the loss toggle as it found it.
    after_reset = [(RESET_DROP, k_d) for k_d in reset_drops()] if mode_b else []
    # In mode B, then rst_n after the write side's reset of a cpri_rst_n (joint_drops), first in
    # the sweep and then with both resets low together (joint_event_drops). Each step ends with one
    # loss after the cpri_rst_n's clear, so a fall of lock after them returns the toggle to 0.
    if mode_b:
        after_reset += [(JOINT_DROP, k_d) for k_d in joint_drops()]
        after_reset += [(JOINT_EVENT, k_d) for k_d in joint_event_drops()] + [(LOCK_DROP, 0)]
    plan = [(SWEEP_CPRI, d) for d in offsets] + after_reset + drops + [(SWEEP_BOTH, d) for d in offsets]
    report = 0
    for step, (kind, delay) in enumerate(plan):
        line = gate(max(line0 + 5 * words + 8, report + margin + 1))
        if kind == RESET_DROP:
            lines_on, offset = delay
            case.sweep.append((SWEEP_CORE, line, offset))
            case.send(line, pk.register_write(pk.EAXC_BASE, 0x0500 + step))
            case.cut_at(line + lines_on)
            number = fresh_hyperframe(number)
            line0 = case.add(number * hyperframe, frames, gap=RESET_DROP_LINES)
            report = gate(max(line0 + 8, line + margin + 1))
            case.send(report, pk.status_request())
            continue
        if kind in (JOINT_DROP, JOINT_EVENT):
            lines_on, offset = delay
            ahead = JOINT_CORE_LINES if kind == JOINT_DROP else JOINT_EVENT_LINES
            line = gate(max(line0 + 5 * words + 8 + ahead, report + margin + 1 + ahead))
            reset = line - ahead
            if kind == JOINT_DROP:
                case.sweep.append((SWEEP_CPRI, reset, 0))
            else:
                case.events.append((CPRI_RESET, reset, 0))
            case.cut_at(reset + RELOCK_LINES)
            number = fresh_hyperframe(number)
            relock = case.add(number * hyperframe, frames)
            case.sweep.append((SWEEP_CORE, line, offset))
            case.send(line, pk.register_write(pk.EAXC_BASE, 0x0500 + step))
            case.cut_at(line + lines_on)
            number = fresh_hyperframe(number)
            line0 = case.add(number * hyperframe, frames, gap=RESET_DROP_LINES)
            assert relock < line + lines_on
            report = gate(max(line0 + 8, line + margin + 1))
            case.send(report, pk.status_request())
            continue
        if kind == LOCK_DROP:
            case.cut_at(line)
            number = fresh_hyperframe(number)
            line0 = case.add(number * hyperframe, frames, gap=LOCK_DROP_LINES)
            report = gate(max(line0 + 8, line + margin + 1))
            case.send(report, pk.status_request())
            continue
        case.sweep.append((kind, line, delay))
        relock = line + 19 + delay // cycle
        case.cut_at(relock)
        if kind == SWEEP_BOTH:
            rate_back(line)
            case.send(line, pk.register_write(pk.EAXC_BASE, 0x0600 + step))
        number = fresh_hyperframe(number)
        last = step == len(plan) - 1
        if last:
            slot_hf = -(-(number + 1) // 15) * 15
            number = slot_hf - 1
        line0 = case.add(number * hyperframe, hyperframe + 16 if last else frames)
        assert line0 == relock
        report = gate(max(relock + 8, line + switch + margin + 1))
        case.send(report, pk.status_request())

    # rst_n alone in the hyperframe ahead of the first slot, then the start-up configuration. In
    # mode A that hyperframe ends in a lock loss, and the first slot is the next one. The resets
    # meet samples from basic frame 128 on. In mode A they run to near the hyperframe's end,
    # ahead of the late one, and the first few fall before samples flow.
    if not mode_b:
        slot_hf += 15
    slot = slot_hf * hyperframe * 8
    slot2 = slot + ch.SAMPLES_PER_SUBFRAME
    sweep_frame = min(cpri.FIRST_DELIVERED + 1, hyperframe - 8 - len(offsets) * SWEEP_STEP_LINES // words)
    line = gate(max(line0 + sweep_frame * words + 8, report + margin + 1))
    for delay in offsets:
        # In mode A the receiver frames in mode B from two cycles after the fall until the rate
        # packet after rst_n has passed its synchronizer, some ten cycles. That must end before
        # the word count reaches 31, where the two framings part.
        assert mode_b or (line - line0) % words + delay // cycle <= 16
        case.sweep.append((SWEEP_CORE, line, delay))
        rate_back(line)
        case.send(line, pk.status_request())
        line += SWEEP_STEP_LINES

    # In mode A one more rst_n alone falls LATE_WORD words into a basic frame, where the receiver
    # frames in mode B across the frame's word 31, falls behind the line and loses lock at its own
    # basic frame 0, a few words after the next K28.5. A report between that loss and the fall of
    # lock 16 frames later reads LINK 0.
    if not mode_b:
        phase = (line - line0) % words
        delay = (LATE_WORD - phase) * cycle + 5
        assert 0 <= delay < 256
        assert LATE_WORD + cpri.FRAMING_B_START[1] < words <= LATE_WORD + cpri.FRAMING_B_END[0]
        case.sweep.append((SWEEP_CORE, line, delay))
        rate_back(line)
        case.send(gate(line0 + hyperframe * words + core.GATE_LINES), pk.status_request())

        # Lock comes back in the hyperframe ahead of the first slot, and one more rst_n alone falls
        # EARLY_WORD words into a basic frame, where the receiver frames in mode B while it replays
        # the frame's control words. The start-up configuration follows, the carriers are enabled
        # for symbol 0 of the slot only, and its packets show every sample numbered as the line
        # numbers it. The segment starts so that gate lines lie EARLY_WORD words into a frame.
        gap = 16 + (-(case.next_line + 16 + EARLY_WORD)) % words
        line0 = case.add((slot_hf - 1) * hyperframe, hyperframe + stream_end(slot) - slot // 8, gap)
        line = gate(max(line0 + (cpri.FIRST_DELIVERED + 1) * words + 8, case.config[-1][0] + margin + 1))
        assert (line - line0) % words == EARLY_WORD
        case.sweep.append((SWEEP_CORE, line, 5))
        rate_back(line)
        early = line

    delays = [18, 33, 9, 52, 27, 41, 60, 14]
    sets, changes = [], []
    for carrier in range(8):
        running = doppler(case.rng, slot)
        fresh = doppler(case.rng, slot2)
        case.plans[carrier] = ch.CarrierPlan([ch.Path(0, 8, doppler(case.rng, slot, still=True)),
                                              ch.Path(slot2 - 200, delays[carrier], fresh)],
                                             rms=case.rng.uniform(2000, 3000),
                                             modulation="qpsk" if carrier % 2 else "qam16")
        if carrier in carriers:
            sets.append((carrier, slot_of(slot), 8 + 3 * carrier, running, slot))
            changes.append((carrier, slot_of(slot2), delays[carrier], fresh, slot2))
    assert all(poly.at(sample)[3] != 0 for _, _, _, poly, sample in sets + changes)
    setup_words(case, line, sets, 0x0700 + 0x80 * (1 - mode_b), 0)
    if not mode_b:
        enable = early + int(EARLY_ENABLE_US * 1e3 / core.LINE_NS[mode_b]) + 1
        case.send(enable, pk.register_write(pk.CARRIER_ENABLE, enabled))
        case.send(case.sample_line(slot + 1000), pk.register_write(pk.CARRIER_ENABLE, 0))

    # Lock falls 16 frames into the first slot in mode B and after symbol 0 of it in mode A, where
    # every set is running, and comes back one hyperframe ahead of the second slot, where the
    # replacements and the enables take effect.
    last = symbol_start(slot2, 1)
    first = slot2 // 8 - hyperframe
    line0 = case.add(first, stream_end(last) - first, gap=16)
    case.send(line0 + 8 * words, [w for c in changes for w in pk.polynomial_set(c[0], c[1], c[2], *c[3].at(c[4]))])
    case.send(line0 + 8 * words, pk.register_write(pk.CARRIER_ENABLE, enabled))

    case.build()
    case.status(window_end(last))
    return case


def sweep_b(lanes):
    return sweep_case("sweep_b", 21, lanes, 1)


def sweep_a(lanes):
    return sweep_case("sweep_a", 22, lanes, 0)


RUNS += [sweep_b, sweep_a]


def build_case(run, lanes):
    case = run(lanes)
    case.run()
    return case


def compare(fresh, kept, runs):
    different = []
    for run in runs:
        for name in ("params.hex", "cpri.hex", "cfg.hex", "expected.hex", "packets.hex"):
            ours, theirs = fresh / run.__name__ / name, kept / run.__name__ / name
            if not theirs.exists() or not filecmp.cmp(ours, theirs, shallow=False):
                different.append("%s/%s" % (run.__name__, name))
        ours, theirs = fresh / run.__name__ / "sweep.hex", kept / run.__name__ / "sweep.hex"
        if ours.exists() and (not theirs.exists() or not filecmp.cmp(ours, theirs, shallow=False)):
            different.append("%s/sweep.hex" % run.__name__)
    return different


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--lanes", type=int, choices=(2, 3, 4), required=True,
                        help="LANES of the design under test")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder to write or to check")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--only", nargs="*", help="runs to write")
    args = parser.parse_args()

    runs = [r for r in RUNS if not args.only or r.__name__ in args.only]
    with tempfile.TemporaryDirectory(prefix="cases-") as scratch:
        target = Path(scratch) if args.check else args.cases
        for run in runs:
            case = build_case(run, args.lanes)
            case.write(target / case.name)
            print(case.summary())

        if args.check:
            different = compare(target, args.cases, runs)
            if different:
                print("differ from the cases in %s for LANES = %d: %s" %
                      (args.cases, args.lanes, ", ".join(different)))
                return 1
            print("all cases match for LANES = %d" % args.lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
