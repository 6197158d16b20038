"""Element receiver, calibration and spatial DFT of the head."""

import numpy as np

from .fixed import round_shift

CAL_ONE = 0x0000_4000
CAL_LIMIT = 2047


def unpack_beat(data):
    elements = []
    for k in range(4):
        word = (data >> (24 * k)) & 0xFFFFFF
        i = word & 0xFFF
        q = word >> 12
        i -= (i >> 11) << 12
        q -= (q >> 11) << 12
        elements.append((i, q))
    return elements


def receive(stim, slots):
    """Assemble snapshots from frame beats.

    Returns the raw snapshot of every slot as an int array (slots, 2, 16, 2)
    and a flag per slot that is set when the slot used a snapshot of zeros.
    Frames past the end of the stimulus carry complete snapshots of zeros, as
    the testbench keeps sending them.
    """
    if len(stim) % 8:
        raise ValueError("stimulus must end on a snapshot boundary")
    raw = np.zeros((slots, 2, 16, 2), dtype=np.int64)
    zero = np.ones(slots, dtype=bool)
    in_progress = False
    last = -1
    beats = [0] * 8

    for frame in range(8 * (slots - 1)):
        slot = frame // 8
        if frame < len(stim):
            valid, first, data = stim[frame]
        else:
            valid, first, data = 1, int(frame % 8 == 0), 0

        if not valid:
            in_progress = False
            continue
        if first:
            in_progress = True
            last = 0
            beats[0] = data
        elif in_progress:
            last += 1
            beats[last] = data
        else:
            continue

        if last == 7:
            in_progress = False
            zero[slot + 1] = False
            for b in range(8):
                channel = b // 4
                for k, (i, q) in enumerate(unpack_beat(beats[b])):
                    raw[slot + 1, channel, 4 * (b % 4) + k] = (i, q)
    return raw, zero


def calibrate(raw, cal):
    """Apply CAL[16c + e] (I bits 15:0, Q bits 31:16, Q2.14) to every element."""
    weights = np.zeros((2, 16, 2), dtype=np.int64)
    for c in range(2):
        for e in range(16):
            value = cal[16 * c + e]
            wi = value & 0xFFFF
            wq = (value >> 16) & 0xFFFF
            weights[c, e] = (wi - ((wi >> 15) << 16), wq - ((wq >> 15) << 16))
    xi = raw[..., 0]
    xq = raw[..., 1]
    wi = weights[None, ..., 0]
    wq = weights[None, ..., 1]
    out = np.empty_like(raw)
    out[..., 0] = np.clip(round_shift(xi * wi - xq * wq, 14), -CAL_LIMIT, CAL_LIMIT)
    out[..., 1] = np.clip(round_shift(xi * wq + xq * wi, 14), -CAL_LIMIT, CAL_LIMIT)
    return out


def spatial_dft(calibrated):
    """Form B[u][v] for both channels and return the 32 streams.

    Stream g = 8q + s with partition q = u and s = 2v + c. The transform is
    exact, so complex floats carry the integers without loss.
    """
    x = calibrated[..., 0] + 1j * calibrated[..., 1]
    x = x.reshape(x.shape[0], 2, 4, 4)
    w4 = np.array([1, -1j, -1, 1j])
    idx = np.arange(4)
    twiddle = w4[np.outer(idx, idx) % 4]
    beams = np.einsum("um,scmn,vn->scuv", twiddle, x, twiddle)
    streams = np.zeros((x.shape[0], 32, 2), dtype=np.int64)
    for u in range(4):
        for v in range(4):
            for c in range(2):
                g = 8 * u + 2 * v + c
                streams[:, g, 0] = np.rint(beams[:, c, u, v].real).astype(np.int64)
                streams[:, g, 1] = np.rint(beams[:, c, u, v].imag).astype(np.int64)
    if streams.max() > 32767 or streams.min() < -32768:
        raise OverflowError("beam sample outside 16 bits")
    return streams


def stream_of(u, v, c):
    return 8 * u + 2 * v + c


def beam_of_stream(g):
    q, s = divmod(g, 8)
    return q, s // 2, s % 2
