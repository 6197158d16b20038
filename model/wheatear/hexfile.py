"""Case files: line 0 holds the count of data lines, all in fixed-width hex."""

import os

WIDTHS = {"stim": 25, "regs": 10, "expect": 8, "truth": 8, "truth_report": 8, "counters": 10}


def write(path, values, width):
    with open(path, "w") as f:
        f.write("%0*x\n" % (width, len(values)))
        for value in values:
            f.write("%0*x\n" % (width, value))


def read(path, width):
    with open(path) as f:
        lines = [line.strip() for line in f if line.strip()]
    if not lines:
        raise ValueError("%s: empty file" % path)
    for number, line in enumerate(lines):
        if len(line) != width or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise ValueError("%s line %d: not %d hex digits" % (path, number, width))
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        raise ValueError("%s: header says %d lines, file has %d" % (path, count, len(lines) - 1))
    return [int(line, 16) for line in lines[1:]]


def stim_frames(values):
    frames = []
    for value in values:
        if value >> 98:
            raise ValueError("stimulus line with bits 99:98 set")
        frames.append(((value >> 97) & 1, (value >> 96) & 1, value & ((1 << 96) - 1)))
    return frames


def regs_pairs(values):
    return [((value >> 32) & 0xFF, value & 0xFFFF_FFFF) for value in values]


def load_case(folder):
    files = {}
    for name, width in WIDTHS.items():
        path = os.path.join(folder, name + ".hex")
        if os.path.exists(path):
            files[name] = read(path, width)
    return files
