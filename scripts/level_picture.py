"""Picture of a placed or routed level for the records, from its DEF, for klayout -zz -r.

The signal routes are drawn as they are, the power grid and the fill cells are left out, cells are drawn as
frames, and every register is filled in the colour of the unit that holds it, so that a reader sees where the
units sit. Gates keep no unit in their names after flat synthesis, so only registers are coloured.

Variables (-rd): layout, lefs (space-separated), png, width (pixels), level (beam_quad or wheatear_mbg).
Exits with 2 when the DEF holds no instance or no register matches a unit.
"""
import re
import sys

import pya

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|dlh|dfrbp|sdfr|sdfbb)")

# Units by the start of a register's name (escapes removed), first match wins, with their colours
UNITS = {
    "wheatear_mbg": [
        ("packet contexts", r"u_combiner\.(ctx_|u_contexts)", "#1f77b4"),
        ("combining lanes", r"u_combiner\.g_lane", "#ff7f0e"),
        ("crossbar", r"u_combiner\.u_xbar", "#2ca02c"),
        ("association", r"u_combiner\.(u_assoc|rec_|open_|join_)", "#d62728"),
        ("weight fetch", r"u_combiner\.u_fetch", "#9467bd"),
        ("symbol FIFO", r"u_combiner\.u_symfifo|sym_", "#8c564b"),
        ("element ports and calibration", r"u_elem_rx|beam_|coef_", "#e377c2"),
        ("registers and snapshots", r"u_regfile|u_regport|reg_|cfg_|hold_|snapshot|binlat|core_rdata", "#17becf"),
        ("stations", r"quad_|u_dn_station|u_up_station|rec_grant", "#bcbd22"),
    ],
    "beam_quad": [
        ("dechirp", r"u_dechirp|u_chirp", "#1f77b4"),
        ("FFT", r"u_fft", "#ff7f0e"),
        ("peak search", r"u_peaks", "#2ca02c"),
        ("trackers", r"u_trackers|final_select", "#d62728"),
        ("bin buffer", r"u_binbuf|bin_|rd_", "#9467bd"),
        ("edge registers", r"own_|up_out|dn_in", "#bcbd22"),
        ("registers", r"u_regs", "#17becf"),
    ],
}

level_units = UNITS[level]  # noqa: F821, set by klayout -rd


def macro_sizes(files):
    sizes = {}
    for name in files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def components(def_file):
    units = 1000
    inside = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("-"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


lef_files = lefs.split()  # noqa: F821
sizes = macro_sizes(lef_files)
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView(True)
index = view.load_layout(layout, options, True)  # noqa: F821
cellview = view.cellview(index)
top = cellview.cell
ly = cellview.layout()
instances = list(top.each_inst())
if not instances:
    print(f"level_picture: no instances in {layout}", file=sys.stderr)  # noqa: F821
    sys.exit(2)
fills = [inst for inst in instances if FILL.match(inst.cell.name)]
for inst in fills:
    inst.delete()

layers = [ly.layer(pya.LayerInfo(1000 + n, 0, unit)) for n, (unit, _, _) in enumerate(level_units)]
patterns = [re.compile(pattern) for _, pattern, _ in level_units]
counts = [0] * len(level_units)
for name, master, x, y, orient in components(layout):  # noqa: F821
    if not REGISTER.match(master) or master not in sizes:
        continue
    for n, pattern in enumerate(patterns):
        if pattern.match(name):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            top.shapes(layers[n]).insert(pya.DBox(x, y, x + w, y + h))
            counts[n] += 1
            break
if not any(counts):
    print("level_picture: no register matched a unit", file=sys.stderr)
    sys.exit(2)
print(f"level_picture: {len(fills)} fill cells left out")
for (unit, _, _), count in zip(level_units, counts):
    print(f"level_picture: {unit}: {count} registers")

view.add_missing_layers()
colours = {1000 + n: colour for n, (_, _, colour) in enumerate(level_units)}
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    info = ly.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    if info is not None and info.layer in colours:
        colour = int(colours[info.layer][1:], 16)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
    elif info is not None:
        props.dither_pattern = 1
    view.set_layer_properties(item, props)
    item.next()
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-color", "#c8c8c8")
view.set_config("text-visible", "false")
view.zoom_fit()
box = top.dbbox()
pixels = int(width)  # noqa: F821
view.save_image(png, pixels, max(1, round(pixels * box.height() / box.width())))  # noqa: F821
