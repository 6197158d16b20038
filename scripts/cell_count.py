#!/usr/bin/env python3
"""Count a synthesized level's cells from Yosys's 'stat -json', buffers, ties and macros apart."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py STAT_JSON REPORT")
    with open(sys.argv[1]) as file:
        modules = json.load(file)["modules"]
    if len(modules) != 1:
        sys.exit(f"{sys.argv[1]}: expected one flat module, found {len(modules)}")
    counts = {"logic": 0, "buffer": 0, "tie": 0, "macro": 0}
    for cell, count in next(iter(modules.values()))["num_cells_by_type"].items():
        if cell.startswith("sg13g2_buf_"):
            counts["buffer"] += count
        elif cell.startswith("sg13g2_tie"):
            counts["tie"] += count
        elif cell.startswith("sg13g2_"):
            counts["logic"] += count
        else:
            counts["macro"] += count
    with open(sys.argv[2], "w") as file:
        for kind, count in counts.items():
            file.write(f"{kind}_cells {count}\n")


if __name__ == "__main__":
    main()
