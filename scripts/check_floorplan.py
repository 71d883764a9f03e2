#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.05
BUFFER_PATTERN = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE_PATTERN = re.compile(r"^ICG")
SCAN_FLOP_PATTERN = re.compile(r"^SDF")
PLAIN_FLOP_PATTERN = re.compile(r"^DFFH")
TAP_PATTERN = re.compile(r"^TAPCELL")

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def log(message):
    print(f"check_floorplan: {message}", flush=True)


def read_settings(path):
    """Source the flow settings in Tcl and return its scalar variables."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name]} {\n"
        "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    """Return macro sizes, classes and pin directions, and the routing layer order."""
    macros = {}
    layers = []
    for path in paths:
        with open(path) as lef:
            macro = None
            pin = None
            use = None
            layer = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    if layer not in layers:
                        layers.append(layer)
                elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "pins": {}, "class": "", "size": (0.0, 0.0), "first_pin": None}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1].rstrip(";")
                elif words[0] == "RECT" and pin and use == "SIGNAL" and macro["first_pin"] is None:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    macro["first_pin"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    return macros, layers


def statements(lines, end):
    """Yield the ';'-terminated statements of a DEF section."""
    text = []
    for line in lines:
        if line.startswith(end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": collections.defaultdict(set)}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                for text in statements(lines, "END COMPONENTS"):
                    words = text.split()
                    component = {"master": words[2], "status": "UNPLACED", "halo": None}
                    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        component["status"] = match.group(1)
                        component["location"] = (int(match.group(2)), int(match.group(3)))
                        component["orient"] = match.group(4)
                    match = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
                    if match:
                        component["halo"] = tuple(int(value) for value in match.groups())
                    design["components"][words[1]] = component
            elif line.startswith("PINS"):
                for text in statements(lines, "END PINS"):
                    words = text.split()
                    pin = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                           "layers": re.findall(r"\+ LAYER (\S+)", text), "location": None}
                    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        pin["location"] = (int(match.group(2)), int(match.group(3)))
                    pin["special"] = "+ SPECIAL" in text
                    match = re.search(r"\+ DIRECTION (\S+)", text)
                    pin["direction"] = match.group(1) if match else None
                    design["pins"][words[1]] = pin
            elif line.startswith("SPECIALNETS"):
                for text in statements(lines, "END SPECIALNETS"):
                    name = text.split()[1]
                    design["special_layers"][name].update(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
            elif line.startswith("NETS"):
                for text in statements(lines, "END NETS"):
                    name = text.split()[1]
                    head, _, routing = text.partition(" + ")
                    design["nets"][name] = {
                        "terms": re.findall(r"\( (\S+) (\S+) \)", head),
                        "layers": re.findall(r"(?:ROUTED|NEW) (\S+)", routing),
                    }
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            log(f"PASS {name}{': ' + detail if detail else ''}")
        else:
            self.failed += 1
            log(f"FAIL {name}{': ' + detail if detail else ''}")
        return ok


def north_order():
    """Pin order of the pixel buses on the north edge, west to east."""
    order = ["pix_in_valid", "pix_in_sof", "pix_in_eol"]
    for bit in range(11, -1, -1):
        order += [f"pix_in_{channel}[{bit}]" for channel in "rgb"]
    for bit in range(12):
        order += [f"pix_out_{channel}[{bit}]" for channel in "bgr"]
    order += ["pix_out_eol", "pix_out_sof", "pix_out_valid"]
    return order


def box_of(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def placed_point(component, macros, point):
    """Where a point of a master lands once the component is placed, in um from its location."""
    width, height = macros[component["master"]]["size"]
    x, y = point
    transforms = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    return transforms[component["orient"]]


def on_track(value, settings):
    pitch = float(settings["pin_track_pitch"])
    offset = float(settings["pin_track_offset"])
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cell_area(design, macros, include_taps):
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            blocks += area
        elif include_taps or not TAP_PATTERN.match(component["master"]):
            cells += area
    return cells, blocks


def check_outline(checker, settings, floorplan, macros):
    dbu = floorplan["dbu"]
    margin = float(settings["core_margin"])
    die = [value / dbu for value in floorplan["die"]]
    core_width = die[2] - die[0] - 2 * margin
    core_height = die[3] - die[1] - 2 * margin
    log(f"core {core_width:.3f} x {core_height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    rows = floorplan["rows"]
    row_height = round(float(settings["row_height"]) * dbu)
    row_box = [min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + row_height]
    row_box = [value / dbu for value in row_box]
    expected = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    checker.check("rows fill the core", all(abs(a - b) < 0.06 for a, b in zip(row_box, expected)),
                  f"rows span {row_box}, core {expected}")

    cells, blocks = cell_area(floorplan, macros, include_taps=False)
    utilization = (cells + blocks) / (core_width * core_height)
    target = float(settings["target_utilization"])
    checker.check("utilization at the floorplan", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.1f}% (cells {cells:.0f} um2, macros {blocks:.0f} um2), "
                  f"target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

    aspect = core_width / core_height
    wanted = float(settings["aspect_ratio"])
    checker.check("aspect ratio, long side north", core_width > core_height and abs(aspect - wanted) <= ASPECT_TOLERANCE,
                  f"width over height {aspect:.3f}, target {wanted} +- {ASPECT_TOLERANCE}")

    if settings["core_width"] and settings["core_height"]:
        frozen = (float(settings["core_width"]), float(settings["core_height"]))
        checker.check("outline matches the frozen settings",
                      abs(frozen[0] - core_width) < 0.001 and abs(frozen[1] - core_height) < 0.001,
                      f"settings {frozen[0]} x {frozen[1]} um")
    return expected


def find_macros(checker, settings, design, macros):
    if settings["stats_memory"] == "wide":
        wanted = {"u_mv": settings["wide_sram_master"]}
    else:
        wanted = {"u_mean": settings["sram_master"], "u_var": settings["sram_master"]}
    wanted.update({
        "u_grid0": settings["sram_master"], "u_grid1": settings["sram_master"],
        "u_sums": settings["sums_master"], "u_lbuf": settings["lbuf_master"],
    })
    found = {}
    for wrapper, master in wanted.items():
        names = [name for name, component in design["components"].items()
                 if component["master"] == master and re.match(re.escape(wrapper) + r"[./]", name)]
        if checker.check(f"macro {wrapper} found", len(names) == 1, ", ".join(names) or f"no {master}"):
            found[wrapper] = names[0]
    blocks = [name for name, component in design["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"]
    checker.check("no other macros", len(blocks) == len(wanted), f"{len(blocks)} blocks")
    return found


def check_macros(checker, settings, design, macros, found, core):
    dbu = design["dbu"]
    boxes = {}
    for wrapper, name in found.items():
        component = design["components"][name]
        if not checker.check(f"macro {wrapper} fixed", component["status"] == "FIXED", component["status"]):
            return
        box = box_of(component, macros, dbu)
        boxes[wrapper] = [value / dbu for value in box]
        log(f"{wrapper} {component['orient']} at ({boxes[wrapper][0]:.3f}, {boxes[wrapper][1]:.3f}) "
            f"to ({boxes[wrapper][2]:.3f}, {boxes[wrapper][3]:.3f})")
        inside = all(core[i] - 0.0005 <= boxes[wrapper][i] for i in (0, 1)) and \
            all(boxes[wrapper][i] <= core[i] + 0.0005 for i in (2, 3))
        checker.check(f"macro {wrapper} inside the core", inside)
        offset_x, offset_y = placed_point(component, macros, macros[component["master"]]["first_pin"])
        pin_x = boxes[wrapper][0] + offset_x
        pin_y = boxes[wrapper][1] + offset_y
        if component["orient"] in ("N", "S", "FN", "FS"):
            checker.check(f"macro {wrapper} pins on M4 tracks", on_track(pin_y, settings), f"first pin at y {pin_y:.3f} um")
        else:
            checker.check(f"macro {wrapper} pins on M4 and M5 tracks", on_track(pin_x, settings) and on_track(pin_y, settings),
                          f"first pin at ({pin_x:.3f}, {pin_y:.3f}) um")

    # Pins face east in FN and west in N, so each pair faces across its channel
    channel = float(settings["channel_width"])
    for west, east in (("u_mean", "u_var"), ("u_grid0", "u_grid1")):
        if west not in boxes or east not in boxes:
            continue
        orients = (design["components"][found[west]]["orient"], design["components"][found[east]]["orient"])
        checker.check(f"pair {west}/{east} faces its channel", orients == ("FN", "N"),
                      f"orientations {orients[0]} and {orients[1]}")
        gap = boxes[east][0] - boxes[west][2]
        checker.check(f"pair {west}/{east} channel width", abs(gap - channel) < 0.001, f"{gap:.3f} um")
        flush = abs(boxes[west][1] - core[1]) < 0.001 and abs(boxes[east][1] - core[1]) < 0.001
        checker.check(f"pair {west}/{east} on the south core edge", flush)
    if "u_mean" in boxes:
        checker.check("statistics pair on the west core edge", abs(boxes["u_mean"][0] - core[0]) < 0.001)
    if "u_mv" in boxes:
        orient = design["components"][found["u_mv"]]["orient"]
        checker.check("wide SRAM faces east", orient == "FN", f"orientation {orient}")
        flush = abs(boxes["u_mv"][0] - core[0]) < 0.001 and abs(boxes["u_mv"][1] - core[1]) < 0.001
        checker.check("wide SRAM in the south-west core corner", flush)
    arrangement = settings["macro_arrangement"]
    if arrangement not in ("stacked", "split", "wide"):
        checker.check("known macro arrangement", False, arrangement)
        return
    checker.check("arrangement fits the statistics memory",
                  (arrangement == "wide") == (settings["stats_memory"] == "wide"),
                  f"{arrangement} with {settings['stats_memory']}")
    centred = arrangement == "stacked" or (arrangement == "wide" and not settings["grid_pair_x"])
    if "u_grid0" in boxes and "u_grid1" in boxes and centred:
        centre = (core[0] + core[2]) / 2
        checker.check("grid pair south of the centre", boxes["u_grid0"][0] < centre < boxes["u_grid1"][2],
                      f"spans {boxes['u_grid0'][0]:.1f} to {boxes['u_grid1'][2]:.1f}, centre {centre:.1f}")
    if "u_grid0" in boxes and arrangement == "wide" and settings["grid_pair_x"]:
        wanted = float(settings["grid_pair_x"])
        snap = 10 * float(settings["site_width"])
        checker.check("grid pair at its set place", 0 <= boxes["u_grid0"][0] - wanted < snap,
                      f"u_grid0 at x {boxes['u_grid0'][0]:.3f}, set {wanted}")
    if "u_grid1" in boxes and arrangement == "split":
        checker.check("grid pair on the east core edge", abs(boxes["u_grid1"][2] - core[2]) < 0.001,
                      f"ends at {boxes['u_grid1'][2]:.3f}, core at {core[2]:.3f}")
    # Register files stand on the east SRAM of their pair, against the north core edge
    # In wide, u_sums faces east with its pins in line with the wide SRAM's.
    for upper in ("u_sums", "u_lbuf"):
        if upper not in boxes:
            continue
        orient = design["components"][found[upper]]["orient"]
        facing = "FN" if arrangement == "wide" and upper == "u_sums" else "N"
        checker.check(f"{upper} faces its channel", orient == facing, f"orientation {orient}")
        gap = core[3] - boxes[upper][3]
        checker.check(f"{upper} against the north core edge", 0 <= gap < float(settings["pin_track_pitch"]),
                      f"{gap:.3f} um below it")
    halo = float(settings["macro_halo"])
    if arrangement == "wide" and "u_sums" in boxes and "u_mv" in boxes:
        above = boxes["u_sums"][1] >= boxes["u_mv"][3] + 2 * halo
        checker.check("u_sums north of the wide SRAM", above)
        edge = boxes["u_sums"][2] - boxes["u_mv"][2]
        checker.check("u_sums pins in line with the wide SRAM's", abs(edge) < 0.001, f"{edge:.3f} um apart")
    for upper, lower in (("u_sums", ("u_mean", "u_var")), ("u_lbuf", ("u_grid0", "u_grid1"))):
        if upper not in boxes or not all(name in boxes for name in lower):
            continue
        if arrangement in ("stacked", "wide"):
            above = boxes[upper][1] >= max(boxes[name][3] for name in lower) + 2 * halo and \
                boxes[lower[0]][0] <= boxes[upper][0] and boxes[upper][2] <= boxes[lower[1]][2]
            checker.check(f"{upper} north of its pair", above)
        else:
            # Halo to halo beside the inner SRAM: east of the statistics pair, west of the grid pair
            if upper == "u_sums":
                gap = boxes[upper][0] - boxes[lower[1]][2]
            else:
                gap = boxes[lower[0]][0] - boxes[upper][2]
            checker.check(f"{upper} beside the inner SRAM of its pair", abs(gap - 2 * halo) < 0.001,
                          f"{gap:.3f} um between them")


def check_keepouts(checker, settings, design, macros, found):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    keepouts = []
    for wrapper, name in found.items():
        component = design["components"][name]
        has_halo = component["halo"] is not None and min(component["halo"]) >= halo
        checker.check(f"macro {wrapper} halo", has_halo, f"{component['halo']}, at least {halo}")
        box = box_of(component, macros, dbu)
        keepouts.append((wrapper, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))

    intruders = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if master["class"] == "BLOCK" or "location" not in component:
            continue
        box = box_of(component, macros, dbu)
        intruders += [f"{name} in {wrapper}" for wrapper, keepout in keepouts if overlaps(box, keepout)]
    checker.check("no cell inside a macro keep-out", not intruders, ", ".join(intruders[:5]))

    row_height = round(float(settings["row_height"]) * dbu)
    short = [row for row in design["rows"] if row[2] * row[3] < float(settings["min_row_width"]) * dbu]
    covered = [row for row in design["rows"] for _, keepout in keepouts
               if overlaps([row[0], row[1], row[0] + row[2] * row[3], row[1] + row_height], keepout)]
    checker.check("rows beside macros wide enough for taps", not short,
                  f"{len(short)} rows under {settings['min_row_width']} um")
    checker.check("no rows under macro keep-outs", not covered, f"{len(covered)} rows")


def check_pins(checker, settings, design, layers):
    dbu = design["dbu"]
    die = design["die"]
    width = die[2] - die[0]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in signal_pins.items() if pin["location"] is None]
    checker.check("every port has a pin", not unplaced, ", ".join(unplaced[:5]))

    order = north_order()
    north = sorted((pin["location"][0], name) for name, pin in signal_pins.items()
                   if pin["location"] and pin["location"][1] > die[3] - dbu)
    west = [name for name, pin in signal_pins.items() if pin["location"] and pin["location"][0] < die[0] + dbu]
    north_names = [name for _, name in north]
    checker.check("north edge holds exactly the pixel buses", sorted(north_names) == sorted(order),
                  f"{len(north_names)} pins")
    misplaced = [(index, name, order[index]) for index, name in enumerate(north_names)
                 if index < len(order) and name != order[index]]
    checker.check("north pin order", not misplaced,
                  ", ".join(f"{name} where {wanted} belongs" for _, name, wanted in misplaced[:4]))
    if north:
        low = die[0] + (1 - float(settings["north_span_share"])) / 2 * width
        high = die[2] - (1 - float(settings["north_span_share"])) / 2 * width
        checker.check("pixel buses in the middle of the north edge", low <= north[0][0] and north[-1][0] <= high,
                      f"{north[0][0] / dbu:.2f} to {north[-1][0] / dbu:.2f} um, allowed {low / dbu:.2f} to {high / dbu:.2f}")
    others = sorted(set(signal_pins) - set(order))
    checker.check("all other ports on the west edge", sorted(west) == others, f"{len(west)} of {len(others)}")

    wrong = [name for name in north_names if signal_pins[name]["layers"] != [settings["north_pin_layer"]]]
    wrong += [name for name in west if signal_pins[name]["layers"] != [settings["west_pin_layer"]]]
    checker.check("pin layers", not wrong, ", ".join(wrong[:5]))

    top = layers.index(settings["max_signal_layer"])
    high_pins = [name for name, pin in signal_pins.items() if any(layers.index(layer) > top for layer in pin["layers"])]
    checker.check(f"signal pins at or below {settings['max_signal_layer']}", not high_pins, ", ".join(high_pins[:5]))


def check_layers(checker, settings, design, layers):
    checker.check("signal routing layers", settings["max_signal_layer"] == "M7" and
                  layers.index(settings["min_signal_layer"]) >= layers.index("M1"),
                  f"{settings['min_signal_layer']} to {settings['max_signal_layer']}")
    top = layers.index(settings["max_signal_layer"])
    routed_high = [name for name, net in design["nets"].items()
                   if any(layer in layers and layers.index(layer) > top for layer in net["layers"])]
    checker.check("no signal wiring above M7", not routed_high, ", ".join(routed_high[:5]))
    supplies = {name for name, used in design["special_layers"].items() if used & {"M8", "M9"}}
    checker.check("M8 and M9 carry only the supplies", supplies <= {"VDD", "VSS"} and supplies,
                  ", ".join(sorted(supplies)))
    supply_pins = {name: pin["layers"] for name, pin in design["pins"].items() if pin["special"]}
    checker.check("supply pins are M9 straps", sorted(supply_pins) == ["VDD", "VSS"] and
                  all(set(layer_list) == {"M9"} for layer_list in supply_pins.values()),
                  ", ".join(f"{name} on {sorted(set(value))}" for name, value in supply_pins.items()))


def check_placement(checker, design, macros, core):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    checker.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")
    cells, blocks = cell_area(design, macros, include_taps=True)
    area = (core[2] - core[0]) * (core[3] - core[1])
    log(f"placed utilization {100 * (cells + blocks) / area:.1f}% (cells and taps {cells:.0f} um2, macros {blocks:.0f} um2)")


def check_chains(checker, settings, design, macros):
    components = design["components"]
    net_of = {}
    loads = collections.defaultdict(list)
    driver = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["terms"]:
            net_of[(owner, pin)] = net_name
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net_name].append(("PIN", pin))
                else:
                    driver[net_name] = ("PIN", pin)
                continue
            direction = macros[components[owner]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net_name] = (owner, pin)
            else:
                loads[net_name].append((owner, pin))

    def master(owner):
        return components[owner]["master"]

    def source_port(net_name, through):
        """Follow a net back through buffers (and clock gates) to a port."""
        seen = set()
        while net_name and net_name not in seen:
            seen.add(net_name)
            owner, pin = driver.get(net_name, (None, None))
            if owner is None:
                return None
            if owner == "PIN":
                return pin
            if BUFFER_PATTERN.match(master(owner)):
                net_name = net_of.get((owner, "A"))
            elif through and CLOCK_GATE_PATTERN.match(master(owner)):
                net_name = net_of.get((owner, "CLK"))
            else:
                return None
        return None

    def scan_sinks(net_name):
        """Scan inputs and scan_out ports reached from a net through buffers."""
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((owner, pin))
                elif pin == "SI" and SCAN_FLOP_PATTERN.match(master(owner)):
                    found.append((owner, pin))
                elif pin == "A" and BUFFER_PATTERN.match(master(owner)):
                    output = net_of.get((owner, "Y"))
                    if output:
                        pending.append(output)
        return found

    scan_flops = {name for name, component in components.items() if SCAN_FLOP_PATTERN.match(component["master"])}
    plain = [name for name, component in components.items() if PLAIN_FLOP_PATTERN.match(component["master"])]
    checker.check("no flip-flop left without scan", not plain, ", ".join(plain[:5]))
    wrong_enable = [name for name in scan_flops
                    if source_port(net_of.get((name, "SE")), False) != settings["scan_enable_port"]]
    checker.check("scan enables reach scan_en", not wrong_enable,
                  f"{len(wrong_enable)} do not, such as {', '.join(wrong_enable[:3])}" if wrong_enable else "")

    sync_pattern = re.compile(settings["sync_first_stage_pattern"])
    clk_count = int(settings["clk_chain_count"])
    cfg_index = int(settings["cfg_chain_index"])
    stitched = collections.Counter()
    lengths = {}
    for index in range(clk_count + 1):
        domain = "cfg_clk" if index == cfg_index else "clk"
        chain = []
        problem = ""
        net_name = net_of.get(("PIN", f"scan_in[{index}]"))
        while net_name:
            sinks = scan_sinks(net_name)
            if len(sinks) != 1:
                problem = f"net {net_name} feeds {len(sinks)} scan inputs"
                break
            owner, pin = sinks[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problem = f"ends at {pin}"
                break
            if owner in chain:
                problem = f"loops at {owner}"
                break
            chain.append(owner)
            net_name = net_of.get((owner, "QN"))
        else:
            problem = "stops without reaching scan_out"
        stitched.update(chain)
        lengths[index] = len(chain)
        if not checker.check(f"chain {index} runs from scan_in to scan_out", not problem and chain,
                             problem or f"{len(chain)} flip-flops"):
            continue
        domains = collections.Counter(source_port(net_of.get((name, "CLK")), True) for name in chain)
        checker.check(f"chain {index} stays on {domain}", set(domains) == {domain}, str(dict(domains)))
        checker.check(f"chain {index} does not end on a synchronizer's first stage",
                      not sync_pattern.search(chain[-1]), chain[-1])

    clk_lengths = [lengths[index] for index in range(clk_count + 1) if index != cfg_index]
    checker.check("clk chains balanced", max(clk_lengths) - min(clk_lengths) <= 1, f"lengths {clk_lengths}")
    missing = scan_flops - set(stitched)
    repeated = [name for name, count in stitched.items() if count > 1]
    checker.check("every scan flip-flop in exactly one chain", not missing and not repeated,
                  f"{len(missing)} missing, {len(repeated)} repeated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--def", dest="placed", help="placed DEF (default: 7_place.def in the results folder)")
    parser.add_argument("--floorplan", help="floorplan DEF (default: 2_floorplan.def in the results folder)")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.settings)
        placed_path = args.placed or os.path.join(settings["results_dir"], "7_place.def")
        floorplan_path = args.floorplan or os.path.join(settings["results_dir"], "2_floorplan.def")
        macros, layers = read_lef(settings["lef_files"].split())
        log(f"reading {floorplan_path}")
        floorplan = read_def(floorplan_path)
        log(f"reading {placed_path}")
        placed = read_def(placed_path)

        core = check_outline(checker, settings, floorplan, macros)
        found = find_macros(checker, settings, placed, macros)
        check_macros(checker, settings, placed, macros, found, core)
        check_keepouts(checker, settings, placed, macros, found)
        check_pins(checker, settings, placed, layers)
        check_layers(checker, settings, placed, layers)
        check_placement(checker, placed, macros, core)
        check_chains(checker, settings, placed, macros)
    except (OSError, KeyError, ValueError, IndexError, subprocess.CalledProcessError) as error:
        checker.check("inputs readable", False, f"{type(error).__name__}: {error}")

    print(f"{checker.passed} passed, {checker.failed} failed", flush=True)
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
