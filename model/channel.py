from dataclasses import dataclass, field

import numpy as np

from .datapath import FFT_SIZE, FIRST_BIN, MASK80, SUBCARRIERS

SAMPLE_RATE = 30.72e6
SAMPLES_PER_SUBFRAME = 30720
SAMPLES_PER_HALF = 15360
SAMPLES_PER_RADIO_FRAME = 307200
LONG_PREFIX = 160
SHORT_PREFIX = 144
FULL_SCALE = 16383


def symbol_of(n):
    """Symbol number and position of radio frame sample n."""
    m = n % SAMPLES_PER_HALF
    half = (n % SAMPLES_PER_SUBFRAME) // SAMPLES_PER_HALF
    first = LONG_PREFIX + FFT_SIZE
    if m < first:
        return 7 * half, m
    return 7 * half + 1 + (m - first) // (SHORT_PREFIX + FFT_SIZE), (m - first) % (SHORT_PREFIX + FFT_SIZE)


def prefix_length(symbol):
    return LONG_PREFIX if symbol % 7 == 0 else SHORT_PREFIX


def symbol_starts(first, stop):
    """Absolute sample indices of the symbol starts in [first, stop)."""
    starts = []
    base = (first // SAMPLES_PER_HALF) * SAMPLES_PER_HALF
    while base < stop:
        offsets = [0] + [LONG_PREFIX + FFT_SIZE + k * (SHORT_PREFIX + FFT_SIZE) for k in range(6)]
        starts += [base + o for o in offsets if first <= base + o < stop]
        base += SAMPLES_PER_HALF
    return starts


# DOPPLER

@dataclass
class Polynomial:
    """Phase P + k D1 + C(k,2) D2 + C(k,3) D3 in 2^-80 cycle at sample anchor + k."""
    anchor: int
    p: int = 0
    d1: int = 0
    d2: int = 0
    d3: int = 0

    @classmethod
    def from_physics(cls, anchor, phase, hertz, hertz_per_second=0.0, hertz_per_second2=0.0):
        scale = float(1 << 80)
        f1 = hertz / SAMPLE_RATE
        f2 = hertz_per_second / SAMPLE_RATE ** 2
        f3 = hertz_per_second2 / SAMPLE_RATE ** 3
        return cls(anchor, int(round((phase % 1.0) * scale)) & MASK80,
                   int(round(f1 * scale)) & MASK80, int(round(f2 * scale)) & MASK80,
                   int(round(f3 * scale)) & MASK80)

    def at(self, sample):
        """Forward differences at `sample`, as a polynomial set loads them."""
        k = sample - self.anchor
        d3 = _signed80(self.d3)
        d2 = _signed80(self.d2)
        d1 = _signed80(self.d1)
        return ((self.p + k * d1 + (k * (k - 1) // 2) * d2 + (k * (k - 1) * (k - 2) // 6) * d3) & MASK80,
                (d1 + k * d2 + (k * (k - 1) // 2) * d3) & MASK80,
                (d2 + k * d3) & MASK80,
                self.d3 & MASK80)

    def cycles(self, samples):
        k = np.asarray(samples, dtype=np.float64) - self.anchor
        scale = float(1 << 80)
        terms = (self.p / scale, _signed80(self.d1) / scale * k,
                 _signed80(self.d2) / scale * (k * (k - 1) / 2),
                 _signed80(self.d3) / scale * (k * (k - 1) * (k - 2) / 6))
        return sum(np.mod(t, 1.0) for t in terms)


def _signed80(value):
    value &= MASK80
    return value - (1 << 80) if value >> 79 else value


# CARRIER SIGNAL

@dataclass
class Path:
    """What the channel does to one carrier from absolute sample `first` on."""
    first: int
    delay: int
    doppler: Polynomial
    offset_hertz: float = 0.0


@dataclass
class CarrierPlan:
    paths: list = field(default_factory=list)
    rms: float = 2400.0
    modulation: str = "qam16"

    def path_at(self, sample):
        chosen = self.paths[0]
        for path in self.paths:
            if path.first <= sample:
                chosen = path
        return chosen


def ofdm_symbol(rng, prefix, rms, modulation):
    if modulation == "qpsk":
        points = (rng.integers(0, 2, SUBCARRIERS) * 2 - 1) + 1j * (rng.integers(0, 2, SUBCARRIERS) * 2 - 1)
    else:
        levels = np.array([-3, -1, 1, 3])
        points = levels[rng.integers(0, 4, SUBCARRIERS)] + 1j * levels[rng.integers(0, 4, SUBCARRIERS)]
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[(np.arange(SUBCARRIERS) + FIRST_BIN) % FFT_SIZE] = points
    useful = np.fft.ifft(spectrum)
    useful *= rms * np.sqrt(2) / np.sqrt(np.mean(np.abs(useful) ** 2))
    return np.concatenate([useful[-prefix:], useful])


def carrier_signal(plan, first, stop, seed):
    """Quantized I and Q of one carrier for absolute samples [first, stop)."""
    rng = np.random.default_rng(seed)
    signal = np.zeros(stop - first, dtype=complex)
    margin = LONG_PREFIX + FFT_SIZE + 256
    for start in symbol_starts(first - margin, stop):
        symbol, _ = symbol_of(start % SAMPLES_PER_RADIO_FRAME)
        prefix = prefix_length(symbol)
        path = plan.path_at(start)
        body = ofdm_symbol(rng, prefix, plan.rms, plan.modulation)
        at = start + path.delay - first
        low, high = max(at, 0), min(at + len(body), len(signal))
        if low < high:
            signal[low:high] = body[low - at:high - at]

    samples = np.arange(first, stop)
    cycles = np.zeros(len(samples))
    for number, path in enumerate(plan.paths):
        end = plan.paths[number + 1].first if number + 1 < len(plan.paths) else stop
        part = (samples >= path.first) | (number == 0)
        part &= samples < end
        cycles[part] = path.doppler.cycles(samples[part]) + \
            np.mod(path.offset_hertz / SAMPLE_RATE * (samples[part] - path.first), 1.0)
    signal *= np.exp(2j * np.pi * cycles)
    i = np.clip(np.round(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    q = np.clip(np.round(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return i, q
