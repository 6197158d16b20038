#!/usr/bin/env python3
"""Write a stage's content key, and touch it only when the key changes.

make rebuilds a stage when its key file is newer than the stage's output, so a stage
reruns when the content of its inputs changes and never for a new date alone.
Usage: stamp.py KEY [NAME=VALUE ...] -- FILE ...
"""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: stamp.py KEY [NAME=VALUE ...] -- FILE ...")
    split = sys.argv.index("--")
    key_path = Path(sys.argv[1])
    values = sys.argv[2:split]
    files = sys.argv[split + 1:]
    if not files:
        sys.exit(f"{key_path}: no input files")

    lines = [f"value {value}" for value in values]
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"{key_path}: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()} {name}")
    text = "\n".join(lines) + "\n"

    if key_path.is_file() and key_path.read_text() == text:
        return
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(text)


if __name__ == "__main__":
    main()
