import os
import sys
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import channel as ch  # noqa: E402
from model import core, cpri  # noqa: E402
from model import datapath as dp  # noqa: E402
from model import packets as pk  # noqa: E402

GAIN = 1.646760258


def test_fft_matches_numpy():
    # Every pass floors its products, so the error is a few hundred output
    # steps in the worst bin and a few dozen on average, whatever the input.
    rng = np.random.default_rng(1)
    rom = dp.twiddle_rom(dp.standard_twiddles())
    for amplitude in (30, 300, 3000, 15000):
        re = np.round(rng.normal(0, amplitude, dp.FFT_SIZE)).astype(np.int64)
        im = np.round(rng.normal(0, amplitude, dp.FFT_SIZE)).astype(np.int64)
        re, im = dp.sat(re, 18), dp.sat(im, 18)
        bins_re, bins_im, scaled = dp.fft(re, im, rom)
        reference = np.fft.fft(re + 1j * im)
        error = np.abs((bins_re + 1j * bins_im) * 2.0 ** scaled - reference)
        assert 1 <= scaled <= 11
        assert np.max(error) < 1024 * 2 ** scaled, (amplitude, scaled, np.max(error))
        assert np.sqrt(np.mean(error ** 2)) < 64 * 2 ** scaled


def test_compression_rebuilds_bins():
    rng = np.random.default_rng(2)
    rom = dp.twiddle_rom(dp.standard_twiddles())
    re = np.round(rng.normal(0, 3000, dp.FFT_SIZE)).astype(np.int64)
    im = np.round(rng.normal(0, 3000, dp.FFT_SIZE)).astype(np.int64)
    bins_re, bins_im, scaled = dp.fft(re, im, rom)
    exponent, mantissa = dp.compress(bins_re, bins_im, scaled)
    assert np.all((mantissa >= -256) & (mantissa <= 255))
    assert np.all((exponent >= 0) & (exponent <= 15))
    rebuilt = mantissa * 2.0 ** (exponent[:, None] + 5 - scaled)
    values = np.empty((dp.PRBS, 24))
    values[:, 0::2] = bins_re[dp.SUBCARRIER_BIN].reshape(dp.PRBS, 12)
    values[:, 1::2] = bins_im[dp.SUBCARRIER_BIN].reshape(dp.PRBS, 12)
    step = 2.0 ** np.maximum(exponent + 5 - scaled, 0)[:, None]
    assert np.all((values - rebuilt >= 0) & (values - rebuilt < step))


def test_rotation_within_a_few_lsb():
    rng = np.random.default_rng(3)
    i = rng.integers(-16384, 16384, 20000)
    q = rng.integers(-16384, 16384, 20000)
    phase = rng.integers(0, 65536, 20000)
    out_i, out_q = dp.rotate(i, q, phase)
    reference = GAIN * (i + 1j * q) * np.exp(-2j * np.pi * phase / 65536)
    error = np.abs(out_i + 1j * out_q - reference)
    # a few output steps plus four angle steps of 2^-16 turn
    bound = 3.0 + np.abs(reference) * 2 * np.pi * 4 / 65536
    assert np.all(error < bound), np.max(error / bound)
    assert np.max(np.abs(out_i)) < 1 << 17 and np.max(np.abs(out_q)) < 1 << 17


def test_vector_angle():
    rng = np.random.default_rng(4)
    for _ in range(2000):
        radius = rng.uniform(1e4, 1e9)
        angle = rng.uniform(-np.pi, np.pi)
        re, im = int(radius * np.cos(angle)), int(radius * np.sin(angle))
        expected = np.arctan2(im, re) / (2 * np.pi) * 65536
        difference = (dp.vector(re, im) - expected + 32768) % 65536 - 32768
        assert abs(difference) <= 5, (re, im, dp.vector(re, im), expected)


def test_cpri_round_trip():
    rng = np.random.default_rng(5)
    for mode_b, lane, lanes in ((1, 3, 4), (0, 1, 4), (1, 2, 3), (0, 0, 3), (1, 1, 2), (0, 3, 2)):
        carriers = cpri.carrier_count(mode_b, lanes)
        first = (0x2C4 * 150 + 149) * 256 + 250
        frames = 400
        i = rng.integers(-16384, 16384, (8, frames * 8))
        q = rng.integers(-16384, 16384, (8, frames * 8))
        data, kflag = cpri.build_frames(mode_b, first, frames, i, q)

        # control words where CPRI puts them, six frames in
        frame_bytes = 4 * cpri.LAYOUT[mode_b][0]
        control = data[6 * frame_bytes::frame_bytes]
        assert control[0] == cpri.K28_5 and control[1] == cpri.HDLC_FLAG and control[65] == cpri.HDLC_FLAG
        assert control[64] == 0 and control[128] == 0xC5 and control[192] & 0xF == 0x2

        word, k = cpri.to_lines(data, kflag, lane)
        lock = np.ones(len(word), dtype=bool)
        rx = cpri.receive(word, k, lock, np.full(len(word), mode_b), lanes=lanes)
        assert len(rx.locks) == 1 and not rx.losses
        assert np.all(rx.carrier < carriers)
        # lock at the K28.5 six frames in, samples from the frame that carries BFN
        skip = 6 + cpri.FIRST_DELIVERED
        delivered = (frames - skip) * 8
        for carrier in range(carriers):
            mine = rx.carrier == carrier
            assert np.array_equal(rx.i[mine], i[carrier, skip * 8:])
            assert np.array_equal(rx.q[mine], q[carrier, skip * 8:])
            assert np.sum(mine) == delivered
        assert rx.n[0] == cpri.FIRST_DELIVERED * 8 and np.all(rx.bfn == 0xC5)


def test_packet_layout():
    records = bytes(range(256)) * 11 + bytes(2968 - 2816)
    data = pk.uplane_bytes(0x1234, 7, 0xC5, 4, 13, records)
    words = pk.egress_words(data)
    assert len(data) == 2986 and len(words) == 374
    assert words[-1][:2] == (1, 0x03) and all(w[:2] == (0, 0xFF) for w in words[:-1])
    assert data[:18] == bytes([0x10, 0, 0x0B, 0xA6, 0x12, 0x34, 7, 0x80, 0x10, 0xC5, 0x40, 13,
                               0, 0x10, 0, 106, 0x91, 0])
    assert words[0][2] & 0xFF == 0x10 and (words[0][2] >> 56) == 0x80
    report = pk.report_bytes(2, {pk.ID: 0x50550401, pk.CONFIG_PACKETS: 9})
    assert len(report) == 136 and len(pk.egress_words(report)) == 17
    assert report[:8] == bytes([0x10, 0x80, 0, 132, 0xFF, 0xFF, 2, 0x80])
    assert report[8:12] == bytes([0x50, 0x55, 0x04, 0x01]) and report[8 + 4 * 0x12 + 3] == 9

    words = pk.polynomial_set(5, 2345, 37, (1 << 80) - 3, 1 << 79, 12345, 1)
    assert pk.header_length(words[0]) == 13
    assert pk.decode_set(words[1:]) == (2345, 37, [(1 << 80) - 3, 1 << 79, 12345, 1])
    assert pk.header_length(pk.header(pk.REGISTER_WRITE, 0x1F, 1)) == 1
    assert pk.header_length(pk.header(pk.REGISTER_WRITE, 0x1F, 2)) is None
    assert pk.header_length(pk.header(pk.POLYNOMIAL_SET, 8, 13)) is None
    assert pk.header_length(pk.header(pk.STATUS_REQUEST, 0, 1)) is None


def test_lane_count_rules():
    assert pk.chip_id(3) == 0x50550301 and pk.chip_id() == 0x50550401
    for lanes in (2, 3, 4):
        assert pk.header_length(pk.header(pk.POLYNOMIAL_SET, 2 * lanes - 1, 13), lanes) == 13
        assert pk.header_length(pk.header(pk.POLYNOMIAL_SET, 2 * lanes, 13), lanes) is None

    # a set for carrier 6 is one malformed word, and enable bits 6 and up read 0
    words = pk.register_write(pk.CARRIER_ENABLE, 0x1C5)
    words += [pk.header(pk.POLYNOMIAL_SET, 6, 13)]
    words += pk.polynomial_set(5, 0, 20, 0, 0, 0, 1)
    timeline = core.Timeline(np.ones(4096, dtype=np.int64))
    config = core.parse_config([(0, w) for w in words], [], timeline, lanes=3)
    assert len(config.malformed) == 1 and [e.carrier for e in config.effects if e.kind == "poly"] == [5]
    model = core.Model(config, timeline, lanes=3)
    assert model.register(pk.CARRIER_ENABLE, 2000) == 0x05


def test_loop_converges():
    hertz, delay, true_delay = 1200.0, 30, 34
    slot_start = 0
    poly = ch.Polynomial.from_physics(slot_start, 0.3, 21e3, 2e5)
    plan = ch.CarrierPlan([ch.Path(0, true_delay, poly, hertz)], rms=2500)
    count = 10 * 2192 + 4000
    i, q = ch.carrier_signal(plan, 0, count, seed=7)
    n = np.arange(count)
    rx = cpri.Received(np.zeros(count, dtype=np.int64), i, q, n, np.zeros(count, dtype=np.int64), n + 1000)
    words = pk.twiddle_load(dp.twiddle_words(dp.standard_twiddles()))
    words += pk.polynomial_set(0, 0, delay, *poly.at(slot_start))
    words += pk.register_write(pk.CARRIER_ENABLE, 1)
    timeline = core.Timeline(np.ones(count + 2000, dtype=np.int64))
    config = core.parse_config([(0, w) for w in words], [], timeline)
    result = core.Model(config, timeline).run(rx)
    traces = [t for t in result.traces if t.carrier == 0]
    target = hertz / ch.SAMPLE_RATE * 2 ** 32
    assert abs(traces[-1].fcorr - target) < 0.02 * target, (traces[-1].fcorr, target)
    assert traces[-1].timing in (true_delay - delay - 2, true_delay - delay - 1, true_delay - delay)
    assert len(result.windows) >= 9


def test_relock_ends_symbol():
    # Lock is lost 1,200 samples into symbol 0 and taken again 32 samples later. The samples after
    # the new lock would complete the window of symbol 0, which must still give no packet.
    plan = ch.CarrierPlan([ch.Path(0, 8, ch.Polynomial.from_physics(0, 0.1, 0.0))], rms=2500)
    count = 2208 + 2192 + 200
    i, q = ch.carrier_signal(plan, 0, count, seed=9)
    n = np.concatenate([np.arange(1200), np.arange(1232, count)])
    line = np.concatenate([np.arange(1200), np.arange(1300, 1300 + count - 1232)]) + 2000
    words = pk.twiddle_load(dp.twiddle_words(dp.standard_twiddles()))
    words += pk.polynomial_set(0, 0, 8, *plan.paths[0].doppler.at(0))
    words += pk.register_write(pk.CARRIER_ENABLE, 1)
    timeline = core.Timeline(np.ones(count + 6000, dtype=np.int64))
    config = core.parse_config([(0, w) for w in words], [], timeline)
    for locks, symbols in (([(0, 3200)], [0, 1]), ([(0, 3200), (3290, count + 4000)], [1])):
        zeros = np.zeros(len(n), dtype=np.int64)
        rx = cpri.Received(zeros, i[n], q[n], n, zeros, line, locks=locks)
        result = core.Model(config, timeline).run(rx)
        assert [w.symbol for w in result.windows] == symbols, (locks, [w.symbol for w in result.windows])


def carrier_traces(plan, delay, symbols, seed, edit=None):
    """Loop values of carrier 0 at every symbol, from slot 0 on, with the set matching the plan."""
    count = symbols * 2192 + 4000
    i, q = ch.carrier_signal(plan, 0, count, seed=seed)
    if edit:
        edit(i, q)
    n = np.arange(count)
    rx = cpri.Received(np.zeros(count, dtype=np.int64), i, q, n, np.zeros(count, dtype=np.int64), n + 1000)
    words = pk.twiddle_load(dp.twiddle_words(dp.standard_twiddles()))
    words += pk.polynomial_set(0, 0, delay, *plan.paths[0].doppler.at(0))
    words += pk.register_write(pk.CARRIER_ENABLE, 1)
    timeline = core.Timeline(np.ones(count + 2000, dtype=np.int64))
    config = core.parse_config([(0, w) for w in words], [], timeline)
    result = core.Model(config, timeline).run(rx)
    return [t for t in result.traces if t.carrier == 0][:symbols]


def test_loop_holds_without_signal():
    # Zeros for symbols 2 to 6 leave both corrections where they were, and the carrier locks again.
    hertz = 1200.0
    poly = ch.Polynomial.from_physics(0, 0.6, -38e3, 2.5e5, -3e6)
    plan = ch.CarrierPlan([ch.Path(0, 31, poly, hertz)], rms=2500)
    starts = ch.symbol_starts(0, 20 * 2192)

    def quiet(i, q):
        i[starts[2]:starts[7]] = 0
        q[starts[2]:starts[7]] = 0
    traces = carrier_traces(plan, 31, 14, 8, quiet)
    for trace in traces[3:8]:
        assert (trace.fcorr, trace.timing) == (traces[2].fcorr, traces[2].timing), trace
    target = hertz / ch.SAMPLE_RATE * 2 ** 32
    assert abs(traces[-1].fcorr - target) < 0.02 * target, (traces[-1].fcorr, target)

    # Noise alone neither walks fcorr nor moves the window.
    rng = np.random.default_rng(9)

    def noise(i, q):
        i[:] = np.round(rng.normal(0, 2500, len(i)))
        q[:] = np.round(rng.normal(0, 2500, len(q)))
    traces = carrier_traces(plan, 31, 30, 8, noise)
    assert all(abs(t.fcorr) < 1 << 20 and t.timing == 0 for t in traces), [(t.fcorr, t.timing) for t in traces]


def test_timing_loop_settles():
    # With the set's delay D and the symbols D + k late, the window reaches the arrival in about
    # |k| symbols and then stays.
    rng = np.random.default_rng(12)
    for seed in range(4):
        delay = int(rng.integers(20, 45))
        for k in (0, 12, -12, int(rng.integers(-12, 13))):
            poly = ch.Polynomial.from_physics(0, rng.random(), rng.uniform(-45e3, 45e3), rng.uniform(-3e5, 3e5))
            plan = ch.CarrierPlan([ch.Path(0, delay + k, poly, rng.uniform(-2500, 2500))], rms=2500)
            starts = [t.start - (delay + k) for t in carrier_traces(plan, delay, 21, 40 + seed)]
            settled = next(n for n, error in enumerate(starts) if -2 <= error <= 3)
            assert settled <= abs(k) + 8, (seed, k, starts)
            assert all(-3 <= error <= 3 for error in starts[settled:]), (seed, k, starts)
            if k == 0:
                assert starts.count(0) >= 20, (seed, starts)


def test_rate_switch_rule():
    # The new clock starts in step with the divider, so the count ends where mode A core_clk rises
    # in both directions, and the whole switch stays below 100 ns from the request.
    for to_mode_b in (0, 1):
        for on_core_edge in (0, 1):
            cycles = core.rate_switch_cycles(to_mode_b, on_core_edge)
            assert (cycles + (0 if on_core_edge else 1)) % 2 == 0, (to_mode_b, on_core_edge, cycles)
            assert core.rate_switch_ns(to_mode_b, on_core_edge) < core.SWITCH_LIMIT_NS
            assert core.rate_switch_ns(to_mode_b, on_core_edge) * 1e-3 < core.SWITCH_ALLOWANCE_US


def test_mode_b_framing_rule():
    # A receiver that frames in mode B on a mode A line keeps lock if mode A is back by the time it
    # counts word 31 of the frame, and otherwise falls behind by the words counted past it (a whole
    # frame once it wraps at word 63) and finds no K28.5 at its own basic frame 0, that many words
    # after the next hyperframe's.
    words, period = 32, 32 * cpri.FRAMES_PER_HYPERFRAME
    assert cpri.framing_loss(words, 5 * words + 12, 5 * words + 31) is None
    assert cpri.framing_loss(words, 5 * words + 2, 5 * words + 8) is None
    for first, stop, slip in ((28, 34, 3), (31, 33, 2), (30, 51, 20), (12, 52, 21), (12, 72, 32)):
        loss = cpri.framing_loss(words, 200 * words + first, 200 * words + stop)
        assert loss == period + slip, (first, stop, loss)
    # while it frames in mode B across its own frame 0, it loses lock there
    assert cpri.framing_loss(words, period - 2, period + 200) == period + 32


def test_losses_count_after_rst_n():
    # rst_n at line 1000 clears the counters. A loss of lock that the receiver sees one line later
    # counts, whatever the CDC FIFO's read side is doing then (it waits for the cpri_clk side after
    # rst_n, or cpri_clk was stopped through the reset); the loss one line before it does not.
    timeline = core.Timeline(np.ones(40000, dtype=np.int64))
    gated = [(-(-20000 // core.GATE_LINES), w) for w in pk.status_request()]
    config = core.parse_config(gated, [1000], timeline)
    model = core.Model(config, timeline, core_resets=[1000])
    empty = [np.zeros(0, dtype=np.int64) for _ in range(6)]
    for losses, count in (([999, 1001], 1), ([999], 0), ([1001, 1002], 2)):
        rx = cpri.Received(*empty, losses=losses, locks=[(0, 999), (999, 1001), (1100, 40000)])
        reports = [x for x in model.outputs(model.run(rx), rx) if x.kind == "report"]
        assert len(reports) == 1 and reports[0].registers[pk.LOCK_LOSSES] == count, (losses, reports)
        assert pk.LOCK_LOSSES not in reports[0].uncertain


def test_losses_count_after_both_resets():
    # cpri_rst_n at line 990 and rst_n at line 1000, which outlasts the write side's reset of the
    # CDC FIFO. The receiver locks again at line 995, and a loss of lock one line after rst_n counts,
    # however long the FIFO's handshake runs on; the cpri_rst_n itself adds none.
    timeline = core.Timeline(np.ones(40000, dtype=np.int64))
    gated = [(-(-20000 // core.GATE_LINES), w) for w in pk.status_request()]
    config = core.parse_config(gated, [1000], timeline)
    model = core.Model(config, timeline, core_resets=[1000], cpri_resets=[990])
    empty = [np.zeros(0, dtype=np.int64) for _ in range(6)]
    for losses, count in (([1001], 1), ([1001, 1002], 2), ([], 0)):
        rx = cpri.Received(*empty, losses=losses, locks=[(0, 990), (995, 1001), (1100, 40000)])
        reports = [x for x in model.outputs(model.run(rx), rx) if x.kind == "report"]
        assert len(reports) == 1 and reports[0].registers[pk.LOCK_LOSSES] == count, (losses, reports)
        assert pk.LOCK_LOSSES not in reports[0].uncertain


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("passed", test.__name__)
    return 0


if __name__ == "__main__":
    sys.exit(main())
