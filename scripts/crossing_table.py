#!/usr/bin/env python3
"""Crossing table of the bus plan from a flat timing result, and the pass-through budget check."""
import argparse
import json
import math
import os
import re
import sys
import textwrap

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
COLUMNS = [(corner, mode) for corner in CORNERS for mode in MODES]
PARTITIONS = ("u_quad0", "u_quad1", "u_quad2", "u_quad3")

# Pin to pin per pass-through: 7.41 ns less 0.22 ns of uncertainty, less 3.095 ns outside on either side
THROUGH_BUDGET_NS = 1.0

# Rows of the table, by class and check. The reset reaches every partition but has no hold check, scan_in
# enters u_quad0 only and scan_out leaves u_quad3 only.
ROWS = {
    "down": {check: PARTITIONS for check in CHECKS},
    "up": {check: PARTITIONS for check in CHECKS},
    "through": {check: PARTITIONS[:-1] for check in CHECKS},
    "chain": {check: tuple(f"{west}>{east}" for west, east in zip(PARTITIONS, PARTITIONS[1:])) for check in CHECKS},
    "ports": {"setup": tuple(f"port_in>{name}" for name in PARTITIONS) + ("u_quad3>port_out",),
              "hold": ("port_in>u_quad0", "u_quad3>port_out")},
}
TITLES = {
    "down": "Down crossings, head down station to the partition's input register",
    "up": "Up crossings, partition output register to the head up station",
    "through": "Pass-through crossings, worst transfer between the head and a partition further east",
    "chain": "Scan chain crossings, lockup latch to the next partition's first register",
    "ports": "Top ports into and out of the partitions, reset and scan",
}
# Classes that flat timing reports and the bus plan leaves out
OTHER_CLASSES = {"internal", "head"}
REGION = r"(?:port_in|port_out|head|u_quad\d+)"
ENTRY_KEYS = {"check": str, "cls": str, "position": str, "slack": float, "arrival": float, "failing": int,
              "start": str, "end": str}


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAIL {text}")


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_entry(entry, where, problems):
    if not isinstance(entry, dict):
        problems.add(f"{where}: entry is not an object")
        return None
    for key, kind in ENTRY_KEYS.items():
        value = entry.get(key)
        if kind is float:
            good = number(value)
        elif kind is int:
            good = isinstance(value, int) and not isinstance(value, bool) and value >= 0
        else:
            good = isinstance(value, str) and value != ""
        if not good:
            problems.add(f"{where}: cannot parse '{key}' in {json.dumps(entry)[:160]}")
            return None
    if entry["check"] not in CHECKS:
        problems.add(f"{where}: unknown check '{entry['check']}'")
        return None
    if entry["cls"] not in ROWS and entry["cls"] not in OTHER_CLASSES:
        problems.add(f"{where}: unknown class '{entry['cls']}'")
        return None
    if entry["cls"] == "ports" and not re.fullmatch(f"{REGION}>{REGION}", entry["position"]):
        problems.add(f"{where}: cannot parse ports position '{entry['position']}'")
        return None
    return entry


def read_session(session, index, problems):
    where = f"session {index}"
    if not isinstance(session, dict):
        problems.add(f"{where}: not an object")
        return None
    corner, mode = session.get("corner"), session.get("mode")
    if corner not in CORNERS or mode not in MODES:
        problems.add(f"{where}: cannot parse corner '{corner}' and mode '{mode}'")
        return None
    where = f"session {corner} {mode}"
    faults = session.get("faults")
    if not isinstance(faults, list):
        problems.add(f"{where}: no list of faults")
        return None
    if faults:
        problems.add(f"{where}: flat timing reported {len(faults)} fault(s), first: {faults[0]}")
        return None

    rows = {}
    classes = session.get("classes")
    if not isinstance(classes, list):
        problems.add(f"{where}: no list of classes")
        return None
    for index, entry in enumerate(classes):
        entry = read_entry(entry, f"{where} class entry {index}", problems)
        if entry is None or entry["cls"] in OTHER_CLASSES:
            continue
        key = (entry["cls"], entry["check"], entry["position"])
        if key in rows:
            problems.add(f"{where}: {' '.join(key)} appears twice")
        rows[key] = entry

    # Mean clock arrival of each partition, which launches the up transfers
    clocks = {}
    regions = session.get("regions")
    for name in PARTITIONS:
        region = regions.get(name) if isinstance(regions, dict) else None
        if not isinstance(region, dict) or not number(region.get("mean")):
            problems.add(f"{where}: no mean clock arrival for {name}")
            continue
        clocks[name] = region
    return corner, mode, rows, clocks


def load(path, problems):
    try:
        with open(path) as source:
            data = json.load(source)
    except OSError as error:
        problems.add(f"{path}: {error.strerror}")
        return None
    except ValueError as error:
        problems.add(f"{path}: not JSON ({error})")
        return None
    if not isinstance(data, dict) or not isinstance(data.get("sessions"), list):
        problems.add(f"{path}: no list of sessions")
        return None
    if not isinstance(data.get("estimate"), bool):
        problems.add(f"{path}: cannot parse 'estimate'")
        return None
    for key in ("wires", "clocks"):
        if not isinstance(data.get(key), str):
            problems.add(f"{path}: cannot parse '{key}'")
            return None

    sessions = {}
    for index, session in enumerate(data["sessions"]):
        read = read_session(session, index, problems)
        if read is None:
            continue
        corner, mode, rows, clocks = read
        if (corner, mode) in sessions:
            problems.add(f"{path}: two sessions for {corner} {mode}")
        sessions[(corner, mode)] = {"rows": rows, "clocks": clocks}

    for corner, mode in COLUMNS:
        if (corner, mode) not in sessions:
            problems.add(f"{path}: no session for {corner} {mode}")
            continue
        rows = sessions[(corner, mode)]["rows"]
        for cls, checks in ROWS.items():
            for check, positions in checks.items():
                for position in positions:
                    if (cls, check, position) not in rows:
                        problems.add(f"{path}: no {check} row for {cls} {position} at {corner} {mode}")
    return data, sessions


def through_delays(sessions):
    # Flat timing keeps the worst path of each class and position, and no delay between a partition's pins. One more
    # partition in a chain adds one pass-through and one channel crossing, so the rise in data arrival from position p
    # to p+1 is taken as the pass-through of p. Up paths start in the partitions, whose clocks differ, so their
    # arrivals count from each partition's mean clock arrival.
    delays = {}
    for (corner, mode), session in sessions.items():
        rows, clocks = session["rows"], session["clocks"]
        for west, east in zip(PARTITIONS, PARTITIONS[1:]):
            down = rows[("down", "setup", east)]["arrival"] - rows[("down", "setup", west)]["arrival"]
            up = (rows[("up", "setup", east)]["arrival"] - clocks[east]["mean"]) - \
                 (rows[("up", "setup", west)]["arrival"] - clocks[west]["mean"])
            delays[(west, "down", corner, mode)] = down
            delays[(west, "up", corner, mode)] = up
    return delays


def slack_text(entry):
    text = f"{entry['slack']:+.3f}"
    if entry["failing"]:
        text += f" ({entry['failing']} failing)"
    return text


def literal(name):
    return f"``{name}``"


def list_table(title, widths, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_table(path, run, data, sessions, delays, misses):
    lines = [f'.. Generated by scripts/crossing_table.py from flat timing run "{run}"; regenerate it, do not edit.', ""]
    if data["estimate"]:
        lines += textwrap.wrap("**Estimate**: the flat timing behind these tables read placement wires, not extracted "
                               "parasitics.", 118) + [""]
    lines += textwrap.wrap(f"Flat timing run ``{run}``, with {data['wires']} and {data['clocks']}. Slack is in ns, and "
                           "the worst path of a row is the one with the least slack of its four columns.", 118) + [""]

    header = ["position", "check"] + [f"{corner} {mode}" for corner, mode in COLUMNS] + ["worst path"]
    for cls, checks in ROWS.items():
        body = []
        positions = []
        for check in CHECKS:
            positions += [(position, check) for position in checks[check]]
        positions.sort(key=lambda item: (item[0], CHECKS.index(item[1])))
        for position, check in positions:
            cells = [sessions[column]["rows"][(cls, check, position)] for column in COLUMNS]
            worst_column, worst = min(zip(COLUMNS, cells), key=lambda item: item[1]["slack"])
            path_text = f"{literal(worst['start'])} to {literal(worst['end'])} ({' '.join(worst_column)})"
            body.append([literal(position), check] + [slack_text(cell) for cell in cells] + [path_text])
        lines += list_table(f"{TITLES[cls]} (slack in ns)", [10, 6, 9, 9, 9, 9, 48], header, body)

    header = ["position", "direction"] + [f"{corner} {mode}" for corner, mode in COLUMNS] + ["budget"]
    body = []
    for position in PARTITIONS[:-1]:
        for direction in ("down", "up"):
            values = [delays[(position, direction, corner, mode)] for corner, mode in COLUMNS]
            cells = [f"{value:.3f}" + (" **over**" if value > THROUGH_BUDGET_NS else "") for value in values]
            body.append([literal(position), direction] + cells + [f"{THROUGH_BUDGET_NS:.1f}"])
    lines += list_table("Pass-through delay estimated from the setup paths, against the budget (ns)",
                        [10, 9, 9, 9, 9, 9, 8], header, body)
    if misses:
        lines += [f"The pass-through budget is missed in {len(misses)} of {len(delays)} cases.", ""]
    else:
        lines += [f"Every pass-through position keeps its budget of {THROUGH_BUDGET_NS:.1f} ns in all {len(delays)} "
                  "cases.", ""]

    header = ["region"] + [f"{corner} {mode}" for corner, mode in COLUMNS]
    body = []
    for name in PARTITIONS:
        cells = []
        for column in COLUMNS:
            region = sessions[column]["clocks"][name]
            text = f"{region['mean']:.3f}"
            if number(region.get("min")) and number(region.get("max")):
                text += f" ({region['min']:.3f} to {region['max']:.3f})"
            cells.append(text)
        body.append([literal(name)] + cells)
    lines += list_table("Clock arrival at the partitions' registers and SRAMs, mean (earliest to latest), in ns",
                        [10, 22, 22, 22, 22], header, body)

    folder = os.path.dirname(path) or "."
    temporary = os.path.join(folder, f".{os.path.basename(path)}.part")
    with open(temporary, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Crossing table of the bus plan from flat timing")
    parser.add_argument("--run", required=True, help="name of the flat timing run, as the run table gives it")
    parser.add_argument("flat_json", metavar="FLAT_JSON", help="flat_timing.json that scripts/flat_timing.py wrote")
    parser.add_argument("out", metavar="OUT.inc", help="reStructuredText file to write")
    args = parser.parse_args()
    if not args.run.strip() or "\n" in args.run:
        parser.error("--run needs a name on one line")

    problems = Problems()
    loaded = load(args.flat_json, problems)
    if loaded is None or problems.items:
        print(f"crossing table: {len(problems.items)} problem(s) in {args.flat_json}, nothing written")
        sys.exit(1)
    data, sessions = loaded

    # Pass-through budget, in every position, direction, corner and mode
    delays = through_delays(sessions)
    misses = []
    for (position, direction, corner, mode), value in sorted(delays.items()):
        text = f"pass-through {direction} {position} {corner} {mode}: {value:.3f} ns (budget {THROUGH_BUDGET_NS:.1f})"
        if value > THROUGH_BUDGET_NS:
            misses.append(text)
            problems.add(text)
        else:
            print(f"PASS {text}")

    write_table(args.out, args.run, data, sessions, delays, misses)
    rows = sum(len(positions) for checks in ROWS.values() for positions in checks.values())
    print(f"crossing table: {rows} rows from run {args.run}, pass-through budget met in "
          f"{len(delays) - len(misses)} of {len(delays)}; wrote {args.out}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
