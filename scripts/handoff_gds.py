#!/usr/bin/env python3
"""Hand-off GDS check."""

import argparse
import os
import re
import sys

import klayout.db as db

from handoff_lef import LefError, read_macro

PIN_PURPOSE = "PIN"
LABEL_PURPOSE = "LABEL"


def log(message):
    print(f"handoff check: {message}", flush=True)


def layer_map(technology_file):
    """{(layer name, purpose): (GDS layer, datatype)} from a KLayout technology."""
    with open(technology_file) as stream:
        text = stream.read()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise ValueError(f"{technology_file} has no layer map")
    found = {}
    for name, layer, datatype in entries:
        base, _, purpose = name.partition(".")
        found[(base, purpose)] = (int(layer), int(datatype))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    failures = []

    # Read the abstract and the layer map
    for path in (args.gds, args.lef, args.technology):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            log(f"FAIL: {path} is missing or empty")
            return 1
    try:
        macro = read_macro(args.lef, args.top)
        layers = layer_map(args.technology)
    except (LefError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1

    # Read the layout
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        for failure in failures:
            log(f"FAIL: {failure}")
        return 1

    # Compare the outline with the abstract
    box = top.dbbox()
    if abs(box.width() - macro.width) > 0.001 or abs(box.height() - macro.height) > 0.001:
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um, abstract {macro.width:.3f} x "
                        f"{macro.height:.3f} um")
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001:
        failures.append(f"outline starts at ({box.left:.3f}, {box.bottom:.3f}), the abstract's at the origin")
    log(f"{os.path.basename(args.gds)}, top {args.top}, {box.width():.3f} x {box.height():.3f} um at "
        f"({box.left:.3f}, {box.bottom:.3f}), {layout.cells()} cells, {layout.layers()} layers")

    # Collect the layout's pin shapes and labels by layer
    # Shapes are compared on the database grid, so both sides are rounded to it.
    def grid(value):
        return round(value / layout.dbu)

    pin_layers = sorted({layer for pin in macro.pins.values() for layer, _ in pin.shapes})
    pin_shapes = {}
    labels = {}
    for layer in pin_layers:
        if (layer, PIN_PURPOSE) not in layers or (layer, LABEL_PURPOSE) not in layers:
            failures.append(f"the layer map gives no pin or label layer for {layer}")
            continue
        index = layout.find_layer(*layers[(layer, PIN_PURPOSE)])
        shapes = set()
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box():
                    shapes.add(shape.box)
                elif not shape.is_text():
                    failures.append(f"a pin shape on {layer} is not a rectangle")
        pin_shapes[layer] = shapes
        index = layout.find_layer(*layers[(layer, LABEL_PURPOSE)])
        labels[layer] = []
        if index is not None:
            labels[layer] = [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each()
                             if shape.is_text()]

    # Match every pin rectangle of the abstract to a pin shape of the layout
    matched = {layer: set() for layer in pin_shapes}
    missing = []
    unlabelled = []
    for pin in macro.pins.values():
        if not pin.shapes:
            failures.append(f"pin {pin.name} has no shape in the abstract")
            continue
        boxes = []
        for layer, (x1, y1, x2, y2) in pin.shapes:
            if layer not in pin_shapes:
                continue
            wanted = db.Box(grid(x1), grid(y1), grid(x2), grid(y2))
            boxes.append((layer, wanted))
            if wanted in pin_shapes[layer]:
                matched[layer].add(wanted)
            else:
                missing.append(f"{pin.name} on {layer} at ({x1}, {y1}) ({x2}, {y2})")
        named = any(text == pin.name and box.contains(position)
                    for layer, box in boxes for text, position in labels.get(layer, []))
        if not named:
            unlabelled.append(pin.name)
    for entry in missing:
        failures.append(f"no pin shape in the layout for {entry}")
    for name in unlabelled:
        failures.append(f"no label {name} over its pin shapes in the layout")

    # Look for pin shapes that the abstract lacks
    extra = []
    for layer, shapes in pin_shapes.items():
        for shape in shapes - matched[layer]:
            extra.append(f"{layer} at ({shape.left * layout.dbu:.3f}, {shape.bottom * layout.dbu:.3f})")
    for entry in extra:
        failures.append(f"a layout pin shape on {entry} belongs to no pin of the abstract")
    rectangles = sum(len(pin.shapes) for pin in macro.pins.values())
    log(f"{os.path.basename(args.gds)} against {os.path.basename(args.lef)}: {len(macro.pins)} pins, "
        f"{rectangles} rectangles on {' '.join(pin_layers)}, {len(missing)} missing, {len(extra)} extra, "
        f"{len(unlabelled)} without a label")

    # Name the cells without layout
    # The kit ships no layout for its memories, so they stay empty.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        log(f"{os.path.basename(args.gds)}, cells without layout: {', '.join(empty)}")

    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        log(f"gds: {len(failures)} failures")
        return 1
    log("gds: the layout's pins are the abstract's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
