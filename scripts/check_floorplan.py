#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Reads the stage reports that flow/lib/report.tcl writes (one per level) and fails on a missed
target, a missing input or a line it cannot parse.
Usage: check_floorplan.py REPORT ...
"""
import re
import sys

# Targets from the specification's floorplan, by level
TARGETS = {
    "beam_quad": {
        "start_utilization": (50.0, 54.0),
        # Taller than wide, so that the row of four and the head come to about 4.5:1, at the area goal
        "height_over_width": (1.1, 1.4),
        "die_area_max": 1530000.0,
        "max_utilization": 70.0,
        "top_signal_layer": "Metal5",
        "scan_chains": 4,
        "sram_halo_min": 2.0,
        "test_pins_before_sram": True,
    },
    "wheatear_mbg": {
        "head_utilization": (50.0, 60.0),
        # A rectangle of about 4.5:1 under the payload processor
        "width_over_height": (4.3, 4.7),
        "top_signal_layer": "TopMetal1",
        "channel_max": 20.0,
        "spine_min": 20.0,
        "clock_pins_within": 50.0,
        "test_pins_within": 150.0,
        "sram_halo_min": 2.0,
    },
}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.01


class Report:
    def __init__(self, path):
        self.path = path
        self.settings = {}
        self.values = {}
        self.macros = {}
        self.pins = {}
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"{path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            if not self.parse(line):
                sys.exit(f"{path}:{number}: cannot parse '{line}'")
        for key in ("level", "stage", "die", "core", "utilization", "flops", "scan_flops"):
            if key not in self.values:
                sys.exit(f"{path}: no '{key}' line")
        if self.values["level"] not in TARGETS:
            sys.exit(f"{path}: no targets for level {self.values['level']}")

    def parse(self, line):
        words = line.split()
        if not words:
            return False
        key, rest = words[0], words[1:]
        number = r"-?\d+(\.\d+)?$"
        if key in ("level", "stage") and len(rest) == 1:
            self.values[key] = rest[0]
        elif key == "setting" and len(rest) >= 2:
            self.settings[rest[0]] = rest[1:]
        elif key in ("die", "core") and len(rest) == 4 and all(re.match(number, word) for word in rest):
            self.values[key] = [float(word) for word in rest]
        elif key in ("start_utilization", "utilization", "head_utilization") and len(rest) == 1 and re.match(number, rest[0]):
            self.values[key] = float(rest[0])
        elif key in ("flops", "scan_flops") and len(rest) == 1 and rest[0].isdigit():
            self.values[key] = int(rest[0])
        elif key == "macro" and len(rest) == 9 and all(re.match(number, word) for word in rest[2:6]) and rest[8].isdigit():
            self.macros[rest[0]] = {"master": rest[1], "box": [float(word) for word in rest[2:6]],
                                    "orient": rest[6], "status": rest[7], "rows_in_halo": int(rest[8])}
        elif key == "pin" and len(rest) == 6 and rest[1] in LAYERS and all(re.match(number, word) for word in rest[2:]):
            self.pins.setdefault(rest[0], []).append((rest[1], [float(word) for word in rest[2:]]))
        else:
            return False
        return True


def side(box, die):
    if abs(box[0] - die[0]) < TOLERANCE:
        return "west"
    if abs(box[2] - die[2]) < TOLERANCE:
        return "east"
    if abs(box[1] - die[1]) < TOLERANCE:
        return "south"
    if abs(box[3] - die[3]) < TOLERANCE:
        return "north"
    return "inside"


def centre_y(box):
    return (box[1] + box[3]) / 2


class Checker:
    def __init__(self, report):
        self.report = report
        self.level = report.values["level"]
        self.target = TARGETS[self.level]
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(f"{self.level}: {message}")

    def pin_boxes(self, pattern):
        found = {name: boxes for name, boxes in self.report.pins.items() if re.fullmatch(pattern, name)}
        self.expect(found, f"no pin matches {pattern}")
        return found

    def pins_on(self, pattern, wanted):
        die = self.report.values["die"]
        for name, boxes in self.pin_boxes(pattern).items():
            sides = {side(box, die) for _, box in boxes}
            self.expect(sides == {wanted}, f"pin {name} is on {', '.join(sorted(sides))}, not {wanted}")

    def bit_y(self, port, bit):
        boxes = self.report.pins.get(f"{port}[{bit}]")
        self.expect(boxes, f"pin {port}[{bit}] is missing")
        return centre_y(boxes[0][1]) if boxes else None

    def slot_range(self, ports, slot):
        values = [self.bit_y(port, slot * width + bit) for port, width in ports for bit in range(width)]
        values = [value for value in values if value is not None]
        return (min(values), max(values)) if values else (0.0, 0.0)

    def die_size(self):
        die = self.report.values["die"]
        return die[2] - die[0], die[3] - die[1]

    def macro(self, pattern):
        found = [macro for name, macro in self.report.macros.items() if re.search(pattern, name)]
        self.expect(len(found) == 1, f"expected one macro matching {pattern}, found {len(found)}")
        return found[0] if len(found) == 1 else None

    def common(self):
        values = self.report.values
        top = self.target["top_signal_layer"]
        self.expect(self.report.settings.get("top_signal_layer") == [top], f"flow's top signal layer is not {top}")
        layers = self.report.settings.get("signal_layers", [""])[0]
        self.expect(layers.endswith("-" + top), f"flow's signal layers {layers} do not end at {top}")
        limit = LAYERS.index(top)
        for name, boxes in self.report.pins.items():
            for layer, _ in boxes:
                self.expect(LAYERS.index(layer) <= limit, f"pin {name} is on {layer}, above {top}")
        self.expect(values["flops"] > 0, "no flops")
        self.expect(values["scan_flops"] == values["flops"], f"{values['flops'] - values['scan_flops']} flops are not scan flops")
        halo = [float(word) for word in self.report.settings.get("sram_halo", ["0", "0"])]
        self.expect(min(halo) >= self.target["sram_halo_min"], f"SRAM keep-out {halo} below {self.target['sram_halo_min']} um")
        core = values["core"]
        for name, macro in self.report.macros.items():
            box = macro["box"]
            self.expect(macro["status"] in ("FIRM", "LOCKED"), f"macro {name} is {macro['status']}")
            self.expect(macro["rows_in_halo"] == 0, f"macro {name} has {macro['rows_in_halo']} rows in its keep-out")
            self.expect(box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE and
                        box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE, f"macro {name} leaves the core")

    def beam_quad(self):
        values = self.report.values
        low, high = self.target["start_utilization"]
        start = values.get("start_utilization", -1.0)
        self.expect(low <= start <= high, f"starting utilization {start:.2f}% outside {low} to {high}%")
        self.expect(values["utilization"] <= self.target["max_utilization"], f"utilization {values['utilization']:.2f}% over {self.target['max_utilization']}%")
        self.expect(self.report.settings.get("scan_chains") == [str(self.target["scan_chains"])], "flow's scan chain count is not 4")
        width, height = self.die_size()
        low, high = self.target["height_over_width"]
        self.expect(low <= height / width <= high,
                    f"die aspect {height / width:.3f} (height over width) outside {low} to {high}")
        self.expect(width * height <= self.target["die_area_max"],
                    f"die area {width * height:.0f} um2 over {self.target['die_area_max']:.0f} um2")

        # Strips from north to south, centred, pins facing the bands as planned
        core = values["core"]
        strips = [self.macro(pattern) for pattern in (r"u_delay0\b", r"u_delay1\b", r"u_buf0\b", r"u_buf1\b")]
        if None in strips:
            return
        for macro, orient in zip(strips, ("R0", "MX", "R0", "MX")):
            self.expect(macro["orient"] == orient, f"SRAM at {macro['box'][1]:.1f} um is {macro['orient']}, not {orient}")
            middle = (macro["box"][0] + macro["box"][2]) / 2
            self.expect(abs(middle - (core[0] + core[2]) / 2) <= 1.0, f"SRAM at {macro['box'][1]:.1f} um is not centred in x")
        self.expect(abs(strips[0]["box"][3] - core[3]) < TOLERANCE, "FFT delay line 0 is not flush north")
        self.expect(abs(strips[3]["box"][1] - core[1]) < TOLERANCE, "bin buffer 1 is not flush south")
        for upper, lower in zip(strips, strips[1:]):
            self.expect(upper["box"][1] > lower["box"][3], "SRAM strips are out of order")
        band_s = (strips[3]["box"][3], strips[2]["box"][1])

        # Bundles: west in, east out, the own slot beside band S, slots stacked north, east slot j level with west slot j
        self.pins_on(r"dn_in\[\d+\]", "west")
        self.pins_on(r"up_out\[\d+\]", "west")
        self.pins_on(r"dn_out\[\d+\]", "east")
        self.pins_on(r"up_in\[\d+\]", "east")
        west = [("dn_in", 69), ("up_out", 81)]
        east = [("dn_out", 69), ("up_in", 81)]
        own = self.slot_range(west, 0)
        self.expect(band_s[0] <= own[0] and own[1] <= band_s[1], f"own slot at {own[0]:.1f} to {own[1]:.1f} um is not beside band S")
        previous = own
        for slot in range(1, 4):
            current = self.slot_range(west, slot)
            self.expect(current[0] > previous[1], f"west slot {slot} is not above slot {slot - 1}")
            previous = current
        for slot in range(3):
            for (west_port, width), (east_port, _) in zip(west, east):
                for bit in range(width):
                    index = slot * width + bit
                    west_y, east_y = self.bit_y(west_port, index), self.bit_y(east_port, index)
                    if west_y is not None and east_y is not None:
                        self.expect(abs(west_y - east_y) < TOLERANCE, f"{east_port}[{index}] is not level with {west_port}[{index}]")

        # Clock, reset and test in the west logic column of the south edge
        column = strips[3]["box"][0]
        for pattern in (r"clk_core", r"rst_core_n", r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"):
            self.pins_on(pattern, "south")
            for name, boxes in self.pin_boxes(pattern).items():
                self.expect(boxes[0][1][2] < column, f"pin {name} is not in the west logic column")

    def wheatear_mbg(self):
        values = self.report.values
        low, high = self.target["head_utilization"]
        head = values.get("head_utilization", -1.0)
        self.expect(low <= head <= high, f"head utilization {head:.2f}% outside {low} to {high}%")
        width, height = self.die_size()
        low, high = self.target["width_over_height"]
        self.expect(low <= width / height <= high,
                    f"die aspect {width / height:.3f} (width over height) outside {low} to {high}")
        core = values["core"]

        quads = [self.macro(rf"u_quad{index}$") for index in range(4)]
        if None in quads:
            return
        for index, quad in enumerate(quads):
            self.expect(quad["orient"] == "R0", f"u_quad{index} is {quad['orient']}, not R0")
            self.expect(abs(quad["box"][1] - quads[0]["box"][1]) < TOLERANCE, f"u_quad{index} is out of the row")
            self.expect(quad["box"][1] - core[1] >= self.target["spine_min"], f"u_quad{index} leaves less than the spine below it")
        for index in range(1, 4):
            gap = quads[index]["box"][0] - quads[index - 1]["box"][2]
            self.expect(0 < gap <= self.target["channel_max"], f"channel before u_quad{index} is {gap:.2f} um")
        head_east = quads[0]["box"][0] - (quads[1]["box"][0] - quads[0]["box"][2])

        # Ports
        self.pins_on(r"elem_\w+(\[\d+\])?", "west")
        for pattern in (r"sym_\w+(\[\d+\])?", r"reg_\w+(\[\d+\])?", r"cfg_clk", r"rst_cfg_n"):
            self.pins_on(pattern, "north")
            for name, boxes in self.pin_boxes(pattern).items():
                self.expect(boxes[0][1][2] <= head_east, f"pin {name} is not over the head")
        for pattern, limit in ((r"clk_core|rst_core_n", "clock_pins_within"), (r"scan_\w+(\[\d+\])?|test_mode", "test_pins_within")):
            self.pins_on(pattern, "south")
            for name, boxes in self.pin_boxes(pattern).items():
                self.expect(boxes[0][1][2] - core[0] <= self.target[limit], f"pin {name} is not at the west corner")

        # Head SRAMs: the FIFO on the north edge beside the symbol port, the table against the head's east edge
        fifo = self.macro(r"u_fifo\b")
        table = self.macro(r"u_table\b")
        if fifo:
            self.expect(abs(fifo["box"][3] - core[3]) < TOLERANCE, "symbol FIFO is not on the north edge")
            self.expect(fifo["orient"] == "R0", "symbol FIFO pins do not face south")
            symbol = [boxes[0][1][0] for name, boxes in self.pin_boxes(r"sym_\w+(\[\d+\])?").items()]
            self.expect(symbol and max(symbol) <= fifo["box"][0] and fifo["box"][0] - min(symbol) <= 150.0,
                        "symbol port is not beside the FIFO's west edge")
        if table:
            self.expect(head_east - table["box"][2] <= 20.0, "association table is not at the head's east edge")

    def run(self):
        self.common()
        getattr(self, self.level)()
        return self.faults


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py REPORT ...")
    faults = []
    for path in sys.argv[1:]:
        report = Report(path)
        level_faults = Checker(report).run()
        faults += level_faults
        print(f"{report.values['level']} {report.values['stage']}: {len(level_faults)} fault(s)")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
