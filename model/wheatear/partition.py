"""Partition datapath: dechirp, SDF FFT, block exponent, peak search, trackers."""

import math

import numpy as np

from .fixed import bitrev, half_up, metric, round_shift, saturate

N = 128
QUARTER = [half_up(32767 * math.sin(2 * math.pi * i / 256)) for i in range(65)]
BIT_ORDER = [bitrev(i, 7) for i in range(N)]


def cos_sin(p):
    quadrant, r = divmod(p % 256, 64)
    if quadrant == 0:
        return QUARTER[64 - r], QUARTER[r]
    if quadrant == 1:
        return -QUARTER[r], QUARTER[64 - r]
    if quadrant == 2:
        return -QUARTER[64 - r], -QUARTER[r]
    return QUARTER[r], -QUARTER[64 - r]


def downchirp():
    table = np.zeros((N, 2), dtype=np.int64)
    p = 0
    for n in range(N):
        table[n] = cos_sin(p)
        p = (p + 2 * n + 1) % 256
    return table


DOWNCHIRP = downchirp()


def dechirp(samples):
    """samples: (slots, streams, 2) with slot 0 the first sample of window 0."""
    n = np.arange(samples.shape[0]) % N
    c = DOWNCHIRP[n, 0][:, None]
    s = DOWNCHIRP[n, 1][:, None]
    xi = samples[..., 0]
    xq = samples[..., 1]
    out = np.empty_like(samples)
    out[..., 0] = saturate(round_shift(xi * c + xq * s, 15), 16)
    out[..., 1] = saturate(round_shift(xq * c - xi * s, 15), 16)
    return out


def twiddles(d):
    table = np.zeros((d, 2), dtype=np.int64)
    for k in range(d):
        angle = 2 * math.pi * k / (2 * d)
        table[k] = (half_up(16384 * math.cos(angle)), half_up(-16384 * math.sin(angle)))
    return table


class SdfFft:
    """Seven radix-2 DIF stages with delay feedback, run on many streams at once."""

    def __init__(self, streams):
        self.lines = []
        self.twiddle = []
        for s in range(1, 8):
            d = 1 << (7 - s)
            self.lines.append(np.zeros((d, streams, 2), dtype=np.int64))
            self.twiddle.append(twiddles(d))
        self.time = 0

    def step(self, x):
        """Take one input word per stream, return one output word per stream."""
        n = self.time
        self.time += 1
        for stage, line in enumerate(self.lines):
            d = line.shape[0]
            k = n % (2 * d)
            if k < d:
                out = line[k].copy()
                line[k] = x
            else:
                k -= d
                a = line[k]
                total = saturate(round_shift(a + x, 1), 16)
                diff = saturate(round_shift(a - x, 1), 16)
                wr, wi = self.twiddle[stage][k]
                pi = diff[:, 0] * wr - diff[:, 1] * wi
                pq = diff[:, 0] * wi + diff[:, 1] * wr
                line[k, :, 0] = saturate(round_shift(pi, 14), 16)
                line[k, :, 1] = saturate(round_shift(pq, 14), 16)
                out = total
            x = out
        return x


def fft_windows(dechirped, windows):
    """Run the SDF pipeline over the sample stream and sort its output into bins.

    Returns (windows, streams, 128, 2): output 127 + i after the first sample
    of window w is bin bitrev7(i) of window w.
    """
    streams = dechirped.shape[1]
    fft = SdfFft(streams)
    bins = np.zeros((windows, streams, N, 2), dtype=np.int64)
    for n in range(dechirped.shape[0]):
        y = fft.step(dechirped[n])
        if n >= N - 1:
            w, i = divmod(n - (N - 1), N)
            if w < windows:
                bins[w, :, BIT_ORDER[i]] = y
    return bins


def block_exponent(dechirped, windows):
    mags = np.abs(dechirped[: windows * N]).sum(axis=2)
    total = mags.reshape(windows, N, -1).sum(axis=1)
    exps = np.zeros_like(total)
    for e in range(15):
        exps += ((total >> 7) >> exps) > 127
    return exps, total


def quantize(bins, exps):
    e = exps[:, :, None, None]
    rounded = np.where(e == 0, bins, (bins + (np.int64(1) << np.maximum(e - 1, 0))) >> e)
    return np.clip(rounded, -127, 127)


def judged_at(o):
    """Bins judged when odd bin o arrives, in this order. Bins 4k + 1 arrive before every bin 4k + 3, so a bin 4k + 3
    is the later odd neighbour of bins 4k + 2 and 4k + 4 and judges them with itself."""
    if o % 4 == 1:
        return [o]
    return [o - 1, o, (o + 1) % N]


def peak_search(q, e, peak_min):
    """Up to four local maxima of one stream and window, as (bin, m) or None, side lobes dropped."""
    mags = [metric(int(q[b, 0]), int(q[b, 1])) for b in range(N)]
    entries = [None] * 4
    for i in range(N // 2, N):
        for b in judged_at(BIT_ORDER[i]):
            m = mags[b]
            if (m << e) < peak_min or m <= mags[(b - 1) % N] or m < mags[(b + 1) % N]:
                continue
            empty = [j for j, ent in enumerate(entries) if ent is None]
            if empty:
                entries[empty[0]] = (b, m)
                continue
            smallest = min(ent[1] for ent in entries)
            if m > smallest:
                j = [j for j, ent in enumerate(entries) if ent[1] == smallest][0]
                entries[j] = (b, m)
    return [None if side_lobe(entries, j) else ent for j, ent in enumerate(entries)]


def lobe_factor(distance):
    """How many times larger a peak this far away must be to take another for its side lobe."""
    if distance >= 16:
        return 16
    if distance >= 8:
        return 8
    if distance >= 4:
        return 4
    if distance == 3:
        return 3
    return 2


def side_lobe(entries, j):
    """Entry j lies beside a larger kept peak: within one bin, or lobe_factor times smaller."""
    if entries[j] is None:
        return False
    b, m = entries[j]
    for k, other in enumerate(entries):
        if k == j or other is None:
            continue
        distance = circular(b, other[0])
        if distance == 1 and (other[1] > m or (other[1] == m and k < j)):
            return True
        if distance >= 2 and other[1] > m and other[1] >= lobe_factor(distance) * m:
            return True
    return False


def circular(a, b):
    return min((a - b) % N, (b - a) % N)


def order(m, e):
    """Position of the highest set bit of the level m << e, counting an m of 0 as 1."""
    return e + max(m.bit_length() - 1, 0)


class Trackers:
    """Four preamble trackers of one stream."""

    def __init__(self):
        self.valid = [False] * 4
        self.bin = [0] * 4
        self.count = [0] * 4
        self.order = [0] * 4

    def update(self, peaks, e, pre_len):
        """Returns the trackers whose preamble flag rises in this window."""
        target = max(pre_len, 1)
        used = [p is None for p in peaks]
        orders = [order(p[1], e) if p else 0 for p in peaks]
        flags = []
        for t in range(4):
            if not self.valid[t]:
                continue
            match = [j for j in range(4) if not used[j] and circular(peaks[j][0], self.bin[t]) <= 1
                     and abs(orders[j] - self.order[t]) <= 2]
            if match:
                j = match[0]
                used[j] = True
                self.order[t] = orders[j]
                before = self.count[t]
                self.count[t] = min(before + 1, 31)
                if self.count[t] == target and before != target:
                    flags.append(t)
            else:
                self.valid[t] = False
        for j in range(4):
            if used[j]:
                continue
            free = [t for t in range(4) if not self.valid[t]]
            if not free:
                continue
            t = free[0]
            self.valid[t] = True
            self.bin[t] = peaks[j][0]
            self.count[t] = 1
            self.order[t] = orders[j]
            if target == 1:
                flags.append(t)
        return flags
