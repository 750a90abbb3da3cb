import math

import numpy as np

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
FFT_SIZE = 2048
PRBS = 106
SUBCARRIERS = 12 * PRBS
FIRST_BIN = -SUBCARRIERS // 2
MASK80 = (1 << 80) - 1
MASK32 = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


# ROTATION

def rotate(i, q, phase):
    """Rotate 15-bit samples by -phase (turns x 2^16) and return the 18-bit results."""
    x = np.asarray(i, dtype=np.int64) << 2
    y = np.asarray(q, dtype=np.int64) << 2
    z = (-np.asarray(phase, dtype=np.int64)) & 0xFFFF
    z = np.where(z >= 32768, z - 65536, z)

    up = z > 16384
    down = z < -16384
    x, y = np.where(up, -y, np.where(down, y, x)), np.where(up, x, np.where(down, -x, y))
    z = np.where(up, z - 16384, np.where(down, z + 16384, z))

    for step, atan in enumerate(ATAN):
        positive = z >= 0
        x_shift = x >> step
        y_shift = y >> step
        x, y = (np.where(positive, x - y_shift, x + y_shift),
                np.where(positive, y + x_shift, y - x_shift))
        z = np.where(positive, z - atan, z + atan)
    return x >> 2, y >> 2


def vector(re, im):
    """Angle of (re, im) in turns x 2^16 as a signed 16-bit value."""
    x, y, z = int(re), int(im), 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step, atan in enumerate(ATAN):
        if y < 0:
            x, y = x - (y >> step), y + (x >> step)
            z -= atan
        else:
            x, y = x + (y >> step), y - (x >> step)
            z += atan
    return signed(z, 16)


def magnitude(re, im):
    a, b = abs(re), abs(im)
    return max(a, b) + (min(a, b) >> 1)


# PREFIX LOOP

FCORR_BITS = 21
TIMING_LIMIT = 56
LATE_SHIFT = 6
EARLY_SHIFT = 4

# sum: first pair, pair after the last, both from the window start s
PREFIX_RANGES = (("a", -4, 0), ("b", 2, 10), ("f", 8, 64))


def prefix_sums(pr, pi, start):
    """Pair sums (re, im) and magnitude sums of the A, B and F ranges; pr[q], pi[q] for q from 0."""
    pr = np.asarray(pr, dtype=np.int64)
    pi = np.asarray(pi, dtype=np.int64)
    size = np.maximum(np.abs(pr), np.abs(pi)) + (np.minimum(np.abs(pr), np.abs(pi)) >> 1)
    sums = {}
    for name, low, high in PREFIX_RANGES:
        part = slice(start + low, start + high)
        sums[name] = (signed(int(pr[part].sum()), 32), signed(int(pi[part].sum()), 32),
                      int(size[part].sum()) & MASK32)
    return sums


def loop_tests(sums):
    """Magnitude of F and the three tests: F usable, late when below 0, early when below 0."""
    a_re, a_im, a_size = sums["a"]
    b_re, b_im, b_size = sums["b"]
    f_re, f_im, f_size = sums["f"]
    f_mag = magnitude(f_re, f_im)
    spread = f_size - f_mag
    usable = f_mag > f_size >> 1
    late = a_size - (a_size >> LATE_SHIFT) - (spread >> 4) - (magnitude(a_re + f_re, a_im + f_im) - f_mag)
    early = magnitude(b_re, b_im) + (spread >> 3) - (b_size - (b_size >> EARLY_SHIFT))
    return usable, late, early


def loop_update(fcorr, timing, sums):
    """Timing and frequency corrections after a symbol's last pair; returns (fcorr, timing, angle)."""
    angle = vector(*sums["f"][:2])
    usable, late, early = loop_tests(sums)
    if not usable:
        return fcorr, timing, angle
    if late < 0:
        timing = clamp(timing - 1, -TIMING_LIMIT, TIMING_LIMIT)
    elif early < 0:
        timing = clamp(timing + 1, -TIMING_LIMIT, TIMING_LIMIT)
    return sat(fcorr + (angle << 4), FCORR_BITS), timing, angle


# TWIDDLE TABLE

def standard_twiddles():
    entries = []
    for k in range(1, 257):
        angle = 2 * math.pi * k / FFT_SIZE
        entries.append((min(round(32768 * math.cos(angle)), 32767),
                        min(round(32768 * math.sin(angle)), 32767)))
    return entries


def twiddle_words(entries):
    return [(c & 0xFFFF) | ((s & 0xFFFF) << 16) for c, s in entries]


def twiddle_entries(words):
    return [(signed(w, 16), signed(w >> 16, 16)) for w in words]


def twiddle_rom(entries):
    """Expand the 256 loaded entries to (cos, sin) for m = 0 to 1023."""
    cos = np.zeros(1024, dtype=np.int64)
    sin = np.zeros(1024, dtype=np.int64)
    table = [None] + list(entries)
    for m in range(1024):
        if m == 0:
            c, s = 32768, 0
        elif m <= 256:
            c, s = table[m]
        elif m < 512:
            c, s = table[512 - m][1], table[512 - m][0]
        elif m == 512:
            c, s = 0, 32768
        elif m <= 768:
            c, s = -table[m - 512][1], table[m - 512][0]
        else:
            c, s = -table[1024 - m][0], table[1024 - m][1]
        cos[m], sin[m] = c, s
    return cos, sin


# TRANSFORM

_PASS_INDEX = []
for _pass in range(11):
    _half = 1024 >> _pass
    _top = np.array([i for i in range(FFT_SIZE) if not i & _half], dtype=np.int64)
    _PASS_INDEX.append((_half, _top, (_top & (_half - 1)) << _pass))
BIT_REVERSE = np.array([int(format(k, "011b")[::-1], 2) for k in range(FFT_SIZE)], dtype=np.int64)


def fft(re, im, rom):
    """Block-scaled radix-2 DIF transform; returns bins in natural order and S."""
    xr = np.array(re, dtype=np.int64)
    xi = np.array(im, dtype=np.int64)
    cos, sin = rom
    passes_scaled = 0
    largest = 0
    for number, (half, top, twiddle) in enumerate(_PASS_INDEX):
        scale = 1 if number == 0 else int(largest >= 32768)
        passes_scaled += scale
        c = cos[twiddle]
        s = sin[twiddle]
        ar, ai = xr[top], xi[top]
        br, bi = xr[top + half], xi[top + half]
        dr, di = ar - br, ai - bi
        tr = (dr * c + di * s) >> 15
        ti = (di * c - dr * s) >> 15
        outputs = (sat((ar + br) >> scale, 18), sat((ai + bi) >> scale, 18),
                   sat(tr >> scale, 18), sat(ti >> scale, 18))
        xr[top], xi[top], xr[top + half], xi[top + half] = outputs
        largest = max(int(np.max(np.where(v < 0, ~v, v))) for v in outputs)
    return xr[BIT_REVERSE], xi[BIT_REVERSE], passes_scaled


# COMPRESSION

SUBCARRIER_BIN = (np.arange(SUBCARRIERS) + FIRST_BIN) % FFT_SIZE


def compress(bins_re, bins_im, passes_scaled):
    """Return the exponent of each PRB and its 24 mantissas (I0, Q0, ... Q11)."""
    values = np.empty((PRBS, 24), dtype=np.int64)
    values[:, 0::2] = bins_re[SUBCARRIER_BIN].reshape(PRBS, 12)
    values[:, 1::2] = bins_im[SUBCARRIER_BIN].reshape(PRBS, 12)
    peak = np.max(np.where(values < 0, ~values, values), axis=1)
    bit_length = np.array([int(v).bit_length() for v in peak], dtype=np.int64)
    e = np.maximum(0, bit_length - 8)
    exponent = np.maximum(0, e + passes_scaled - 5)
    shift = np.maximum(e, 5 - passes_scaled)
    mantissa = values >> shift[:, None]
    return exponent, mantissa


def prb_records(exponent, mantissa):
    bits = ((mantissa[:, :, None] & 0x1FF) >> np.arange(8, -1, -1)) & 1
    packed = np.packbits(bits.reshape(PRBS, 216).astype(np.uint8), axis=1)
    records = np.concatenate([exponent[:, None].astype(np.uint8), packed], axis=1)
    return records.reshape(-1).tobytes()
