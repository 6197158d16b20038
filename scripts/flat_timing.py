#!/usr/bin/env python3
"""Flat timing of wheatear_mbg and its four partitions, held to the specification's limits.

The default reads the routed netlists and extracted SPEF of both levels. --estimate times the placed
databases with placement wires instead, for development before routing only.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "fast")
# Sign-off times the slow corner at maximum RC and the fast one at minimum RC, by scaling the capacitance
# unit of the kit's nominal extraction; each corner here reads its own scaled copy the same way
CAP_SCALE = {"slow": 1.12, "fast": 0.88}
MODES = ("func", "shift")
INSERTION_LIMIT = 5.1
SKEW_LIMIT = 0.6

# Messages that a session may print, with the reason each one is harmless
KNOWN_MESSAGES = [
    # clk_core and cfg_clk are asynchronous, and their crossings are bounded by set_max_delay
    re.compile(r"^Warning 1010: No common period was found between clocks (clk_core|cfg_clk) and (clk_core|cfg_clk)\.$"),
]
SESSION_LINES = [
    re.compile(r"^OpenSTA \S+ .*Copyright"),
    re.compile(r"^License GPLv3"),
    re.compile(r"^$"),
    re.compile(r"^This (is free software|program comes with ABSOLUTELY NO WARRANTY)"),
    re.compile(r"^under certain conditions"),
    re.compile(r"^flat_timing: "),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env).returncode


def snapshot(paths, folder):
    """Copy the inputs first, because the flow can rewrite its build folders during a long run"""
    copies = {}
    for key, path in paths.items():
        if not os.path.isfile(path):
            fail(f"inputs: {path} is missing")
        copies[key] = os.path.join(folder, key + os.path.splitext(path)[1])
        shutil.copyfile(path, copies[key])
    return copies


def join_spef(top, quad, partitions, out, log):
    command = [sys.executable, "scripts/flat_spef.py", "--top", top, "--out", out]
    for name in partitions:
        command += ["--instance", f"{name}={quad}"]
    if run(command, log):
        fail(f"inputs: joining {top} and {quad} failed, see {log}")


def prepare(args, folder):
    """Netlists and SPEF of each corner, as the sessions read them"""
    partitions = [f"u_quad{index}" for index in range(4)]
    inputs = os.path.join(folder, "inputs")
    logs = os.path.join(folder, "logs")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    os.makedirs(logs, exist_ok=True)
    prepared = {}

    if args.estimate:
        copies = snapshot({"top": f"{args.top_dir}/{args.stage}.odb", "quad": f"{args.quad_dir}/{args.stage}.odb",
                           "quad_view": f"{args.quad_dir}/views/beam_quad_slow.lib"}, inputs)
        jobs = []
        for level in ("top", "quad"):
            env = dict(os.environ, FLAT_CORNER="slow", FLAT_DB=copies[level],
                       FLAT_SPEF=f"{inputs}/{level}_estimate.spef", FLAT_NETLIST=f"{inputs}/{level}.v")
            if level == "top":
                env["FLAT_BLOCK_LIB"] = copies["quad_view"]
            command = ["openroad", "-no_init", "-threads", "1", "-exit", "scripts/flat_estimate.tcl"]
            jobs.append((level, command, f"{logs}/estimate_{level}.log", env))
        with ThreadPoolExecutor(2) as pool:
            codes = list(pool.map(lambda job: run(job[1], job[2], job[3]), jobs))
        for (level, _, log, _), code in zip(jobs, codes):
            if code or not os.path.isfile(f"{inputs}/{level}_estimate.spef"):
                fail(f"inputs: placement wires of {level} failed, see {log}")
        spef = {"top": f"{inputs}/top_estimate.spef", "quad": f"{inputs}/quad_estimate.spef"}
        netlists = {"top": f"{inputs}/top.v", "quad": f"{inputs}/quad.v"}
        if not args.per_level:
            join_spef(spef["top"], spef["quad"], partitions, f"{inputs}/flat_estimate.spef", f"{logs}/join_estimate.log")
        for corner in args.corners:
            prepared[corner] = dict(netlists, top_spef=spef["top"], quad_spef=spef["quad"],
                                    spef=f"{inputs}/flat_estimate.spef")
        return prepared

    # Each level's nominal SPEF, joined, and every file scaled to each corner as sign-off scales its own
    paths = {"top": f"{args.top_dir}/final.v", "quad": f"{args.quad_dir}/final.v",
             "top_spef": f"{args.top_dir}/final.spef", "quad_spef": f"{args.quad_dir}/final.spef"}
    copies = snapshot(paths, inputs)
    joined = f"{inputs}/flat.spef"
    if not args.per_level:
        join_spef(copies["top_spef"], copies["quad_spef"], partitions, joined, f"{logs}/join.log")
    for corner in args.corners:
        files = {"top": copies["top"], "quad": copies["quad"]}
        for key, path in (("top_spef", copies["top_spef"]), ("quad_spef", copies["quad_spef"]),
                          ("spef", None if args.per_level else joined)):
            files[key] = scaled_spef(path, corner) if path else joined
        prepared[corner] = files
    return prepared


def scaled_spef(path, corner):
    """A copy of a nominal SPEF whose capacitance unit is scaled to the corner"""
    with open(path) as source:
        text = source.read()
    pattern = re.compile(r"^\*C_UNIT 1 PF$", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        fail(f"inputs: {path} has no single '*C_UNIT 1 PF' line to scale")
    out = f"{os.path.splitext(path)[0]}_{corner}.spef"
    with open(out, "w") as target:
        target.write(pattern.sub(f"*C_UNIT {CAP_SCALE[corner]} PF", text))
    return out


def session(args, folder, corner, mode, files):
    results = f"{folder}/results/{corner}_{mode}.txt"
    log = f"{folder}/logs/{corner}_{mode}.log"
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_RESULTS=results,
               FLAT_WIRES="per_level" if args.per_level else "joined",
               FLAT_CLOCKS="ideal" if args.ideal_clocks else "propagated",
               FLAT_TOP_NETLIST=files["top"], FLAT_QUAD_NETLIST=files["quad"], FLAT_SPEF=files["spef"],
               FLAT_TOP_SPEF=files["top_spef"], FLAT_QUAD_SPEF=files["quad_spef"])
    code = run(["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"], log, env)
    return corner, mode, code, log, results


def read_log(log, code):
    """Messages of the session; in the parasitics section any message fails, elsewhere only known ones pass"""
    faults = []
    spef_messages = 0
    section = ""
    done = False
    for number, line in enumerate(open(log).read().splitlines(), 1):
        if line == "flat_timing: begin parasitics":
            section = "parasitics"
        elif line == "flat_timing: end parasitics":
            section = ""
        elif line == "flat_timing: done":
            done = True
        if section == "parasitics" and not line.startswith("flat_timing: "):
            spef_messages += 1
            if spef_messages <= 5:
                faults.append(f"parasitics message at {log}:{number}: {line}")
            continue
        if any(pattern.match(line) for pattern in SESSION_LINES + KNOWN_MESSAGES):
            continue
        faults.append(f"unexplained line {log}:{number}: {line}")
    if code or not done:
        faults.append(f"session ended with code {code} before its end, see {log}")
    return faults, spef_messages


NUMBER = r"-?\d+(?:\.\d+)?"
RESULT_LINES = {
    "session": re.compile(r"^session corner (\S+) mode (\S+) wires (\S+) clocks (\S+)$"),
    "partitions": re.compile(r"^partitions((?: u_quad\d+)+)$"),
    "unannotated": re.compile(r"^unannotated (loaded|unloaded) (\S+)$"),
    "partial": re.compile(r"^partially_annotated (\d+)$"),
    "check_setup": re.compile(r"^check_setup (.+)$"),
    "held": re.compile(r"^held_endpoints (\d+)$"),
    "path": re.compile(rf"^path (setup|hold) (\S+) (\S+) ({NUMBER}) ({NUMBER}) (\d+) ({NUMBER}) (\S+) (\S+)$"),
    "worst": re.compile(rf"^worst (setup|hold) ({NUMBER}) (\S+) (\S+) (\S+)$"),
    "clock_pin": re.compile(rf"^clock_pin (\S+) (flop|sram) ({NUMBER}) ({NUMBER}) (\S+)$"),
}


def read_results(path):
    data = {"unannotated": [], "check_setup": [], "paths": [], "worst": {}, "clock_pins": [], "faults": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        data["faults"].append(f"{path}: {error.strerror}")
        return data
    for number, line in enumerate(lines, 1):
        for key, pattern in RESULT_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            data["faults"].append(f"{path}:{number}: cannot parse '{line}'")
            continue
        values = match.groups()
        if key == "session":
            data["session"] = values
        elif key == "partitions":
            data["partitions"] = values[0].split()
        elif key == "unannotated":
            data["unannotated"].append(values)
        elif key == "partial":
            data["partial"] = int(values[0])
        elif key == "check_setup":
            data["check_setup"].append(values[0])
        elif key == "held":
            data["held"] = int(values[0])
        elif key == "path":
            check, source, sink, slack, arrival, failing, total, start, end = values
            data["paths"].append({"check": check, "from": source, "to": sink, "slack": float(slack),
                                  "arrival": float(arrival), "failing": int(failing), "total": float(total),
                                  "start": start, "end": end})
        elif key == "worst":
            check, slack, start, end, region = values
            data["worst"][check] = {"slack": float(slack), "start": start, "end": end, "region": region}
        elif key == "clock_pin":
            region, kind, late, early, pin = values
            data["clock_pins"].append((region, kind, float(late), float(early), pin))
    for key in ("session", "partitions", "partial", "held"):
        if key not in data:
            data["faults"].append(f"{path}: no '{key}' line")
    for check in ("setup", "hold"):
        if check not in data["worst"]:
            data["faults"].append(f"{path}: no worst {check} path")
    return data


def crossing_class(source, sink, partitions):
    """Class and position of a pair of regions; pass-through classes are derived afterwards"""
    if source == "head" and sink in partitions:
        return "down", sink
    if source in partitions and sink == "head":
        return "up", source
    if source in partitions and sink == source:
        return "internal", source
    if source in partitions and sink in partitions:
        return "chain", f"{source}>{sink}"
    if source == "head" and sink == "head":
        return "head", "head"
    return "ports", f"{source}>{sink}"


def summarize(data):
    partitions = data["partitions"]
    classes = {}

    def keep(check, name, position, path):
        key = (check, name, position)
        if key not in classes or path["slack"] < classes[key]["slack"]:
            classes[key] = dict(path, check=check, cls=name, position=position)

    for path in data["paths"]:
        name, position = crossing_class(path["from"], path["to"], partitions)
        keep(path["check"], name, position, path)

    # A path between the head and partition N runs through the pass-through pins of every partition west of N
    for path in data["paths"]:
        name, position = crossing_class(path["from"], path["to"], partitions)
        if name in ("down", "up"):
            for west in partitions[:partitions.index(position)]:
                keep(path["check"], "through", west, path)

    regions = {}
    for region, kind, late, early, pin in data["clock_pins"]:
        entry = regions.setdefault(region, {"count": 0, "srams": 0, "max": None, "min": None, "sum": 0.0,
                                            "max_pin": "", "min_pin": ""})
        entry["count"] += 1
        entry["srams"] += kind == "sram"
        entry["sum"] += late
        if entry["max"] is None or late > entry["max"]:
            entry["max"], entry["max_pin"] = late, pin
        if entry["min"] is None or late < entry["min"]:
            entry["min"], entry["min_pin"] = late, pin
    for entry in regions.values():
        entry["mean"] = entry["sum"] / entry["count"]
        del entry["sum"]
    clock = None
    if regions:
        latest = max(regions.values(), key=lambda entry: entry["max"])
        earliest = min(regions.values(), key=lambda entry: entry["min"])
        clock = {"insertion_ns": latest["max"], "insertion_pin": latest["max_pin"],
                 "earliest_ns": earliest["min"], "earliest_pin": earliest["min_pin"],
                 "skew_ns": latest["max"] - earliest["min"]}
    return {"classes": sorted(classes.values(), key=lambda entry: (entry["check"], entry["cls"], entry["position"])),
            "regions": regions, "clock": clock}


def main():
    parser = argparse.ArgumentParser(description="Flat timing of wheatear_mbg across both levels")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--top-dir", default="build/wheatear_mbg")
    parser.add_argument("--quad-dir", default="build/beam_quad")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--estimate", action="store_true",
                        help="placement wires from the STAGE databases instead of extracted SPEF (development only)")
    parser.add_argument("--stage", default="place", help="database stage that --estimate reads")
    parser.add_argument("--ideal-clocks", action="store_true", help="ideal clocks, for a database without a tree (with --estimate)")
    parser.add_argument("--per-level", action="store_true",
                        help="read each level's SPEF by itself (read_spef -path), which leaves crossing nets partly annotated")
    args = parser.parse_args()
    if args.ideal_clocks and not args.estimate:
        parser.error("--ideal-clocks is for --estimate runs only")

    folder = args.out
    os.makedirs(f"{folder}/results", exist_ok=True)
    prepared = prepare(args, folder)
    jobs = [(corner, mode) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        finished = list(pool.map(lambda job: session(args, folder, job[0], job[1], prepared[job[0]]), jobs))

    estimate = args.estimate
    wires = "placement wires (estimate)" if estimate else "extracted SPEF"
    if args.per_level:
        wires += ", each level's SPEF read by itself"
    clocks = "ideal clocks (estimate)" if args.ideal_clocks else "propagated clocks"
    verdicts = []
    sessions = []

    def verdict(ok, text):
        verdicts.append((ok, text))

    for corner, mode, code, log, results in finished:
        name = f"{corner} {mode}"
        faults, spef_messages = read_log(log, code)
        data = read_results(results)
        faults += data["faults"]
        summary = summarize(data) if not data["faults"] else {"classes": [], "regions": {}, "clock": None}
        loaded = [pin for state, pin in data["unannotated"] if state == "loaded"]
        unloaded = [pin for state, pin in data["unannotated"] if state == "unloaded"]
        sessions.append({"corner": corner, "mode": mode, "log": log, "faults": faults, "spef_messages": spef_messages,
                         "unannotated_loaded": loaded, "unannotated_unloaded": unloaded,
                         "partially_annotated": data.get("partial"), "unconstrained": data["check_setup"],
                         "held_endpoints": data.get("held"), "worst": data["worst"], **summary})

        verdict(not faults, f"session {name}: {len(faults)} unparsed or unexplained line(s)" +
                ("" if not faults else f", first: {faults[0]}"))
        partial = data.get("partial", -1)
        verdict(spef_messages == 0 and not loaded and partial == 0,
                f"parasitics {name}: {spef_messages} SPEF message(s), {len(loaded)} loaded driver(s) unannotated, "
                f"{partial} partially annotated ({len(unloaded)} drivers without loads unannotated)")
        verdict(not data["check_setup"], f"constrained {name}: {len(data['check_setup'])} check_setup item(s)" +
                (f", first: {data['check_setup'][0]}" if data["check_setup"] else ""))
        for check in ("setup", "hold"):
            worst = data["worst"].get(check)
            if worst is None:
                verdict(False, f"{check} {name}: no path")
            else:
                verdict(worst["slack"] >= 0.0, f"{check} {name}: worst slack {worst['slack']:.3f} ns "
                        f"({worst['start']} to {worst['end']})")
        for entry in summary["classes"]:
            if entry["cls"] in ("down", "up", "through"):
                verdict(entry["slack"] >= 0.0, f"crossing {entry['check']} {name} {entry['cls']} {entry['position']}: "
                        f"slack {entry['slack']:.3f} ns, {entry['failing']} failing ({entry['start']} to {entry['end']})")
        clock = summary["clock"]
        if args.ideal_clocks or clock is None:
            verdict(False, f"clock insertion {name}: not measured ({'ideal clocks' if clock else 'no clock pins'})")
            verdict(False, f"clock skew {name}: not measured ({'ideal clocks' if clock else 'no clock pins'})")
        else:
            verdict(clock["insertion_ns"] <= INSERTION_LIMIT, f"clock insertion {name}: {clock['insertion_ns']:.3f} ns "
                    f"at {clock['insertion_pin']} (limit {INSERTION_LIMIT})")
            verdict(clock["skew_ns"] <= SKEW_LIMIT, f"clock skew {name}: {clock['skew_ns']:.3f} ns from "
                    f"{clock['earliest_pin']} to {clock['insertion_pin']} (limit {SKEW_LIMIT})")

    write_reports(folder, wires, clocks, sessions, verdicts, estimate)
    for ok, text in verdicts:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
    failed = sum(1 for ok, _ in verdicts if not ok)
    print(f"flat timing{' (ESTIMATE)' if estimate else ''}: {len(verdicts) - failed} passed, {failed} failed; "
          f"{folder}/flat_timing.txt")
    sys.exit(1 if failed else 0)


def write_reports(folder, wires, clocks, sessions, verdicts, estimate):
    with open(f"{folder}/flat_timing.json", "w") as out:
        json.dump({"estimate": estimate, "wires": wires, "clocks": clocks, "sessions": sessions,
                   "verdicts": [{"pass": ok, "text": text} for ok, text in verdicts]}, out, indent=1)

    lines = []
    if estimate:
        lines += ["ESTIMATE: placement wires, not extracted parasitics; for development only", ""]
    lines += [f"Flat timing of wheatear_mbg with {wires} and {clocks}", ""]
    for entry in sessions:
        lines.append(f"{entry['corner']} corner, {entry['mode']} mode")
        for check in ("setup", "hold"):
            worst = entry["worst"].get(check)
            if worst:
                lines.append(f"  worst {check:5s} {worst['slack']:8.3f} ns  {worst['start']} -> {worst['end']}")
        lines.append(f"  {'check':5s} {'class':8s} {'position':18s} {'slack ns':>9s} {'arrival':>8s} {'failing':>7s} "
                     f"{'TNS ns':>9s}  worst path")
        for row in entry["classes"]:
            lines.append(f"  {row['check']:5s} {row['cls']:8s} {row['position']:18s} {row['slack']:9.3f} "
                         f"{row['arrival']:8.3f} {row['failing']:7d} {row['total']:9.3f}  {row['start']} -> {row['end']}")
        lines.append(f"  {'clock':5s} {'region':8s} {'pins':>6s} {'SRAMs':>5s} {'max ns':>8s} {'min ns':>8s} {'mean ns':>8s}")
        for region in sorted(entry["regions"]):
            value = entry["regions"][region]
            lines.append(f"  {'':5s} {region:8s} {value['count']:6d} {value['srams']:5d} {value['max']:8.3f} "
                         f"{value['min']:8.3f} {value['mean']:8.3f}")
        if entry["clock"]:
            lines.append(f"  insertion {entry['clock']['insertion_ns']:.3f} ns, skew {entry['clock']['skew_ns']:.3f} ns")
        lines.append(f"  unconstrained {len(entry['unconstrained'])}, held by case analysis {entry['held_endpoints']}, "
                     f"SPEF messages {entry['spef_messages']}, unannotated with loads {len(entry['unannotated_loaded'])}, "
                     f"partially annotated {entry['partially_annotated']}")
        lines.append("")
    lines += [f"{'PASS' if ok else 'FAIL'} {text}" for ok, text in verdicts]
    with open(f"{folder}/flat_timing.txt", "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
