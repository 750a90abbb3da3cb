from dataclasses import dataclass, field

import numpy as np

from . import datapath as dp
from . import packets as pk
from .channel import SAMPLES_PER_HALF, SAMPLES_PER_SUBFRAME, LONG_PREFIX, SHORT_PREFIX

LINE_NS = {1: 1e3 / 245.76, 0: 1e3 / 122.88}
PACKET_DEADLINE_US = 72.0
SWITCH_ALLOWANCE_US = 4.0
EFFECT_MARGIN_LINES = 512
TWIDDLE_WRITE_LINES = 128
LOSS_BEFORE_RESET = 32
LOSS_AFTER_RESET = 256
GATE_LINES = 64


class ModelError(Exception):
    pass


# TIME

class Timeline:
    def __init__(self, mode_b, extra_lines=400000):
        mode_b = np.asarray(mode_b, dtype=np.int64)
        tail = np.full(extra_lines, mode_b[-1])
        period = np.where(np.concatenate([mode_b, tail]) == 1, LINE_NS[1], LINE_NS[0])
        self.times = np.concatenate([[0.0], np.cumsum(period)])
        self.mode_b = mode_b

    def time(self, line):
        return float(self.times[line])

    def line_after(self, line, microseconds):
        return int(np.searchsorted(self.times, self.times[line] + microseconds * 1e3))


# CONFIGURATION

@dataclass
class Effect:
    kind: str
    lo: int
    hi: int
    value: object = None
    address: int = 0
    carrier: int = 0
    accepted: bool = True


@dataclass
class Config:
    effects: list
    malformed: list
    packets: list


def parse_config(config, core_resets, timeline, lanes=pk.LANES):
    """Effects of the configuration words with the line window in which each lands."""
    effects, malformed, packets = [], [], []
    ready_lo = ready_hi = 0
    resets = sorted(core_resets)
    payload, head, head_lo = None, None, 0
    previous_offer = -1
    for gate, word in config:
        offer = gate * GATE_LINES
        for reset in resets:
            if previous_offer < reset <= offer:
                if payload is not None:
                    raise ModelError("a reset cuts a configuration packet")
                if ready_hi >= reset:
                    raise ModelError("a configuration word may land after the reset at line %d" % reset)
                ready_lo = ready_hi = reset
        previous_offer = offer
        lo, hi = max(offer, ready_lo), max(offer, ready_hi)
        ready_lo, ready_hi = lo, hi

        if payload is None:
            length = pk.header_length(word, lanes)
            if length is None:
                malformed.append(lo)
                continue
            packets.append(lo)
            head, head_lo, payload = word, lo, []
            if length:
                continue
        else:
            payload.append(word)
            if len(payload) < head & 0xFFF:
                continue

        kind = (head >> 20) & 0xF
        parameter = (head >> 12) & 0xFF
        window = (lo, hi + EFFECT_MARGIN_LINES)
        if kind == pk.REGISTER_WRITE:
            for offset, value in enumerate(payload):
                effects.append(Effect("register", *window, value=value, address=parameter + offset))
        elif kind == pk.POLYNOMIAL_SET:
            effects.append(Effect("poly", *window, value=pk.decode_set(payload), carrier=parameter))
        elif kind == pk.TWIDDLE_LOAD:
            effects.append(Effect("twiddle", head_lo, hi + EFFECT_MARGIN_LINES + TWIDDLE_WRITE_LINES,
                                  value=list(payload)))
            ready_hi += TWIDDLE_WRITE_LINES
        elif kind == pk.RATE_CHANGE:
            effects.append(Effect("rate", *window, value=payload[0] & 1))
            ready_hi = timeline.line_after(hi, SWITCH_ALLOWANCE_US)
        elif kind == pk.STATUS_REQUEST:
            effects.append(Effect("status", *window))
        payload = None
    if payload is not None:
        raise ModelError("the configuration stream ends inside a packet")
    return Config(effects, malformed, packets)


# CARRIER STATE

@dataclass
class Loop:
    fcorr: int = 0
    timing: int = 0


@dataclass
class Window:
    carrier: int
    start_line: int
    end_line: int
    frame: int
    subframe: int
    symbol: int
    start: int
    i: np.ndarray
    q: np.ndarray
    epoch: int


@dataclass
class Trace:
    """Per-symbol loop values, kept for the self-check."""
    carrier: int
    line: int
    symbol: int
    start: int
    fcorr: int
    timing: int
    angle: int = 0


def symbol_tags(n):
    m = n % SAMPLES_PER_HALF
    half = (n % SAMPLES_PER_SUBFRAME) // SAMPLES_PER_HALF
    first = LONG_PREFIX + dp.FFT_SIZE
    later = np.maximum(m - first, 0)
    symbol = np.where(m < first, 7 * half, 7 * half + 1 + later // (SHORT_PREFIX + dp.FFT_SIZE))
    position = np.where(m < first, m, later % (SHORT_PREFIX + dp.FFT_SIZE))
    return symbol, position


def _choose(k):
    return k * (k - 1) // 2, k * (k - 1) * (k - 2) // 6


class Carrier:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phi = self.d1 = self.d2 = self.d3 = 0
        self.delay = 0
        self.theta = 0
        self.loop = Loop()
        self.latched = Loop()

    def advance(self, count):
        c2, c3 = _choose(count)
        self.phi = (self.phi + count * self.d1 + c2 * self.d2 + c3 * self.d3) & dp.MASK80
        self.d1 = (self.d1 + count * self.d2 + c2 * self.d3) & dp.MASK80
        self.d2 = (self.d2 + count * self.d3) & dp.MASK80
        self.theta = (self.theta + count * self.latched.fcorr) & dp.MASK32

    def phases(self, count):
        """Rotation angle of the next `count` samples; the state advances past them."""
        phi, d1, d2, d3 = self.phi, self.d1, self.d2, self.d3
        top = np.array([((phi + k * d1 + (k * (k - 1) // 2) * d2 + (k * (k - 1) * (k - 2) // 6) * d3)
                         & dp.MASK80) >> 64 for k in range(count)], dtype=np.int64)
        theta = (self.theta + np.arange(count, dtype=np.int64) * self.latched.fcorr) & dp.MASK32
        self.advance(count)
        return (top + (theta >> 16)) & 0xFFFF

    def static(self):
        return self.d1 == 0 and self.d2 == 0 and self.d3 == 0 and self.latched.fcorr == 0


# MODEL

@dataclass
class Result:
    windows: list
    traces: list
    late: list                   # lines of late activations
    activations: list            # (carrier, line, slot named, late)
    starts: list                 # (carrier, line, symbol) of every symbol start processed


class Model:
    def __init__(self, config, timeline, core_resets=(), cpri_resets=(), lanes=pk.LANES):
        self.config = config
        self.timeline = timeline
        self.lanes = lanes
        self.core_resets = sorted(core_resets)
        self.cpri_resets = sorted(cpri_resets)

    # configuration queries

    def last_reset(self, line):
        earlier = [r for r in self.core_resets if r <= line]
        return earlier[-1] if earlier else -1

    def register(self, address, line, check=True):
        reset = self.last_reset(line)
        value = 0
        for effect in self.config.effects:
            if effect.kind != "register" or effect.address != address or effect.lo < reset:
                continue
            if effect.hi < line:
                value = effect.value
            elif effect.lo <= line and check:
                raise ModelError("register 0x%02x written around line %d" % (address, line))
        if address == pk.CARRIER_ENABLE:
            value &= pk.enable_mask(self.lanes)
        return value

    def poly_writes(self, carrier):
        return [e for e in self.config.effects if e.kind == "poly" and e.carrier == carrier]

    # data path

    def run(self, rx):
        windows, traces, late, activations, starts = [], [], [], [], []
        resets = [(line, "core") for line in self.core_resets] + [(line, "cpri") for line in self.cpri_resets]
        resets.sort()
        for carrier in range(2 * self.lanes):
            select = rx.carrier == carrier
            if not np.any(select):
                continue
            line = rx.line[select]
            keep = np.ones(len(line), dtype=bool)
            for reset, _ in resets:
                lost = (line >= reset) & (line <= reset + LOSS_AFTER_RESET)
                if np.any(lost & (symbol_tags(rx.n[select])[1] == 0)):
                    raise ModelError("a symbol starts right after the reset at line %d" % reset)
                keep &= ~lost
            i, q = rx.i[select][keep], rx.q[select][keep]
            n, bfn, line = rx.n[select][keep], rx.bfn[select][keep], line[keep]
            symbol, position = symbol_tags(n)
            relocks = [int(np.searchsorted(line, a)) for a, _ in rx.locks[1:]]
            self._carrier(carrier, i, q, n, bfn, line, symbol, position, resets, relocks,
                          windows, traces, late, activations, starts)
        windows.sort(key=lambda w: (w.end_line, w.carrier))
        return Result(windows, traces, late, activations, starts)

    def _carrier(self, carrier, i, q, n, bfn, line, symbol, position, resets, relocks,
                 windows, traces, late, activations, starts):
        state = Carrier()
        writes = self.poly_writes(carrier)
        consumed = -1
        epoch = 0
        current = None
        # A new lock ends the symbol in progress, so its window never completes.
        marks = sorted(set(np.flatnonzero(position == 0).tolist()) | set(relocks)
                       | {int(np.searchsorted(line, r)) for r, _ in resets} | {0, len(line)})
        reset_at = {}
        for r, kind in resets:
            reset_at.setdefault(int(np.searchsorted(line, r)), []).append((r, kind))

        for first, stop in zip(marks[:-1], marks[1:]):
            for r, kind in reset_at.get(first, []):
                doubtful = np.flatnonzero((line[:first] >= r - LOSS_BEFORE_RESET))
                if current and current[1] and len(doubtful) and doubtful[0] - current[0] < current[2]:
                    raise ModelError("carrier %d window is open at the reset at line %d" % (carrier, r))
                if kind == "cpri" and not state.static():
                    raise ModelError("carrier %d phase moves across the reset at line %d" % (carrier, r))
                if kind == "core":
                    state.reset()
                    epoch += 1
                current = None
            count = stop - first
            if count <= 0:
                continue
            if position[first] != 0:
                state.advance(count)
                continue

            start_line = int(line[first])
            number = int(symbol[first])
            starts.append((carrier, start_line, number))

            # pending set
            if number == 0:
                reset = self.last_reset(start_line)
                for k, effect in enumerate(writes):
                    if effect.lo <= start_line <= effect.hi:
                        raise ModelError("carrier %d set lands around line %d" % (carrier, start_line))
                candidates = [k for k, e in enumerate(writes) if e.hi < start_line and e.lo >= reset and k > consumed]
                if candidates:
                    k = candidates[-1]
                    named, delay, (p, d1, d2, d3) = writes[k].value
                    current = (int(bfn[first]) % 256) * 10 + int(n[first]) // SAMPLES_PER_SUBFRAME
                    behind = (current - named) % 2560
                    if behind < 1280:
                        state.phi, state.d1, state.d2, state.d3, state.delay = p, d1, d2, d3, delay
                        consumed = k
                        activations.append((carrier, start_line, named, behind != 0))
                        if behind:
                            late.append(start_line)

            # symbol latch
            state.latched = Loop(state.loop.fcorr, state.loop.timing)
            start = dp.clamp(state.delay + state.latched.timing, 8, 64)
            window = start + 64
            enabled = bool((self.register(pk.CARRIER_ENABLE, start_line) >> carrier) & 1)
            current = (first, enabled, window + dp.FFT_SIZE)
            trace = Trace(carrier, start_line, number, start, state.latched.fcorr, state.latched.timing)
            traces.append(trace)

            length = min(count, window + dp.FFT_SIZE)
            rotated_i, rotated_q = dp.rotate(i[first:first + length], q[first:first + length],
                                             state.phases(length))
            state.advance(count - length)
            if not enabled or count < window + dp.FFT_SIZE:
                continue

            windows.append(Window(carrier, start_line, int(line[first + window + dp.FFT_SIZE - 1]),
                                  int(bfn[first]) % 256, int(n[first]) // SAMPLES_PER_SUBFRAME, number,
                                  start, rotated_i[window:], rotated_q[window:], epoch))

            # prefix loop
            a_i, a_q = rotated_i[:window], rotated_q[:window]
            b_i, b_q = rotated_i[dp.FFT_SIZE:], rotated_q[dp.FFT_SIZE:]
            pr = (a_i * b_i + a_q * b_q) >> 12
            pi = (a_i * b_q - a_q * b_i) >> 12
            sums = dp.prefix_sums(pr, pi, start)
            state.loop.fcorr, state.loop.timing, trace.angle = dp.loop_update(
                state.loop.fcorr, state.loop.timing, sums)


    # packets and reports

    def outputs(self, result, rx, extra_events=()):
        timeline = self.timeline
        windows = result.windows
        lanes_busy = [(w.start_line, timeline.line_after(w.end_line, PACKET_DEADLINE_US),
                       self.last_reset(w.start_line)) for w in windows]

        # twiddle loads
        for effect in self.config.effects:
            if effect.kind != "twiddle":
                continue
            enable = {self.register(pk.CARRIER_ENABLE, line, check=False) for line in (effect.lo, effect.hi)}
            if len(enable) > 1:
                raise ModelError("carrier enable changes during the twiddle load at line %d" % effect.lo)
            if enable != {0}:
                effect.accepted = False
                continue
            reset = self.last_reset(effect.lo)
            overlap = [(a, b) for a, b, epoch in lanes_busy
                       if a <= effect.hi and b >= effect.lo and epoch == reset]
            if overlap:
                raise ModelError("twiddle load at line %d may meet a busy buffer" % effect.lo)

        # disruptions of packets in flight
        disruptions = [(r, r) for r in self.core_resets + self.cpri_resets]
        disruptions += [(e.lo, e.hi) for e in self.config.effects if e.kind == "rate"]
        disruptions += list(extra_events)

        expected = []
        sequence = {}
        for window in windows:
            deadline = timeline.line_after(window.end_line, PACKET_DEADLINE_US)
            reset = self.last_reset(window.end_line)
            loads = [e for e in self.config.effects
                     if e.kind == "twiddle" and e.accepted and e.lo >= reset and e.hi < window.start_line]
            if not loads:
                raise ModelError("no twiddle table for the window ending at line %d" % window.end_line)
            rom = dp.twiddle_rom(dp.twiddle_entries(loads[-1].value))
            bins_i, bins_q, scaled = dp.fft(window.i, window.q, rom)
            exponent, mantissa = dp.compress(bins_i, bins_q, scaled)
            base = self.register(pk.EAXC_BASE, window.end_line)
            later = [r for r in self.core_resets if r > window.end_line]
            if base != self.register(pk.EAXC_BASE, min([deadline] + [r - 1 for r in later]), check=False):
                raise ModelError("EAXC_BASE changes while a packet may leave")
            key = (window.carrier, window.epoch)
            number = sequence.get(key, 0)
            sequence[key] = number + 1
            data = pk.uplane_bytes((base + window.carrier) & 0xFFFF, number, window.frame, window.subframe,
                                   window.symbol, dp.prb_records(exponent, mantissa))
            required = not any(lo <= deadline and hi >= window.end_line - LOSS_BEFORE_RESET
                               for lo, hi in disruptions)
            expected.append(Expected("uplane", data, required, window.end_line, deadline,
                                     window.carrier, window.epoch, scaled))

        reports = 0
        last_epoch_reset = -1
        for effect in [e for e in self.config.effects if e.kind == "status"]:
            reset = self.last_reset(effect.lo)
            if reset != last_epoch_reset:
                reports, last_epoch_reset = 0, reset
            registers, uncertain = self.registers(effect, result, rx, expected)
            expected.append(Expected("report", pk.report_bytes(reports, registers), True, effect.lo,
                                     effect.hi, uncertain=uncertain, registers=registers))
            reports += 1
        return expected

    def registers(self, effect, result, rx, expected):
        lo, hi = effect.lo, effect.hi
        reset = self.last_reset(lo)
        after = lambda line: reset <= line < lo
        uncertain = {pk.LANE_CYCLES_MAX}
        values = {pk.ID: pk.chip_id(self.lanes)}
        values[pk.CARRIER_ENABLE] = self.register(pk.CARRIER_ENABLE, lo)
        values[pk.EAXC_BASE] = self.register(pk.EAXC_BASE, lo)

        rates = [e for e in self.config.effects if e.kind == "rate" and e.lo >= reset and e.lo <= hi]
        if rates and rates[-1].hi - EFFECT_MARGIN_LINES > lo:
            raise ModelError("status request at line %d meets a rate switch" % lo)
        values[pk.RATE] = rates[-1].value if rates else 1
        if rates:
            uncertain.add(pk.RATE_SWITCH)

        locked = [a <= lo and hi < b for a, b in rx.locks]
        changing = [a <= hi and b >= lo and not (a <= lo and hi < b) for a, b in rx.locks]
        if any(changing):
            uncertain.add(pk.LINK)
        values[pk.LINK] = int(any(locked))

        values[pk.MALFORMED] = sum(1 for line in self.config.malformed if after(line))
        values[pk.CONFIG_PACKETS] = sum(1 for line in self.config.packets if reset <= line <= lo)
        loads = [e for e in self.config.effects if e.kind == "twiddle" and reset <= e.lo and e.hi < lo]
        values[pk.TWIDDLE_LOADS] = sum(1 for e in loads if e.accepted)
        values[pk.TWIDDLE_REFUSED] = sum(1 for e in loads if not e.accepted)
        values[pk.POLY_LATE] = sum(1 for line in result.late if after(line))
        # Every counted loss since the last rst_n, also one at the first cpri_clk edge after a stop
        # through rst_n and one soon after an rst_n that outlasted the CDC FIFO's write-side reset of
        # a cpri_rst_n; cpri_rst_n ends lock without one (cpri.receive).
        values[pk.LOCK_LOSSES] = sum(1 for line in rx.losses if after(line))
        if any(lo <= line <= hi for line in rx.losses):
            uncertain.add(pk.LOCK_LOSSES)

        sent = [x for x in expected if x.kind == "uplane" and reset <= x.end_line]
        values[pk.PACKETS_SENT] = sum(1 for x in sent if x.deadline < lo)
        if any(x.end_line < hi and x.deadline >= lo for x in sent) or \
                any(not x.required and x.end_line < lo for x in sent):
            uncertain.add(pk.PACKETS_SENT)
        if self.cpri_resets or self.core_resets:
            uncertain.add(pk.SYMBOLS_DROPPED)
        return values, uncertain


@dataclass
class Expected:
    kind: str
    data: bytes
    required: bool
    end_line: int
    deadline: int
    carrier: int = -1
    epoch: int = 0
    scaled: int = 0
    uncertain: set = field(default_factory=set)
    registers: dict = field(default_factory=dict)


# RATE SWITCH
# RATE_SWITCH counts pll_clk cycles from the second edge after the rate payload moves on the
# configuration port to the first core_clk rise at the new rate. The divider runs free and is never
# reset, so the count depends on where the count starts against the mode A core_clk, which only the
# run itself shows. The model gives the rule and the cases leave the register out of the reports.
SWITCH_START_EDGES = 2
SWITCH_LIMIT_NS = 100.0
PLL_PERIOD_NS = 1e3 / 1474.56


def rate_switch_cycles(to_mode_b, on_core_edge):
    """RATE_SWITCH of one switch. on_core_edge: the count starts at an edge where mode A core_clk rises."""
    if not on_core_edge:
        return 9
    return 8 if to_mode_b else 10


def rate_switch_ns(to_mode_b, on_core_edge):
    """Time from the edge at which the payload moves to the first core_clk rise at the new rate."""
    return (rate_switch_cycles(to_mode_b, on_core_edge) + SWITCH_START_EDGES) * PLL_PERIOD_NS
