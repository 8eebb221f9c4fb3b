#!/usr/bin/env python3
# Floorplan check

import argparse
import gzip
import os
import re
import sys

MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PIN_SIDES = [
    ("rx_axis_", "west"),
    ("tx_axis_", "east"),
    ("s_axil_", "north"),
    ("scan_", "north"),
    ("clk", "north"),
    ("ctrl_clk", "north"),
    ("rst_n", "north"),
    ("ctrl_rst_n", "north"),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
PLAIN_FLOP = re.compile(r"^DFF")
METAL = re.compile(r"^M(\d+)$")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    sizes.setdefault("class:" + macro, words[1])
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "units": 1000.0, "die": None}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("PINS"):
                section = "pins"
            elif text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
            elif section:
                statement += " " + text
                if text.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if section == "components":
        item = {"name": words[1], "master": words[2], "place": None}
        if place:
            item["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
        design["components"].append(item)
    else:
        if "+ SPECIAL" in statement:
            return
        layer = re.search(r"\+ LAYER (\w+)", statement)
        item = {"name": words[1], "layer": layer.group(1) if layer else None, "place": None}
        if place:
            item["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
        design["pins"].append(item)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the utilization target, in points")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(arguments.platform, "lef")
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in settings["cell_vts"].split()]
    lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in settings["macro_masters"].split()]
    sizes = read_lef_sizes(lef_files)
    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    units = design["units"]
    checker = Checker()

    # Utilization of the core by cells, taps and macros
    margin = float(settings["core_margin"])
    die = [value / units for value in design["die"]]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used_area = 0.0
    unknown = set()
    unplaced = 0
    for component in design["components"]:
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        used_area += width * height
        if component["place"] is None:
            unplaced += 1
    utilization = 100.0 * used_area / core_area
    target = float(settings["core_utilization"])
    checker.result("masters", not unknown, f"{len(unknown)} masters without a LEF size {sorted(unknown)[:5]}")
    checker.result("placed", unplaced == 0, f"{unplaced} components unplaced")
    checker.result("utilization", abs(utilization - target) <= arguments.tolerance,
                   f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, target {target:.1f}% +- {arguments.tolerance:.1f}")

    # Macros: orientation, grid, track and core
    track_pitch = round(float(settings["macro_track_pitch"]) * units)
    macros = []
    bad_orientation = []
    off_track = []
    outside = []
    for component in design["components"]:
        if sizes.get("class:" + component["master"]) != "BLOCK" or component["place"] is None:
            continue
        x, y, orientation = component["place"]
        width, height = sizes[component["master"]]
        box = (x / units, y / units, x / units + width, y / units + height)
        macros.append((component["name"], box))
        if orientation not in MACRO_ORIENTATIONS:
            bad_orientation.append(f"{component['name']} {orientation}")
        if y % track_pitch:
            off_track.append(component["name"])
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(component["name"])
    checker.result("macros placed", bool(macros), f"{len(macros)} macros placed")
    checker.result("macro orientation", not bad_orientation, f"{len(bad_orientation)} macros not in R0 or MY {bad_orientation[:3]}")
    checker.result("macro track", not off_track, f"{len(off_track)} macros off the {track_pitch / units:.3f} um M4 pitch {off_track[:3]}")
    checker.result("macro core", not outside, f"{len(outside)} macros outside the core {outside[:3]}")

    # Keep-outs: no standard cell within the halo of a macro
    halo = float(settings["macro_halo"]) - 1e-3
    keepouts = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in macros]
    intruders = []
    for component in design["components"]:
        if sizes.get("class:" + component["master"]) == "BLOCK" or component["place"] is None:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        x, y = component["place"][0] / units, component["place"][1] / units
        box = (x, y, x + width, y + height)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{component['name']} in {name}")
                break
    checker.result("keep-outs", not intruders, f"{len(intruders)} cells within {halo:.2f} um of a macro {intruders[:3]}")

    # Pins by side and layer
    band_top = max((box[3] for name, box in macros if name.startswith("u_pagebuf.")), default=core[3])
    wrong_side = []
    wrong_layer = []
    edge = 0.5
    for pin in design["pins"]:
        if pin["place"] is None:
            wrong_side.append(f"{pin['name']} unplaced")
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        side = None
        for prefix, wanted in PIN_SIDES:
            if pin["name"] == prefix or (prefix.endswith("_") and pin["name"].startswith(prefix)):
                side = wanted
                break
        if side is None:
            wrong_side.append(f"{pin['name']} has no side")
            continue
        at = {
            "west": abs(x - die[0]) < edge and y >= band_top,
            "east": abs(x - die[2]) < edge and y >= band_top,
            "north": abs(y - die[3]) < edge,
        }[side]
        if not at:
            wrong_side.append(f"{pin['name']} at ({x:.1f}, {y:.1f}), {side} wanted")
        layer = settings["pin_ver_layer"] if side == "north" else settings["pin_hor_layer"]
        if pin["layer"] != layer:
            wrong_layer.append(f"{pin['name']} on {pin['layer']}, {layer} wanted")
    checker.result("pin sides", not wrong_side, f"{len(wrong_side)} of {len(design['pins'])} pins off their edge {wrong_side[:3]}")
    checker.result("pin layers", not wrong_layer, f"{len(wrong_layer)} pins on another layer {wrong_layer[:3]}")

    # Routing layers in the flow settings
    top_layer = 7
    layer_ranges = {key: settings[key] for key in ("signal_layers", "clock_layers")}
    too_high = []
    for key, value in layer_ranges.items():
        highest = max(int(METAL.match(name).group(1)) for name in value.split("-"))
        if highest > top_layer:
            too_high.append(f"{key} {value}")
    for pin in design["pins"]:
        match = METAL.match(pin["layer"] or "")
        if match and int(match.group(1)) > top_layer:
            too_high.append(f"pin {pin['name']} on {pin['layer']}")
    checker.result("routing layers", not too_high, f"signal {layer_ranges['signal_layers']}, clock {layer_ranges['clock_layers']}, above M{top_layer}: {too_high[:3]}")

    # Scan flops: every flop but the reset synchronizers
    keep_plain = tuple(prefix + "." for prefix in settings["scan_keep_plain"].split())
    plain = [c["name"] for c in design["components"] if PLAIN_FLOP.match(c["master"]) and not c["name"].startswith(keep_plain)]
    scan = [c for c in design["components"] if SCAN_FLOP.match(c["master"])]
    synchronizers = [c for c in design["components"] if PLAIN_FLOP.match(c["master"]) and c["name"].startswith(keep_plain)]
    checker.result("scan flops", not plain and scan,
                   f"{len(scan)} scan flops, {len(synchronizers)} synchronizer flops plain, {len(plain)} other plain flops {plain[:3]}")

    print(f"check_floorplan: {checker.failures} failed", flush=True)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
