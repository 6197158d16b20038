#!/usr/bin/env python3
"""Worst slack of each port class of the routed beam_quad, against the budgets of the bus plan."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import traceback
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
SESSIONS = [(corner, mode) for mode in MODES for corner in CORNERS]
# Columns of the table: setup at slow and hold at fast, in each mode
COLUMNS = [("setup", "slow", "func"), ("hold", "fast", "func"), ("setup", "slow", "shift"), ("hold", "fast", "shift")]
SDC = "constraints/beam_quad.sdc"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The flow writes each corner's SPEF with the capacitance unit scaled as sign-off scales its extraction
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CAP_UNIT = {"slow": "1.12", "fast": "0.88"}
SPREAD_LIMIT = 0.3
SESSION_TIMEOUT = 3600

# Port classes: ranges of port bits, the side that paths are traced from, the number of bits and the
# budget inside the partition
CLASSES = {
    "own_in": {"name": "own in", "ports": "``dn_in[68:0]``", "ranges": [("dn_in", 0, 68)], "side": "from",
               "bits": 69, "budget": "0.9 ns, pin to register, setup included"},
    "own_out": {"name": "own out", "ports": "``up_out[80:0]``", "ranges": [("up_out", 0, 80)], "side": "to",
                "bits": 81, "budget": "0.9 ns, clock to pin"},
    "through_in": {"name": "pass-through in", "ports": "``dn_in[275:69]``, ``up_in``",
                   "ranges": [("dn_in", 69, 275), ("up_in", 0, 242)], "side": "from", "bits": 450,
                   "budget": "1.0 ns, pin to pin"},
    "through_out": {"name": "pass-through out", "ports": "``dn_out``, ``up_out[323:81]``",
                    "ranges": [("dn_out", 0, 206), ("up_out", 81, 323)], "side": "to", "bits": 450,
                    "budget": "1.0 ns, pin to pin (with the inputs)"},
    "clock": {"name": "clock", "ports": "``clk_core``", "ranges": [("clk_core",)], "side": "none", "bits": 1,
              "budget": f"port registers within {SPREAD_LIMIT} ns of each other"},
    "reset": {"name": "reset", "ports": "``rst_core_n``", "ranges": [("rst_core_n",)], "side": "from", "bits": 1,
              "budget": "one period (7.41 ns, 40 ns in ``shift``) as a maximum delay, no hold check"},
    "scan_in": {"name": "scan in", "ports": "``scan_in``", "ranges": [("scan_in", 0, 3)], "side": "from", "bits": 4,
                "budget": "2.485 ns"},
    "scan_out": {"name": "scan out", "ports": "``scan_out``", "ranges": [("scan_out", 0, 3)], "side": "to",
                 "bits": 4, "budget": "0.9 ns after the falling edge, through the lockup latch"},
    "scan_en": {"name": "scan enable", "ports": "``scan_en``", "ranges": [("scan_en",)], "side": "from", "bits": 1,
                "budget": "3.485 ns"},
    "test_mode": {"name": "test mode", "ports": "``test_mode``", "ranges": [("test_mode",)], "side": "from",
                  "bits": 1, "budget": "the whole cycle"},
}
TIMED_CLASSES = [name for name, spec in CLASSES.items() if spec["side"] != "none"]
PORT_REGISTER_CLASSES = ("own_in", "own_out")

# Checks that the SDC removes on purpose, each with the command that must stand in the SDC
NO_CHECK = {
    ("reset", "hold"): "set_false_path -hold -from [get_ports rst_core_n]",
}

# Lines a session's log may hold; any other line, a warning included, fails the session
SESSION_LINES = [
    re.compile(r"^OpenSTA \S+ .*Copyright"),
    re.compile(r"^License GPLv3"),
    re.compile(r"^$"),
    re.compile(r"^This (is free software|program comes with ABSOLUTELY NO WARRANTY)"),
    re.compile(r"^under certain conditions"),
    re.compile(r"^port_budgets: "),
]

SESSION_TCL = r"""# Port budgets of beam_quad at one corner and in one mode

source flow/lib/kit.tcl

set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set results [open $::env(PORT_RESULTS) w]
puts $results "session corner $corner mode $mode stage $::env(PORT_STAGE)"

# Views and netlist
read_liberty [kit_cell_lib $corner]
read_liberty [kit_macro_view $::env(PORT_SRAM) lib $corner]
read_verilog $::env(PORT_NETLIST)
link_design beam_quad

proc read_parasitics {} {
  puts "port_budgets: begin parasitics"
  read_spef $::env(PORT_SPEF)
  puts "port_budgets: end parasitics"
}
read_parasitics

# Constraints of the mode. The SDC sets port loads, which OpenSTA times correctly only once the
# parasitics are read after them, so they are read a second time.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
puts "port_budgets: begin constraints"
source $::env(PORT_SDC)
puts "port_budgets: end constraints"
set_propagated_clock [all_clocks]
read_parasitics

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# Object names taken from reports are matched exactly, not as patterns
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Loads on the net of a driver; -1 where the driver can't be found
proc driver_loads {name} {
  set pin [get_pins -quiet [exact $name]]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet [exact $name]] ne ""} {
    set net [get_nets -quiet [exact $name]]
  } else {
    return -1
  }
  if {$net eq "" || $net eq "NULL"} { return 0 }
  sta::redirect_string_begin
  report_net [get_full_name $net]
  if {![regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads]} { return -1 }
  return $loads
}

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set section ""
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    puts $results "unannotated_drivers $count"
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    puts $results "partially_annotated $count"
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    puts $results "unannotated $section $name [driver_loads $name]"
  }
}

proc class_ports {ranges} {
  set ports {}
  foreach range $ranges {
    lassign $range name first last
    if {$first eq ""} {
      lappend ports {*}[get_ports -quiet $name]
      continue
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend ports {*}[get_ports -quiet "$name\[$bit\]"]
    }
  }
  return $ports
}

# The first pin of a path past its clock network: the launching output, or an input port
proc start_pin {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} { return $pin }
  }
  return [$path_end pin]
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

# Worst path of each class and check, every failing endpoint, or why nothing is timed
puts "port_budgets: paths"
foreach {class side ranges} $::env(PORT_CLASSES) {
  set ports [class_ports $ranges]
  dict set found_ports $class $ports
  puts $results "ports $class [llength $ports]"
  if {$side eq "none" || ![llength $ports]} continue
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    puts "port_budgets: $check $class"
    set worst [worst_end [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
    if {$worst ne ""} {
      set slack [$worst slack]
      set role [string map {" " _} [$worst check_role]]
      puts $results [format "path %s %s %s %s %d %s %s" $check $class [ns $slack] $role [$worst is_path_delay] \
        [get_full_name [start_pin $worst]] [get_full_name [$worst pin]]]
      if {$slack < 0} {
        foreach end [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0.0] {
          if {[$end slack] < 0} { puts $results "failing $check $class [ns [$end slack]] [get_full_name [$end pin]]" }
        }
      }
      continue
    }
    set values [lsort -unique [lmap port $ports { sta::pin_sim_logic_value [sta::get_port_pin_error port $port] }]]
    if {[llength $values] == 1 && $values in {0 1}} {
      puts $results "untimed $check $class held $values"
    } else {
      puts $results "untimed $check $class none"
    }
  }
  flush $results
}

# Clock arrival of the rising edge of clk_core at a register, earliest or latest
proc clock_arrival {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock (prop|ideal)\)} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

# Registers directly on the own slot's ports
puts "port_budgets: port registers"
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
puts $results [format "clock_mean %.4f" [mean_clock_arrival clk_core]]
foreach class {own_in own_out} {
  set ports [dict get $found_ports $class]
  if {$class eq "own_in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set cells [lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]]
  foreach cell $cells {
    # An antenna diode that the router's repair put on a port net is a load with no clock (run q29: ANTENNA_248
    # to ANTENNA_252 on own-slot inputs); it is listed, and left out of the registers
    if {[get_property [get_cells $cell] ref_name] eq "sg13g2_antennanp"} {
      puts $results "port_diode $class $cell"
      continue
    }
    if {![dict exists $clock_pins $cell]} {
      puts $results "port_endpoint $class $cell"
      continue
    }
    set pin [dict get $clock_pins $cell]
    set late [clock_arrival $pin max]
    set early [clock_arrival $pin min]
    if {$late eq "" || $early eq ""} {
      puts $results "port_register $class [get_full_name $pin] none none"
    } else {
      puts $results [format "port_register %s %s %.4f %.4f" $class [get_full_name $pin] $early $late]
    }
  }
}

close $results
puts "port_budgets: done"
"""

NUMBER = r"-?\d+(?:\.\d+)?"
NAME = r"[a-z_]+"
RESULT_LINES = {
    "session": re.compile(r"^session corner (\S+) mode (\S+) stage (\S+)$"),
    "unannotated_drivers": re.compile(r"^unannotated_drivers (\d+)$"),
    "partially_annotated": re.compile(r"^partially_annotated (\d+)$"),
    "unannotated": re.compile(r"^unannotated (unannotated|partial) (\S+) (-1|\d+)$"),
    "ports": re.compile(rf"^ports ({NAME}) (\d+)$"),
    "path": re.compile(rf"^path (setup|hold) ({NAME}) ({NUMBER}) ([a-z_]+) ([01]) (\S+) (\S+)$"),
    "failing": re.compile(rf"^failing (setup|hold) ({NAME}) ({NUMBER}) (\S+)$"),
    "untimed": re.compile(rf"^untimed (setup|hold) ({NAME}) (held [01]|none)$"),
    "clock_mean": re.compile(rf"^clock_mean ({NUMBER})$"),
    "port_endpoint": re.compile(rf"^port_endpoint ({NAME}) (\S+)$"),
    "port_diode": re.compile(rf"^port_diode ({NAME}) (\S+)$"),
    "port_register": re.compile(rf"^port_register ({NAME}) (\S+) ({NUMBER}|none) ({NUMBER}|none)$"),
}


class Verdicts:
    """Sign-off judges the budgets, so a budget miss is listed as MISS and goes into the table; only a
    run that cannot be read fails"""

    def __init__(self):
        self.items = []

    def add(self, ok, text, budget=False):
        self.items.append((ok, text, budget))
        print(f"{'PASS' if ok else 'MISS' if budget else 'FAIL'} {text}")

    def fail(self, text):
        self.add(False, text)

    @property
    def failed(self):
        return sum(1 for ok, _, budget in self.items if not ok and not budget)

    @property
    def missed(self):
        return sum(1 for ok, _, budget in self.items if not ok and budget)

    @property
    def faults(self):
        return [text for ok, text, budget in self.items if not ok and not budget]


def stop(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_results(path, verdicts):
    """One session's results, or None where the file can't be read; every line must parse"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        verdicts.fail(f"{path}: {error.strerror}")
        return None
    data = {"path": path, "ports": {}, "checks": {}, "failing": {}, "unannotated": [], "port_registers": [],
            "port_endpoints": [], "port_diodes": []}
    good = True
    for number, line in enumerate(lines, 1):
        for key, pattern in RESULT_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            verdicts.fail(f"{path}:{number}: cannot parse '{line}'")
            good = False
            continue
        values = match.groups()
        if key in ("path", "failing", "untimed", "ports", "port_endpoint", "port_diode", "port_register") and \
                values[0 if key in ("ports", "port_endpoint", "port_diode", "port_register") else 1] not in CLASSES:
            verdicts.fail(f"{path}:{number}: unknown port class in '{line}'")
            good = False
            continue
        if key == "session":
            data["session"] = {"corner": values[0], "mode": values[1], "stage": values[2]}
        elif key in ("unannotated_drivers", "partially_annotated"):
            data[key] = int(values[0])
        elif key == "unannotated":
            data["unannotated"].append({"kind": values[0], "driver": values[1], "loads": int(values[2])})
        elif key == "ports":
            data["ports"][values[0]] = int(values[1])
        elif key in ("path", "untimed"):
            check, name = values[0], values[1]
            if (name, check) in data["checks"]:
                verdicts.fail(f"{path}:{number}: second result for {check} of {name}")
                good = False
            elif key == "path":
                data["checks"][(name, check)] = {
                    "state": "timed", "slack": float(values[2]), "role": values[3], "max_delay": values[4] == "1",
                    "start": values[5], "end": values[6]}
            elif values[2].startswith("held"):
                data["checks"][(name, check)] = {"state": "held", "value": int(values[2].split()[1])}
            else:
                data["checks"][(name, check)] = {"state": values[2]}
        elif key == "failing":
            data["failing"].setdefault((values[1], values[0]), []).append(
                {"slack": float(values[2]), "endpoint": values[3]})
        elif key == "clock_mean":
            data["clock_mean"] = float(values[0])
        elif key == "port_endpoint":
            data["port_endpoints"].append({"cls": values[0], "cell": values[1]})
        elif key == "port_diode":
            data["port_diodes"].append({"cls": values[0], "cell": values[1]})
        elif key == "port_register":
            early, late = (None if value == "none" else float(value) for value in values[2:])
            data["port_registers"].append({"cls": values[0], "pin": values[1], "early": early, "late": late})
    for key in ("session", "unannotated_drivers", "partially_annotated", "clock_mean"):
        if key not in data:
            verdicts.fail(f"{path}: no '{key}' line")
            good = False
    for key, kind in (("unannotated_drivers", "unannotated"), ("partially_annotated", "partial")):
        listed = sum(1 for entry in data["unannotated"] if entry["kind"] == kind)
        if key in data and data[key] != listed:
            verdicts.fail(f"{path}: '{key} {data[key]}' with {listed} driver(s) listed")
            good = False
    return data if good else None


def judge(data, sdc_text, verdicts):
    """Verdicts of one session, and its summary for the JSON and the table"""
    session = data["session"]
    name = f"{session['corner']} {session['mode']}"
    summary = {**session, "results": data["path"], "classes": {}, "clock": None}

    # Annotation: every driver whose net has loads needs a network; one that can't be found counts as loaded
    loaded = [entry["driver"] for entry in data["unannotated"] if entry["loads"] != 0]
    unloaded = len(data["unannotated"]) - len(loaded)
    verdicts.add(not loaded and data["partially_annotated"] == 0,
                 f"parasitics {name}: {len(loaded)} loaded driver(s) unannotated, {data['partially_annotated']} "
                 f"partially annotated ({unloaded} drivers without loads unannotated)" +
                 (f", first: {loaded[0]}" if loaded else ""))
    summary["unannotated_loaded"] = loaded

    for cls, spec in CLASSES.items():
        count = data["ports"].get(cls)
        if count != spec["bits"]:
            verdicts.fail(f"ports {cls} {name}: {count} port(s) found, {spec['bits']} expected")
        summary["classes"][cls] = {"ports": count}

    for cls in TIMED_CLASSES:
        for check in CHECKS:
            entry = data["checks"].get((cls, check))
            failing = data["failing"].get((cls, check), [])
            where = f"{cls} {check} {name}"
            if entry is None:
                verdicts.fail(f"{where}: no result")
                continue
            entry = dict(entry, failing=failing)
            summary["classes"][cls][check] = entry
            if entry["state"] == "timed":
                if entry["slack"] < 0 and not failing:
                    verdicts.fail(f"{where}: negative slack with no failing endpoint listed")
                text = (f"{where}: worst slack {entry['slack']:.3f} ns, {len(failing)} endpoint(s) failing "
                        f"({entry['start']} to {entry['end']}, {entry['role']}"
                        f"{', maximum delay' if entry['max_delay'] else ''})")
                verdicts.add(entry["slack"] >= 0, text, budget=True)
            elif entry["state"] == "held":
                verdicts.add(True, f"{where}: not timed, the mode holds every port at {entry['value']}")
            elif (cls, check) in NO_CHECK:
                command = NO_CHECK[(cls, check)]
                verdicts.add(command in sdc_text, f"{where}: no {check} check, by '{command}' in {SDC}"
                             + ("" if command in sdc_text else ", which the SDC no longer holds"))
            else:
                verdicts.fail(f"{where}: no timed path ({entry['state']})")

    # Port registers: the budgets count from their mean clock arrival, so they must lie close together
    registers = data["port_registers"]
    for entry in data["port_endpoints"]:
        verdicts.fail(f"port registers {name}: {entry['cls']} reaches {entry['cell']}, which is no register")
    if data["port_diodes"]:
        verdicts.add(True, f"port registers {name}: {len(data['port_diodes'])} antenna diode(s) on port nets left out "
                           f"({', '.join(sorted(entry['cell'] for entry in data['port_diodes']))})")
    missing = [entry["pin"] for entry in registers if entry["late"] is None]
    if missing:
        verdicts.fail(f"port registers {name}: no clk_core arrival at {len(missing)} register(s), first {missing[0]}")
    for cls in PORT_REGISTER_CLASSES:
        if not any(entry["cls"] == cls for entry in registers):
            verdicts.fail(f"port registers {name}: none found for {cls}")
    timed = [dict(entry, latency=(entry["early"] + entry["late"]) / 2) for entry in registers if entry["late"] is not None]
    if timed:
        earliest = min(timed, key=lambda entry: entry["latency"])
        latest = max(timed, key=lambda entry: entry["latency"])
        spread = latest["latency"] - earliest["latency"]
        mean = sum(entry["latency"] for entry in timed) / len(timed)
        summary["clock"] = {"registers": len(timed), "spread": spread, "mean": mean, "session_mean": data["clock_mean"],
                            "earliest": earliest["latency"], "earliest_pin": earliest["pin"],
                            "latest": latest["latency"], "latest_pin": latest["pin"]}
        text = (f"clock {name}: port registers {spread:.3f} ns apart (limit {SPREAD_LIMIT}), {len(timed)} registers "
                f"from {earliest['latency']:.3f} ns at {earliest['pin']} to {latest['latency']:.3f} ns at "
                f"{latest['pin']}, mean {mean:.3f} ns against {data['clock_mean']:.3f} ns over all registers")
        verdicts.add(spread <= SPREAD_LIMIT, text, budget=True)
    summary["port_registers"] = registers
    return summary


def read_log(log, code):
    """Faults of a session: an error code, a missing end, or any message of the tool's own"""
    faults = []
    section = ""
    done = False
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        return [f"{log}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if line == "port_budgets: begin parasitics":
            section = "parasitics"
        elif line == "port_budgets: end parasitics":
            section = ""
        elif line == "port_budgets: done":
            done = True
        if section == "parasitics" and not line.startswith("port_budgets: "):
            faults.append(f"message while reading SPEF at {log}:{number}: {line}")
            continue
        if any(pattern.match(line) for pattern in SESSION_LINES):
            continue
        faults.append(f"unexplained line {log}:{number}: {line}")
    if code != 0 or not done:
        faults.append(f"session ended with code {code} before its end, see {log}")
    return faults


def snapshot(args, folder):
    """Copy the inputs first, because the flow may rewrite its build folder during the sessions"""
    if args.stage == "signoff":
        paths = {"netlist": f"{args.signoff_dir}/layout/final.v"}
        for corner in CORNERS:
            paths[f"spef_{corner}"] = f"{args.signoff_dir}/parasitics/{SIGNOFF_CORNERS[corner]}.spef"
    else:
        paths = {"netlist": f"{args.quad_dir}/{args.stage}.v"}
        for corner in CORNERS:
            paths[f"spef_{corner}"] = f"{args.quad_dir}/{args.stage}_{corner}.spef"
    for path in list(paths.values()) + [SDC]:
        if not os.path.isfile(path):
            stop(f"inputs: {path} is missing")
    for corner in CORNERS:
        with open(paths[f"spef_{corner}"]) as source:
            head = [source.readline() for _ in range(40)]
        units = [line.strip() for line in head if line.startswith("*C_UNIT")]
        if units != [f"*C_UNIT {CAP_UNIT[corner]} PF"]:
            stop(f"inputs: {paths[f'spef_{corner}']} gives {units or 'no *C_UNIT'}, "
                 f"not the {corner} corner's '*C_UNIT {CAP_UNIT[corner]} PF'")
    inputs = os.path.join(folder, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    copies = {}
    for key, path in paths.items():
        copies[key] = os.path.join(inputs, os.path.basename(path))
        shutil.copyfile(path, copies[key])
    return paths, copies


def tcl_classes():
    words = []
    for cls, spec in CLASSES.items():
        ranges = " ".join("{" + " ".join(str(part) for part in item) + "}" for item in spec["ranges"])
        words.append(f"{cls} {spec['side']} {{{ranges}}}")
    return " ".join(words)


def session(args, folder, corner, mode, copies):
    results = f"{folder}/results/{corner}_{mode}.txt"
    log = f"{folder}/logs/{corner}_{mode}.log"
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ, PORT_CORNER=corner, PORT_MODE=mode, PORT_STAGE=args.stage, PORT_RESULTS=results,
               PORT_NETLIST=copies["netlist"], PORT_SPEF=copies[f"spef_{corner}"], PORT_SDC=SDC, PORT_SRAM=SRAM,
               PORT_CLASSES=tcl_classes())
    command = ["sta", "-no_init", "-exit", f"{folder}/session.tcl"]
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                  timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = f"timeout after {SESSION_TIMEOUT} s"
        except OSError as error:
            code = f"'{command[0]}' not run ({error.strerror})"
    return corner, mode, code, log, results


def cell_text(entry):
    if entry is None:
        return "no result"
    if entry["state"] == "timed":
        return f"{entry['slack']:+.3f}" + (" **missed**" if entry["slack"] < 0 else "")
    if entry["state"] == "held":
        return f"held at {entry['value']}"
    return "no check"


def list_table(title, widths, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def class_rows(sessions):
    """Per class: the table's four cells, and the endpoints that fail in any session and check"""
    rows = {}
    for cls in CLASSES:
        cells = []
        failing = set()
        for check, corner, mode in COLUMNS:
            summary = sessions[(corner, mode)]
            if cls == "clock":
                clock = summary["clock"]
                cells.append("no registers" if clock is None else
                             f"{clock['spread']:.3f} apart" + (" **over**" if clock["spread"] > SPREAD_LIMIT else ""))
            else:
                cells.append(cell_text(summary["classes"][cls].get(check)))
        for summary in sessions.values():
            for check in CHECKS:
                entry = summary["classes"][cls].get(check) or {}
                failing.update(item["endpoint"] for item in entry.get("failing", []))
        rows[cls] = {"cells": cells, "failing": sorted(failing)}
    return rows


def write_rst(path, stage, sessions, rows):
    stage_text = {"route": "routed stage, before the ECO", "final": "final stage",
                  "signoff": "final layout in sign-off's own extraction"}[stage]
    source = "sign-off's extraction" if stage == "signoff" else f"the {stage} stage"
    lines = [f".. Generated by scripts/port_budgets.py from {source} of beam_quad; regenerate it, do not edit.",
             ""]
    lines += textwrap.wrap(f"Worst slack of each port class of ``beam_quad`` on its {stage_text}, with the "
                           "parasitics scaled to each corner and the partition's own constraints, in ns. A port that the "
                           "mode's case analysis holds has no timed path in that mode. The clock row gives how far "
                           "apart the clock arrives at the registers on the own slot's ports, midway between early "
                           "and late arrival. Failing endpoints count every corner, mode and check.",
                           118) + [""]
    header = ["ports", "bits", "budget inside"] + [f"{check} {corner} ``{mode}``" for check, corner, mode in COLUMNS] + \
        ["endpoints failing"]
    body = []
    for cls, spec in CLASSES.items():
        row = rows[cls]
        failing = "" if cls == "clock" else str(len(row["failing"]))
        body.append([f"{spec['name']}: {spec['ports']}", str(spec["bits"]), spec["budget"]] + row["cells"] + [failing])
    lines += list_table("Port budgets of beam_quad, worst slack (ns)", [22, 5, 21, 10, 10, 10, 10, 12], header, body)

    # Checks outside the four columns
    extra = []
    for check, corner in (("setup", "fast"), ("hold", "slow")):
        worst = None
        for mode in MODES:
            for cls in TIMED_CLASSES:
                entry = sessions[(corner, mode)]["classes"][cls].get(check)
                if entry and entry["state"] == "timed" and (worst is None or entry["slack"] < worst[0]):
                    worst = (entry["slack"], cls, mode)
        if worst:
            extra.append(f"{check} at {corner} is {worst[0]:+.3f} ns ({CLASSES[worst[1]]['name']}, ``{worst[2]}``)")
    if extra:
        lines += textwrap.wrap("The least slack of the other corner is measured too: " + " and ".join(extra) + ".",
                               118) + [""]

    folder = os.path.dirname(path) or "."
    temporary = os.path.join(folder, f".{os.path.basename(path)}.part")
    with open(temporary, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, path)


def parse_only(paths):
    verdicts = Verdicts()
    sdc_text = read_sdc(verdicts)
    for path in paths:
        data = read_results(path, verdicts)
        if data is not None:
            judge(data, sdc_text, verdicts)
    passed = len(verdicts.items) - verdicts.failed - verdicts.missed
    print(f"port budgets: {passed} met, {verdicts.missed} missed, {verdicts.failed} failed in {len(paths)} file(s)")
    sys.exit(1 if verdicts.failed else 0)


def read_sdc(verdicts):
    try:
        return open(SDC).read()
    except OSError as error:
        verdicts.fail(f"{SDC}: {error.strerror}")
        return ""


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each port class of beam_quad")
    parser.add_argument("--stage", choices=("signoff", "final", "route"), default="signoff",
                        help="netlist and per-corner SPEF to time: sign-off's extraction of the final layout, or a stage's")
    parser.add_argument("--quad-dir", default="build/beam_quad")
    parser.add_argument("--signoff-dir", default="build/signoff/beam_quad")
    parser.add_argument("--out", default="build/port_budgets")
    parser.add_argument("--rst", metavar="FILE", help="reStructuredText include to write")
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=2)
    parser.add_argument("--parse-only", nargs="+", metavar="FILE",
                        help="judge saved session results instead of running sessions")
    args = parser.parse_args()
    if args.parse_only:
        if args.rst:
            parser.error("--rst needs the sessions, not --parse-only")
        parse_only(args.parse_only)

    if shutil.which("sta") is None:
        stop("sta is not on PATH")
    folder = args.out
    paths, copies = snapshot(args, folder)
    for sub in ("results", "logs"):
        os.makedirs(f"{folder}/{sub}", exist_ok=True)
    with open(f"{folder}/session.tcl", "w") as out:
        out.write(SESSION_TCL)

    with ThreadPoolExecutor(args.jobs) as pool:
        finished = list(pool.map(lambda job: session(args, folder, job[0], job[1], copies), SESSIONS))

    verdicts = Verdicts()
    sdc_text = read_sdc(verdicts)
    sessions = {}
    report = []
    for corner, mode, code, log, results in finished:
        name = f"{corner} {mode}"
        faults = read_log(log, code)
        verdicts.add(not faults, f"session {name}: {len(faults)} unexplained line(s) or error(s)" +
                     (f", first: {faults[0]}" if faults else ""))
        data = read_results(results, verdicts)
        if data is None:
            report.append({"corner": corner, "mode": mode, "log": log, "faults": faults})
            continue
        expected = {"corner": corner, "mode": mode, "stage": args.stage}
        if data["session"] != expected:
            verdicts.fail(f"session {name}: results say {data['session']}, expected {expected}")
            continue
        summary = judge(data, sdc_text, verdicts)
        summary.update(log=log, faults=faults)
        sessions[(corner, mode)] = summary
        report.append(summary)

    rows = class_rows(sessions) if len(sessions) == len(SESSIONS) else None
    with open(f"{folder}/port_budgets.json", "w") as out:
        json.dump({"stage": args.stage, "netlist": paths["netlist"],
                   "spef": {corner: paths[f"spef_{corner}"] for corner in CORNERS}, "sdc": SDC,
                   "spread_limit_ns": SPREAD_LIMIT, "sessions": report,
                   "classes": rows and {cls: dict(row, bits=CLASSES[cls]["bits"], budget=CLASSES[cls]["budget"])
                                        for cls, row in rows.items()},
                   "verdicts": [{"pass": ok, "text": text} for ok, text, _ in verdicts.items]}, out, indent=1)

    if args.rst:
        if rows is None or verdicts.faults:
            verdicts.fail(f"{args.rst}: not written, since not every session was read in full")
        else:
            write_rst(args.rst, args.stage, sessions, rows)
            print(f"port budgets: wrote {args.rst}")
    passed = len(verdicts.items) - verdicts.failed - verdicts.missed
    print(f"port budgets ({args.stage}): {passed} met, {verdicts.missed} missed, {verdicts.failed} failed; "
          f"{folder}/port_budgets.json")
    sys.exit(1 if verdicts.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL port_budgets: {type(error).__name__}: {error}")
        sys.exit(1)
