"""Whole datapath from element beats to symbol words."""

from dataclasses import dataclass, field

import numpy as np

from . import element, partition
from .head import Head
from .partition import N

REG_PRE_LEN = 0x02
REG_PEAK_MIN = 0x03
REG_PKT_LEN = 0x04
REG_CAL = 0x20
COUNTER_ADDR = dict(SNAP_ZERO=0x10, PKT_FORMED=0x11, PKT_DROP=0x12, COPY_DROP=0x13,
                    TABLE_FULL=0x14, SYM_DROP=0x15, SYM_COUNT=0x16)


@dataclass
class Config:
    pre_len: int = 8
    peak_min: int = 1024
    pkt_len: int = 16
    cal: list = field(default_factory=lambda: [element.CAL_ONE] * 32)
    lanes: int = 2

    def write(self, addr, data):
        if addr == REG_PRE_LEN:
            self.pre_len = data & 0x1F
        elif addr == REG_PEAK_MIN:
            self.peak_min = data & 0xFFFF
        elif addr == REG_PKT_LEN:
            self.pkt_len = data & 0xFF
        elif REG_CAL <= addr < REG_CAL + 32:
            self.cal[addr - REG_CAL] = data & 0xFFFF_FFFF


@dataclass
class Result:
    words: list
    counters: dict
    packets: list
    records: list
    peaks: list
    exps: np.ndarray
    qbins: np.ndarray
    streams: np.ndarray
    zero_slots: np.ndarray
    log: list


def run(stim, regs, windows, lanes=2):
    """Run the model over the given number of windows.

    stim holds (valid, first, data) per frame and regs (addr, data) pairs, all
    applied before any packet arrives. Symbol words come from head windows 2 to
    windows + 1, which read the bins of windows 0 to windows - 1.
    """
    config = Config(lanes=lanes)
    for addr, data in regs:
        config.write(addr, data)

    slots = (windows + 1) * N
    raw, zero = element.receive(stim, slots)
    calibrated = element.calibrate(raw, config.cal)
    streams = element.spatial_dft(calibrated)
    dechirped = partition.dechirp(streams)
    bins = partition.fft_windows(dechirped, windows)
    exps, _ = partition.block_exponent(dechirped, windows)
    qbins = partition.quantize(bins, exps)

    trackers = [partition.Trackers() for _ in range(32)]
    records = []
    peaks = []
    for w in range(windows):
        window_records = [[] for _ in range(4)]
        window_peaks = []
        for g in range(32):
            e = int(exps[w, g])
            found = partition.peak_search(qbins[w, g], e, config.peak_min)
            window_peaks.append(found)
            for t in trackers[g].update(found, e, config.pre_len):
                window_records[g // 8].append((g % 8, t, trackers[g].bin[t]))
        for q in range(4):
            window_records[q].sort()
        records.append(window_records)
        peaks.append(window_peaks)

    head = Head(lanes)
    for t in range(2, windows + 2):
        head.window(t, records[t - 2], qbins, exps, config.pkt_len)

    counters = dict(head.counters)
    counters["SNAP_ZERO"] = int(zero[: slots].sum())
    for q in range(4):
        counters["BINLAT%d" % q] = 6 if q in head.quads_read else 0
    return Result(head.words, counters, head.packets, records, peaks, exps, qbins,
                  streams, zero, head.log)
