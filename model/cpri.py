from dataclasses import dataclass, field

import numpy as np

from .packets import LANES

K28_5 = 0xBC
FRAMES_PER_HYPERFRAME = 256
HYPERFRAMES_PER_FRAME = 150
FRAMES_PER_RADIO_FRAME = FRAMES_PER_HYPERFRAME * HYPERFRAMES_PER_FRAME
SAMPLES_PER_BASIC_FRAME = 8
SAMPLE_BITS = 30
CARRIER_BITS = SAMPLE_BITS * SAMPLES_PER_BASIC_FRAME

# words a basic frame, control words, AxC containers
LAYOUT = {1: (64, 4, 8), 0: (32, 2, 4)}

# control word Z.X.0 of basic frame X = Ns + 64 Xs, subchannel Ns
SUBCHANNELS = 64
HFN_FRAME = 64
BFN_LOW_FRAME = 128
BFN_HIGH_FRAME = 192
HDLC_FLAG = 0x7E

# The receiver numbers samples once it has read BFN, and delivers them from that basic frame on.
FIRST_DELIVERED = BFN_LOW_FRAME

CPRI_RESET_LINES = 16
RESET_SETTLE_LINES = 8

# In mode A, rst_n alone returns the core's rate to mode B while the receiver keeps its lock, so the
# receiver frames 64-word basic frames until the rate packet to mode A has reached it. With the
# rate packet offered as the reset ends, mode B framing starts within the first range of words
# counted after the word in which rst_n falls and ends within the second (the RTL gave 1 and 7).
FRAMING_B_START = (0, 2)
FRAMING_B_END = (6, 8)


def carrier_count(mode_b, lanes=LANES):
    return 2 * lanes if mode_b else lanes


def frame_time(global_frame):
    """BFN, HFN and basic frame number of a global basic frame count."""
    bfn = (global_frame // FRAMES_PER_RADIO_FRAME) % 4096
    hfn = (global_frame // FRAMES_PER_HYPERFRAME) % HYPERFRAMES_PER_FRAME
    return bfn, hfn, global_frame % FRAMES_PER_HYPERFRAME


# TRANSMIT

def build_frames(mode_b, first_frame, count, sample_i, sample_q, filler_seed=1):
    """Aligned bytes and K flags of `count` basic frames.

    sample_i and sample_q hold (carriers, samples) from sample 0 of basic frame
    `first_frame` on.
    """
    words, control, carriers = LAYOUT[mode_b]
    rng = np.random.default_rng(filler_seed)
    frames = np.arange(first_frame, first_frame + count, dtype=np.int64)
    data = np.zeros((count, words * 4), dtype=np.uint8)
    kflag = np.zeros((count, words * 4), dtype=np.uint8)

    # control words, with the slow C&M subchannel idle on HDLC flags
    data[:, 1:control * 4] = rng.integers(0, 256, size=(count, control * 4 - 1), dtype=np.uint8)
    bfn, hfn, x = frame_time(frames)
    byte0 = rng.integers(0, 256, size=count, dtype=np.int64)
    byte0 = np.where(x % SUBCHANNELS == 1, HDLC_FLAG, byte0)
    byte0 = np.where(x == HFN_FRAME, hfn, byte0)
    byte0 = np.where(x == BFN_LOW_FRAME, bfn & 0xFF, byte0)
    byte0 = np.where(x == BFN_HIGH_FRAME, (bfn >> 8) | (byte0 & 0xF0), byte0)
    byte0 = np.where(x == 0, K28_5, np.where(byte0 == K28_5, 0x3C, byte0))
    data[:, 0] = byte0
    kflag[:, 0] = x == 0

    # IQ block
    stop = count * SAMPLES_PER_BASIC_FRAME
    i = np.asarray(sample_i[:carriers, :stop], dtype=np.int64) & 0x7FFF
    q = np.asarray(sample_q[:carriers, :stop], dtype=np.int64) & 0x7FFF
    value = (i | (q << 15)).reshape(carriers, count, SAMPLES_PER_BASIC_FRAME).transpose(1, 0, 2)
    bits = ((value[:, :, :, None] >> np.arange(SAMPLE_BITS)) & 1).astype(np.uint8)
    block = np.packbits(bits.reshape(count, -1), axis=1, bitorder="little")
    data[:, control * 4:] = block
    return data.reshape(-1), kflag.reshape(-1)


def to_lines(data, kflag, lane, filler=0x4A):
    """Cut an aligned byte stream into received words with aligned byte 0 in `lane`."""
    data = np.concatenate([np.full(lane, filler, dtype=np.uint8), data])
    kflag = np.concatenate([np.zeros(lane, dtype=np.uint8), kflag])
    pad = (-len(data)) % 4
    data = np.concatenate([data, np.full(pad, filler, dtype=np.uint8)])
    kflag = np.concatenate([kflag, np.zeros(pad, dtype=np.uint8)])
    words = data.reshape(-1, 4).astype(np.uint32)
    flags = kflag.reshape(-1, 4).astype(np.uint32)
    word = words[:, 0] | (words[:, 1] << 8) | (words[:, 2] << 16) | (words[:, 3] << 24)
    k = flags[:, 0] | (flags[:, 1] << 1) | (flags[:, 2] << 2) | (flags[:, 3] << 3)
    return word, k


# RECEIVE

@dataclass
class Received:
    carrier: np.ndarray
    i: np.ndarray
    q: np.ndarray
    n: np.ndarray              # sample index in the radio frame
    bfn: np.ndarray            # BFN mod 256
    line: np.ndarray           # line that carries the sample's last bit
    losses: list = field(default_factory=list)      # lines of counted lock losses
    locks: list = field(default_factory=list)       # (K28.5 line, first line after the lock)


def framing_loss(words, first, stop):
    """Aligned word, counted from a lock's K28.5, at which a receiver that frames in mode B from
    word `first` up to word `stop` finds no K28.5 at its own basic frame 0, or None if its count
    meets the line again."""
    period = words * FRAMES_PER_HYPERFRAME
    word, frame, j = first % words, (first // words) % FRAMES_PER_HYPERFRAME, first
    while True:
        last = 63 if j < stop else words - 1
        if word >= last:
            word, frame = 0, (frame + 1) % FRAMES_PER_HYPERFRAME
        else:
            word += 1
        j += 1
        if word:
            continue
        if j >= stop and j % words == 0 and frame == (j // words) % FRAMES_PER_HYPERFRAME:
            return None
        if frame == 0 and j % period:
            return j
        if j >= stop:
            return j + ((FRAMES_PER_HYPERFRAME - frame) % FRAMES_PER_HYPERFRAME) * words


def receive(word, kflag, lock, mode_b, cpri_resets=(), lock_after_end=False, lanes=LANES,
            framing_b=()):
    """Hyperframe lock and sample delivery as the receiver sees the line stream.

    framing_b: (first lo, first hi, stop lo, stop hi) line ranges in which the receiver starts and
    stops framing in mode B on a mode A line (FRAMING_B_START and FRAMING_B_END).
    """
    lines = len(word)
    data = np.asarray(word, dtype=np.uint32).view(np.uint8).reshape(-1)
    kbits = ((np.asarray(kflag, dtype=np.uint32)[:, None] >> np.arange(4)) & 1).reshape(-1)
    lock = np.asarray(lock, dtype=bool)
    resets = sorted(cpri_resets)
    searching = lock.copy()
    for reset in resets:
        searching[reset:reset + CPRI_RESET_LINES + RESET_SETTLE_LINES] = False
    comma_at = np.flatnonzero((data == K28_5) & (kbits == 1) & np.repeat(searching, 4))
    low_at = np.flatnonzero(~lock)

    parts = []
    losses = []
    locks = []
    search_from = 0
    while True:
        found = comma_at[np.searchsorted(comma_at, search_from):]
        if not len(found):
            break
        start = int(found[0])
        line = start // 4
        words, control, _ = LAYOUT[int(mode_b[line])]
        carriers = carrier_count(int(mode_b[line]), lanes)
        frame_bytes = 4 * words

        # end of lock: lock falls, a reset, a missing K28.5 or the end of the stream
        end_line, counted, resume = lines, lock_after_end, 4 * lines
        next_low = low_at[np.searchsorted(low_at, line):]
        if len(next_low):
            end_line, counted, resume = int(next_low[0]), True, 4 * int(next_low[0])
        next_reset = [r for r in resets if r > line]
        if next_reset and next_reset[0] < end_line:
            end_line, counted = next_reset[0], False
            resume = 4 * (end_line + CPRI_RESET_LINES + RESET_SETTLE_LINES)
        frames = max(0, (4 * end_line - start) // frame_bytes + 1)
        while frames > 0 and (start + frame_bytes * frames - 1) // 4 >= end_line:
            frames -= 1
        for k in range(1, frames // FRAMES_PER_HYPERFRAME + 1):
            head = start + k * FRAMES_PER_HYPERFRAME * frame_bytes
            if head // 4 >= end_line:
                break
            if not (data[head] == K28_5 and kbits[head]):
                frames, counted, resume = k * FRAMES_PER_HYPERFRAME, True, head
                end_line = head // 4
                break

        # mode B framing on a mode A line: a count that falls behind the line loses lock at its own
        # basic frame 0, and the frames from the one in which it starts are misframed
        if not int(mode_b[line]):
            for first_lo, first_hi, stop_lo, stop_hi in framing_b:
                if not line < first_lo < end_line:
                    continue
                to_word = lambda at: (4 * at - start) // 4
                outcomes = {framing_loss(words, to_word(a), to_word(b))
                            for a in (first_lo, first_hi) for b in (stop_lo, stop_hi)}
                if None in outcomes and len(outcomes) > 1:
                    raise ValueError("mode B framing from line %d may or may not lose lock" % first_lo)
                if None in outcomes:
                    continue
                frames = min(frames, to_word(first_lo) // words)
                if max(outcomes) - min(outcomes) > 16:
                    raise ValueError("mode B framing from line %d loses lock at no one line" % first_lo)
                loss = (start + 4 * max(outcomes)) // 4
                if any(first_lo < other[0] < min(loss, end_line) for other in framing_b):
                    raise ValueError("mode B framing again before the loss that the one from line %d "
                                     "brings; the model follows one only" % first_lo)
                if loss < end_line:
                    end_line, counted, resume = loss, True, start + 4 * max(outcomes)
                break

        if counted:
            losses.append(end_line)
        locks.append((line, end_line))
        search_from = max(resume, start + 1)
        if frames <= FIRST_DELIVERED:
            continue

        # time from Z.64.0 and Z.128.0
        hfn = int(data[start + HFN_FRAME * frame_bytes])
        bfn = int(data[start + BFN_LOW_FRAME * frame_bytes])
        base = (bfn * HYPERFRAMES_PER_FRAME + hfn) * FRAMES_PER_HYPERFRAME

        # samples from the frame that carries BFN on
        index = np.arange(FIRST_DELIVERED, frames, dtype=np.int64)
        offsets = start + index[:, None] * frame_bytes + 4 * control + np.arange(carriers * CARRIER_BITS // 8)
        block = data[offsets]
        bits = np.unpackbits(block, axis=1, bitorder="little").reshape(len(index), carriers, 8, SAMPLE_BITS)
        value = (bits.astype(np.int64) << np.arange(SAMPLE_BITS)).sum(axis=3)
        i = ((value & 0x7FFF) ^ 0x4000) - 0x4000
        q = (((value >> 15) & 0x7FFF) ^ 0x4000) - 0x4000
        total = base + index
        bfn_now = (total // FRAMES_PER_RADIO_FRAME) % 256
        frame_in_radio = total % FRAMES_PER_RADIO_FRAME
        slot = np.arange(8)
        n = frame_in_radio[:, None, None] * 8 + slot[None, None, :]
        last_bit = 32 * control + np.arange(carriers)[:, None] * CARRIER_BITS + slot[None, :] * SAMPLE_BITS + 29
        sample_line = (start + index[:, None, None] * frame_bytes + last_bit[None] // 8) // 4
        shape = (len(index), carriers, 8)
        parts.append((np.broadcast_to(np.arange(carriers)[None, :, None], shape).reshape(-1),
                      i.reshape(-1), q.reshape(-1),
                      np.broadcast_to(n, shape).reshape(-1),
                      np.broadcast_to(bfn_now[:, None, None], shape).reshape(-1),
                      sample_line.reshape(-1)))

    if parts:
        columns = [np.concatenate([p[k] for p in parts]) for k in range(6)]
    else:
        columns = [np.zeros(0, dtype=np.int64) for _ in range(6)]
    order = np.lexsort((columns[0], columns[5]))
    columns = [c[order] for c in columns]
    return Received(*columns, losses=losses, locks=locks)
