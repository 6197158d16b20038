#!/usr/bin/env python3
"""Write tests/cases/full_scale: two overdriven packets whose preamble peaks sit on the PEAK_MIN boundary."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))

import gen_cases  # noqa: E402
from gen_cases import N, Scenario, Source  # noqa: E402
from wheatear import element, partition  # noqa: E402
from wheatear.fixed import metric, round_shift, saturate  # noqa: E402

SEED = 13
START = 2
PRE_LEN = 2
PKT_LEN = 2
EXPONENT = 9
STEPS = 100
STEP = 0.01

# Channel, beam column in partition 2, peak bin, phase and first amplitude of each source. The
# kept source comes first, and the second must peak one magnitude step below it. Both clip at the
# element port, which is what brings the twiddle products of the FFT into saturation.
KEPT = (0, 1, 102, 1.3901, 2420.4)
BELOW = (1, 2, 121, 6.0783, 2493.0)


def source(spec, amplitude, data):
    channel, column, peak_bin, phase, _ = spec
    return Source(channel, 2.0, float(column), amplitude, float(peak_bin), 0, START, data, PRE_LEN, phase=phase)


def quantized(value, exponent):
    return int(partition.quantize(np.array([[[[value, 0]]]]), np.array([[exponent]]))[0, 0, 0, 0])


def preamble_peaks(spec, amplitudes, errors, cal):
    """FFT output and exponent at the peak bin of the first preamble window, one per amplitude."""
    channel, column, peak_bin, _, _ = spec
    count = len(amplitudes)
    raw = np.zeros((N * count, 2, 16, 2), dtype=np.int64)
    for k, amplitude in enumerate(amplitudes):
        src = source(spec, amplitude, [0] * PKT_LEN)
        x = np.outer(src.baseband()[:N], src.steering()) * errors[channel]
        raw[N * k:N * (k + 1), channel, :, 0] = np.clip(np.rint(x.real), -2048, 2047)
        raw[N * k:N * (k + 1), channel, :, 1] = np.clip(np.rint(x.imag), -2048, 2047)
    streams = element.spatial_dft(element.calibrate(raw, cal))
    dechirped = partition.dechirp(streams)
    stream = 16 + 2 * column + channel
    bins = partition.fft_windows(dechirped, count)[:, stream, peak_bin]
    exponents = partition.block_exponent(dechirped, count)[0][:, stream]
    return bins, exponents


class CountingFft(partition.SdfFft):
    """The model's FFT, also counting the twiddle products of each stream that saturate in I."""

    def __init__(self, streams):
        super().__init__(streams)
        self.saturated = np.zeros(streams, dtype=np.int64)

    def step(self, x):
        # Follow the stage inputs without touching the delay lines, then let the model step
        n = self.time
        value = x
        for stage, line in enumerate(self.lines):
            d = line.shape[0]
            k = n % (2 * d)
            if k < d:
                value = line[k]
                continue
            a = line[k - d]
            diff = saturate(round_shift(a - value, 1), 16)
            wr, wi = self.twiddle[stage][k - d]
            self.saturated += round_shift(diff[:, 0] * wr - diff[:, 1] * wi, 14) > 32767
            value = saturate(round_shift(a + value, 1), 16)
        return super().step(x)


def pick(spec, errors, cal, toward_zero, level=None):
    """First amplitude whose larger peak part changes its quantized magnitude one FFT LSB away, toward
    zero or away from it, and whose magnitude is `level` when given."""
    amplitudes = [spec[4] + STEP * k for k in range(STEPS)]
    bins, exponents = preamble_peaks(spec, amplitudes, errors, cal)
    for amplitude, (part_i, part_q), exponent in zip(amplitudes, bins, exponents):
        if exponent != EXPONENT:
            continue
        part = int(part_i) if abs(part_i) >= abs(part_q) else int(part_q)
        moved = part + (-1 if toward_zero else 1) * (1 if part >= 0 else -1)
        size = metric(quantized(int(part_i), exponent), quantized(int(part_q), exponent))
        if abs(quantized(moved, exponent)) == abs(quantized(part, exponent)):
            continue
        if level is None or size == level:
            return amplitude, size
    raise RuntimeError("no amplitude in the scan puts the peak on a rounding point")


def data_symbols(rng, peak_bin):
    """Data that keeps every tone more than one bin from the tone before it, so no tracker continues."""
    while True:
        data = [int(s) for s in rng.integers(0, N, PKT_LEN)]
        tones = [peak_bin] + [(peak_bin + s) % N for s in data]
        if all(partition.circular(tones[i], tones[i + 1]) > 1 for i in range(PKT_LEN)):
            return data


def scenario(peak_min, kept_amplitude, below_amplitude):
    rng = np.random.default_rng(SEED)
    sc = Scenario("full_scale", SEED, windows=START + PRE_LEN + PKT_LEN, pre_len=PRE_LEN, pkt_len=PKT_LEN,
                  peak_min=peak_min, noise=0.0, checked=False,
                  note="two packets at the full-scale exponent 9, alone in their channels at beam centres of "
                       "partition 2, without noise and overdriven, so that element samples clip and twiddle "
                       "products saturate. PEAK_MIN equals the preamble peak of the first, whose larger part lies "
                       "on a rounding point of the quantizer, and the second peaks one magnitude step below, one "
                       "LSB of FFT output short of a rounding point, so only the first forms a packet")
    sc.sources.append(source(KEPT, kept_amplitude, data_symbols(rng, KEPT[2])))
    sc.sources.append(source(BELOW, below_amplitude, data_symbols(rng, BELOW[2])))
    return sc


def main():
    errors = gen_cases.cal_errors(np.random.default_rng(SEED + 1000))
    cal = [gen_cases.cal_word(errors[c, e]) for c in range(2) for e in range(16)]

    # Amplitudes on the rounding points, then PEAK_MIN at the kept peak
    kept_amplitude, kept_size = pick(KEPT, errors, cal, toward_zero=True)
    below_amplitude, _ = pick(BELOW, errors, cal, toward_zero=False, level=kept_size - 1)
    peak_min = kept_size << EXPONENT
    sc = scenario(peak_min, kept_amplitude, below_amplitude)
    stim, regs, result, clipped = gen_cases.build(sc)

    # What the case must show
    for spec, size in ((KEPT, kept_size), (BELOW, kept_size - 1)):
        channel, column, peak_bin, _, _ = spec
        stream = 16 + 2 * column + channel
        for w in range(START, START + PRE_LEN):
            peak = result.qbins[w, stream, peak_bin]
            if result.exps[w, stream] != EXPONENT or metric(int(peak[0]), int(peak[1])) != size:
                raise RuntimeError("preamble window %d of stream %d does not peak at %d" % (w, stream, size))
    packets = [(p.channel, len(p.copies), p.symbols) for p in result.packets]
    if packets != [(0, 1, sc.sources[0].data)]:
        raise RuntimeError("expected one single-copy packet of the kept source, got %s" % packets)
    fft = CountingFft(32)
    for sample in partition.dechirp(result.streams)[:N * (START + PRE_LEN)]:
        fft.step(sample)
    kept_stream = 16 + 2 * KEPT[1] + KEPT[0]
    if not clipped or not fft.saturated[kept_stream]:
        raise RuntimeError("the kept source must clip at the element port and saturate a twiddle product")

    files = gen_cases.case_files(sc, stim, regs, result)
    files["truth"] = gen_cases.sort_words(gen_cases.truth_words(sc.sources[0], result.packets[0]))
    gen_cases.write_case(sc, files)
    print("full_scale: amplitudes %.2f and %.2f, PEAK_MIN %d, %d clipped element parts, %d saturated twiddle "
          "products in the kept stream, %d words, counters %s" % (
              kept_amplitude, below_amplitude, peak_min, clipped, fft.saturated[kept_stream], len(result.words),
              result.counters))
    print(gen_cases.readme_line(sc, files).replace("gen_cases.py", "gen_full_scale.py"), end="")


if __name__ == "__main__":
    main()
